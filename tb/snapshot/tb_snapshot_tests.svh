// Snapshot engine tests

// Reset values, the refused arm before ready and the time to ready
task automatic power_up_test();
  logic [31:0] value, status;
  logic [31:0] reset_values [14] = '{0, 0, MAX_PERIODS, 0, 0, 0, 0, 0, 0, 32'h80_0000, 0, 0, 0, 0};
  logic [7:0]  offsets      [14] = '{SNAP_CTRL, SNAP_START_TIME, SNAP_LENGTH, SNAP_CMD, SNAP_STATUS, SNAP_FIRST_TIME,
                                     SNAP_CAPTURED, SNAP_OVERFLOWS, READ_OFFSET, READ_LENGTH, READ_CMD,
                                     READ_STATUS, READ_POSITION, CAPTURE_WORDS};
  result_t     command;
  bit          accepted;
  real         ready_us;

  begin_test("power_up");
  wait (!sdram_rst);
  wait_us(1.0);

  // Read every register at its reset value
  foreach (offsets[n]) begin
    reg_read(offsets[n], value);
    check(value == reset_values[n], $sformatf("register 0x%02h reads %08h after reset, expected %08h", offsets[n],
                                              value, reset_values[n]));
  end
  `BAIL

  // Arm before the SDRAM is ready
  wait ($realtime - sdram_release >= 100_000.0);
  arm(0, 0, 100, 0, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  check(!accepted && status[2:0] == 3'(IDLE),
        $sformatf("arm %.1f us after the sdram reset, before ready: refused %0d, state %0d", us_since(sdram_release),
                  status[8], status[2:0]));
  `BAIL

  // Poll READ_STATUS.ready, closely near the end of the power-up wait
  forever begin
    reg_read(READ_STATUS, status);
    if (status[3] || broken || us_since(sdram_release) > 260.0) break;
    if (us_since(sdram_release) < 198.0) wait_us(2.0);
  end
  ready_us = us_since(sdram_release);
  note($sformatf("READ_STATUS.ready after %.3f us", ready_us));
  check(status[3] && ready_us >= 200.0 && ready_us <= 202.0,
        $sformatf("READ_STATUS.ready set %.3f us after the sdram reset, expected about 201 us (200 to 202)", ready_us));
  check(u_sdram.state == READY && u_sdram.refreshes >= 8,
        $sformatf("SDRAM initialised before ready: model state %s, %0d AUTO REFRESH commands", u_sdram.state.name(),
                  u_sdram.refreshes));

  // Leave no capture behind the refused arm
  wait_us(5.0);
  reg_read(SNAP_STATUS, status);
  check(status[2:0] == 3'(IDLE) && status[8],
        $sformatf("after ready the refused arm left state %0d with refused %0d (expected 0 and 1)", status[2:0], status[8]));
  end_test();
endtask

