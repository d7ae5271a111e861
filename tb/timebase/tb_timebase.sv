// Time base testbench

`timescale 1ps / 1ps

// The scenario waits for delays computed at run time
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module tb_timebase;

  import rrh_pkg::*;
  import tb_units_pkg::*;
  import time_tb_pkg::*;

  localparam string CASE_FILE = "tests/cases/timebase/loop.txt";
  localparam longint RESET_END = 64'd1000;     // ctl edge after which the power-up reset ends
  localparam longint FIRST_PPS = 64'd2250;     // ctl edge of the first PPS, 1,250 cycles into the time
  localparam int     ROWS_MAX  = 128;

  // Register offsets in the time block, ctl
  localparam logic [7:0] LOOP_CTRL        = 8'h00;
  localparam logic [7:0] TIME_CMD         = 8'h01;
  localparam logic [7:0] TIME_SECONDS     = 8'h02;
  localparam logic [7:0] TIME_CYCLES      = 8'h03;
  localparam logic [7:0] TIME_SET_SECONDS = 8'h04;
  localparam logic [7:0] TIME_STATUS      = 8'h05;
  localparam logic [7:0] PPS_ERROR        = 8'h06;
  localparam logic [7:0] PPS_COUNT        = 8'h07;
  localparam logic [7:0] LOOP_KP          = 8'h08;
  localparam logic [7:0] LOOP_KI          = 8'h09;
  localparam logic [7:0] DAC_CODE         = 8'h0A;
  localparam logic [7:0] DAC_MANUAL       = 8'h0B;
  localparam logic [7:0] LOOP_SLEW        = 8'h0E;
  localparam logic [7:0] STREAM           = 8'h0F;
  localparam logic [7:0] LOOP_FREQ_GAIN   = 8'h11;

  // Register offsets in the time block, dsp
  localparam logic [7:0] LOAD_TIME        = 8'h82;
  localparam logic [7:0] LOAD_CMD         = 8'h83;
  localparam logic [7:0] LOAD_STATUS      = 8'h84;
  localparam logic [7:0] LOAD_DONE_TIME   = 8'h85;
  localparam logic [7:0] TX_PIPELINE      = 8'h86;
  localparam logic [7:0] GRID_STATUS      = 8'h87;

  // ctl clock, rising edge k at k x 25 ns
  logic   ctl_clk;
  longint ctl_edges;

  initial begin
    ctl_clk   = 1'b1;
    ctl_edges = 0;
    forever begin
      #(12_500) ctl_clk = ~ctl_clk;
      if (ctl_clk) ctl_edges++;
    end
  end

  function automatic longint ctl_ps(input longint k);
    return k * CTL_PS;
  endfunction

  // Wait to 1 ns after ctl edge k, so that an access started now begins at edge k + 1
  task automatic wait_ctl(input longint k);
    if (ctl_ps(k) + 1000 > $time) #(ctl_ps(k) + 1000 - $time);
  endtask

  // Both folds on one ctl history
  logic     ctl_rst, pps, dsp_source;
  reg_req_t ctl_req;
  reg_rsp_t rsp4, rsp3;
  logic     sclk4, cs4, mosi4, sclk3, cs3, mosi3;

  time_env #(.FOLD(4), .SIDE(0)) env4 (
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .ctl_reg_req (ctl_req),
    .ctl_reg_rsp (rsp4),
    .pps         (pps),
    .dsp_source  (dsp_source),
    .dac_sclk    (sclk4),
    .dac_cs_n    (cs4),
    .dac_mosi    (mosi4)
  );

  time_env #(.FOLD(3), .SIDE(1)) env3 (
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .ctl_reg_req (ctl_req),
    .ctl_reg_rsp (rsp3),
    .pps         (pps),
    .dsp_source  (dsp_source),
    .dac_sclk    (sclk3),
    .dac_cs_n    (cs3),
    .dac_mosi    (mosi3)
  );

  // ctl register access, the same request to both folds
  task automatic ctl_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] data4, output logic [31:0] data3, output bit ok);
    bit seen4, seen3, ok4, ok3;
    @(posedge ctl_clk);
    #1;
    ctl_req = '{valid: 1'b1, write: write, addr: {BLK_TIME, offset}, wdata: wdata};
    seen4 = 1'b0;
    seen3 = 1'b0;
    for (int c = 0; c < 64 && !(seen4 && seen3); c++) begin
      @(negedge ctl_clk);
      if (rsp4.ready && !seen4) begin
        seen4 = 1'b1;
        data4 = rsp4.rdata;
        ok4   = rsp4.status == REG_OK;
      end
      if (rsp3.ready && !seen3) begin
        seen3 = 1'b1;
        data3 = rsp3.rdata;
        ok3   = rsp3.status == REG_OK;
      end
      @(posedge ctl_clk);
    end
    #1;
    ctl_req.valid = 1'b0;
    ok = seen4 && seen3 && ok4 && ok3;
  endtask

  task automatic ctl_write(input logic [7:0] offset, input logic [31:0] wdata, input string text);
    logic [31:0] data4, data3;
    bit          ok;
    ctl_access(1'b1, offset, wdata, data4, data3, ok);
    check(ok, $sformatf("write %s (0x01%02h = %0d) completes with status 0", text, offset, wdata));
  endtask

  task automatic ctl_expect(input logic [7:0] offset, input logic [31:0] mask, input logic [31:0] value,
                            input string text, input bit show = 1'b1);
    logic [31:0] data4, data3;
    bit          ok;
    ctl_access(1'b0, offset, '0, data4, data3, ok);
    check(ok && (data4 & mask) == value && (data3 & mask) == value,
          $sformatf("%s: 0x01%02h reads %0d and %0d, expected %0d", text, offset, data4 & mask, data3 & mask, value),
          show);
  endtask

  // dsp register access at both folds in the same sample
  task automatic dsp_access(input longint n, input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] data4, output logic [31:0] data3, output bit ok);
    reg_req_t request;
    request = '{valid: 1'b1, write: write, addr: {BLK_TIME, offset}, wdata: wdata};
    env4.bus_request = request;
    env3.bus_request = request;
    env4.bus_done    = 1'b0;
    env3.bus_done    = 1'b0;
    env4.bus_at      = boundary_ps(base_ps, n - base_sample);
    env3.bus_at      = boundary_ps(base_ps, n - base_sample);
    wait (env4.bus_done && env3.bus_done);
    data4 = env4.bus_rdata;
    data3 = env3.bus_rdata;
    ok    = env4.bus_ok && env3.bus_ok && env4.bus_sample == n && env3.bus_sample == n;
  endtask

  // Sample time now, on the master time lattice
  function automatic longint sample_now();
    return base_sample + ((longint'($time) - base_ps) * SAMPLE_DEN) / SAMPLE_NUM;
  endfunction

  // PPS pulses, placed in the middle of a ctl cycle
  longint pps_at [$];

  initial pps = 1'b0;

  always begin
    longint at;
    wait (pps_at.size() > 0);
    at = pps_at.pop_front();
    if (at > $time) #(at - $time);
    pps = 1'b1;
    #(64'd2000 * CTL_PS);
    pps = 1'b0;
  end

  // Loop seconds from the model
  int  rows;
  int  row_present [ROWS_MAX];
  int  row_error [ROWS_MAX];
  int  row_streaming [ROWS_MAX];
  int  row_request [ROWS_MAX];
  int  row_stepped [ROWS_MAX];
  int  row_code [ROWS_MAX];
  int  row_state [ROWS_MAX];
  int  row_sent [ROWS_MAX];

  task automatic read_rows();
    int fd, fields, index;
    fd   = $fopen(CASE_FILE, "r");
    rows = 0;
    check(fd != 0, $sformatf("%s opens", CASE_FILE));
    if (fd == 0) return;
    while (!$feof(fd) && rows < ROWS_MAX) begin
      fields = $fscanf(fd, "%d %d %d %d %d %d %d %d %d\n", index, row_present[rows], row_error[rows],
                       row_streaming[rows], row_request[rows], row_stepped[rows], row_code[rows], row_state[rows],
                       row_sent[rows]);
      if (fields <= 0 && $feof(fd)) break;
      if (fields != 9 || index != rows) begin
        check(1'b0, $sformatf("%s line %0d is not a second of 9 fields", CASE_FILE, rows + 1));
        rows = 0;
        break;
      end
      rows++;
    end
    $fclose(fd);
    check(rows >= 60, $sformatf("%0d loop seconds read", rows));
  endtask

  // Close the grid checks of one stretch of time
  task automatic grid_report(input string text);
    check(mismatched == 0 && matched > 0,
          $sformatf("%s: %0d strobes on the master time%s", text, matched,
                    mismatched == 0 ? "" : $sformatf(", %0d wrong, first: %s", mismatched, first_problem)), 1'b0);
    check(differ == 0 && compared > 0, $sformatf("%s: grid identical at folds 4 and 3 over %0d samples, %0d differ",
                                                 text, compared, differ), 1'b0);
    check(env4.phase_errors == 0 && env3.phase_errors == 0,
          $sformatf("%s: strobe and phase counting (%0d and %0d errors)", text, env4.phase_errors,
                    env3.phase_errors), 1'b0);
    matched    = 0;
    mismatched = 0;
    compared   = 0;
    differ     = 0;
    first_problem = "";
    env4.phase_errors = 0;
    env3.phase_errors = 0;
  endtask

  // Expect the grid to follow a new master time after a step at ctl edge k
  function automatic void step_to(input longint k, input longint sample);
    old_ps       = base_ps;
    old_sample   = base_sample;
    base_ps      = ctl_ps(k);
    base_sample  = sample;
    switching    = 1'b1;
    switched     = 1'b0;
    switch_by_ps = ctl_ps(k) + 4 * TICK_PS;
  endfunction

  // Loads
  task automatic load_checks(input longint start);
    logic [31:0] data4, data3;
    bit          ok;
    longint      n, boundary, target;

    // Boundary load at the next frame boundary after the command
    n        = start - start % 480 + 480 + 101;
    boundary = n - n % 480 + 480;
    load_due[boundary] = 1'b1;
    dsp_access(n, 1'b1, LOAD_CMD, 32'h1, data4, data3, ok);
    check(ok, $sformatf("LOAD_CMD boundary written in sample %0d", n));
    dsp_access(n + 8, 1'b0, LOAD_STATUS, '0, data4, data3, ok);
    check(ok && data4[2] && data3[2], $sformatf("LOAD_STATUS shows the boundary load pending (%h, %h)", data4, data3));
    dsp_access(boundary + 8, 1'b0, LOAD_DONE_TIME, '0, data4, data3, ok);
    check(ok && load_seen.exists(boundary) && data4 == 32'(boundary >> 1) && data3 == 32'(boundary >> 1),
          $sformatf("load flag at frame boundary %0d, LOAD_DONE_TIME %0d and %0d", boundary, data4, data3));

    // Timed load at 2 x LOAD_TIME
    n      = boundary + 200;
    target = n + 1000;
    load_due[target] = 1'b1;
    dsp_access(n, 1'b1, LOAD_TIME, 32'(target >> 1), data4, data3, ok);
    dsp_access(n + 4, 1'b1, LOAD_CMD, 32'h2, data4, data3, ok);
    check(ok, $sformatf("LOAD_CMD timed for sample %0d written in sample %0d", target, n + 4));
    dsp_access(n + 12, 1'b0, LOAD_STATUS, '0, data4, data3, ok);
    check(ok && data4[0] && data3[0] && !data4[1], $sformatf("LOAD_STATUS shows the timed load pending (%h, %h)",
                                                             data4, data3));
    dsp_access(target + 8, 1'b0, LOAD_DONE_TIME, '0, data4, data3, ok);
    check(ok && load_seen.exists(target) && data4 == 32'(target >> 1) && data3 == 32'(target >> 1),
          $sformatf("load flag at programmed sample %0d, LOAD_DONE_TIME %0d and %0d", target, data4, data3));

    // A time in the past is refused
    n = target + 300;
    dsp_access(n, 1'b1, LOAD_TIME, 32'((n >> 1) - 10), data4, data3, ok);
    dsp_access(n + 4, 1'b1, LOAD_CMD, 32'h2, data4, data3, ok);
    dsp_access(n + 12, 1'b0, LOAD_STATUS, '0, data4, data3, ok);
    check(ok && data4[1] && data3[1] && !data4[0], $sformatf("a timed load 10 periods late is refused and flagged (%h, %h)",
                                                              data4, data3));

    // A cancelled boundary load never comes
    n = n + 40;
    dsp_access(n, 1'b1, LOAD_CMD, 32'h1, data4, data3, ok);
    dsp_access(n + 4, 1'b1, LOAD_CMD, 32'h4, data4, data3, ok);
    dsp_access(n + 12, 1'b0, LOAD_STATUS, '0, data4, data3, ok);
    check(ok && data4[2] == 1'b0 && data4[0] == 1'b0 && data3[2] == 1'b0 && data3[0] == 1'b0,
          $sformatf("a cancelled load leaves nothing pending (%h, %h)", data4, data3));
    boundary = n - n % 480 + 480;
    #(boundary_ps(base_ps, boundary + 4 - base_sample) - $time);
    check(!load_seen.exists(boundary) && loads_bad == 0,
          $sformatf("no load flag at boundary %0d after the cancel, %0d stray", boundary, loads_bad));
    dsp_access(boundary + 20, 1'b0, TX_PIPELINE, '0, data4, data3, ok);
    check(ok && data4 == PIPELINE / 2 && data3 == PIPELINE / 2,
          $sformatf("TX_PIPELINE reads %0d and %0d, expected %0d", data4, data3, PIPELINE / 2));
    dsp_access(boundary + 24, 1'b0, GRID_STATUS, '0, data4, data3, ok);
    check(ok && data4[0] && data3[0], "GRID_STATUS shows the grid seeded");
  endtask

  // DAC words against the model's codes
  int dac_next [2];
  bit dac_start_seen [2];

  task automatic dac_check(input int upto, input string text);
    int expected [$];
    for (int s = 0; s <= upto; s++) if (row_sent[s] != 0) expected.push_back(row_code[s]);
    for (int side = 0; side < 2; side++) begin
      logic [31:0] words [$];
      longint      times [$];
      int          index, bad;
      string       first;
      words = side == 0 ? env4.dac_words : env3.dac_words;
      index = 0;
      bad   = 0;
      first = "";
      foreach (words[w]) begin
        // One code at power-up, before the first edge, is allowed
        if (w == 0 && words[w] == 32'h8000 && (side == 0 ? env4.dac_times[0] : env3.dac_times[0]) < ctl_ps(FIRST_PPS))
          continue;
        if (index >= expected.size() || words[w] != {16'd0, 16'(expected[index])}) begin
          if (bad == 0) first = $sformatf("word %0d is %h, expected %h", w, words[w],
                                          index < expected.size() ? {16'd0, 16'(expected[index])} : 32'hxxxxxxxx);
          bad++;
        end
        index++;
      end
      check(bad == 0 && index == expected.size(),
            $sformatf("%s: fold %0d DAC words equal the model's %0d codes (%0d words, %0d wrong) %s", text,
                      side == 0 ? 4 : 3, expected.size(), index, bad, first));
    end
    check(env4.sclk_errors == 0 && env3.sclk_errors == 0 && env4.mosi_errors == 0 && env3.mosi_errors == 0,
          $sformatf("%s: DAC frames of 24 bits at 10 MHz, MOSI moving on falling SCLK (%0d %0d %0d %0d errors)", text,
                    env4.sclk_errors, env3.sclk_errors, env4.mosi_errors, env3.mosi_errors));
  endtask

  // Drive DAC_CTRL at both folds
  function automatic void dac_settings(input logic [7:0] divider, input logic [7:0] prefix, input logic [5:0] length);
    env4.dac_divider = divider;
    env4.dac_prefix  = prefix;
    env4.dac_length  = length;
    env3.dac_divider = divider;
    env3.dac_prefix  = prefix;
    env3.dac_length  = length;
  endfunction

  // Set the frame format that the monitors expect
  function automatic void dac_expect(input longint half_ps, input int bits);
    env4.dac_half_ps    = half_ps;
    env4.dac_frame_bits = bits;
    env3.dac_half_ps    = half_ps;
    env3.dac_frame_bits = bits;
  endfunction

  // Wait until both folds have sent a number of frames
  task automatic dac_wait(input int frames, input string text);
    for (int c = 0; c < 20_000 && !(env4.dac_words.size() >= frames && env3.dac_words.size() >= frames); c++)
      @(posedge ctl_clk);
    check(env4.dac_words.size() >= frames && env3.dac_words.size() >= frames, $sformatf("%s: frame sent", text));
  endtask

  // DAC_CTRL formats, each taken when its frame starts
  task automatic dac_format_checks();
    logic [31:0] want_word [3];
    int          want_bits [3];
    int          first;

    want_word = '{32'h0000_8000, 32'h0005_5A5A, 32'h003C_1234};
    want_bits = '{24, 20, 30};
    first     = env4.dac_words.size();
    check(env3.dac_words.size() == first, "both folds sent the same number of DAC frames");

    // Hand the DAC to DAC_MANUAL, which is sent at once in the reset format
    ctl_write(LOOP_CTRL, 32'h0, "LOOP_CTRL 0");
    dac_wait(first + 1, "DAC_MANUAL 0x8000 in 24 bits at 10 MHz");

    // Send 20 bits at 5 MHz, and change the fields while the frame runs
    dac_settings(8'd3, 8'hA5, 6'd20);
    dac_expect(100_000, 20);
    ctl_write(DAC_MANUAL, 32'h5A5A, "DAC_MANUAL 0x5A5A");
    wait (!env4.dac_cs_n && !env3.dac_cs_n);
    dac_settings(8'd0, 8'h3C, 6'd30);
    dac_wait(first + 2, "DAC_MANUAL 0x5A5A in 20 bits at 5 MHz");

    // Send 30 bits at 10 MHz, six zeros ahead of the prefix
    dac_expect(50_000, 30);
    ctl_write(DAC_MANUAL, 32'h1234, "DAC_MANUAL 0x1234");
    dac_wait(first + 3, "DAC_MANUAL 0x1234 in 30 bits at 10 MHz");
    ctl_expect(DAC_CODE, 32'hFFFF, 32'h1234, "DAC_CODE after the last frame");

    for (int f = 0; f < 3; f++) begin
      for (int side = 0; side < 2; side++) begin
        logic [31:0] word;
        int          bits;
        word = side == 0 ? env4.dac_words[first + f] : env3.dac_words[first + f];
        bits = side == 0 ? env4.dac_lengths[first + f] : env3.dac_lengths[first + f];
        check(word == want_word[f] && bits == want_bits[f],
              $sformatf("fold %0d DAC frame %0d: %0d bits %h, expected %0d bits %h", side == 0 ? 4 : 3, f, bits, word,
                        want_bits[f], want_word[f]));
      end
    end
    check(env4.sclk_errors == 0 && env3.sclk_errors == 0 && env4.mosi_errors == 0 && env3.mosi_errors == 0,
          $sformatf("DAC frames in the DAC_CTRL formats, MOSI moving on falling SCLK (%0d %0d %0d %0d errors)",
                    env4.sclk_errors, env3.sclk_errors, env4.mosi_errors, env3.mosi_errors));
  endtask

  // Run
  initial begin
    logic [31:0] data4, data3;
    bit          ok;
    longint      second_edge, pps_edge, release_edge, capture_edge;
    int          streaming, edges;

    ctl_rst    = 1'b1;
    dsp_source = 1'b1;
    ctl_req    = '0;
    base_ps     = ctl_ps(RESET_END);
    base_sample = 0;
    switching   = 1'b0;
    switched    = 1'b0;
    first_ps    = NEVER;
    first_seen  = 1'b0;
    matched     = 0;
    mismatched  = 0;
    compared    = 0;
    differ      = 0;
    loads_bad   = 0;
    strobes_total = 0;
    first_problem = "";
    read_rows();
    note($sformatf("time base bench, %0d ctl cycles a second, %0d loop seconds", CYCLES, rows));

    // Power-up, then the grid seeds at the first tick after the dsp release
    wait_ctl(RESET_END);
    #(5000);
    ctl_rst = 1'b0;
    release_edge = RESET_END + 62;
    wait_ctl(release_edge);
    #(5000);
    dsp_source = 1'b0;
    first_ps   = boundary_ps(ctl_ps(RESET_END + 125), 1);
    note("ctl and dsp out of reset, grid expected one sample after the next tick");

    // Reset values
    wait_ctl(RESET_END + 400);
    ctl_expect(TIME_STATUS, 32'h37, 32'd0, "TIME_STATUS free, no step armed or refused");
    ctl_expect(PPS_COUNT, 32'hFFFF_FFFF, 32'd0, "PPS_COUNT 0");
    ctl_expect(DAC_CODE, 32'hFFFF, 32'h8000, "DAC_CODE 0x8000");
    ctl_expect(LOOP_KP, 32'h3FFFF, 32'd13_422, "LOOP_KP reset value");
    ctl_expect(LOOP_KI, 32'h3FFFF, 32'd67, "LOOP_KI reset value");
    ctl_expect(LOOP_SLEW, 32'hFFFF, 32'd328, "LOOP_SLEW reset value");
    ctl_expect(LOOP_FREQ_GAIN, 32'h3FFFF, 32'd23_967, "LOOP_FREQ_GAIN reset value");
    ctl_expect(STREAM, 32'h3, 32'd0, "STREAM off");
    ctl_expect(TIME_SET_SECONDS, 32'hFFFF_FFFF, 32'd0, "TIME_SET_SECONDS 0");

    // Time before the first PPS, read by capture
    capture_edge = RESET_END + 777;
    wait_ctl(capture_edge - 1);
    ctl_write(TIME_CMD, 32'h1, "TIME_CMD capture");
    ctl_expect(TIME_SECONDS, 32'hFFFF_FFFF, 32'd0, "TIME_SECONDS before the first PPS");
    ctl_expect(TIME_CYCLES, 32'h3FF_FFFF, 32'(capture_edge - RESET_END), "TIME_CYCLES counted from power-up");
    grid_report("power-up");

    // Seconds of the loop
    streaming = 0;
    edges     = 0;
    for (int s = 0; s < rows; s++) begin
      second_edge = FIRST_PPS + longint'(s) * longint'(CYCLES);
      pps_edge    = s == 0 ? FIRST_PPS : second_edge + longint'(row_error[s]);

      // Settings ahead of the edge
      if (row_streaming[s] != streaming) begin
        wait_ctl(second_edge - 3000);
        ctl_write(STREAM, 32'(row_streaming[s]), $sformatf("STREAM %0d", row_streaming[s]));
        streaming = row_streaming[s];
      end
      if (row_request[s] != 0) begin
        wait_ctl(second_edge - 2600);
        if (streaming == 0) ctl_write(TIME_SET_SECONDS, 32'd100, "TIME_SET_SECONDS 100");
        ctl_write(TIME_CMD, 32'h2, "TIME_CMD step");
        ctl_expect(TIME_STATUS, 32'h30, streaming != 0 ? 32'h20 : 32'h10,
                   streaming != 0 ? "TIME_STATUS: a step while streaming is refused" : "TIME_STATUS: step armed");
      end

      // The edge, e cycles after the second starts
      if (row_present[s] != 0) begin
        pps_at.push_back(ctl_ps(pps_edge) + 12_500);
        edges++;
      end
      if (row_stepped[s] != 0) begin
        wait_ctl(pps_edge);
        step_to(pps_edge, s == 0 ? 0 : 100 * SAMPLES);
        note($sformatf("second %0d: the PPS steps the time", s));
      end

      // The loop's result in the middle of the second
      wait_ctl(second_edge + 6000);
      ctl_expect(TIME_STATUS, 32'h7, 32'(row_state[s]), $sformatf("second %0d: TIME_STATUS state", s), 1'b0);
      ctl_expect(DAC_CODE, 32'hFFFF, 32'(row_code[s]), $sformatf("second %0d: DAC_CODE", s), 1'b0);
      if (row_present[s] != 0)
        ctl_expect(PPS_ERROR, 32'hFFFF_FFFF, 32'(row_error[s]), $sformatf("second %0d: PPS_ERROR", s), 1'b0);

      // A global reset in second 5, released in the middle of a tick
      if (s == 5) begin
        dsp_source = 1'b1;
        note("global reset of the dsp domain");
        release_edge = second_edge + 6500 + 62;
        wait_ctl(release_edge);
        #(5000);
        dsp_source = 1'b0;
        first_ps   = boundary_ps(ctl_ps(release_edge - 62 + 125), 1);
        first_seen = 1'b0;
      end

      // Loads in seconds 8 and 9
      if (s == 8) load_checks(sample_now());

      // The master time read back
      if (s == 3 || s == 62) begin
        capture_edge = second_edge + 7000;
        wait_ctl(capture_edge - 1);
        ctl_write(TIME_CMD, 32'h1, "TIME_CMD capture");
        ctl_expect(TIME_SECONDS, 32'hFFFF_FFFF, s == 3 ? 32'd3 : 32'd101, $sformatf("second %0d: TIME_SECONDS", s));
        ctl_expect(TIME_CYCLES, 32'h3FF_FFFF, 32'd7000, $sformatf("second %0d: TIME_CYCLES", s));
      end

      wait_ctl(second_edge + CYCLES - 3200);
      if (switching && $time > switch_by_ps) begin
        check(switched, $sformatf("second %0d: the grid follows the stepped time within four ticks", s));
        switching = 1'b0;
      end
      grid_report($sformatf("second %0d", s));
      if (s == 15 || s == 18 || s == 48 || s == 59 || s == rows - 1) dac_check(s, $sformatf("second %0d", s));
    end

    ctl_expect(PPS_COUNT, 32'hFFFF_FFFF, 32'(edges), "PPS_COUNT counts every edge");
    dac_format_checks();
    check(strobes_total > 400_000, $sformatf("%0d grid samples checked", strobes_total));
    finish("timebase");
  end

  // Bound the run
  initial begin
    #(64'd40_000_000_000);
    check(1'b0, "run ended by the time limit");
    finish("timebase");
  end

endmodule
