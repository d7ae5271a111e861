// Snapshot capture

module rrh_snapshot_capture
  import rrh_pkg::*;
#(
  parameter int unsigned FOLD       = FOLD_G8,
  parameter int unsigned FIFO_DEPTH = 1024
) (
  input  logic               clk,
  input  logic               rst,
  input  grid_t              grid,

  input  reg_req_t           reg_req,
  output reg_rsp_t           reg_rsp,

  input  logic [3:0]         receive_valid,
  input  iq12_t [3:0]        receive_data,
  input  logic [3:0]         transmit_valid,
  input  iq12_t [3:0]        transmit_data,

  // Capture FIFO, write side
  output logic               capture_valid,
  output logic [33:0]        capture_entry,   // kind and data
  input  logic [$clog2(FIFO_DEPTH):0] capture_level,

  // SDRAM ready, synchronized
  input  logic               memory_ready,

  // Running level to sdram
  output logic               alive,

  output logic               busy
);

  // A period's entries must leave before the next period is decided
  if (2 * FOLD < 6) begin : g_bad_fold
    $error("rrh_snapshot_capture: a 15.36 Msps period needs at least six dsp cycles");
  end

  localparam logic [7:0] SNAP_CTRL       = 8'h00;
  localparam logic [7:0] SNAP_START_TIME = 8'h01;
  localparam logic [7:0] SNAP_LENGTH     = 8'h02;
  localparam logic [7:0] SNAP_CMD        = 8'h03;
  localparam logic [7:0] SNAP_STATUS     = 8'h04;
  localparam logic [7:0] SNAP_FIRST_TIME = 8'h05;
  localparam logic [7:0] SNAP_CAPTURED   = 8'h06;
  localparam logic [7:0] SNAP_OVERFLOWS  = 8'h07;
  localparam logic [7:0] SNAP_GAPS       = 8'h08;

  localparam int unsigned LEVEL_W     = $clog2(FIFO_DEPTH) + 1;
  localparam int unsigned MAX_PERIODS = 2796202;

  // Capture FIFO entry kinds
  localparam logic [1:0] CAPTURE_WORD  = 2'd0;
  localparam logic [1:0] CAPTURE_START = 2'd1;   // data SNAP_FIRST_TIME, ahead of the first word
  localparam logic [1:0] CAPTURE_END   = 2'd2;   // after the last word

  localparam logic [1:0] TRIGGER_NOW   = 2'd0;
  localparam logic [1:0] TRIGGER_TIME  = 2'd1;
  localparam logic [1:0] TRIGGER_WRITE = 2'd2;

  // Room for a start mark, three words, an end mark and the level's lag
  localparam int unsigned ROOM_LEVEL = FIFO_DEPTH - 12;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    WAITING   = 3'd1,
    CAPTURING = 3'd2,
    DONE      = 3'd3,
    ABORTED   = 3'd4,
    OVERFLOW  = 3'd5
  } state_e;

  state_e      state;
  logic        source, armed_source, refused, overflow, gap, started;
  logic [1:0]  trigger, armed_trigger;
  logic [31:0] start_time, armed_start, first_time;
  logic [21:0] length, armed_length, captured;
  logic [15:0] overflows, gaps;

  assign busy = state == WAITING || state == CAPTURING;

  // Collect the four samples of each period
  // A sample can arrive in any cycle up to the even strobe that closes its
  // period, and a channel that gave none is stored as zero. An accepted arm
  // may change the source, so a period whose window holds the arm is taken
  // only if every channel gave a sample after the arm.
  logic        even_strobe;
  logic [3:0]  source_valid, have;
  iq12_t [3:0] source_data, held, period_data;
  logic        period_strobe, period_full, period_clean, arm_seen;
  logic [31:0] period_time;
  logic        arm_accept;

  assign even_strobe  = grid.strobe && grid.even;
  assign source_valid = armed_source ? transmit_valid : receive_valid;
  assign source_data  = armed_source ? transmit_data : receive_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      have          <= '0;
      arm_seen      <= 1'b0;
      period_strobe <= 1'b0;
      period_full   <= 1'b0;
      period_clean  <= 1'b0;
    end else begin
      have          <= even_strobe || arm_accept ? 4'd0 : have | source_valid;
      arm_seen      <= !even_strobe && (arm_seen || arm_accept);
      period_strobe <= even_strobe;
      if (even_strobe) begin
        period_full  <= &(have | source_valid) && !arm_accept;
        period_clean <= !arm_seen && !arm_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (even_strobe)          period_data[c] <= source_valid[c] ? source_data[c] : have[c] ? held[c] : '0;
      else if (source_valid[c]) held[c]        <= source_data[c];
    end
    if (even_strobe) period_time <= grid.now[32:1];
  end

  // Decide each period in the cycle after it closes, and act in the next
  // No command acts in either cycle, so the decision sees the state that
  // it changes.
  logic               capture_now, eligible, begin_hit, take, overflow_hit, room, final_period;
  logic [LEVEL_W-1:0] level;

  assign capture_now = state == CAPTURING
                       || (state == WAITING && armed_trigger == TRIGGER_TIME && $signed(period_time - armed_start) >= 0);
  assign eligible    = period_full || period_clean;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      begin_hit    <= 1'b0;
      take         <= 1'b0;
      overflow_hit <= 1'b0;
      level        <= '0;
      room         <= 1'b0;
      final_period <= 1'b0;
    end else begin
      begin_hit    <= period_strobe && capture_now;
      take         <= period_strobe && capture_now && eligible && room;
      overflow_hit <= period_strobe && capture_now && eligible && !room;
      level        <= capture_level;
      room         <= level <= LEVEL_W'(ROOM_LEVEL);
      final_period <= captured + 1'b1 == armed_length;
    end
  end

  // Register accesses
  // Commands act in the cycle after the access, and no access is taken in
  // the two cycles before a decision acts. An arm is checked against the
  // settings and the grid time of the cycle before, as the decisions are.
  logic [7:0]  offset;
  logic [31:0] wdata, rdata, to_start;
  logic        access, known, command, arm, stop, trigger_write, allowed;

  assign offset     = reg_req.addr[7:0];
  assign wdata      = reg_req.wdata;
  assign access     = reg_req.valid && !reg_rsp.ready && !even_strobe && !period_strobe;
  assign command    = access && reg_req.write && offset == SNAP_CMD;
  assign to_start   = start_time - grid.now[32:1];
  assign arm_accept = arm && allowed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arm           <= 1'b0;
      stop          <= 1'b0;
      trigger_write <= 1'b0;
      allowed       <= 1'b0;
    end else begin
      arm           <= command && wdata[0];
      stop          <= command && wdata[1];
      trigger_write <= command && wdata[2];
      allowed       <= !busy && memory_ready && trigger != 2'd3 && length != 0 && length <= 22'(MAX_PERIODS)
                       && (trigger != TRIGGER_TIME || (!to_start[31] && to_start != 0));
    end
  end

  always_comb begin
    known = 1'b1;
    rdata = '0;
    case (offset)
      SNAP_CTRL:       rdata = {29'd0, trigger, source};
      SNAP_START_TIME: rdata = start_time;
      SNAP_LENGTH:     rdata = {10'd0, length};
      SNAP_CMD:        rdata = '0;
      SNAP_STATUS:     rdata = {21'd0, gap, overflow, refused, 5'd0, state};
      SNAP_FIRST_TIME: rdata = first_time;
      SNAP_CAPTURED:   rdata = {10'd0, captured};
      SNAP_OVERFLOWS:  rdata = {16'd0, overflows};
      SNAP_GAPS:       rdata = {16'd0, gaps};
      default:         known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp    <= '0;
      source     <= 1'b0;
      trigger    <= TRIGGER_NOW;
      start_time <= '0;
      length     <= 22'(MAX_PERIODS);
    end else begin
      reg_rsp <= '0;
      if (access) begin
        reg_rsp <= {1'b1, known ? REG_OK : REG_BAD_ADDR, known ? rdata : 32'd0};
        if (reg_req.write) begin
          case (offset)
            SNAP_CTRL: begin
              source  <= wdata[0];
              trigger <= wdata[2:1];
            end
            SNAP_START_TIME: start_time <= wdata;
            SNAP_LENGTH:     length     <= wdata[21:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Capture state
  logic        start_pending, end_pending;
  logic [1:0]  words_left;
  logic [95:0] words;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      armed_source  <= 1'b0;
      armed_trigger <= TRIGGER_NOW;
      armed_start   <= '0;
      armed_length  <= '0;
      refused       <= 1'b0;
      overflow      <= 1'b0;
      gap           <= 1'b0;
      started       <= 1'b0;
      first_time    <= '0;
      captured      <= '0;
      overflows     <= '0;
      gaps          <= '0;
      start_pending <= 1'b0;
      words_left    <= '0;
      end_pending   <= 1'b0;
    end else begin
      // Send the pending entries, one a cycle
      if (start_pending)         start_pending <= 1'b0;
      else if (words_left != 0)  words_left    <= words_left - 1'b1;
      else if (end_pending)      end_pending   <= 1'b0;

      // Take or refuse an arm
      if (arm) begin
        refused <= !arm_accept;
        if (arm_accept) begin
          state         <= trigger == TRIGGER_NOW ? CAPTURING : WAITING;
          armed_source  <= source;
          armed_trigger <= trigger;
          armed_start   <= start_time;
          armed_length  <= length;
          overflow      <= 1'b0;
          gap           <= 1'b0;
          gaps          <= '0;
          started       <= 1'b0;
          captured      <= '0;
        end
      end

      if (stop && busy) begin
        state       <= DONE;
        end_pending <= started;
      end

      if (trigger_write && state == WAITING && armed_trigger == TRIGGER_WRITE) state <= CAPTURING;

      // Act on the period
      if (begin_hit) state <= CAPTURING;

      if (overflow_hit) begin
        state       <= OVERFLOW;
        overflow    <= 1'b1;
        overflows   <= overflows + 1'b1;
        end_pending <= started;
      end

      if (take) begin
        start_pending <= !started;
        words_left    <= 2'd3;
        started       <= 1'b1;
        captured      <= captured + 1'b1;
        if (!started) first_time <= period_time;
        if (!period_full) begin
          gap <= 1'b1;
          if (gaps != '1) gaps <= gaps + 1'b1;
        end
        if (final_period) begin
          state       <= DONE;
          end_pending <= 1'b1;
        end
      end

      // End on an sdram reset, whose FIFO reset drops anything pending
      if (!memory_ready) begin
        if (busy) state <= ABORTED;
        start_pending <= 1'b0;
        words_left    <= '0;
        end_pending   <= 1'b0;
      end
    end
  end

  // Pack the period, channel 0 in the top bits of the first word
  always_ff @(posedge clk) begin
    if (take)                                   words <= {period_data[0], period_data[1], period_data[2], period_data[3]};
    else if (!start_pending && words_left != 0) words <= {words[63:0], 32'd0};
  end

  assign capture_valid = start_pending || words_left != 0 || end_pending;

  always_comb begin
    if (start_pending)        capture_entry = {CAPTURE_START, first_time};
    else if (words_left != 0) capture_entry = {CAPTURE_WORD, words[95:64]};
    else                      capture_entry = {CAPTURE_END, 32'd0};
  end

  // Show sdram that the capture is out of reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) alive <= 1'b0;
    else     alive <= 1'b1;
  end

  // Unused request and grid fields
  logic unused;
  assign unused = ^{reg_req.addr[15:8], wdata[31:22], grid.phase, grid.frame, grid.load, grid.now[47:33],
                    grid.now[0]};

endmodule
