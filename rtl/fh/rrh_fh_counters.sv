// Event counters in LUT RAM

module rrh_fh_counters #(
  parameter int unsigned COUNT = 4,
  localparam int unsigned INDEX_W = COUNT > 1 ? $clog2(COUNT) : 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [COUNT-1:0]   increment,     // pulses, any number at once
  input  logic [COUNT-1:0]   clear,         // pulses from a clear command

  input  logic               read,          // pulse, one read at a time
  input  logic [INDEX_W-1:0] read_index,
  output logic               read_done,     // 3 x COUNT + 3 cycles later or more
  output logic [31:0]        read_data
);

  // Pending work, a count and a clear flag for each counter
  // A clear drops older pending increments but keeps one that arrives in
  // the same cycle, so that counter reads 1 afterwards. After reset every
  // counter waits for its clear, and a read waits for it.
  // Every counter is visited within 3 x COUNT cycles, so four bits hold the
  // increments of one event every other cycle in between.
  logic [COUNT-1:0][3:0] pending_increment;
  logic [COUNT-1:0]      pending_clear;
  logic [31:0]           memory [COUNT];

  // Visit the counters in turn: pick, read, then write back
  // The visit runs as a one-hot ring beside the index, to keep the pick shallow.
  logic               fetch, store, picked_clear;
  logic [3:0]         picked_increment;
  logic [31:0]        fetched;
  logic [INDEX_W-1:0] scan;
  logic [COUNT-1:0]   ring, work, taken;
  logic               advance;

  always_comb begin
    for (int i = 0; i < COUNT; i++) work[i] = pending_increment[i] != 0 || pending_clear[i];
  end

  // A read waits one full visit, so it includes every event that came before
  // it, then takes the memory port in a cycle without an update
  localparam int unsigned VISIT = 3 * COUNT + 1;

  logic                       read_pending, read_armed, serve, idle;
  logic [$clog2(VISIT+1)-1:0] read_wait;
  logic [INDEX_W-1:0]         read_at, address;
  logic [31:0]                stored;

  assign idle    = !fetch && !store;
  assign serve   = read_armed && idle;
  assign taken   = !idle || serve ? '0 : ring & work;
  assign advance = store || (idle && !serve && (ring & work) == 0);
  assign address = fetch ? scan : read_at;
  assign stored  = memory[address];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending_increment <= '0;
      pending_clear     <= '1;
      fetch             <= 1'b0;
      store             <= 1'b0;
      scan              <= '0;
      ring              <= COUNT'(1);
      picked_clear      <= 1'b0;
      picked_increment  <= '0;
      read_done         <= 1'b0;
      read_pending      <= 1'b0;
      read_armed        <= 1'b0;
      read_wait         <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        if (clear[i] || taken[i]) pending_increment[i] <= 4'(increment[i]);
        else                      pending_increment[i] <= pending_increment[i] + 4'(increment[i]);
        if (clear[i])      pending_clear[i] <= 1'b1;
        else if (taken[i]) pending_clear[i] <= 1'b0;
      end

      fetch <= taken != 0;
      store <= fetch;
      if (taken != 0) begin
        picked_clear     <= pending_clear[scan];
        picked_increment <= clear[scan] ? 4'd0 : pending_increment[scan];
      end
      if (advance) begin
        scan <= scan == INDEX_W'(COUNT - 1) ? '0 : scan + 1'b1;
        ring <= {ring[COUNT-2:0], ring[COUNT-1]};
      end

      if (read) begin
        read_pending <= 1'b1;
        read_wait    <= ($clog2(VISIT+1))'(VISIT);
      end else if (read_pending && read_wait != 0) begin
        read_wait <= read_wait - 1'b1;
      end
      if (serve) begin
        read_pending <= 1'b0;
        read_armed   <= 1'b0;
      end else if (read_pending && read_wait == 1 && !read) begin
        read_armed <= 1'b1;
      end
      read_done <= serve;
    end
  end

  // Hold the fetched count and the read data
  always_ff @(posedge clk) begin
    if (fetch) fetched   <= picked_clear ? 32'd0 : stored;
    if (read)  read_at   <= read_index;
    if (serve) read_data <= stored;
  end

  always_ff @(posedge clk) begin
    if (store) memory[scan] <= fetched + 32'(picked_increment);
  end

endmodule
