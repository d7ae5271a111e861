// Uplink framer

module rrh_fh_framer
  import rrh_pkg::*;
  import rrh_fh_pkg::*;
#(
  parameter int unsigned RX_PIPELINE = 0,   // grid samples from the port slot to the chain output, even
  parameter int unsigned LOST_DELAY  = 0    // grid samples from uplink_lost to the samples it marks
) (
  input  logic            clk,
  input  logic            rst,
  input  grid_t           grid,

  input  reg_req_t        reg_req,
  output reg_rsp_t        reg_rsp,

  input  logic            enable,
  input  logic [15:0]     time_offset,        // R, stamps

  input  logic [1:0]      uplink_valid,
  input  iq12_t [1:0]     uplink_data,
  input  logic [1:0][15:0] uplink_gain,
  input  logic            uplink_lost,
  input  logic            uplink_slip,
  input  logic            uplink_slip_repeat,
  input  logic [15:0]     uplink_slip_count,
  input  logic            time_locked,
  input  logic            time_holdover,
  input  logic [1:0]      downlink_underrun,

  // FIFOs to eth_tx
  output logic            payload_valid,
  output payload_word_t   payload_word,
  input  logic            payload_ready,
  output logic            payload_commit,
  output logic            payload_rollback,
  output logic            header_valid,
  output uplink_header_t  header,
  input  logic            header_ready
);

  localparam logic [16:0] HALF_PIPELINE = 17'(RX_PIPELINE / 2);

  // Find the frame start within the grid frame
  // Frames start on stamps that are multiples of 240. A stamp is
  // now / 2 - P / 2 - R, so the start is the even sample with index
  // (P / 2 + R) mod 240 after the grid frame boundary. The modulus is taken
  // as 16 x ((x / 16) mod 15) + x mod 16, with the mod 15 as a nibble sum.
  logic [16:0] offset;
  logic [5:0]  nibble_sum;
  logic [3:0]  offset_low;
  logic [4:0]  folded;
  logic [3:0]  start_high;
  logic [7:0]  start_index;

  // R of each stage, so that a boundary takes its stamp with the R that placed it
  logic [2:0][15:0] offset_line;

  assign folded     = 5'(nibble_sum[3:0]) + 5'(nibble_sum[5:4]);
  assign start_high = folded >= 5'd15 ? 4'(folded - 5'd15) : folded[3:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset      <= '0;
      nibble_sum  <= '0;
      offset_low  <= '0;
      start_index <= '0;
      offset_line <= '0;
    end else begin
      offset      <= HALF_PIPELINE + 17'(time_offset);
      nibble_sum  <= 6'(offset[7:4]) + 6'(offset[11:8]) + 6'(offset[15:12]) + 6'(offset[16]);
      offset_low  <= offset[3:0];
      start_index <= {start_high, offset_low};
      offset_line <= {offset_line[1:0], time_offset};
    end
  end

  // Count even samples from the grid frame boundary
  // The strobe and the sample inputs are registered once, so the frame
  // logic below runs one cycle after each strobe.
  logic        even_strobe, boundary, boundary_now;
  logic [7:0]  index, index_now;
  iq12_t [1:0] data_in;
  logic [1:0][15:0] gain_in;
  logic        lost_in, slip_in, slip_repeat_in, locked_in, holdover_in, enable_in;
  logic [15:0] slip_count_in;

  // The next index and its match are formed whenever the index changes
  logic [7:0]  index_plus;
  logic        match_plus, match_zero;
  logic [15:0] match_offset, boundary_offset;

  // Wait for a grid frame before the first boundary
  // Until then the index counts from the release of the reset, and a boundary
  // taken from it would open a short frame and count it as dropped. The start
  // index settles four cycles after the reset.
  logic [3:0] settle_line;
  logic       aligned;

  assign index_now    = grid.frame ? 8'd0 : index_plus;
  assign boundary_now = grid.strobe && grid.even
                        && (grid.frame ? match_zero && settle_line[3] : match_plus && aligned);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle_line <= '0;
      aligned     <= 1'b0;
    end else begin
      settle_line <= {settle_line[2:0], 1'b1};
      if (grid.strobe && grid.even && grid.frame && settle_line[3]) aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index_plus      <= 8'd1;
      match_plus      <= 1'b0;
      match_zero      <= 1'b0;
      match_offset    <= '0;
      boundary_offset <= '0;
    end else begin
      index_plus   <= index == 8'd239 ? 8'd0 : index + 1'b1;
      match_plus   <= index_plus == start_index;
      match_zero   <= start_index == 8'd0;
      match_offset <= offset_line[2];
      if (boundary_now) boundary_offset <= match_offset;
    end
  end

  // Delay the lost status to the samples taken with it
  // An uplink sample is marked when the port was lost for either of the two
  // port samples it is decimated from.
  logic [LOST_DELAY:0] lost_line;
  logic                lost_mark;

  assign lost_line[0] = uplink_lost;
  assign lost_mark    = lost_line[LOST_DELAY] || lost_line[LOST_DELAY == 0 ? 0 : LOST_DELAY - 1];

  if (LOST_DELAY > 0) begin : g_lost_line
    always_ff @(posedge clk or posedge rst) begin
      if (rst)              lost_line[LOST_DELAY:1] <= '0;
      else if (grid.strobe) lost_line[LOST_DELAY:1] <= lost_line[LOST_DELAY-1:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index          <= '0;
      even_strobe    <= 1'b0;
      boundary       <= 1'b0;
      lost_in        <= 1'b0;
      slip_in        <= 1'b0;
      slip_repeat_in <= 1'b0;
      locked_in      <= 1'b0;
      holdover_in    <= 1'b0;
      enable_in      <= 1'b0;
    end else begin
      if (grid.strobe && grid.even) index <= index_now;
      even_strobe    <= grid.strobe && grid.even;
      boundary       <= boundary_now;
      lost_in        <= lost_mark;
      slip_in        <= uplink_slip;
      slip_repeat_in <= uplink_slip_repeat;
      locked_in      <= time_locked;
      holdover_in    <= time_holdover;
      enable_in      <= enable;
    end
  end

  always_ff @(posedge clk) begin
    data_in       <= uplink_data;
    gain_in       <= uplink_gain;
    slip_count_in <= uplink_slip_count;
  end

  // Stamp of the boundary sample, two steps after its strobe
  logic [31:0] stamp_step, stamp;
  logic [1:0]  boundary_late;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) boundary_late <= '0;
    else     boundary_late <= {boundary_late[0], boundary_now};
  end

  always_ff @(posedge clk) begin
    stamp_step <= grid.now[32:1] - 32'(HALF_PIPELINE);
    stamp      <= stamp_step - 32'(boundary_offset);
  end

  // Build frames
  logic        building, frame_ok, slip_pending, slip_pending_repeat;
  logic [7:0]  samples;
  logic [31:0] number_next;
  logic [1:0]  word_phase;
  logic [47:0] pair;
  logic        pair_first, pair_last;
  uplink_header_t frame;
  logic        frame_done, frame_invalid, frame_dropped, sending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      building            <= 1'b0;
      frame_ok            <= 1'b0;
      slip_pending        <= 1'b0;
      slip_pending_repeat <= 1'b0;
      samples             <= '0;
      number_next         <= '0;
      word_phase          <= '0;
      pair_first          <= 1'b0;
      pair_last           <= 1'b0;
      frame_done          <= 1'b0;
      frame_invalid       <= 1'b0;
      frame_dropped       <= 1'b0;
    end else begin
      frame_done    <= 1'b0;
      frame_invalid <= 1'b0;
      frame_dropped <= 1'b0;

      // Hold a slip until the frame that starts with it
      if (slip_in) begin
        slip_pending        <= 1'b1;
        slip_pending_repeat <= slip_repeat_in;
      end

      // A FIFO held in reset at any moment of the frame drops it
      if (building && !payload_ready) frame_ok <= 1'b0;

      if (boundary) begin
        // Close the frame in progress, or mark the period
        frame_done    <= building;
        frame_invalid <= building && frame.flags[1:0] != 2'b11;
        frame_dropped <= building && !sending;

        // Open the next one
        building <= enable_in;
        frame_ok <= payload_ready;
        samples  <= '0;
        if (enable_in) number_next <= number_next + 1'b1;
        slip_pending        <= 1'b0;
        slip_pending_repeat <= 1'b0;
      end

      // Take each even sample of the frame
      if (even_strobe && (boundary ? enable_in : building)) begin
        if (boundary || samples != 8'd240) begin
          samples    <= (boundary ? 8'd0 : samples) + 1'b1;
          word_phase <= 2'd1;
          pair_first <= boundary;
          pair_last  <= !boundary && samples == 8'd239;
        end
      end else if (word_phase != 0) begin
        word_phase <= word_phase == 2'd3 ? 2'd0 : word_phase + 1'b1;
      end
    end
  end

  // Fill the header and the sample pair, qualified by building
  always_ff @(posedge clk) begin
    if (boundary && enable_in)
      frame <= '{send:       1'b0,
                 flags:      {2'b00, holdover_in, locked_in,
                              slip_in ? slip_repeat_in : slip_pending && slip_pending_repeat,
                              slip_pending || slip_in, 2'b11},
                 number:     number_next,
                 stamp:      frame.stamp,
                 gain0:      gain_in[0],
                 gain1:      gain_in[1],
                 slip_count: slip_count_in};

    if (boundary_late[1] && building) frame.stamp <= stamp;

    // Clear the valid flags on a lost sample
    // The samples taken before the mark are already in the FIFO, so eth_tx
    // blanks the whole payload of a frame sent with its valid flags clear.
    // The mark is the port's lost status at the slots of the sample's centre
    // taps, not the chain's own mark, which follows the newest filter inputs
    // and runs 55 port slots ahead of the stamps.
    if (even_strobe && (boundary ? enable_in : building)) begin
      if (lost_in) frame.flags[1:0] <= 2'b00;
      if (boundary || samples != 8'd240) pair <= {data_in[0], data_in[1]};
    end
  end

  // Send the header of the closing frame, or a bare mark, at each boundary
  // A frame's words stay hidden from the MAC until its header is written
  // with send set. Every other frame, short, cut by a full payload FIFO or
  // closed while the header FIFO is full, has its words taken back, so
  // nothing is left ahead of the next frame.
  assign sending = building && frame_ok && payload_ready && header_ready && samples == 8'd240;

  always_comb begin
    header_valid     = boundary;
    header           = frame;
    header.send      = sending;
    payload_commit   = boundary && sending;
    payload_rollback = boundary && !sending;
  end

  // Write three words per sample pair
  always_comb begin
    payload_valid = word_phase != 0 && building && frame_ok;
    payload_word  = '{first: pair_first && word_phase == 2'd1,
                      last:  pair_last && word_phase == 2'd3,
                      data:  word_phase == 2'd1 ? pair[47:32] : word_phase == 2'd2 ? pair[31:16] : pair[15:0]};
  end

  // Counters, UL_FRAMES, UL_DROPPED, UL_INVALID, UNDERRUN_0 and UNDERRUN_1
  logic [4:0]  clear;
  logic        counter_read, counter_done, waiting;
  logic [31:0] counter_value;

  rrh_fh_counters #(.COUNT(5)) u_counters (
    .clk        (clk),
    .rst        (rst),
    .increment  ({downlink_underrun, frame_invalid, frame_dropped, frame_done}),
    .clear      (clear),
    .read       (counter_read),
    .read_index (reg_req.addr[2:0]),
    .read_done  (counter_done),
    .read_data  (counter_value)
  );

  // Register block, offsets 0x00 to 0x7F
  assign counter_read = reg_req.valid && !reg_rsp.ready && !waiting
                        && reg_req.addr[7:3] == 5'd0 && reg_req.addr[2:0] <= 3'd4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= '0;
      clear   <= '0;
      waiting <= 1'b0;
    end else begin
      reg_rsp.ready <= 1'b0;
      clear         <= '0;
      if (counter_done) begin
        reg_rsp <= '{ready: 1'b1, status: REG_OK, rdata: counter_value};
        waiting <= 1'b0;
      end else if (counter_read) begin
        waiting <= 1'b1;
      end else if (reg_req.valid && !reg_rsp.ready && !waiting) begin
        reg_rsp.ready  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        if (reg_req.addr[7:0] == 8'h7F) begin
          if (reg_req.write) clear <= reg_req.wdata[4:0];
        end else begin
          reg_rsp.status <= REG_BAD_ADDR;
        end
      end
    end
  end

  logic unused;
  assign unused = ^{uplink_valid, reg_req.addr[15:8], grid.phase, grid.load, grid.now[47:33], grid.now[0]};

endmodule
