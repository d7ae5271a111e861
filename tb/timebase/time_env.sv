// Time base at one fold

`timescale 1ps / 1ps

// Bench processes count with blocking assignments in clocked blocks
/* verilator lint_off BLKSEQ */

// Clock edges are placed by delays computed at run time
/* verilator lint_off ZERODLY */

module time_env
  import rrh_pkg::*;
  import tb_units_pkg::*;
  import time_tb_pkg::*;
#(
  parameter int unsigned FOLD = FOLD_G8,
  parameter int          SIDE = 0
) (
  input  logic     ctl_clk,
  input  logic     ctl_rst,
  input  reg_req_t ctl_reg_req,
  output reg_rsp_t ctl_reg_rsp,
  input  logic     pps,
  input  logic     dsp_source,       // global reset request, asynchronous
  output logic     dac_sclk,
  output logic     dac_cs_n,
  output logic     dac_mosi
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

  logic rst;

  rrh_reset_sync u_rst (.clk(clk), .rst_in(dsp_source), .rst_out(rst));

  // Unit under test
  reg_req_t    reg_req;
  reg_rsp_t    reg_rsp;
  grid_t       grid;
  logic        time_locked, time_holdover;
  logic [13:0] present_delay;
  logic [15:0] uplink_time_offset;
  logic [1:0]  uplink_enable;

  initial reg_req = '0;

  // DAC_CTRL fields, set by the bench
  logic [7:0] dac_divider = 8'd1;
  logic [7:0] dac_prefix  = 8'd0;
  logic [5:0] dac_length  = 6'd24;

  rrh_timebase #(
    .FOLD              (FOLD),
    .TX_PIPELINE       (PIPELINE),
    .CYCLES_PER_SECOND (CYCLES)
  ) dut (
    .ctl_clk            (ctl_clk),
    .ctl_rst            (ctl_rst),
    .ctl_reg_req        (ctl_reg_req),
    .ctl_reg_rsp        (ctl_reg_rsp),
    .pps                (pps),
    .dac_sclk           (dac_sclk),
    .dac_cs_n           (dac_cs_n),
    .dac_mosi           (dac_mosi),
    .dac_divider        (dac_divider),
    .dac_prefix         (dac_prefix),
    .dac_length         (dac_length),
    .clk                (clk),
    .rst                (rst),
    .reg_req            (reg_req),
    .reg_rsp            (reg_rsp),
    .grid               (grid),
    .time_locked        (time_locked),
    .time_holdover      (time_holdover),
    .present_delay      (present_delay),
    .uplink_time_offset (uplink_time_offset),
    .uplink_enable      (uplink_enable)
  );

  // Watch every dsp cycle in its middle
  longint last_rise;
  int     last_phase, phase_errors, cycles;
  bit     running;

  initial begin
    last_rise    = 0;
    last_phase   = -1;
    phase_errors = 0;
    cycles       = 0;
    running      = 1'b0;
  end

  always @(posedge clk) last_rise = $time;

  always @(negedge clk) begin
    sample_t s;
    cycles++;
    if (rst) begin
      last_phase = -1;
    end else begin
      // The strobe marks phase 0, and the phase counts through the fold
      if (grid.strobe != (grid.phase == 2'd0) && grid.strobe) phase_errors++;
      if (last_phase >= 0 && running && int'(grid.phase) != (last_phase + 1) % int'(FOLD)) phase_errors++;
      if (int'(grid.phase) >= int'(FOLD)) phase_errors++;
      last_phase = int'(grid.phase);
      if (grid.strobe) begin
        running = 1'b1;
        s.t     = last_rise;
        s.now   = longint'(grid.now);
        s.even  = grid.even;
        s.frame = grid.frame;
        s.load  = grid.load;
        strobes[SIDE].push_back(s);
        if (SIDE == 1) compare_folds();
      end
    end
    if (rst) running = 1'b0;
  end

  // DAC words, MOSI taken at the rising SCLK edge
  // The frames are checked against the half period and length that the bench expects.
  logic [31:0] dac_shift;
  int          dac_bits, sclk_errors, mosi_errors;
  longint      last_sclk_fall, last_sclk_rise, cs_fall;
  logic [31:0] dac_words [$];
  int          dac_lengths [$];
  longint      dac_times [$];
  longint      dac_half_ps    = 50_000;
  int          dac_frame_bits = 24;

  initial begin
    dac_bits       = 0;
    sclk_errors    = 0;
    mosi_errors    = 0;
    last_sclk_fall = 0;
    last_sclk_rise = 0;
    cs_fall        = 0;
  end

  bit in_frame;

  initial in_frame = 1'b0;

  always @(negedge dac_cs_n) begin
    dac_shift = '0;
    dac_bits  = 0;
    cs_fall   = $time;
    in_frame  = 1'b1;
  end

  // MOSI changes with the falling edge, so it has been stable for half a period at every rise
  longint last_mosi;

  initial last_mosi = 0;

  always @(dac_mosi) last_mosi = $time;

  always @(posedge dac_sclk) begin
    if (!dac_cs_n) begin
      dac_shift = {dac_shift[30:0], dac_mosi};
      dac_bits++;
      if (dac_bits > 1 && $time - last_sclk_rise != 2 * dac_half_ps) sclk_errors++;
      if (($time - (last_mosi > cs_fall ? last_mosi : cs_fall)) % (2 * dac_half_ps) != dac_half_ps) mosi_errors++;
    end
    last_sclk_rise = $time;
  end

  always @(negedge dac_sclk) begin
    last_sclk_fall = $time;
    if (!dac_cs_n && $time - last_sclk_rise != dac_half_ps) sclk_errors++;
  end

  always @(posedge dac_cs_n) begin
    if (in_frame) begin
      if (dac_bits != dac_frame_bits) sclk_errors++;
      dac_words.push_back(dac_shift);
      dac_lengths.push_back(dac_bits);
      dac_times.push_back($time);
    end
    in_frame = 1'b0;
  end

  // dsp register access, started at the boundary time the bench sets
  longint      bus_at;
  reg_req_t    bus_request;
  logic [31:0] bus_rdata;
  bit          bus_ok, bus_done;
  longint      bus_sample;

  initial begin
    bus_at   = NEVER;
    bus_done = 1'b0;
  end

  always @(posedge clk) begin
    bit seen;
    if ($time >= bus_at) begin
      bus_at = NEVER;
      #1;
      reg_req    = bus_request;
      bus_sample = longint'(grid.now);
      seen       = 1'b0;
      for (int c = 0; c < 64 && !seen; c++) begin
        @(negedge clk);
        seen      = reg_rsp.ready;
        bus_rdata = reg_rsp.rdata;
        bus_ok    = seen && reg_rsp.status == REG_OK;
        @(posedge clk);
      end
      #1;
      reg_req.valid = 1'b0;
      bus_done      = 1'b1;
    end
  end

endmodule
