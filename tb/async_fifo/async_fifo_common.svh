// Asynchronous FIFO case, shared part

// The including module must have the parameters NAME, WIDTH, DEPTH,
// BLOCK_RAM and CYCLES, declare COMMIT, SETTINGS and DRIFT_PERIOD ahead of
// this file and define take, start_epoch, drained, drain, mark_step and
// step_counts, which the code below calls.

localparam int unsigned LEVEL_W  = $clog2(DEPTH) + 1;
localparam int unsigned COUNT_W  = WIDTH - 4;
localparam int unsigned PREFETCH = BLOCK_RAM ? 4 : 0;
localparam int unsigned SHOWN    = 8;

typedef logic [WIDTH-1:0]   word_t;
typedef logic [LEVEL_W-1:0] pointer_t;

// Clocks
real  write_period, read_period;
logic write_run, read_run;
logic write_clk, read_clk;

tb_lib_clock u_write_clock (.period(write_period), .run(write_run), .clk(write_clk));
tb_lib_clock u_read_clock  (.period(read_period),  .run(read_run),  .clk(read_clk));

// Unit under test
logic     write_rst, write_valid, write_ready, write_commit, write_rollback;
word_t    write_data;
pointer_t write_level;
logic     read_rst, read_valid, read_ready;
word_t    read_data;
pointer_t read_level;

rrh_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM), .COMMIT(COMMIT)) dut (
  .write_clk      (write_clk),
  .write_rst      (write_rst),
  .write_valid    (write_valid),
  .write_data     (write_data),
  .write_ready    (write_ready),
  .write_level    (write_level),
  .write_commit   (write_commit),
  .write_rollback (write_rollback),
  .read_clk       (read_clk),
  .read_rst       (read_rst),
  .read_valid     (read_valid),
  .read_data      (read_data),
  .read_ready     (read_ready),
  .read_level     (read_level)
);

// Words carry a 4-bit epoch, advanced at every reset release, and a
// scrambled count, so that every data bit toggles and no two words near each
// other match. Only the low bits of both numbers go into a word.
/* verilator lint_off UNUSEDSIGNAL */
function automatic word_t word(input int unsigned epoch_of_word, input int unsigned count);
  logic [COUNT_W-1:0] value;
  logic [3:0]         tag;
  {tag, value} = {epoch_of_word[3:0], count[COUNT_W-1:0]};
  value = value ^ (value << 5) ^ (value << 11);
  return {tag, value};
endfunction
/* verilator lint_on UNUSEDSIGNAL */

// Bench state
int unsigned epoch, write_epoch, write_count;
int unsigned write_duty, read_duty;
logic        write_force, read_force;
int unsigned write_edges, read_edges;
int unsigned write_edges_seen, read_edges_seen;
int unsigned release_write_edges, release_read_edges;
logic        write_waiting, read_waiting, reset_active;
realtime     reset_time;
pointer_t    write_gray_last, read_gray_last;
int unsigned faults, shown, reads, writes;

function automatic void fault(input string text);
  faults++;
  if (shown < SHOWN) $display("%t  %s: %s", $realtime, NAME, text);
  if (shown == SHOWN) $display("%t  %s: further faults not shown", $realtime, NAME);
  shown++;
endfunction

function automatic int unsigned ones(input pointer_t value);
  int unsigned count = 0;
  for (int i = 0; i < LEVEL_W; i++) count += int'(value[i]);
  return count;
endfunction

// Check the release of the read side at its first word after a reset
function automatic void first_read();
  if (!read_waiting) return;
  read_waiting = 1'b0;
  if (read_edges - 1 - release_read_edges < 4 || write_edges_seen - release_write_edges < 4)
    fault($sformatf("read side released after %0d read and %0d write cycles, fewer than four",
                    read_edges - 1 - release_read_edges, write_edges_seen - release_write_edges));
endfunction

