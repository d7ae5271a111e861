// Both sample ports at one fold

`timescale 1ps / 1ps

// Bench processes count with blocking assignments in clocked blocks and
// sample the resets there
/* verilator lint_off BLKSEQ */

// Clock edges are placed by delays computed at run time
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */

module sport_env
  import rrh_pkg::*;
  import rrh_sport_pkg::*;
  import tb_units_pkg::*;
  import sport_tb_pkg::*;
#(
  parameter int unsigned FOLD = FOLD_G8,
  parameter int          SIDE = 0
) (
  input  logic                 power,
  input  logic [1:0]           data_clk,
  input  logic [1:0]           rx_frame,
  input  logic [1:0][11:0]     rx_d,
  output logic [1:0]           fb_clk,
  output logic [1:0]           tx_frame,
  output logic [1:0][11:0]     tx_d
);

  // dsp clock, edges placed from the sample period
  logic   clk;
  longint half;

  initial begin
    clk  = 1'b1;
    half = 0;
    forever begin
      half++;
      #(half_edge_ps(half, FOLD) - $time) clk = ~clk;
    end
  end

  // Grid and transmit input
  // Rising edge m starts dsp cycle m, so sample GRID_BASE + s starts at
  // edge FOLD x s, exactly on its boundary at both folds.
  grid_t             grid;
  longint            rising;
  logic [1:0][1:0]   tx_valid;
  iq12_t [1:0][1:0]  tx_data;

  initial begin
    rising   = 0;
    grid     = '0;
    tx_valid = '0;
    tx_data  = '0;
  end

  // Drive 1 ps after the edge, so that no flop sees the new value at the edge that makes it
  always @(posedge clk) begin
    longint      now;
    logic [47:0] word;

    rising++;
    now = GRID_BASE + rising / longint'(FOLD);
    #1;
    grid = '{strobe: rising % longint'(FOLD) == 0, phase: 2'(rising % longint'(FOLD)), even: !now[0],
             frame: now % FRAME == 0, load: 1'b0, now: sample_time_t'(now)};
    for (int p = 0; p < 2; p++) begin
      word        = tx_pattern(p, now);
      tx_valid[p] = {2{rising % longint'(FOLD) == 0}};
      tx_data[p]  = '{'{i: word[23:12], q: word[11:0]}, '{i: word[47:36], q: word[35:24]}};
    end
  end

  // Resets
  // A port's resets follow power-up, its register reset and its own loss
  // hold, as in the reset controller.
  logic            monitor_rst;
  logic [1:0]      trx_clk, trx_monitor_rst, port_rst, trx_rst, hold, reg_reset;

  initial reg_reset = '0;

  rrh_reset_sync u_monitor_rst (.clk(clk), .rst_in(power), .rst_out(monitor_rst));

  // Ports and I/O cells
  reg_req_t [1:0]        reg_req;
  reg_rsp_t [1:0]        reg_rsp;
  logic [1:0][11:0]      rx_rise, rx_fall, tx_rise, tx_fall;
  logic [1:0]            rx_frame_rise, rx_frame_fall, tx_frame_rise, tx_frame_fall;
  logic [1:0][1:0]       rx_valid;
  iq12_t [1:0][1:0]      rx_data;
  logic [1:0]            lost, slip, slip_repeat;
  logic [1:0][15:0]      phase, slip_count;
  logic [1:0][3:0]       slot;
  frame_marks_t          marks;
  port_report_t [1:0]    report;
  slot_state_t [1:0]     state;

  initial reg_req = '0;

  for (genvar p = 0; p < 2; p++) begin : g_port
    rrh_reset_sync u_trx_monitor_rst (.clk(trx_clk[p]), .rst_in(power), .rst_out(trx_monitor_rst[p]));
    rrh_reset_sync u_port_rst (.clk(clk), .rst_in(power | reg_reset[p] | hold[p]), .rst_out(port_rst[p]));
    rrh_reset_sync u_trx_rst (.clk(trx_clk[p]), .rst_in(power | reg_reset[p] | hold[p]), .rst_out(trx_rst[p]));

    rrh_sport_io u_io (
      .data_clk      (data_clk[p]),
      .rx_frame      (rx_frame[p]),
      .rx_d          (rx_d[p]),
      .fb_clk        (fb_clk[p]),
      .tx_frame      (tx_frame[p]),
      .tx_d          (tx_d[p]),
      .clk           (trx_clk[p]),
      .rx_rise       (rx_rise[p]),
      .rx_fall       (rx_fall[p]),
      .rx_frame_rise (rx_frame_rise[p]),
      .rx_frame_fall (rx_frame_fall[p]),
      .tx_rise       (tx_rise[p]),
      .tx_fall       (tx_fall[p]),
      .tx_frame_rise (tx_frame_rise[p]),
      .tx_frame_fall (tx_frame_fall[p])
    );

    rrh_sample_port #(.FOLD(FOLD)) u_port (
      .clk             (clk),
      .rst             (port_rst[p]),
      .monitor_rst     (monitor_rst),
      .grid            (grid),
      .reg_req         (reg_req[p]),
      .reg_rsp         (reg_rsp[p]),
      .trx_clk         (trx_clk[p]),
      .trx_rst         (trx_rst[p]),
      .trx_monitor_rst (trx_monitor_rst[p]),
      .rx_rise         (rx_rise[p]),
      .rx_fall         (rx_fall[p]),
      .rx_frame_rise   (rx_frame_rise[p]),
      .rx_frame_fall   (rx_frame_fall[p]),
      .tx_rise         (tx_rise[p]),
      .tx_fall         (tx_fall[p]),
      .tx_frame_rise   (tx_frame_rise[p]),
      .tx_frame_fall   (tx_frame_fall[p]),
      .rx_valid        (rx_valid[p]),
      .rx_data         (rx_data[p]),
      .tx_valid        (tx_valid[p]),
      .tx_data         (tx_data[p]),
      .lost            (lost[p]),
      .hold            (hold[p]),
      .phase           (phase[p]),
      .slot            (slot[p]),
      .marks           (marks),
      .report          (report[p]),
      .state           (state[p]),
      .slip            (slip[p]),
      .slip_repeat     (slip_repeat[p]),
      .slip_count      (slip_count[p])
    );
  end

  rrh_port_pair #(.FOLD(FOLD)) u_pair (
    .clk          (clk),
    .rst          (monitor_rst),
    .grid         (grid),
    .frame_offset (16'(RX_DELAY)),
    .report       (report),
    .state        (state),
    .marks        (marks)
  );

  // Take every receive slot in the middle of its strobe cycle
  int stray_valid;

  initial stray_valid = 0;

  always @(negedge clk) begin
    rx_record_t record;

    for (int p = 0; p < 2; p++) begin
      if (grid.strobe) begin
        record.now         = longint'(grid.now);
        record.valid       = rx_valid[p] == 2'b11;
        record.lost        = lost[p];
        record.in_reset    = port_rst[p];
        record.data        = {rx_data[p][0].i, rx_data[p][0].q, rx_data[p][1].i, rx_data[p][1].q};
        record.slip        = slip[p];
        record.slip_repeat = slip_repeat[p];
        record.count       = int'(slip_count[p]);
        record.lead        = int'($signed(phase[p]));
        record.step        = int'(slot[p][1:0]);
        record.running     = slot[p][2];
        record.kept        = slot[p][3];
        if (rx_valid[p] == 2'b01 || rx_valid[p] == 2'b10) stray_valid++;
        if (board[SIDE][p] != null) begin
          board[SIDE][p].rx_slot(record);
          compare_queue[SIDE][p].push_back(record);
          if (SIDE == 1) compare_folds(p);
        end
      end else if (rx_valid[p] != 2'b00) begin
        stray_valid++;
      end
    end
  end

  // Assemble transmit port samples at the pins, 4.5 ns after each edge
  // A port sample that starts in the first two DATA_CLK cycles after a stop
  // was set before the stop, and goes to its own check.
  for (genvar p = 0; p < 2; p++) begin : g_pins
    int          part;
    longint      start, last_edge, edge_time, restart_edge, stop_gap;
    logic [47:0] word;
    bit          rising_edge;

    initial begin
      part         = 0;
      last_edge    = 0;
      restart_edge = -64'd1_000_000_000;
      stop_gap     = 0;
    end

    always @(data_clk[p]) begin
      edge_time   = $time;
      rising_edge = data_clk[p];
      #(SAMPLE_AT);
      if (edge_time - last_edge > 12000) begin
        part         = 0;
        restart_edge = edge_time;
        stop_gap     = edge_time - last_edge;
        if (board[SIDE][p] != null) board[SIDE][p].tx_restart();
      end
      last_edge = edge_time;
      if (rising_edge) begin
        if (tx_frame[p]) begin
          start        = edge_time;
          word[47:36]  = tx_d[p];
          part         = 1;
        end else if (part == 2) begin
          word[23:12]  = tx_d[p];
          part         = 3;
        end else begin
          part = 0;
        end
      end else begin
        if (part == 1 && tx_frame[p]) begin
          word[35:24] = tx_d[p];
          part        = 2;
        end else if (part == 3 && !tx_frame[p]) begin
          word[11:0] = tx_d[p];
          part       = 0;
          if (board[SIDE][p] != null) begin
            if (start - restart_edge < longint'(SAMPLE_PS) - 1000)
              board[SIDE][p].tx_held(start, word, stop_gap);
            else
              board[SIDE][p].tx_sample(start, word);
          end
        end else begin
          part = 0;
        end
      end
    end
  end

  // Register access through the port's bus
  task automatic access(input int p, input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    bit seen;

    @(posedge clk);
    #1;
    reg_req[p] = '{valid: 1'b1, write: write, addr: {BLK_PORT_A + 8'(p), offset}, wdata: wdata};
    ok    = 1'b0;
    rdata = '0;
    for (int c = 0; c < 64; c++) begin
      @(negedge clk);
      seen  = reg_rsp[p].ready;
      rdata = reg_rsp[p].rdata;
      ok    = reg_rsp[p].status == REG_OK;
      @(posedge clk);
      if (seen) break;
    end
    #1;
    reg_req[p].valid = 1'b0;
    if (!seen) ok = 1'b0;
  endtask

  // Assert a port's register reset now
  task automatic hold_port(input int p);
    reg_reset[p] = 1'b1;
  endtask

  // Release a register reset so that the strobe of the set sample is the first cycle out of reset
  longint release_sample [2];
  bit     first_strobe [2];
  bit     first_transfer [2];

  initial begin
    release_sample = '{NEVER, NEVER};
    first_strobe   = '{1'b0, 1'b0};
    first_transfer = '{1'b0, 1'b0};
  end

  for (genvar p = 0; p < 2; p++) begin : g_release
    bit waiting;

    initial waiting = 1'b0;

    always @(posedge clk) begin
      if (reg_reset[p] && release_sample[p] != NEVER &&
          $time == half_edge_ps(2 * ((release_sample[p] - GRID_BASE) * longint'(FOLD) - 2), FOLD)) begin
        #100;
        reg_reset[p] = 1'b0;
        waiting      = 1'b1;
      end
    end

    always @(negedge port_rst[p]) begin
      if (waiting) begin
        @(negedge clk);
        first_strobe[p]   = grid.strobe && longint'(grid.now) == release_sample[p];
        first_transfer[p] = tx_valid[p] == 2'b11;
        waiting           = 1'b0;
      end
    end
  end

endmodule
