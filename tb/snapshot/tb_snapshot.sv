// Snapshot engine testbench

`timescale 1ns / 1ps

// Bench processes keep their own state with blocking assignments in clocked
// blocks, wait for delays computed at run time, and some engine outputs are
// only watched in part. Resets are raised by the tests and released by
// clocked processes.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

module tb_snapshot;

  import rrh_pkg::*;
  import tb_lib_pkg::*;
  import tb_sdram_pkg::*;

  localparam int unsigned FOLD           = FOLD_G8;
  localparam int unsigned MEMORY_WORDS   = 1 << 23;
  localparam int unsigned MAX_PERIODS    = 2_796_202;
  localparam int unsigned FRAME_WORDS    = 96;
  localparam int unsigned POOL           = 1021;
  localparam int unsigned TRANSMIT_SHIFT = 510;
  localparam string       CASES          = "tests/cases/snapshot";
  localparam int unsigned ACCESS_LIMIT   = 200;    // cycles before an access counts as lost
  localparam int unsigned SHOWN          = 20;

  // The 32-bit sample time wraps about 300 us into the run
  localparam logic [47:0] NOW0           = 48'h2_0000_0000 - 48'd9216;

  // Register offsets, dsp port then sdram port
  localparam logic [7:0] SNAP_CTRL       = 8'h00;
  localparam logic [7:0] SNAP_START_TIME = 8'h01;
  localparam logic [7:0] SNAP_LENGTH     = 8'h02;
  localparam logic [7:0] SNAP_CMD        = 8'h03;
  localparam logic [7:0] SNAP_STATUS     = 8'h04;
  localparam logic [7:0] SNAP_FIRST_TIME = 8'h05;
  localparam logic [7:0] SNAP_CAPTURED   = 8'h06;
  localparam logic [7:0] SNAP_OVERFLOWS  = 8'h07;
  localparam logic [7:0] READ_OFFSET     = 8'h80;
  localparam logic [7:0] READ_LENGTH     = 8'h81;
  localparam logic [7:0] READ_CMD        = 8'h82;
  localparam logic [7:0] READ_STATUS     = 8'h83;
  localparam logic [7:0] READ_POSITION   = 8'h84;
  localparam logic [7:0] CAPTURE_WORDS   = 8'h85;

  // Capture states
  localparam int IDLE = 0, WAITING = 1, CAPTURING = 2, DONE = 3, ABORTED = 4, OVERFLOWED = 5;

  bit full;

  // Clocks, unrelated in phase
  real  dsp_period   = 1000.0 / 122.88;
  real  sdram_period = 10.0;
  real  tx_period    = 8.0;
  logic dsp_run = 1'b0, sdram_run = 1'b0, tx_run = 1'b0;
  logic dsp_clk, sdram_clk, eth_tx_clk;

  tb_lib_clock u_dsp_clock   (.period(dsp_period),   .run(dsp_run),   .clk(dsp_clk));
  tb_lib_clock u_sdram_clock (.period(sdram_period), .run(sdram_run), .clk(sdram_clk));
  tb_lib_clock u_tx_clock    (.period(tx_period),    .run(tx_run),    .clk(eth_tx_clk));

  initial begin
    #1.37 dsp_run = 1'b1;
    #2.11 tx_run  = 1'b1;
    #0.93 sdram_run = 1'b1;
  end

  // Resets, raised at once and released at a clock edge
  logic dsp_hold = 1'b1, sdram_hold = 1'b1, tx_hold = 1'b1;
  logic dsp_rst = 1'b1, sdram_rst = 1'b1, eth_tx_rst = 1'b1;

  always @(posedge dsp_clk or posedge dsp_hold)      dsp_rst    <= dsp_hold;
  always @(posedge sdram_clk or posedge sdram_hold)  sdram_rst  <= sdram_hold;
  always @(posedge eth_tx_clk or posedge tx_hold)    eth_tx_rst <= tx_hold;

  // Vectors
  logic [95:0] pool_periods [POOL];
  logic [31:0] pool_words   [3 * POOL];

  typedef struct {
    int unsigned offset;
    int unsigned length;
    int unsigned frame_offsets [$];
  } readout_case_t;

  readout_case_t readout_cases [$];

  function automatic int count_lines(input string name);
    int    file, count;
    string line;
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot open %s", name);
    count = 0;
    while ($fgets(line, file) > 0) count++;
    $fclose(file);
    return count;
  endfunction

  task automatic load_vectors();
    int    file, got, pool_length, shift;
    string line;

    if (count_lines({CASES, "/periods.hex"}) != POOL || count_lines({CASES, "/words.hex"}) != 3 * POOL)
      $fatal(1, "%s holds %0d periods and %0d words, the bench expects %0d and %0d", CASES,
             count_lines({CASES, "/periods.hex"}), count_lines({CASES, "/words.hex"}), POOL, 3 * POOL);
    $readmemh({CASES, "/periods.hex"}, pool_periods);
    $readmemh({CASES, "/words.hex"}, pool_words);
    file = $fopen({CASES, "/settings.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/settings.txt", CASES);
    got  = $fscanf(file, "pool %d\n", pool_length);
    got += $fscanf(file, "transmit_shift %d\n", shift);
    $fclose(file);
    if (got != 2 || pool_length != POOL || shift != TRANSMIT_SHIFT)
      $fatal(1, "%s/settings.txt gives pool %0d and shift %0d, the bench expects %0d and %0d", CASES,
             pool_length, shift, POOL, TRANSMIT_SHIFT);

    // Read the read-out cases and the offset of every frame
    file = $fopen({CASES, "/readout.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/readout.txt", CASES);
    while ($fgets(line, file) > 0) begin
      int unsigned number, offset, length, frames, frame_sequence, stamp;
      if ($sscanf(line, "case %d offset %d length %d frames %d", number, offset, length, frames) == 4) begin
        readout_case_t entry;
        entry.offset = offset;
        entry.length = length;
        readout_cases.push_back(entry);
      end else if ($sscanf(line, "frame sequence %d time 0x%h offset %d", frame_sequence, stamp, offset) == 3) begin
        readout_cases[readout_cases.size() - 1].frame_offsets.push_back(offset);
      end
    end
    $fclose(file);
    if (readout_cases.size() == 0) $fatal(1, "no read-out case in %s/readout.txt", CASES);
    note($sformatf("vectors: %0d pool periods, %0d read-out cases", POOL, readout_cases.size()));
  endtask

  // Words of a capture from the pool
  function automatic logic [31:0] captured_word(input bit source, input logic [31:0] first_time,
                                                input int unsigned word);
    longint unsigned line;
    line = (longint'(first_time) + longint'(source ? TRANSMIT_SHIFT : 0)) % longint'(POOL);
    return pool_words[int'((3 * line + longint'(word)) % longint'(3 * POOL))];
  endfunction

  // Sample grid
  grid_t grid;

  function automatic grid_t grid_step(input grid_t current);
    grid_t next;
    next = current;
    if (int'(current.phase) == FOLD - 1) begin
      next.strobe = 1'b1;
      next.phase  = '0;
      next.now    = current.now + 1'b1;
      next.even   = ~next.now[0];
      next.frame  = next.now % sample_time_t'(FRAME_GRID) == 0;
    end else begin
      next.strobe = 1'b0;
      next.phase  = current.phase + 1'b1;
    end
    return next;
  endfunction

  function automatic logic [31:0] time_now();
    return grid.now[32:1];
  endfunction

  // Capture sources, both fed for every 15.36 Msps period
  logic [3:0]  receive_valid = '0, transmit_valid = '0;
  iq12_t [3:0] receive_data = '0, transmit_data = '0;

  function automatic iq12_t [3:0] period_samples(input logic [95:0] line);
    iq12_t [3:0] samples;
    for (int c = 0; c < 4; c++) samples[c] = line[95 - 24 * c -: 24];
    return samples;
  endfunction

  initial begin
    grid       = '0;
    grid.now   = NOW0 - 1'b1;
    grid.phase = 2'(FOLD - 1);
  end

  always @(posedge dsp_clk) begin
    grid_t       next;
    logic [31:0] period;
    next = grid_step(grid);
    grid <= next;
    if (next.strobe && next.even) begin
      period         = next.now[32:1];
      receive_valid  <= '1;
      transmit_valid <= '1;
      receive_data   <= period_samples(pool_periods[period % POOL]);
      transmit_data  <= period_samples(pool_periods[int'((longint'(period) + longint'(TRANSMIT_SHIFT)) % longint'(POOL))]);
    end else begin
      receive_valid  <= '0;
      transmit_valid <= '0;
    end
  end

  // Unit under test, I/O cells and SDRAM
  reg_req_t    dsp_req = '0, sdram_req = '0;
  reg_rsp_t    dsp_rsp, sdram_rsp;
  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_rise, dq_fall;
  logic        readout_valid, readout_last, readout_ready = 1'b0, capture_busy, readout_busy;
  logic [31:0] readout_data, readout_offset, readout_time;

  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  rrh_snapshot #(.FOLD(FOLD)) dut (
    .clk            (dsp_clk),
    .rst            (dsp_rst),
    .grid           (grid),
    .reg_req        (dsp_req),
    .reg_rsp        (dsp_rsp),
    .receive_valid  (receive_valid),
    .receive_data   (receive_data),
    .transmit_valid (transmit_valid),
    .transmit_data  (transmit_data),
    .sdram_clk      (sdram_clk),
    .sdram_rst      (sdram_rst),
    .sdram_reg_req  (sdram_req),
    .sdram_reg_rsp  (sdram_rsp),
    .sdram_cke      (cke),
    .sdram_cs_n     (cs_n),
    .sdram_ras_n    (ras_n),
    .sdram_cas_n    (cas_n),
    .sdram_we_n     (we_n),
    .sdram_ba       (ba),
    .sdram_a        (a),
    .sdram_dqm      (dqm),
    .sdram_dq_out   (dq_out),
    .sdram_dq_oe    (dq_oe),
    .sdram_dq_rise  (dq_rise),
    .sdram_dq_fall  (dq_fall),
    .eth_tx_clk     (eth_tx_clk),
    .eth_tx_rst     (eth_tx_rst),
    .readout_valid  (readout_valid),
    .readout_data   (readout_data),
    .readout_offset (readout_offset),
    .readout_last   (readout_last),
    .readout_time   (readout_time),
    .readout_ready  (readout_ready),
    .capture_busy   (capture_busy),
    .readout_busy   (readout_busy)
  );

  rrh_sdram_io u_io (
    .clk         (sdram_clk),
    .cke         (cke),
    .cs_n        (cs_n),
    .ras_n       (ras_n),
    .cas_n       (cas_n),
    .we_n        (we_n),
    .ba          (ba),
    .a           (a),
    .dqm         (dqm),
    .dq_out      (dq_out),
    .dq_oe       (dq_oe),
    .dq_rise     (dq_rise),
    .dq_fall     (dq_fall),
    .sdram_clk   (pin_clk),
    .sdram_cke   (pin_cke),
    .sdram_cs_n  (pin_cs_n),
    .sdram_ras_n (pin_ras_n),
    .sdram_cas_n (pin_cas_n),
    .sdram_we_n  (pin_we_n),
    .sdram_ba    (pin_ba),
    .sdram_a     (pin_a),
    .sdram_dqm   (pin_dqm),
    .sdram_dq    (pin_dq)
  );

  tb_sdram_model #(.NAME("sdram")) u_sdram (
    .clk   (pin_clk),
    .cke   (pin_cke),
    .cs_n  (pin_cs_n),
    .ras_n (pin_ras_n),
    .cas_n (pin_cas_n),
    .we_n  (pin_we_n),
    .ba    (pin_ba),
    .a     (pin_a),
    .dqm   (pin_dqm),
    .dq    (pin_dq),
    .dq_oe (u_io.dq_drive)
  );

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  // Faults, shown up to a limit and counted by each test
  int unsigned faults = 0, shown = 0;

  function automatic void fault(input string text);
    faults++;
    if (shown < SHOWN) $display("%t  fault: %s", $realtime, text);
    if (shown == SHOWN) $display("%t  further faults not shown", $realtime);
    shown++;
  endfunction

  // Tests, each closed with a PASS or FAIL line
  // A test stops at its first lost register access, so that an engine that
  // never answers ends the run quickly.
  string       test_name;
  int unsigned test_failed, test_faults, test_model_errors, excused_errors = 0;
  bit          broken;
  realtime     test_start;

  function automatic void begin_test(input string name);
    test_name         = name;
    test_failed       = failed;
    test_faults       = faults;
    test_model_errors = u_sdram.errors;
    test_start        = $realtime;
    broken            = 1'b0;
    $display("%t  TEST %s: start", $realtime, name);
  endfunction

  function automatic void end_test();
    check(faults == test_faults, $sformatf("%s: no fault (%0d seen)", test_name, faults - test_faults));
    check(u_sdram.errors == test_model_errors + excused_errors,
          $sformatf("%s: no SDRAM model error (%0d seen, %0d excused)", test_name,
                    u_sdram.errors - test_model_errors, excused_errors));
    excused_errors = 0;
    $display("TEST %s: %s, %.1f us", test_name, pick(failed == test_failed, "PASS", "FAIL"),
             ($realtime - test_start) / 1000.0);
  endfunction

  `define BAIL if (broken) begin end_test(); return; end

  // Register masters
  // Each acts as the far end of a register bridge: the request is presented
  // at a clock edge, held until the cycle with ready and dropped at the edge
  // that sees ready.
  typedef struct {
    bit          answered;
    reg_status_e status;
    logic [31:0] rdata;
    logic [31:0] presented;     // sample time, 15.36 Msps
    logic [31:0] completed;
  } result_t;

  typedef struct {
    logic        write;
    logic [7:0]  offset;
    logic [31:0] wdata;
    bit          at_release;    // present in the first cycle after the sdram reset
  } access_t;

  access_t     dsp_job, sdram_job;
  result_t     dsp_result, sdram_result;
  bit          dsp_go = 1'b0, sdram_go = 1'b0;
  int unsigned dsp_wait, sdram_wait;

  always @(posedge dsp_clk) begin
    if (dsp_req.valid) begin
      dsp_wait++;
      if (dsp_rsp.ready) begin
        dsp_req.valid          <= 1'b0;
        dsp_result.answered    = 1'b1;
        dsp_result.status      = dsp_rsp.status;
        dsp_result.rdata       = dsp_rsp.rdata;
        dsp_result.completed   = time_now();
        dsp_go                 = 1'b0;
      end else if (dsp_wait > ACCESS_LIMIT) begin
        dsp_req.valid          <= 1'b0;
        dsp_result.answered    = 1'b0;
        dsp_go                 = 1'b0;
      end
    end else if (dsp_go && !dsp_rst) begin
      dsp_req              <= '{valid: 1'b1, write: dsp_job.write, addr: {8'h00, dsp_job.offset}, wdata: dsp_job.wdata};
      dsp_wait             = 0;
      dsp_result.presented = time_now();
    end
  end

  always @(posedge sdram_clk) begin
    if (sdram_req.valid) begin
      sdram_wait++;
      if (sdram_rsp.ready) begin
        sdram_req.valid        <= 1'b0;
        sdram_result.answered  = 1'b1;
        sdram_result.status    = sdram_rsp.status;
        sdram_result.rdata     = sdram_rsp.rdata;
        sdram_result.completed = time_now();
        sdram_go               = 1'b0;
      end else if (sdram_wait > ACCESS_LIMIT) begin
        sdram_req.valid        <= 1'b0;
        sdram_result.answered  = 1'b0;
        sdram_go               = 1'b0;
      end
    end else if (sdram_go && (sdram_job.at_release ? sdram_rst && !sdram_hold : !sdram_rst)) begin
      sdram_req              <= '{valid: 1'b1, write: sdram_job.write, addr: {8'h00, sdram_job.offset},
                                  wdata: sdram_job.wdata};
      sdram_wait             = 0;
      sdram_result.presented = time_now();
    end
  end

  // Run one access and report a lost answer or a status other than 0
  function automatic string access_text(input bit sdram_side, input access_t job);
    return $sformatf("%s %s 0x%02h", pick(sdram_side, "sdram", "dsp"), pick(job.write, "write", "read"),
                     job.offset);
  endfunction

  task automatic access(input bit sdram_side, input access_t job, output result_t result,
                        input reg_status_e expected = REG_OK);
    if (broken) begin
      result = '{answered: 1'b0, status: REG_OK, rdata: '0, presented: '0, completed: '0};
      return;
    end
    if (sdram_side) begin
      sdram_job = job;
      sdram_go  = 1'b1;
      wait (!sdram_go);
      result = sdram_result;
    end else begin
      dsp_job = job;
      dsp_go  = 1'b1;
      wait (!dsp_go);
      result = dsp_result;
    end
    if (!result.answered) begin
      fault($sformatf("%s: no answer within %0d cycles", access_text(sdram_side, job), ACCESS_LIMIT));
      broken = 1'b1;
    end else if (result.status != expected) begin
      fault($sformatf("%s: status %0d, expected %0d", access_text(sdram_side, job), result.status, expected));
    end
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data);
    result_t result;
    access(offset[7], '{write: 1'b1, offset: offset, wdata: data, at_release: 1'b0}, result);
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] data);
    result_t result;
    access(offset[7], '{write: 1'b0, offset: offset, wdata: '0, at_release: 1'b0}, result);
    data = result.rdata;
  endtask

  // Write and keep the sample times of the access
  task automatic reg_command(input logic [7:0] offset, input logic [31:0] data, output result_t result);
    access(offset[7], '{write: 1'b1, offset: offset, wdata: data, at_release: 1'b0}, result);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // Poll SNAP_STATUS until its state is one of a set or the limit passes
  task automatic wait_state(input bit [7:0] states, input real limit_us, output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(SNAP_STATUS, status);
      if (broken || states[status[2:0]] || $realtime > deadline) return;
      wait_us(limit_us > 200.0 ? 2.0 : 0.5);
    end
  endtask

  // Memory as the bench expects it
  // Captures are kept newest last. A word that no capture since the last
  // sdram reset has written is compared with the model's own storage.
  typedef struct {
    bit          source;
    logic [31:0] first_time;
    int unsigned words;
  } layer_t;

  layer_t layers [$];

  function automatic bit expected_word(input int unsigned offset, output logic [31:0] value);
    for (int n = layers.size() - 1; n >= 0; n--) begin
      if (offset < layers[n].words) begin
        value = captured_word(layers[n].source, layers[n].first_time, offset);
        return 1'b1;
      end
    end
    value = u_sdram.memory[offset];
    return 1'b0;
  endfunction

  // Read-out sink
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_e;

  ready_e          ready_mode = READY_RANDOM;
  bit              sink_open = 1'b0, sink_check_time = 1'b1, sink_check_last = 1'b1;
  int unsigned     sink_count, sink_length, sink_unknown, sink_time_wrong, sink_stray = 0;
  logic [22:0]     sink_next;
  logic [31:0]     sink_time;
  int unsigned     sink_frames [$];
  realtime         sink_last_word;

  function automatic void sink_take();
    logic [31:0] want;
    bit          known;

    sink_last_word = $realtime;
    if (!sink_open) begin
      sink_stray++;
      fault($sformatf("read-out word at offset %0d with no read-out expected", readout_offset));
      return;
    end
    if (readout_offset != {9'd0, sink_next})
      fault($sformatf("read-out word %0d has offset %0d, expected %0d", sink_count, readout_offset, sink_next));
    known = expected_word(int'(readout_offset[22:0]), want);
    if (!known) sink_unknown++;
    if (readout_data != want && known)
      fault($sformatf("read-out offset %0d: data %08h, expected %08h as captured", readout_offset, readout_data, want));
    if (readout_data != want && !known)
      fault($sformatf("read-out offset %0d: data %08h, the model holds %08h", readout_offset, readout_data, want));
    if (sink_check_time && readout_time != sink_time) begin
      if (sink_time_wrong < 3)
        note($sformatf("read-out word %0d at offset %0d: time %08h, SNAP_FIRST_TIME is %08h", sink_count,
                       readout_offset, readout_time, sink_time));
      sink_time_wrong++;
    end
    if (sink_check_last && readout_last != (sink_count + 1 == sink_length))
      fault($sformatf("read-out word %0d of %0d: last %0d", sink_count + 1, sink_length, readout_last));
    sink_next = readout_offset[22:0] + 1'b1;
    sink_count++;
  endfunction

  always @(posedge eth_tx_clk) begin
    if (readout_valid && readout_ready) begin
      if (sink_open && sink_count % FRAME_WORDS == 0 && sink_frames.size() < 64)
        sink_frames.push_back(int'(readout_offset));
      sink_take();
    end
    case (ready_mode)
      READY_ALWAYS: readout_ready <= 1'b1;
      READY_LOW:    readout_ready <= 1'b0;
      default:      readout_ready <= $urandom_range(3) != 0;
    endcase
  end

  function automatic void sink_expect(input int unsigned offset, input int unsigned length, input logic [31:0] stamp);
    sink_open       = 1'b1;
    sink_next       = offset[22:0];
    sink_length     = length;
    sink_count      = 0;
    sink_unknown    = 0;
    sink_time_wrong = 0;
    sink_time       = stamp;
    sink_check_time = 1'b1;
    sink_check_last = 1'b1;
    sink_frames.delete();
  endfunction

  // End a read-out and check the time it carried
  function automatic void sink_close(input string what);
    sink_open = 1'b0;
    if (sink_check_time)
      check(sink_time_wrong == 0, $sformatf("%s: readout_time equals SNAP_FIRST_TIME on every word (%0d of %0d differ)",
                                            what, sink_time_wrong, sink_count));
  endfunction

  function automatic string figure(input error_e kind);
    return pick(u_sdram.closest[kind] > 1.0e20, "none", $sformatf("%.0f", u_sdram.closest[kind]));
  endfunction

  `include "tb_snapshot_steps.svh"
  `include "tb_snapshot_tests.svh"
  `include "tb_snapshot_model_check.svh"

  initial begin
    $timeformat(-9, 3, " ns", 14);
    full = $test$plusargs("full");
    load_vectors();
    fork
      model_check();
    join_none

    // Release the resets, sdram last
    #1000 dsp_hold = 1'b0;
    tx_hold = 1'b0;
    #1000 sdram_hold = 1'b0;

    power_up_test();
    registers_test();
    trigger_test();
    capture_test();
    source_test();
    stop_test();
    refused_test();
    length_test();
    readout_test();
    readout_during_capture_test();
    readout_abort_test();
    overflow_test();
    sdram_reset_capture_test();
    sdram_reset_readout_test();
    efficiency_test();

    wait (model_check_done);
    check(sink_stray == 0, $sformatf("no read-out word outside a read-out in the whole run (%0d seen)", sink_stray));
    note($sformatf("sdram model: %0d reads, %0d writes, %0d activates, %0d refreshes, %0d rows of %0d used, %0d restarts",
                   u_sdram.reads, u_sdram.writes, u_sdram.activates, u_sdram.refreshes, u_sdram.rows_used,
                   4 * 4096, u_sdram.restarts));
    note($sformatf("closest approach of the controller: tRCD %s, tRP %s, tRAS %s, tRC %s ns",
                   figure(ERR_TRCD), figure(ERR_TRP), figure(ERR_TRAS), figure(ERR_TRC)));
    note($sformatf("closest approach of the controller: tWR %s, tRRD %s, tRFC %s ns, tMRD %s cycles",
                   figure(ERR_TWR), figure(ERR_TRRD), figure(ERR_TRFC), figure(ERR_TMRD)));
    finish("snapshot");
  end

  // Stop a run that hangs
  initial begin
    realtime limit;
    limit = $test$plusargs("full") ? 800.0e6 : 60.0e6;
    #(limit);
    check(1'b0, $sformatf("bench finished within %.0f ms of simulated time", limit / 1.0e6));
    finish("snapshot");
  end

endmodule
