// Snapshot testbench steps

realtime sdram_release = 0.0;

always @(negedge sdram_rst) sdram_release = $realtime;

// Signed distance between two 32-bit sample times
function automatic int time_after(input logic [31:0] later, input logic [31:0] earlier);
  return int'(later - earlier);
endfunction

function automatic real us_since(input realtime start);
  return ($realtime - start) / 1000.0;
endfunction

// Arm a capture and report whether it was accepted
task automatic arm(input bit source, input int trigger, input int unsigned length, input logic [31:0] start,
                   output bit accepted, output result_t command, output logic [31:0] status);
  reg_write(SNAP_CTRL, {29'd0, 2'(trigger), source});
  reg_write(SNAP_LENGTH, length);
  reg_write(SNAP_START_TIME, start);
  reg_command(SNAP_CMD, 32'h1, command);
  reg_read(SNAP_STATUS, status);
  accepted = !status[8];
endtask

// Check the time of the first period against a register write
// A capture that starts on a write takes the period after the one in which
// the write executes, which lies between the cycle that presents it and the
// cycle that completes it. The arm itself may also take the period it
// executes in.
function automatic void check_first_time(input string what, input logic [31:0] first_time, input result_t command,
                                         input int earliest_after);
  int low, high;
  low  = time_after(first_time, command.presented);
  high = time_after(first_time, command.completed);
  check(low >= earliest_after && high <= 1,
        $sformatf("%s: SNAP_FIRST_TIME %08h, %0d periods after the write was presented (%08h) and %0d after it completed",
                  what, first_time, low, command.presented, high));
endfunction

// Wait for CAPTURE_WORDS to reach a count, since the sdram side drains the FIFO after the dsp side is done
task automatic wait_capture_words(input int unsigned words, input string what);
  logic [31:0] value;
  realtime     deadline;
  deadline = $realtime + 50_000.0;
  do begin
    reg_read(CAPTURE_WORDS, value);
    if (value == words || broken) break;
    wait_us(0.5);
  end while ($realtime < deadline);
  check(value == words, $sformatf("%s: CAPTURE_WORDS %0d, expected %0d", what, value, words));
endtask

// Arm a capture at once and wait until it has started
// The state right after an accepted arm must be 1 or 2. SNAP_FIRST_TIME
// changes only when the first period is written, so the bench waits for it
// to leave the value of the last capture.
task automatic start_capture(input string what, input bit source, input int unsigned length,
                             output logic [31:0] first_time, output result_t command);
  logic [31:0] status, previous;
  bit          accepted;
  realtime     deadline;

  reg_read(SNAP_FIRST_TIME, previous);
  arm(source, 0, length, 0, accepted, command, status);
  check(accepted && (status[2:0] == 3'(WAITING) || status[2:0] == 3'(CAPTURING) || length == 1),
        $sformatf("%s: arm of %0d periods from the %s inputs accepted (%0d), state %0d right after it (1 or 2)", what,
                  length, pick(source, "transmit", "receive"), accepted, status[2:0]));
  deadline = $realtime + 20_000.0;
  forever begin
    reg_read(SNAP_FIRST_TIME, first_time);
    if ((status[2:0] >= 3'(CAPTURING) && first_time != previous) || broken || $realtime > deadline) break;
    wait_us(0.2);
    reg_read(SNAP_STATUS, status);
  end
  check_first_time(what, first_time, command, 0);
endtask

// Capture at once and wait for the end, keeping what it wrote
task automatic run_capture(input string what, input bit source, input int unsigned length,
                           output logic [31:0] first_time);
  logic [31:0] status, captured;
  result_t     command;

  start_capture(what, source, length, first_time, command);
  layers.push_back('{source: source, first_time: first_time, words: 3 * length});
  wait_state(8'b0011_1000, real'(length) / 15.36 + 100.0, status);
  reg_read(SNAP_CAPTURED, captured);
  check(status[2:0] == 3'(DONE) && captured == length,
        $sformatf("%s: state %0d with %0d periods captured, expected %0d (done) with %0d", what, status[2:0],
                  captured, DONE, length));
  wait_capture_words(3 * length, what);
endtask

// Read words out and wait until every one has reached the sink
task automatic run_readout(input string what, input int unsigned offset, input int unsigned length,
                           input logic [31:0] stamp);
  logic [31:0] status, position;
  realtime     deadline;

  sink_expect(offset, length, stamp);
  reg_write(READ_OFFSET, offset);
  reg_write(READ_LENGTH, length);
  reg_write(READ_CMD, 32'h1);
  reg_read(READ_STATUS, status);
  check(!status[1], $sformatf("%s: read-out of %0d words from %0d accepted", what, length, offset));

  deadline = $realtime + (real'(length) / 20.0 + 100.0) * 1000.0;
  while (sink_count < length && $realtime < deadline && !broken) wait_us(1.0);
  deadline = $realtime + 10_000.0;
  do begin
    reg_read(READ_STATUS, status);
    if (!status[0] || broken) break;
    wait_us(0.5);
  end while ($realtime < deadline);
  wait_us(0.5);
  reg_read(READ_POSITION, position);
  check(sink_count == length && !status[0] && position == (offset + length) % MEMORY_WORDS,
        $sformatf("%s: %0d of %0d words from %0d read out, busy %0d, READ_POSITION %0d (expected %0d)", what,
                  sink_count, length, offset, status[0], position, (offset + length) % MEMORY_WORDS));
  sink_close(what);
endtask

// Read out the words of the last capture
task automatic read_back(input string what, input int unsigned words, input logic [31:0] first_time);
  int unsigned prior;
  prior = faults;
  run_readout(what, 0, words, first_time);
  check(faults == prior, $sformatf("%s: %0d words read back match the model's packed words", what, words));
endtask