// Count a write edge and check reset, release and level bound
function automatic void start_write_edge();
  write_edges++;

  if (write_rst && $realtime > reset_time && write_ready) fault("write_ready high while write_rst is asserted");

  if (write_ready && write_waiting) begin
    write_waiting = 1'b0;
    if (write_edges - 1 - release_write_edges < 4 || read_edges_seen - release_read_edges < 4)
      fault($sformatf("write side released after %0d write and %0d read cycles, fewer than four",
                      write_edges - 1 - release_write_edges, read_edges_seen - release_read_edges));
  end

  if (write_level > pointer_t'(DEPTH)) fault($sformatf("write_level %0d above the depth", write_level));
endfunction

// Check that the write pointer crossing moves one bit at a time
function automatic void check_write_gray();
  if (ones(dut.u_write_gray.d ^ write_gray_last) > 1 && dut.u_write_gray.d != '0)
    fault($sformatf("write pointer crossing moved from %b to %b", write_gray_last, dut.u_write_gray.d));
  write_gray_last = dut.u_write_gray.d;
endfunction

// Drive the next write edge, with no word offered while held
task automatic drive_write(input logic hold);
  if (write_epoch != epoch) begin
    write_epoch = epoch;
    write_count = 0;
  end
  write_valid     <= (write_force || $urandom_range(99) < write_duty) && !hold;
  write_data      <= word(write_epoch, write_count);
  read_edges_seen  = read_edges;
endtask

// Count a read edge and check reset and level bound
function automatic void start_read_edge();
  read_edges++;

  if (read_rst && $realtime > reset_time && read_valid) fault("read_valid high while read_rst is asserted");

  if (read_level > pointer_t'(DEPTH)) fault($sformatf("read_level %0d above the depth", read_level));
endfunction

// Take the word, check the pointer crossing and drive the next read edge
task automatic finish_read_edge();
  if (read_valid && read_ready) begin
    take(read_data);
    reads++;
  end

  if (ones(dut.u_read_gray.d ^ read_gray_last) > 1 && dut.u_read_gray.d != '0)
    fault($sformatf("read pointer crossing moved from %b to %b", read_gray_last, dut.u_read_gray.d));
  read_gray_last = dut.u_read_gray.d;

  read_ready       <= read_force || $urandom_range(99) < read_duty;
  write_edges_seen  = write_edges;
endtask

// Sequencing helpers
function automatic real slow_period();
  return write_period > read_period ? write_period : read_period;
endfunction

function automatic int unsigned pick_duty();
  case ($urandom_range(5))
    0:       return 0;
    1:       return 15;
    2:       return 40;
    3:       return 70;
    4:       return 90;
    default: return 100;
  endcase
endfunction

task automatic slow_cycles(input int unsigned cycles);
  #(cycles * slow_period());
endtask

// Run random stalls on both sides
task automatic traffic(input int unsigned cycles);
  for (int unsigned elapsed = 0; elapsed < cycles; elapsed += 100) begin
    write_duty = pick_duty();
    read_duty  = pick_duty();
    slow_cycles(100);
  end
endtask

// Stop writing and wait for the read side to empty the FIFO
task automatic read_out(input int unsigned settle);
  int unsigned waited;
  write_duty = 0;
  read_duty  = 100;
  waited     = 0;
  while (!drained() && waited < 4 * DEPTH + 40) begin
    slow_cycles(1);
    waited++;
  end
  slow_cycles(settle);
endtask

// Start a step and count its faults from here
string       step_name;
int unsigned step_faults, step_reads, step_writes;

function automatic void begin_step(input string text);
  step_name   = $sformatf("%.3f/%.3f ns, %s", write_period, read_period, text);
  step_faults = faults;
  step_reads  = reads;
  step_writes = writes;
  mark_step();
endfunction

function automatic void end_step();
  check(faults == step_faults,
        $sformatf("%s, %s: %0d writes, %s%0d reads, %0d faults", NAME, step_name,
                  writes - step_writes, step_counts(), reads - step_reads, faults - step_faults));
endfunction

// Reset one or both sides in mid-traffic and release each in its own
// clock. Each reset lasts at least three slower-clock cycles, so that the
// other side has seen it before the release. The other clock may be
// stopped meanwhile.
task automatic reset_sides(input logic write_side, input logic read_side, input logic stop_other);
  int unsigned waited;

  if (stop_other) begin
    if (write_side) read_run = 1'b0;
    else            write_run = 1'b0;
  end
  #($urandom_range(999) * slow_period() / 1000.0);

  reset_active = 1'b1;
  reset_time   = $realtime;
  write_force  = 1'b1;
  read_force   = 1'b1;
  if (write_side) write_rst = 1'b1;
  if (read_side)  read_rst  = 1'b1;

  fork
    if (write_side) begin
      slow_cycles($urandom_range(8, 3));
      @(posedge write_clk);
      #0.1 write_rst = 1'b0;
    end
    if (read_side) begin
      slow_cycles($urandom_range(8, 3));
      @(posedge read_clk);
      #0.1 read_rst = 1'b0;
    end
  join

  // Take the release as the last reset edge
  epoch = (epoch + 1) % 16;
  start_epoch();
  release_write_edges = write_edges;
  release_read_edges  = read_edges;
  write_waiting       = 1'b1;
  read_waiting        = 1'b1;
  reset_active        = 1'b0;

  if (stop_other) begin
    slow_cycles(40);
    check(write_waiting && read_waiting,
          $sformatf("%s, %s: no transfer while the other clock is stopped", NAME, step_name));
    write_run = 1'b1;
    read_run  = 1'b1;
  end

  // Expect the first transfers soon after the release
  waited = 0;
  while ((write_waiting || read_waiting) && waited < 60) begin
    slow_cycles(1);
    waited++;
  end
  check(!write_waiting && !read_waiting,
        $sformatf("%s, %s: first word written and read %0d slower-clock cycles after the release",
                  NAME, step_name, waited));
  write_force = 1'b0;
  read_force  = 1'b0;
endtask

// Set the bench to its state before the first reset release
function automatic void clear_bench();
  done           = 1'b0;
  write_valid    = 1'b0;
  write_data     = '0;
  write_commit   = 1'b0;
  write_rollback = 1'b0;
  read_ready     = 1'b0;
  write_period   = 8.0;
  read_period    = 8.0;
  write_run      = 1'b1;
  read_run       = 1'b1;
  write_rst      = 1'b1;
  read_rst       = 1'b1;
  write_force    = 1'b0;
  read_force     = 1'b0;
  write_duty     = 0;
  read_duty      = 0;
  epoch          = 0;
  write_epoch    = 0;
  write_count    = 0;
  reset_active   = 1'b1;
  reset_time     = 0.0;
  write_waiting  = 1'b0;
  read_waiting   = 1'b0;
  faults         = 0;
  shown          = 0;
  reads          = 0;
  writes         = 0;
endfunction

// Clock settings, the last one a random pair
real setting_write [SETTINGS];
real setting_read  [SETTINGS];

// Reset in mid-traffic as a step of its own and read out
task automatic reset_step(input string text, input logic write_side, input logic read_side, input logic stop_other);
  begin_step(text);
  traffic(200);
  reset_sides(write_side, read_side, stop_other);
  traffic(300);
  drain();
  end_step();
endtask

// Run every step at each clock setting
task automatic run_settings();
  for (int setting = 0; setting < SETTINGS; setting++) begin
    if (setting == SETTINGS - 1) begin
      setting_write[setting] = $urandom_range(40000, 5000) / 1000.0;
      setting_read[setting]  = $urandom_range(40000, 5000) / 1000.0;
    end
    write_period = setting_write[setting];
    read_period  = setting_read[setting];

    // Start the read clock at a random phase
    read_run = 1'b0;
    #($urandom_range(999) * slow_period() / 1000.0);
    read_run = 1'b1;
    note($sformatf("%s: write clock %.3f ns, read clock %.3f ns", NAME, write_period, read_period));

    begin_step("reset of both sides");
    reset_sides(1'b1, 1'b1, 1'b0);
    end_step();

    // Move the read clock halfway through the first setting when it drifts
    begin_step("traffic");
    traffic(CYCLES / 2);
    if (setting == 0 && DRIFT_PERIOD != 0.0) read_period = DRIFT_PERIOD;
    traffic(CYCLES / 2);
    drain();
    end_step();

    reset_step("write reset in traffic", 1'b1, 1'b0, 1'b0);
    reset_step("read reset in traffic", 1'b0, 1'b1, 1'b0);
    reset_step("write reset, read clock stopped", 1'b1, 1'b0, 1'b1);
    reset_step("read reset, write clock stopped", 1'b0, 1'b1, 1'b1);
  end
endtask
