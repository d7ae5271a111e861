// Snapshot frame buffer

module rrh_fh_snapshot_buffer (
  input  logic        clk,
  input  logic        rst,

  // Read-out words
  input  logic        snapshot_valid,
  input  logic [31:0] snapshot_data,
  input  logic [31:0] snapshot_offset,
  input  logic        snapshot_last,
  output logic        snapshot_ready,

  // One frame for the transmit MAC
  output logic        frame_ready,
  output logic [6:0]  frame_words,
  output logic [31:0] frame_offset,
  input  logic        frame_take,
  input  logic        frame_done,

  output logic        half_valid,      // payload in 16-bit halves, high half first
  output logic [15:0] half_data,
  input  logic        half_pop
);

  `include "../snap/rrh_snapshot_frame.svh"

  localparam int unsigned FRAME_WORDS = 96;
  localparam int unsigned IDLE_W      = $clog2(SNAPSHOT_IDLE_LIMIT + 1);

  typedef enum logic [1:0] {FILL, READY, SEND} state_e;

  state_e      state;
  logic        phase, last_seen, accept;
  logic [6:0]  count;
  logic [IDLE_W-1:0] idle;
  logic [15:0] low_half;
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [15:0] ram_write_data;

  assign snapshot_ready = state == FILL && !phase && count != 7'(FRAME_WORDS) && !last_seen && !rst;
  assign accept         = snapshot_valid && snapshot_ready;
  assign frame_ready    = state == READY;
  assign frame_words    = count;

  // Fill a frame, up to 96 words or the last word of the read-out
  // A read-out that pauses with part of a frame in hand sends it after the
  // idle limit, so a stopped read-out does not strand its last words.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= FILL;
      phase             <= 1'b0;
      last_seen         <= 1'b0;
      count             <= '0;
      idle              <= '0;
      low_half          <= '0;
      frame_offset      <= '0;
      ram_write         <= 1'b0;
      ram_write_address <= '0;
      ram_write_data    <= '0;
    end else begin
      ram_write <= 1'b0;

      case (state)
        FILL: begin
          if (accept) begin
            ram_write         <= 1'b1;
            ram_write_address <= {count, 1'b0};
            ram_write_data    <= snapshot_data[31:16];
            low_half          <= snapshot_data[15:0];
            phase             <= 1'b1;
            idle              <= '0;
            if (count == 0) frame_offset <= snapshot_offset;
            if (snapshot_last) last_seen <= 1'b1;
          end else if (phase) begin
            ram_write         <= 1'b1;
            ram_write_address <= {count, 1'b1};
            ram_write_data    <= low_half;
            phase             <= 1'b0;
            count             <= count + 1'b1;
            if (count == 7'(FRAME_WORDS - 1) || last_seen) state <= READY;
          end else if (count != 0) begin
            idle <= idle + 1'b1;
            if (idle == IDLE_W'(SNAPSHOT_IDLE_LIMIT)) state <= READY;
          end
        end

        READY: if (frame_take) state <= SEND;

        default: ;
      endcase

      if (frame_done) begin
        state     <= FILL;
        count     <= '0;
        idle      <= '0;
        last_seen <= 1'b0;
      end
    end
  end

  // Read the frame ahead into a four-half skid buffer
  logic [7:0]  read_address;
  logic [1:0]  in_flight;
  logic [2:0]  held;
  logic [1:0]  skid_head, skid_tail;
  logic [15:0] skid [4];
  logic        read_advance, pop;
  logic [17:0] ram_read, unused_write_side;

  assign read_advance = state != FILL && read_address != {count, 1'b0} && (held + in_flight[0] + in_flight[1] < 3'd4);
  assign pop          = half_pop && half_valid;
  assign half_valid   = held != 0;
  assign half_data    = skid[skid_head];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_address <= '0;
      in_flight    <= '0;
      held         <= '0;
      skid_head    <= '0;
      skid_tail    <= '0;
    end else if (frame_done) begin
      read_address <= '0;
      in_flight    <= '0;
      held         <= '0;
      skid_head    <= '0;
      skid_tail    <= '0;
    end else begin
      if (read_advance) read_address <= read_address + 1'b1;
      in_flight <= {in_flight[0], read_advance};
      if (in_flight[1]) skid_tail <= skid_tail + 1'b1;
      if (pop)          skid_head <= skid_head + 1'b1;
      held <= held + in_flight[1] - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight[1]) skid[skid_tail] <= ram_read[15:0];
  end

  rrh_dual_ram u_ram (
    .a_clk        (clk),
    .a_enable     (ram_write),
    .a_write      (ram_write),
    .a_address    ({2'b00, ram_write_address}),
    .a_write_data ({2'b00, ram_write_data}),
    .a_read_data  (unused_write_side),
    .b_clk        (clk),
    .b_enable     (read_advance),
    .b_write      (1'b0),
    .b_address    ({2'b00, read_address}),
    .b_write_data ('0),
    .b_read_data  (ram_read)
  );

  logic unused;
  assign unused = ^{unused_write_side, ram_read[17:16]};

endmodule
