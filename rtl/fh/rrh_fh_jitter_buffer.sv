// Downlink jitter buffer

module rrh_fh_jitter_buffer
  import rrh_pkg::*;
#(
  parameter int unsigned ADDR_W      = 13,   // stamps per channel, log2, at least 10
  parameter int unsigned TAG_W       = 12,   // stamp bits above the address, at most 12
  parameter int unsigned TX_PIPELINE = 0     // grid samples from the read to the pins, even
) (
  // Read and clear, dsp
  input  logic                     clk,
  input  logic                     rst,
  input  grid_t                    grid,
  input  logic [13:0]              present_delay,

  output logic [1:0]               downlink_valid,
  output logic [1:0]               downlink_held,    // valid of the held sample, between strobes too
  output iq12_t [1:0]              downlink_data,
  output logic [1:0]               downlink_underrun,

  // Write, eth_rx
  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     write_enable,      // both channels of one stamp
  input  logic [ADDR_W+TAG_W-1:0]  write_stamp,
  input  iq12_t [1:0]              write_data,

  // Read position as eth_rx sees it, in units of 32 stamps
  output logic [26:0]              view,
  output logic                     view_valid
);

  localparam int unsigned PAIRS  = 1 << (ADDR_W + 1 - 10);   // 1024 x 36 each
  localparam int unsigned BANK_W = ADDR_W - 10;               // pair index within a channel
  localparam int unsigned STAMP_W = ADDR_W + TAG_W;

  // Word: tag in 35:24, I in 23:12, Q in 11:0
  // Pair index: channel, then the stamp bits above the 1,024 words of a pair
  function automatic logic [BANK_W:0] pair_of(input logic channel, input logic [ADDR_W-1:0] address);
    return (BANK_W + 1)'({channel, address} >> 10);
  endfunction

  // Register the write port, with the enable and address copied per pair
  // Each pair takes its enable and address straight from registers of its
  // own, because the block RAM of a port spans three rows of the device and a
  // decoded enable shared by all pairs was too slow. keep stops synthesis from
  // merging the copies of pairs p and p + PAIRS / 2, which hold the same value.
  logic [PAIRS-1:0]      write_here;
  logic [PAIRS-1:0][9:0] write_address;
  logic [1:0][35:0]      write_word;

  for (genvar p = 0; p < PAIRS; p++) begin : g_write
    (* keep *)
    always_ff @(posedge write_clk or posedge write_rst) begin
      if (write_rst) write_here[p] <= 1'b0;
      else           write_here[p] <= write_enable
                                      && pair_of(p >= PAIRS / 2, write_stamp[ADDR_W-1:0]) == (BANK_W + 1)'(p);
    end

    (* keep *)
    always_ff @(posedge write_clk) write_address[p] <= write_stamp[9:0];
  end

  always_ff @(posedge write_clk) begin
    write_word <= {12'(write_stamp[STAMP_W-1:ADDR_W]), write_data[1],
                   12'(write_stamp[STAMP_W-1:ADDR_W]), write_data[0]};
  end

  // Work out the read stamp ahead of each even sample
  // At the odd sample before grid time N the stamp (N + P) / 2 - D is formed
  // in two steps, so it is ready at the strobe of N at every fold.
  localparam logic [31:0] HALF_PIPELINE = 32'(TX_PIPELINE / 2);

  logic [31:0] sum_stage, next_stamp;
  logic [1:0]  forming;
  logic        next_ready;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      forming    <= '0;
      next_ready <= 1'b0;
    end else begin
      forming <= {forming[0], grid.strobe && !grid.even};
      if (forming[1])                     next_ready <= 1'b1;
      else if (grid.strobe && grid.even)  next_ready <= 1'b0;
    end
  end

  // Keep the read stamp of each port
  // Both ports form the same stamp from the same grid and delay, and
  // synthesis merged them into one register that fed both sides of the die
  // (an 11.2 ns net in the release run). The keep attribute stops that merge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (grid.strobe && !grid.even) sum_stage <= grid.now[32:1] + 32'd1 + HALF_PIPELINE;
    if (forming[0]) next_stamp <= sum_stage - 32'(present_delay);
  end

  // Read and clear both channels at the even strobe
  logic               read_now;
  logic [1:0]         read_pipe;
  logic [31:0]        read_stamp;
  logic [STAMP_W-1:0] stamp_1, stamp_2;
  logic [11:0]        tag_3;
  logic [BANK_W:0]    pair_sel [2];

  assign read_now = grid.strobe && grid.even && next_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_pipe <= '0;
    else     read_pipe <= {read_pipe[0], read_now};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stamp_1 <= next_stamp[STAMP_W-1:0];
    stamp_2 <= stamp_1;
    tag_3   <= 12'(stamp_2[STAMP_W-1:ADDR_W]);
  end

  assign read_stamp = next_stamp;

  // Block RAM pairs, port A written from eth_rx, port B read and cleared
  logic [PAIRS-1:0][35:0] ram_out;
  logic [PAIRS-1:0][35:0] unused_write_side;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic channel_of_pair, read_here;
    logic [35:0] write_value, clear_value;

    assign channel_of_pair = p >= PAIRS / 2;
    assign read_here   = read_now && pair_of(channel_of_pair, read_stamp[ADDR_W-1:0]) == (BANK_W + 1)'(p);
    assign write_value = write_word[channel_of_pair];
    assign clear_value = {12'(read_stamp[STAMP_W-1:ADDR_W]), 24'd0};

    for (genvar h = 0; h < 2; h++) begin : g_half
      rrh_dual_ram #(.READ_BEFORE_WRITE_B(1'b1)) u_ram (
        .a_clk        (write_clk),
        .a_enable     (write_here[p]),
        .a_write      (write_here[p]),
        .a_address    (write_address[p]),
        .a_write_data (write_value[h*18 +: 18]),
        .a_read_data  (unused_write_side[p][h*18 +: 18]),
        .b_clk        (clk),
        .b_enable     (read_here),
        .b_write      (read_here),
        .b_address    (read_stamp[9:0]),
        .b_write_data (clear_value[h*18 +: 18]),
        .b_read_data  (ram_out[p][h*18 +: 18])
      );
    end
  end

  // Pick each channel's pair, then compare the tag
  logic [1:0][35:0] picked;
  logic             picked_valid;

  assign pair_sel[0] = pair_of(1'b0, stamp_2[ADDR_W-1:0]);
  assign pair_sel[1] = pair_of(1'b1, stamp_2[ADDR_W-1:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) picked_valid <= 1'b0;
    else     picked_valid <= read_pipe[1];
  end

  always_ff @(posedge clk) begin
    picked[0] <= ram_out[pair_sel[0]];
    picked[1] <= ram_out[pair_sel[1]];
  end

  // Flush one lap after reset, then play or count an underrun
  // The flush ends on the stamp, as in the model, and latches so that a
  // later wrap of the comparison cannot restart it.
  localparam int unsigned FLUSH_W = ADDR_W + (TAG_W < 3 ? TAG_W : 3);

  logic               started, flushing, still_flushing;
  logic [FLUSH_W-1:0] flush_end;
  logic [1:0]  result_valid;
  iq12_t [1:0] result_data;
  logic [1:0]  result_underrun;
  logic [11:0] expected_tag;

  // Reads are consecutive, so the flush test needs only a few bits above the lap
  logic flush_ahead;

  assign expected_tag   = tag_3;
  assign still_flushing = flushing && flush_ahead;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) flush_ahead <= 1'b1;
    else     flush_ahead <= $signed(stamp_2[FLUSH_W-1:0] - flush_end) < 0;
  end

  // Compare the tags, then play the sample or zero
  logic        checked, flush_held;
  logic [1:0]  hit;
  iq12_t [1:0] held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      started         <= 1'b0;
      flushing        <= 1'b1;
      checked         <= 1'b0;
      flush_held      <= 1'b0;
      hit             <= '0;
      result_valid    <= '0;
      result_underrun <= '0;
    end else begin
      if (read_now && !started) started <= 1'b1;

      checked <= picked_valid;
      if (picked_valid) begin
        flushing   <= still_flushing;
        flush_held <= still_flushing;
        for (int c = 0; c < 2; c++) hit[c] <= picked[c][35:24] == expected_tag;
      end

      if (checked) begin
        for (int c = 0; c < 2; c++) begin
          result_valid[c]    <= 1'b1;
          result_underrun[c] <= !flush_held && !hit[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now && !started) flush_end <= read_stamp[FLUSH_W-1:0] + FLUSH_W'(1 << ADDR_W);
    if (picked_valid) begin
      for (int c = 0; c < 2; c++) held[c] <= picked[c][23:0];
    end
    if (checked) begin
      for (int c = 0; c < 2; c++) result_data[c] <= flush_held || !hit[c] ? iq12_t'(0) : held[c];
    end
  end

  // Present each sample at the next even strobe
  assign downlink_valid    = (grid.strobe && grid.even) ? result_valid : 2'b00;
  assign downlink_held     = result_valid;
  assign downlink_data     = result_data;
  assign downlink_underrun = (grid.strobe && grid.even) ? result_underrun : 2'b00;

  // Track the read position for the arrival window
  // The position eth_rx sees must never be taken while it moves by more than
  // one step. After a reset or a jump of the read stamp the valid flag drops
  // at once, the count changes three strobes later and the flag returns
  // twelve strobes after that.
  localparam int unsigned SETTLE = 15;
  localparam int unsigned HOLD   = 12;

  logic [31:0] position;
  logic [3:0]  settle;
  logic [26:0] position_count;
  logic        position_valid, moved, jump;

  // Compare the next read stamp with the position one cycle ahead
  // The stamp is formed at least a cycle before its even strobe at every
  // fold, so the 32-bit compare is registered before it reaches the flags.
  always_ff @(posedge clk) begin
    moved <= next_stamp != position;
    if (read_now) position <= read_stamp + 1'b1;
  end

  assign jump = read_now && (!started || moved);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle         <= 4'(SETTLE);
      position_count <= '0;
      position_valid <= 1'b0;
    end else begin
      if (jump)                            settle <= 4'(SETTLE);
      else if (grid.strobe && settle != 0) settle <= settle - 1'b1;

      if (settle <= 4'(HOLD)) position_count <= position[31:5];
      position_valid <= started && settle == 0 && !jump;
    end
  end

  rrh_gray_sync #(.WIDTH(27)) u_view (
    .source_clk   (clk),
    .source_rst   (rst),
    .source_count (position_count),
    .target_clk   (write_clk),
    .target_rst   (write_rst),
    .target_count (view)
  );

  rrh_sync u_view_valid (.clk(write_clk), .rst(write_rst), .d(position_valid), .q(view_valid));

  logic unused;
  assign unused = ^{unused_write_side, grid.phase, grid.frame, grid.load, grid.now[47:33], grid.now[0]};

endmodule
