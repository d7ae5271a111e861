// Snapshot read-out control

module rrh_snapshot_readout
  import rrh_pkg::*;
#(
  parameter int unsigned FIFO_DEPTH = 1024
) (
  input  logic                   clk,
  input  logic                   rst,

  input  reg_req_t               reg_req,
  output reg_rsp_t               reg_rsp,

  // Capture FIFO, read side
  input  logic                   capture_valid,
  input  logic [33:0]            capture_entry,
  output logic                   capture_ready,

  // Capture running level, synchronized
  input  logic                   capture_alive,

  // Controller
  input  logic                   memory_ready,
  output logic                   write_restart,
  output logic                   write_valid,
  output logic [31:0]            write_data,
  input  logic                   write_take,
  input  logic [22:0]            write_address,
  output logic                   read_restart,
  output logic [22:0]            read_start,
  output logic                   read_valid,
  output logic                   read_tag,
  input  logic                   read_take,
  input  logic [22:0]            read_address,
  input  logic                   data_valid,
  input  logic [31:0]            data,
  input  logic                   data_tag,

  // Read-out FIFO, write side
  output logic                   readout_valid,
  output logic [33:0]            readout_entry,
  input  logic                   readout_ready,
  input  logic [$clog2(FIFO_DEPTH):0] readout_level,

  output logic                   busy
);

  localparam int unsigned LEVEL_W  = $clog2(FIFO_DEPTH) + 1;
  localparam int unsigned MAX_READ = 8388608;

  // Capture FIFO entry kinds
  localparam logic [1:0] CAPTURE_WORD   = 2'd0;
  localparam logic [1:0] CAPTURE_START  = 2'd1;
  localparam logic [1:0] CAPTURE_END    = 2'd2;

  // Read-out FIFO entry kinds, every read-out led by an offset and a time mark
  localparam logic [1:0] READOUT_WORD   = 2'd0;
  localparam logic [1:0] READOUT_LAST   = 2'd1;
  localparam logic [1:0] READOUT_OFFSET = 2'd2;
  localparam logic [1:0] READOUT_TIME   = 2'd3;

  localparam logic [7:0] READ_OFFSET   = 8'h80;
  localparam logic [7:0] READ_LENGTH   = 8'h81;
  localparam logic [7:0] READ_CMD      = 8'h82;
  localparam logic [7:0] READ_STATUS   = 8'h83;
  localparam logic [7:0] READ_POSITION = 8'h84;
  localparam logic [7:0] CAPTURE_WORDS = 8'h85;

  // Reads stop 16 entries short of a full read-out FIFO and start again
  // with 128 free, so they come in runs rather than one at a time.
  localparam int unsigned STOP_LEVEL  = FIFO_DEPTH - 16;
  localparam int unsigned START_LEVEL = FIFO_DEPTH - 128;

  typedef enum logic [1:0] {IDLE, MARK_OFFSET, MARK_TIME, RUN} state_e;

  state_e      state;
  logic        refused, aborted, cut, capture_running;
  logic [22:0] offset;
  logic [23:0] length, remaining;
  logic [31:0] first_time;
  logic [3:0]  in_flight;
  logic        interlock_open, room;

  // Configuration clears the copy of busy, which no reset touches
  /* verilator lint_off PROCASSINIT */
  logic busy_kept = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign busy = state != IDLE;

  // Register the capture stream
  // The head and a spare entry keep the FIFO's pop and the controller's
  // take on separate registers.
  logic [33:0] head, spare;
  logic        head_valid, spare_valid, head_take, head_mark;

  assign capture_ready = !spare_valid;
  assign head_mark     = head[33:32] != CAPTURE_WORD;
  assign head_take     = head_valid && (head_mark || write_take);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_take) begin
      head_valid  <= spare_valid || capture_valid;
      spare_valid <= 1'b0;
    end else if (capture_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_take) head <= spare_valid ? spare : capture_entry;
    else if (!spare_valid)        spare <= capture_entry;
  end

  assign write_valid   = head_valid && !head_mark;
  assign write_data    = head[31:0];
  assign write_restart = head_valid && head[33:32] == CAPTURE_START;

  // Follow the capture's marks
  // A dsp reset drops the capture without an end mark.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      capture_running <= 1'b0;
      first_time      <= '0;
    end else begin
      if (write_restart) begin
        capture_running <= 1'b1;
        first_time      <= head[31:0];
      end else if (head_valid && head[33:32] == CAPTURE_END) begin
        capture_running <= 1'b0;
      end
      if (!capture_alive) capture_running <= 1'b0;
    end
  end

  // Hold reads back from unwritten words and a full FIFO
  // The interlock is formed from this cycle's addresses for the next word,
  // which is the one read next cycle after a read now. The capture's write
  // address only grows until its next start mark, which ends the read-out.
  // The room flag lags the FIFO by three cycles, well inside its margin.
  logic [23:0]        next_read;
  logic [LEVEL_W-1:0] level;
  logic [LEVEL_W:0]   committed;

  assign next_read = {1'b0, read_address} + 1'b1;
  assign committed = {1'b0, level} + (LEVEL_W + 1)'(in_flight);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      interlock_open <= 1'b0;
      level          <= '0;
      room           <= 1'b0;
    end else begin
      interlock_open <= !capture_running || next_read < {1'b0, write_address};
      level          <= readout_level;
      room           <= committed < (LEVEL_W + 1)'(room ? STOP_LEVEL : START_LEVEL) && readout_ready;
    end
  end

  assign read_valid = state == RUN && interlock_open && room;
  assign read_tag   = remaining == 24'd1;

  // Register accesses
  logic [7:0]  address;
  logic [31:0] wdata, rdata;
  logic        access, known, start, stop, start_accept, abort, finish;

  assign address      = reg_req.addr[7:0];
  assign wdata        = reg_req.wdata;
  assign access       = reg_req.valid && !reg_rsp.ready;
  assign start        = access && reg_req.write && address == READ_CMD && wdata[0];
  assign stop         = access && reg_req.write && address == READ_CMD && wdata[1];
  assign start_accept = start && !busy && memory_ready && length != 0 && length <= 24'(MAX_READ);

  // A capture start or a FIFO held by an eth_tx reset ends a read-out
  assign abort = busy && (write_restart || !readout_ready);

  always_comb begin
    known = 1'b1;
    rdata = '0;
    case (address)
      READ_OFFSET:   rdata = {9'd0, offset};
      READ_LENGTH:   rdata = {8'd0, length};
      READ_CMD:      rdata = '0;
      READ_STATUS:   rdata = {27'd0, state == RUN && !interlock_open, memory_ready, aborted || cut, refused, busy};
      READ_POSITION: rdata = {9'd0, read_address};
      CAPTURE_WORDS: rdata = {9'd0, write_address};
      default:       known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rsp <= '0;
      offset  <= '0;
      length  <= 24'(MAX_READ);
    end else begin
      reg_rsp <= '0;
      if (access) begin
        reg_rsp <= {1'b1, known ? REG_OK : REG_BAD_ADDR, known ? rdata : 32'd0};
        if (reg_req.write && address == READ_OFFSET) offset <= wdata[22:0];
        if (reg_req.write && address == READ_LENGTH) length <= wdata[23:0];
      end
    end
  end

  // Run the read-out
  // Its marks wait for the words still in flight from an earlier read-out,
  // so that every word follows the marks of its own read-out.
  logic mark_push;

  assign mark_push = (state == MARK_OFFSET || state == MARK_TIME) && in_flight == 0;
  assign finish    = read_take && remaining == 24'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      refused      <= 1'b0;
      aborted      <= 1'b0;
      remaining    <= '0;
      in_flight    <= '0;
      read_restart <= 1'b0;
      read_start   <= '0;
    end else begin
      read_restart <= start_accept;
      in_flight    <= in_flight + 4'(read_take) - 4'(data_valid);

      if (start) refused <= !start_accept;

      if (start_accept) begin
        state       <= MARK_OFFSET;
        aborted     <= 1'b0;
        remaining   <= length;
        read_start  <= offset;
      end

      if (mark_push) state <= state == MARK_OFFSET ? MARK_TIME : RUN;

      if (read_take) begin
        remaining <= remaining - 1'b1;
        if (finish) state <= IDLE;
      end

      if (stop && busy) state <= IDLE;

      if (abort) begin
        state   <= IDLE;
        aborted <= 1'b1;
      end
    end
  end

  // Keep a copy of busy through an sdram reset
  // The copy has no reset and changes only with the state's own starts and
  // ends. After a reset that met a running read-out it stays set while busy
  // is low, which reads as aborted until the next accepted start.
  always_ff @(posedge clk) begin
    if (start_accept)                            busy_kept <= 1'b1;
    else if (finish || (stop && busy) || abort) busy_kept <= 1'b0;
  end

  assign cut = busy_kept && !busy;

  // Write the read-out FIFO
  assign readout_valid = data_valid || mark_push;

  always_comb begin
    if (data_valid)                readout_entry = {data_tag ? READOUT_LAST : READOUT_WORD, data};
    else if (state == MARK_OFFSET) readout_entry = {READOUT_OFFSET, 9'd0, read_start};
    else                           readout_entry = {READOUT_TIME, first_time};
  end

  logic unused;
  assign unused = ^{reg_req.addr[15:8], wdata[31:24]};

endmodule