// Field widths, read-only and command registers, unlisted offsets
task automatic registers_test();
  logic [31:0] value;
  result_t     result;
  logic [7:0]  rw_offsets [5] = '{SNAP_CTRL, SNAP_START_TIME, SNAP_LENGTH, READ_OFFSET, READ_LENGTH};
  logic [31:0] masks      [5] = '{32'h7, 32'hFFFF_FFFF, 32'h3F_FFFF, 32'h7F_FFFF, 32'hFF_FFFF};
  logic [7:0]  bad_offsets [4] = '{8'h09, 8'h7F, 8'h86, 8'hFF};

  begin_test("registers");

  // Write ones and patterns to every read-write field
  foreach (rw_offsets[n]) begin
    reg_write(rw_offsets[n], 32'hFFFF_FFFF);
    reg_read(rw_offsets[n], value);
    check(value == masks[n], $sformatf("register 0x%02h after writing all ones reads %08h, expected %08h",
                                       rw_offsets[n], value, masks[n]));
    reg_write(rw_offsets[n], 32'hA5C3_5A3C);
    reg_read(rw_offsets[n], value);
    check(value == (32'hA5C3_5A3C & masks[n]), $sformatf("register 0x%02h reads %08h, expected %08h", rw_offsets[n],
                                                         value, 32'hA5C3_5A3C & masks[n]));
  end
  `BAIL

  // Leave read-only registers unchanged on a write
  reg_write(SNAP_STATUS, 32'hFFFF_FFFF);
  reg_write(SNAP_CAPTURED, 32'hFFFF_FFFF);
  reg_write(CAPTURE_WORDS, 32'hFFFF_FFFF);
  reg_read(SNAP_STATUS, value);
  check(value[2:0] == 3'(IDLE), $sformatf("SNAP_STATUS after a write of ones reads %08h", value));
  reg_read(SNAP_CAPTURED, value);
  check(value == 0, $sformatf("SNAP_CAPTURED after a write of ones reads %08h", value));
  reg_read(CAPTURE_WORDS, value);
  check(value == 0, $sformatf("CAPTURE_WORDS after a write of ones reads %08h", value));

  // Read the command registers as zero
  reg_read(SNAP_CMD, value);
  check(value == 0, $sformatf("SNAP_CMD reads %08h", value));
  reg_read(READ_CMD, value);
  check(value == 0, $sformatf("READ_CMD reads %08h", value));

  // Answer unlisted offsets with status 3
  foreach (bad_offsets[n]) begin
    for (int write = 0; write < 2; write++) begin
      access(bad_offsets[n][7], '{write: write[0], offset: bad_offsets[n], wdata: 32'h1234_5678, at_release: 1'b0},
             result, REG_BAD_ADDR);
      check(result.answered && result.status == REG_BAD_ADDR && result.rdata == 0,
            $sformatf("unlisted offset 0x%02h, %s: status %0d data %08h", bad_offsets[n], pick(write != 0, "write", "read"),
                      result.status, result.rdata));
    end
  end

  // Restore the reset values
  reg_write(SNAP_CTRL, 0);
  reg_write(SNAP_START_TIME, 0);
  reg_write(SNAP_LENGTH, MAX_PERIODS);
  reg_write(READ_OFFSET, 0);
  reg_write(READ_LENGTH, MEMORY_WORDS);
  end_test();
endtask

// Start time across the 32-bit wrap, trigger write, start at once
task automatic trigger_test();
  logic [31:0] status, first_time, start, captured;
  result_t     command, trigger;
  bit          accepted;

  begin_test("triggers");

  // Start at a programmed time
  start = time_now() + 32'd2000;
  note($sformatf("start time %08h, now %08h%s", start, time_now(), pick(start < time_now(), ", across the wrap", "")));
  arm(0, 1, 500, start, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_CAPTURED, captured);
  check(accepted && status[2:0] == 3'(WAITING) && captured == 0,
        $sformatf("arm with trigger 1: accepted %0d, state %0d (1), captured %0d", accepted, status[2:0], captured));
  `BAIL

  // Ignore a trigger write while waiting for the start time
  reg_write(SNAP_CMD, 32'h4);
  reg_read(SNAP_STATUS, status);
  check(status[2:0] == 3'(WAITING), $sformatf("trigger write while waiting for the start time leaves state %0d (1)",
                                             status[2:0]));
  wait_state(8'b0011_1100, 2000.0 / 15.36 + 50.0, status);
  reg_read(SNAP_FIRST_TIME, first_time);
  check(first_time == start, $sformatf("SNAP_FIRST_TIME %08h equals the start time %08h", first_time, start));
  layers.push_back('{source: 1'b0, first_time: first_time, words: 1500});
  wait_state(8'b0011_1000, 100.0, status);
  reg_read(SNAP_CAPTURED, captured);
  check(status[2:0] == 3'(DONE) && captured == 500,
        $sformatf("start-time capture ended in state %0d with %0d periods (3, 500)", status[2:0], captured));
  wait_capture_words(1500, "start-time capture");
  read_back("start-time capture", 1500, first_time);
  `BAIL

  // Start on a trigger write
  arm(0, 2, 300, 0, accepted, command, status);
  wait_us(20.0);
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_CAPTURED, captured);
  check(accepted && status[2:0] == 3'(WAITING) && captured == 0,
        $sformatf("arm with trigger 2, 20 us later: accepted %0d, state %0d (1), captured %0d", accepted, status[2:0],
                  captured));
  reg_command(SNAP_CMD, 32'h4, trigger);
  wait_state(8'b0011_1000, 50.0, status);
  reg_read(SNAP_FIRST_TIME, first_time);
  reg_read(SNAP_CAPTURED, captured);
  check_first_time("trigger write", first_time, trigger, 1);
  check(status[2:0] == 3'(DONE) && captured == 300,
        $sformatf("triggered capture ended in state %0d with %0d periods (3, 300)", status[2:0], captured));
  layers.push_back('{source: 1'b0, first_time: first_time, words: 900});
  wait_capture_words(900, "triggered capture");

  // Ignore a trigger write in the done state
  reg_write(SNAP_CMD, 32'h4);
  wait_us(2.0);
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_CAPTURED, captured);
  check(status[2:0] == 3'(DONE) && captured == 300,
        $sformatf("trigger write after the end: state %0d, captured %0d (3, 300)", status[2:0], captured));
  read_back("triggered capture", 900, first_time);

  // Start at once
  run_capture("capture at once", 0, 200, first_time);
  read_back("capture at once", 600, first_time);
  end_test();
endtask

// One capture read out while it runs, then the end of the memory with its wrap
task automatic capture_test();
  logic [31:0] status, first_time, captured [2];
  result_t     command;
  bit          accepted;
  int unsigned length, prior, wrap_case;
  realtime     start;
  int          periods [2];

  length = full ? MAX_PERIODS : 40_000;
  begin_test(pick(full, "capture_full", "capture"));
  start = $realtime;
  start_capture("capture", 0, length, first_time, command);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 3 * length});
  `BAIL

  // Read out behind the capture
  prior = faults;
  sink_expect(0, 3 * length, first_time);
  reg_write(READ_OFFSET, 0);
  reg_write(READ_LENGTH, 3 * length);
  reg_write(READ_CMD, 32'h1);

  // Count periods while the capture runs
  for (int n = 0; n < 2; n++) begin
    access(1'b0, '{write: 1'b0, offset: SNAP_CAPTURED, wdata: '0, at_release: 1'b0}, command);
    captured[n] = command.rdata;
    periods[n]  = time_after(command.completed, first_time);
    if (n == 0) wait_us(20.0);
  end
  check(captured[1] > captured[0] && int'(captured[1] - captured[0]) >= periods[1] - periods[0] - 2
        && int'(captured[1] - captured[0]) <= periods[1] - periods[0] + 2,
        $sformatf("SNAP_CAPTURED went from %0d to %0d while the time moved %0d periods", captured[0], captured[1],
                  periods[1] - periods[0]));

  wait_state(8'b0011_1000, real'(length) / 15.36 + 200.0, status);
  reg_read(SNAP_CAPTURED, captured[0]);
  check(status[2:0] == 3'(DONE) && captured[0] == length,
        $sformatf("capture ended in state %0d with %0d periods (3, %0d)", status[2:0], captured[0], length));
  wait_capture_words(3 * length, "capture");
  while (sink_count < 3 * length && !broken && us_since(start) < real'(length) / 15.36 + 2000.0) wait_us(2.0);
  reg_read(READ_STATUS, status);
  check(sink_count == 3 * length && !status[0] && faults == prior,
        $sformatf("%0d of %0d words read out behind the capture, busy %0d, all equal to the model's packed words",
                  sink_count, 3 * length, status[0]));
  sink_close("capture");
  note($sformatf("capture of %0d periods and its read-out took %.1f us, with %0d AUTO REFRESH commands at most %.3f us apart",
                 length, us_since(start), u_sdram.refreshes, u_sdram.longest_refresh / 1000.0));
  if (full)
    check(u_sdram.rows_used == 4 * 4096, $sformatf("the capture opened %0d of the %0d rows", u_sdram.rows_used,
                                                   4 * 4096));
  `BAIL

  // Read the end of the memory and wrap into its start
  wrap_case = 0;
  foreach (readout_cases[n]) if (readout_cases[n].offset + readout_cases[n].length > MEMORY_WORDS) wrap_case = n;
  prior = faults;
  run_readout("wrap", readout_cases[wrap_case].offset, readout_cases[wrap_case].length, first_time);
  check(sink_frames == readout_cases[wrap_case].frame_offsets && faults == prior,
        $sformatf("wrap: %0d words from %0d in frames at the vector's offsets", readout_cases[wrap_case].length,
                  readout_cases[wrap_case].offset));
  end_test();
endtask

// Transmit inputs as the source
task automatic source_test();
  logic [31:0] first_time;
  begin_test("source");
  run_capture("transmit source", 1, 3000, first_time);
  `BAIL
  read_back("transmit source", 9000, first_time);
  end_test();
endtask

// Stop while waiting and while running
task automatic stop_test();
  logic [31:0] status, first_time, captured;
  result_t     command, stop;
  bit          accepted;
  int          low, high;

  begin_test("stop");
  arm(0, 1, 1000, time_now() + 32'd100_000, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  check(accepted && status[2:0] == 3'(WAITING), $sformatf("arm for a start 6.5 ms ahead: state %0d", status[2:0]));
  reg_write(SNAP_CMD, 32'h2);
  wait_us(10.0);
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_CAPTURED, captured);
  check(status[2:0] == 3'(DONE) && captured == 0,
        $sformatf("stop while waiting: state %0d with %0d periods (3, 0)", status[2:0], captured));
  `BAIL

  start_capture("capture to stop", 0, 50_000, first_time, command);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 150_000});
  wait_us(50.0);
  reg_command(SNAP_CMD, 32'h2, stop);
  wait_state(8'b0011_1000, 20.0, status);
  reg_read(SNAP_CAPTURED, captured);
  low  = time_after(stop.presented, first_time);
  high = time_after(stop.completed, first_time) + 1;
  check(status[2:0] == 3'(DONE) && int'(captured) >= low && int'(captured) <= high,
        $sformatf("stop while running: state %0d with %0d periods, expected 3 with %0d to %0d", status[2:0], captured,
                  low, high));
  layers[layers.size() - 1].words = 3 * captured;
  wait_capture_words(3 * captured, "stopped capture");
  read_back("stopped capture", 3 * captured, first_time);
  end_test();
endtask

// Arms refused while busy, with bad settings and with a start time not ahead
task automatic refused_test();
  logic [31:0] status, first_time, captured, again;
  result_t     command;
  bit          accepted;
  int unsigned bad_lengths [3] = '{0, MAX_PERIODS + 1, 32'h3F_FFFF};
  int unsigned behind [3] = '{0, 32'hFFFF_FF9C, 32'h8000_0014};
  string       behind_text [3] = '{"the present period", "100 periods back", "2^31 + 20 periods ahead"};

  begin_test("refused");

  // Arm during a running capture
  start_capture("capture to arm over", 0, 20_000, first_time, command);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 60_000});
  arm(1, 0, 100, 0, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_FIRST_TIME, again);
  check(!accepted && status[2:0] == 3'(CAPTURING) && again == first_time,
        $sformatf("arm while capturing: refused %0d, state %0d (2), first time kept %0d", status[8], status[2:0],
                  again == first_time));
  wait_state(8'b0011_1000, 20_000.0 / 15.36 + 100.0, status);
  reg_read(SNAP_CAPTURED, captured);
  check(status[2:0] == 3'(DONE) && captured == 20_000,
        $sformatf("the running capture went on to state %0d with %0d periods (3, 20000)", status[2:0], captured));
  wait_capture_words(60_000, "capture past a refused arm");
  `BAIL

  // Arm while waiting for a trigger write
  arm(0, 2, 100, 0, accepted, command, status);
  arm(0, 0, 100, 0, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  check(!accepted && status[2:0] == 3'(WAITING), $sformatf("arm while waiting: refused %0d, state %0d (1)", status[8],
                                                           status[2:0]));
  reg_write(SNAP_CMD, 32'h2);
  wait_state(8'b0000_1000, 10.0, status);

  // Refuse lengths outside 1 to 2,796,202
  foreach (bad_lengths[n]) begin
    arm(0, 0, bad_lengths[n], 0, accepted, command, status);
    reg_read(SNAP_STATUS, status);
    check(!accepted && status[2:0] == 3'(DONE),
          $sformatf("arm with SNAP_LENGTH %0d: refused %0d, state %0d (3)", bad_lengths[n] & 32'h3F_FFFF, status[8],
                    status[2:0]));
  end

  // Refuse trigger 3
  arm(0, 3, 100, 0, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  check(!accepted && status[2:0] == 3'(DONE), $sformatf("arm with trigger 3: refused %0d, state %0d (3)", status[8],
                                                        status[2:0]));

  // Refuse start times that are not 1 to 2^31 - 1 periods ahead
  foreach (behind[n]) begin
    arm(0, 1, 100, time_now() + behind[n], accepted, command, status);
    reg_read(SNAP_STATUS, status);
    check(!accepted && status[2:0] == 3'(DONE),
          $sformatf("arm with the start time at %s: refused %0d, state %0d (3)", behind_text[n], status[8],
                    status[2:0]));
  end

  // Accept the furthest start time, which clears the refused flag
  arm(0, 1, 100, time_now() + 32'h7FFF_FF00, accepted, command, status);
  reg_read(SNAP_STATUS, status);
  check(accepted && !status[8] && status[2:0] == 3'(WAITING),
        $sformatf("arm with a start time 2^31 - 256 periods ahead: accepted %0d, refused %0d, state %0d (1)", accepted,
                  status[8], status[2:0]));
  reg_write(SNAP_CMD, 32'h2);
  wait_state(8'b0000_1000, 10.0, status);
  end_test();
endtask

// Shortest length and the longest one armed
task automatic length_test();
  logic [31:0] status, first_time, captured;
  result_t     command;
  bit          accepted;

  begin_test("lengths");
  run_capture("one period", 0, 1, first_time);
  `BAIL
  read_back("one period", 3, first_time);

  if (!full) begin
    start_capture("longest length", 0, MAX_PERIODS, first_time, command);
    layers.push_back('{source: 1'b0, first_time: first_time, words: 3 * MAX_PERIODS});
    wait_us(30.0);
    reg_write(SNAP_CMD, 32'h2);
    wait_state(8'b0011_1000, 20.0, status);
    reg_read(SNAP_CAPTURED, captured);
    layers[layers.size() - 1].words = 3 * captured;
    wait_capture_words(3 * captured, "longest length, stopped");
    read_back("longest length, stopped", 3 * captured, first_time);
  end
  end_test();
endtask

// Read-out cases of the vectors, a refused start and a stop
task automatic readout_test();
  logic [31:0] status, first_time, position;
  int unsigned prior, count;

  begin_test("readout");
  reg_read(SNAP_FIRST_TIME, first_time);
  foreach (readout_cases[n]) begin
    prior = faults;
    run_readout($sformatf("read-out case %0d", n), readout_cases[n].offset, readout_cases[n].length, first_time);
    check(sink_frames == readout_cases[n].frame_offsets && faults == prior,
          $sformatf("read-out case %0d: %0d words from %0d, frames at the vector's %0d offsets", n,
                    readout_cases[n].length, readout_cases[n].offset, readout_cases[n].frame_offsets.size()));
  end
  `BAIL

  // Refuse a start while a read-out runs, then stop it
  ready_mode = READY_LOW;
  sink_expect(1000, 100_000, first_time);
  sink_check_last = 1'b0;
  reg_write(READ_OFFSET, 1000);
  reg_write(READ_LENGTH, 100_000);
  reg_write(READ_CMD, 32'h1);
  wait_us(5.0);
  reg_write(READ_OFFSET, 5000);
  reg_write(READ_CMD, 32'h1);
  reg_read(READ_STATUS, status);
  check(status[0] && status[1], $sformatf("start during a read-out: busy %0d, refused %0d (1, 1)", status[0], status[1]));
  reg_write(READ_CMD, 32'h2);
  ready_mode = READY_RANDOM;
  wait_us(5.0);
  do begin
    count = sink_count;
    wait_us(3.0);
  end while (count != sink_count);
  reg_read(READ_STATUS, status);
  reg_read(READ_POSITION, position);
  check(!status[0] && sink_count < 100_000 && position == 1000 + sink_count,
        $sformatf("stop: busy %0d, %0d words sent, READ_POSITION %0d (expected %0d)", status[0], sink_count, position,
                  1000 + sink_count));
  sink_close("stopped read-out");
  end_test();
endtask

// The read-out waits for the capture and never passes it
task automatic readout_during_capture_test();
  logic [31:0] status, first_time, captured, position;
  result_t     command;
  bit          accepted;
  int unsigned length, waits, polls, ahead, prior;

  length = 20_000;
  begin_test("readout_during_capture");
  start_capture("capture to follow", 0, length, first_time, command);

  // Note when the old words equal the new ones, which hides a read-out ahead of the capture
  if (layers.size() > 0 && (first_time - layers[layers.size() - 1].first_time) % POOL == 0)
    note("the capture starts on the pool line of the last one, so a word read too early would still match");
  layers.push_back('{source: 1'b0, first_time: first_time, words: 3 * length});
  `BAIL

  ready_mode = READY_ALWAYS;
  prior     = faults;
  sink_expect(0, 3 * length, first_time);
  reg_write(READ_OFFSET, 0);
  reg_write(READ_LENGTH, 3 * length);
  reg_write(READ_CMD, 32'h1);

  // Poll both sides while the capture runs
  waits = 0;
  polls = 0;
  ahead = 0;
  do begin
    reg_read(READ_STATUS, status);
    reg_read(READ_POSITION, position);
    reg_read(SNAP_CAPTURED, captured);
    polls++;
    if (status[4]) waits++;
    if (position > 3 * captured) ahead++;
    reg_read(SNAP_STATUS, status);
    wait_us(2.0);
  end while (status[2:0] == 3'(CAPTURING) && !broken);
  check(waits > 0, $sformatf("READ_STATUS.waiting set in %0d of %0d polls during the capture", waits, polls));
  check(ahead == 0, $sformatf("READ_POSITION ahead of three words per captured period in %0d of %0d polls", ahead,
                              polls));

  while (sink_count < 3 * length && us_since(test_start) < 3000.0 && !broken) wait_us(2.0);
  reg_read(READ_STATUS, status);
  check(sink_count == 3 * length && !status[0] && !status[4] && faults == prior,
        $sformatf("%0d of %0d words read behind the capture, busy %0d, waiting %0d, each the word that the capture wrote",
                  sink_count, 3 * length, status[0], status[4]));
  sink_close("read-out behind the capture");
  ready_mode = READY_RANDOM;
  end_test();
endtask

// A capture start ends a running read-out
task automatic readout_abort_test();
  logic [31:0] status, first_time;
  result_t     command;
  bit          accepted;
  longint unsigned reads;
  int unsigned count, prior;

  begin_test("readout_abort");
  reg_read(SNAP_FIRST_TIME, first_time);
  prior = faults;
  sink_expect(30_000, 200_000, first_time);
  sink_check_time = 1'b0;
  sink_check_last = 1'b0;
  reg_write(READ_OFFSET, 30_000);
  reg_write(READ_LENGTH, 200_000);
  reg_write(READ_CMD, 32'h1);
  wait_us(20.0);
  `BAIL

  arm(0, 0, 5000, 0, accepted, command, status);
  wait_us(5.0);
  reg_read(READ_STATUS, status);
  check(accepted && !status[0] && status[2],
        $sformatf("capture start during a read-out: accepted %0d, busy %0d, aborted %0d (1, 0, 1)", accepted,
                  status[0], status[2]));

  // Read no word after the abort
  reads = u_sdram.reads;
  do begin
    count = sink_count;
    wait_us(3.0);
  end while (count != sink_count);
  check(u_sdram.reads == reads && sink_count < 200_000 && faults == prior,
        $sformatf("after the abort: %0d READ commands, %0d words sent in all, each the word read before the capture",
                  u_sdram.reads - reads, sink_count));
  sink_close("aborted read-out");

  wait_state(8'b0011_1000, 5000.0 / 15.36 + 50.0, status);
  reg_read(SNAP_FIRST_TIME, first_time);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 15_000});
  wait_capture_words(15_000, "capture after the abort");
  read_back("capture after the abort", 15_000, first_time);
  end_test();
endtask

// Hold the sdram side off until the capture FIFO overflows
task automatic overflow_test();
  logic [31:0] status, first_time, captured, again, overflows, count;
  result_t     command;
  bit          accepted;
  int unsigned errors, refresh_errors;
  realtime     stopped;

  begin_test("overflow");
  reg_read(SNAP_OVERFLOWS, overflows);
  start_capture("capture to overflow", 0, 100_000, first_time, command);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 0});
  wait_us(20.0);
  `BAIL

  // Stop the sdram clock and wait for the overflow
  errors         = u_sdram.errors;
  refresh_errors = u_sdram.error_count[ERR_REFRESH_INTERVAL];
  sdram_run      = 1'b0;
  stopped        = $realtime;
  do begin
    wait_us(1.0);
    reg_read(SNAP_STATUS, status);
  end while (status[2:0] == 3'(CAPTURING) && us_since(stopped) < 80.0 && !broken);
  sdram_run = 1'b1;
  note($sformatf("sdram clock stopped for %.1f us", us_since(stopped)));
  check(status[2:0] == 3'(OVERFLOWED) && status[9],
        $sformatf("capture with the sdram clock stopped: state %0d, overflow %0d (5, 1)", status[2:0], status[9]));

  // Count it once and write no later sample
  reg_read(SNAP_OVERFLOWS, count);
  check(count == overflows + 1, $sformatf("SNAP_OVERFLOWS went from %0d to %0d", overflows, count));
  reg_read(SNAP_CAPTURED, captured);
  wait_us(10.0);
  reg_read(SNAP_CAPTURED, again);
  check(again == captured && captured > 0 && captured < 100_000,
        $sformatf("SNAP_CAPTURED stays at %0d after the overflow (%0d 10 us later)", captured, again));
  layers[layers.size() - 1].words = 3 * captured;
  wait_capture_words(3 * captured, "overflowed capture");

  // Excuse only the late refresh that the stopped clock caused
  excused_errors = u_sdram.error_count[ERR_REFRESH_INTERVAL] - refresh_errors;
  check(u_sdram.errors - errors == excused_errors && excused_errors <= 1,
        $sformatf("the stopped clock made %0d late refreshes and %0d other model errors", excused_errors,
                  u_sdram.errors - errors - excused_errors));
  read_back("overflowed capture", 3 * captured, first_time);

  // Clear the overflow flag with the next accepted arm
  run_capture("capture after the overflow", 0, 100, first_time);
  reg_read(SNAP_STATUS, status);
  check(!status[9], $sformatf("overflow flag after the next capture: %0d", status[9]));
  end_test();
endtask

// Present an sdram register read in the first cycle after the reset ends
task automatic release_with_read(input string what, output logic [31:0] value);
  result_t result;
  fork
    access(1'b1, '{write: 1'b0, offset: READ_STATUS, wdata: '0, at_release: 1'b1}, result);
    begin
      wait_us(0.3);
      sdram_hold = 1'b0;
    end
  join
  value = result.rdata;
  check(result.answered && result.status == REG_OK && !value[0] && !value[3],
        $sformatf("%s: READ_STATUS presented in the first cycle after the release answered status %0d, %08h (busy 0, ready 0)",
                  what, result.status, value));
endtask

// Wait for the SDRAM to be ready again after an sdram reset
task automatic wait_ready(input string what);
  logic [31:0] status;
  do begin
    wait_us(5.0);
    reg_read(READ_STATUS, status);
  end while (!status[3] && us_since(sdram_release) < 260.0 && !broken);
  check(status[3] && us_since(sdram_release) >= 200.0,
        $sformatf("%s: ready again %.1f us after the release", what, us_since(sdram_release)));
endtask

// An sdram reset alone in mid-capture
task automatic sdram_reset_capture_test();
  logic [31:0] status, first_time, value;
  result_t     command;
  bit          accepted;
  int unsigned restarts;

  begin_test("sdram_reset_capture");
  start_capture("capture to reset", 0, 100_000, first_time, command);
  wait_us(30.0);
  `BAIL

  restarts   = u_sdram.restarts;
  sdram_hold = 1'b1;
  layers.delete();
  wait_us(2.0);
  reg_read(SNAP_STATUS, status);
  check(status[2:0] == 3'(ABORTED), $sformatf("SNAP_STATUS during the sdram reset: state %0d (4)", status[2:0]));

  release_with_read("sdram reset in mid-capture", value);
  reg_read(CAPTURE_WORDS, value);
  check(value == 0, $sformatf("CAPTURE_WORDS after the sdram reset: %0d", value));
  reg_read(SNAP_STATUS, status);
  check(status[2:0] == 3'(ABORTED), $sformatf("SNAP_STATUS after the release: state %0d (4)", status[2:0]));
  wait_ready("sdram reset in mid-capture");
  check(u_sdram.restarts == restarts + 1 && u_sdram.state == READY,
        $sformatf("the SDRAM went through its power-up sequence again (%0d restarts)", u_sdram.restarts - restarts));

  run_capture("capture after the sdram reset", 0, 2000, first_time);
  read_back("capture after the sdram reset", 6000, first_time);
  end_test();
endtask

// An sdram reset alone in mid-read-out
task automatic sdram_reset_readout_test();
  logic [31:0] status, first_time, value;
  int unsigned count;

  begin_test("sdram_reset_readout");
  reg_read(SNAP_STATUS, status);
  reg_read(SNAP_FIRST_TIME, first_time);
  sink_expect(0, 100_000, first_time);
  sink_check_last = 1'b0;
  reg_write(READ_OFFSET, 0);
  reg_write(READ_LENGTH, 100_000);
  reg_write(READ_CMD, 32'h1);
  wait_us(20.0);
  `BAIL

  sdram_hold = 1'b1;
  wait_us(3.0);
  count = sink_count;
  wait_us(10.0);
  check(sink_count == count && count < 100_000,
        $sformatf("read-out stops with the sdram reset: %0d words, %0d more in the 10 us after", count, sink_count - count));
  sink_close("read-out cut by the sdram reset");
  layers.delete();

  release_with_read("sdram reset in mid-read-out", value);
  note($sformatf("READ_STATUS.aborted after the sdram reset reads %0d", value[2]));
  reg_read(READ_POSITION, value);
  check(value == 0, $sformatf("READ_POSITION after the sdram reset: %0d", value));
  reg_read(SNAP_STATUS, value);
  check(value[2:0] == status[2:0], $sformatf("SNAP_STATUS state %0d kept through the reset (%0d)", value[2:0],
                                             status[2:0]));
  wait_ready("sdram reset in mid-read-out");
  end_test();
endtask

// Data cycles of the controller with capture and a read-out that has work in hand
task automatic efficiency_test();
  logic [31:0] status, first_time;
  result_t     command;
  bit          accepted;
  int unsigned length;
  longint unsigned cycles [2], data [2];
  real         capture_load, efficiency;
  realtime     window;

  length = 30_000;
  begin_test("efficiency");
  start_capture("capture under load", 0, length, first_time, command);
  layers.push_back('{source: 1'b0, first_time: first_time, words: 3 * length});
  `BAIL

  // Measure the capture alone
  wait_us(20.0);
  cycles[0] = u_sdram.cycles;
  data[0]   = u_sdram.reads + u_sdram.writes;
  wait_us(180.0);
  capture_load = real'(u_sdram.reads + u_sdram.writes - data[0]) / real'(u_sdram.cycles - cycles[0]);

  // Read out with the sink always ready, from well behind the capture
  ready_mode = READY_ALWAYS;
  sink_expect(0, 3 * length, first_time);
  reg_write(READ_OFFSET, 0);
  reg_write(READ_LENGTH, 3 * length);
  reg_write(READ_CMD, 32'h1);
  wait_us(10.0);
  cycles[0] = u_sdram.cycles;
  data[0]   = u_sdram.reads + u_sdram.writes;
  window    = $realtime;
  do begin
    wait_us(1.0);
    reg_read(READ_STATUS, status);
  end while (!status[4] && us_since(window) < 300.0 && !broken);
  cycles[1]  = u_sdram.cycles;
  data[1]    = u_sdram.reads + u_sdram.writes;
  efficiency = real'(data[1] - data[0]) / real'(cycles[1] - cycles[0]);
  note($sformatf("controller data cycles: %.1f %% with capture alone, %.1f %% over %.1f us with capture and read-out",
                 100.0 * capture_load, 100.0 * efficiency, us_since(window)));
  check(efficiency >= 0.70, $sformatf("efficiency %.1f %% of %0d cycles as data cycles, at least 70 %%",
                                      100.0 * efficiency, cycles[1] - cycles[0]));

  wait_state(8'b0011_1000, real'(length) / 15.36 + 100.0, status);
  while (sink_count < 3 * length && us_since(test_start) < 4000.0 && !broken) wait_us(2.0);
  check(sink_count == 3 * length, $sformatf("%0d of %0d words read out", sink_count, 3 * length));
  sink_close("efficiency read-out");
  ready_mode = READY_RANDOM;
  end_test();
endtask
