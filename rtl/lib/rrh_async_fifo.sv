// Asynchronous FIFO with Gray pointers

module rrh_async_fifo #(
  parameter int unsigned WIDTH     = 24,
  parameter int unsigned DEPTH     = 16,     // power of two from 4, at most 1024 in block RAM
  parameter bit          BLOCK_RAM = 1'b0,   // 0 LUT RAM, 1 DP16KD slices
  parameter bit          COMMIT    = 1'b0    // 1 words reach the read side only once committed
) (
  input  logic                       write_clk,
  input  logic                       write_rst,
  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,
  output logic                       write_ready,
  output logic [$clog2(DEPTH):0]     write_level,
  input  logic                       write_commit,     // with COMMIT, words so far, this cycle's included
  input  logic                       write_rollback,   // with COMMIT, drop uncommitted words and this cycle's

  input  logic                       read_clk,
  input  logic                       read_rst,
  output logic                       read_valid,
  output logic [WIDTH-1:0]           read_data,
  input  logic                       read_ready,
  output logic [$clog2(DEPTH):0]     read_level      // block RAM leaves out up to four prefetched words
);

  localparam int unsigned ADDR_W = $clog2(DEPTH);

  // Reset handshake
  // Each side is held until both resets have been seen and the other side
  // has run four clocks after its own release.
  logic either_rst;
  logic write_seen, read_seen;
  logic write_hold, read_hold;
  logic write_local, read_local;

  // Copy each side's reset into a synchronizer of this FIFO
  // The handshake then crosses from registers placed with the FIFO rather
  // than from a reset source that fans out across the die. A side's reset
  // need not come from its own clock (the uplink flush does not), so each
  // copy is a full reset synchronizer.
  rrh_reset_sync u_write_local (.clk(write_clk), .rst_in(write_rst), .rst_out(write_local));
  rrh_reset_sync u_read_local  (.clk(read_clk),  .rst_in(read_rst),  .rst_out(read_local));

  assign either_rst = write_local | read_local;

  rrh_reset_sync #(.STAGES(4)) u_write_seen (.clk(write_clk), .rst_in(either_rst), .rst_out(write_seen));
  rrh_reset_sync #(.STAGES(4)) u_read_seen  (.clk(read_clk),  .rst_in(either_rst), .rst_out(read_seen));
  rrh_reset_sync #(.STAGES(2)) u_write_hold (.clk(write_clk), .rst_in(write_seen | read_seen), .rst_out(write_hold));
  rrh_reset_sync #(.STAGES(2)) u_read_hold  (.clk(read_clk),  .rst_in(write_seen | read_seen), .rst_out(read_hold));

  logic [ADDR_W:0] write_pointer, write_gray, read_gray_synced, read_pointer_synced;
  logic [ADDR_W:0] read_pointer, read_gray, write_gray_synced, write_pointer_synced, full_gray;
  logic            full, full_if_write, full_if_idle, write_enable, empty, read_advance;

  function automatic logic [ADDR_W:0] to_binary(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value = gray;
    for (int span = 1; span <= ADDR_W; span *= 2) value = value ^ (value >> span);
    return value;
  endfunction

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write pointer
  // fill_gray_next holds the Gray code of the pointer after the next write.
  logic [ADDR_W:0] fill_gray, fill_gray_next, rollback_gray, rollback_gray_next, rollback_pointer;
  logic            rollback;

  assign write_enable = write_valid & write_ready & ~rollback;

  always_ff @(posedge write_clk or posedge write_hold) begin
    if (write_hold) begin
      write_pointer  <= '0;
      fill_gray      <= '0;
      fill_gray_next <= to_gray((ADDR_W + 1)'(1));
    end else if (rollback) begin
      write_pointer  <= rollback_pointer;
      fill_gray      <= rollback_gray;
      fill_gray_next <= rollback_gray_next;
    end else if (write_enable) begin
      write_pointer  <= write_pointer + 1'b1;
      fill_gray      <= fill_gray_next;
      fill_gray_next <= to_gray(write_pointer + (ADDR_W + 1)'(2));
    end
  end

  rrh_sync #(.WIDTH(ADDR_W + 1)) u_read_gray (
    .clk (write_clk),
    .rst (write_hold),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_pointer_synced = to_binary(read_gray_synced);

  // Register the full flag one write ahead
  // The flag is compared against the read pointer as synchronized in the
  // cycle before, so it may clear one write clock late but is never clear
  // while the FIFO is full. This keeps the compare off the RAM write enable.
  // Uncommitted words count as held.
  assign full_gray     = {~read_gray_synced[ADDR_W:ADDR_W-1], read_gray_synced[ADDR_W-2:0]};
  assign full_if_write = fill_gray_next == full_gray;
  assign full_if_idle  = fill_gray == full_gray;

  always_ff @(posedge write_clk or posedge write_hold) begin
    if (write_hold)    full <= 1'b0;
    else if (rollback) full <= rollback_gray == full_gray;
    else               full <= write_enable ? full_if_write : full_if_idle;
  end

  assign write_ready = ~full & ~write_hold;
  assign write_level = write_pointer - read_pointer_synced;

  // Publish the pointer to the read side
  if (!COMMIT) begin : g_direct

    logic unused_commit;

    assign unused_commit      = write_commit ^ write_rollback;
    assign write_gray         = fill_gray;
    assign rollback           = 1'b0;
    assign rollback_pointer   = write_pointer;
    assign rollback_gray      = fill_gray;
    assign rollback_gray_next = fill_gray_next;

  end else begin : g_commit

    // Advance the published pointer one word per clock up to the commit
    // A commit can move the pointer by a whole frame, and a Gray pointer may
    // change by one step per write clock only, or the read side can sample
    // a code that was never written. Words become readable at the write
    // clock's rate after the commit.
    logic [ADDR_W:0] pointer_after, commit_pointer, commit_gray, published, published_gray;

    assign rollback = write_rollback;

    always_ff @(posedge write_clk or posedge write_hold) begin
      if (write_hold) begin
        pointer_after  <= (ADDR_W + 1)'(1);
        commit_pointer <= '0;
        commit_gray    <= '0;
        published      <= '0;
        published_gray <= '0;
      end else begin
        if (rollback)          pointer_after <= commit_pointer + 1'b1;
        else if (write_enable) pointer_after <= pointer_after + 1'b1;

        if (write_commit && !rollback) begin
          commit_pointer <= write_enable ? pointer_after : write_pointer;
          commit_gray    <= write_enable ? fill_gray_next : fill_gray;
        end

        if (published != commit_pointer) begin
          published      <= published + 1'b1;
          published_gray <= to_gray(published + 1'b1);
        end
      end
    end

    assign write_gray         = published_gray;
    assign rollback_pointer   = commit_pointer;
    assign rollback_gray      = commit_gray;
    assign rollback_gray_next = to_gray(commit_pointer + 1'b1);

  end

  // Read pointer
  always_ff @(posedge read_clk or posedge read_hold) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_advance) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  rrh_sync #(.WIDTH(ADDR_W + 1)) u_write_gray (
    .clk (read_clk),
    .rst (read_hold),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_pointer_synced = to_binary(write_gray_synced);

  assign empty      = read_gray == write_gray_synced;
  assign read_level = write_pointer_synced - read_pointer;

  if (!BLOCK_RAM) begin : g_lut

    // LUT RAM with asynchronous read, first word falls through
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_enable) memory[write_pointer[ADDR_W-1:0]] <= write_data;
    end

    assign read_advance = read_valid & read_ready;
    assign read_valid   = ~empty & ~read_hold;
    assign read_data    = memory[read_pointer[ADDR_W-1:0]];

  end else begin : g_block

    localparam int unsigned SLICES = (WIDTH + 17) / 18;

    logic [SLICES*18-1:0] wide_write, wide_read, unused_write_side;
    logic                 unused_read_padding;
    logic [9:0]           write_address, read_address;

    assign wide_write    = (SLICES*18)'(write_data);
    assign write_address = 10'(write_pointer[ADDR_W-1:0]);
    assign read_address  = 10'(read_pointer[ADDR_W-1:0]);

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      rrh_dual_ram u_ram (
        .a_clk        (write_clk),
        .a_enable     (1'b1),
        .a_write      (write_enable),
        .a_address    (write_address),
        .a_write_data (wide_write[s*18 +: 18]),
        .a_read_data  (unused_write_side[s*18 +: 18]),
        .b_clk        (read_clk),
        .b_enable     (1'b1),
        .b_write      (1'b0),
        .b_address    (read_address),
        .b_write_data ('0),
        .b_read_data  (wide_read[s*18 +: 18])
      );
    end

    // Prefetch into a four-word skid buffer to cover the two-clock read
    logic [1:0]       in_flight;
    logic [2:0]       held;
    logic [1:0]       skid_head, skid_tail;
    logic [WIDTH-1:0] skid [4];
    logic             pop;

    assign read_advance = ~empty & ~read_hold & (held + in_flight[0] + in_flight[1] < 3'd4);
    assign pop          = read_valid & read_ready;

    always_ff @(posedge read_clk or posedge read_hold) begin
      if (read_hold) begin
        in_flight <= '0;
        held      <= '0;
        skid_head <= '0;
        skid_tail <= '0;
      end else begin
        in_flight <= {in_flight[0], read_advance};
        if (in_flight[1]) skid_tail <= skid_tail + 1'b1;
        if (pop)          skid_head <= skid_head + 1'b1;
        held <= held + in_flight[1] - pop;
      end
    end

    always_ff @(posedge read_clk) begin
      if (in_flight[1]) skid[skid_tail] <= wide_read[WIDTH-1:0];
    end

    assign unused_read_padding = ^wide_read;
    assign read_valid          = held != 0;
    assign read_data           = skid[skid_head];

  end

endmodule
