// One asynchronous FIFO in commit mode

`timescale 1ns / 1ps

// Bench processes keep their own counts with blocking assignments inside
// clocked blocks and wait for delays computed at run time
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module async_fifo_commit_case #(
  parameter              NAME      = "fifo",
  parameter int unsigned WIDTH     = 24,
  parameter int unsigned DEPTH     = 16,
  parameter bit          BLOCK_RAM = 1'b0,
  parameter int unsigned CYCLES    = 3000,   // slower-clock cycles of traffic per clock setting
  parameter int unsigned FRAME     = 0       // words of the timed commit, none when 0
) (
  output logic done
);

  import tb_lib_pkg::*;

  localparam int unsigned LEVEL_W  = $clog2(DEPTH) + 1;
  localparam int unsigned COUNT_W  = WIDTH - 4;
  localparam int unsigned PREFETCH = BLOCK_RAM ? 4 : 0;
  localparam int unsigned SHOWN    = 8;

  // Latency bounds
  // A committed word is published one write clock after its commit or after
  // the word before it, whichever is later, so a group of n words committed
  // into an idle FIFO is published n write clocks after the commit. The
  // first read edge after that captures the pointer, or the next one if the
  // first comes too close, and the second synchronizer stage adds one more,
  // which gives CROSSING read clocks. Block RAM adds FETCH read clocks
  // (address, RAM output register, skid buffer), also counted from the read
  // of the word before. A group is thus readable within n write clocks plus
  // CROSSING + FETCH read clocks of its commit. A read reaches the full flag
  // within READY_LAG write clocks (capture, metastable margin, second stage,
  // full register), so the write side may count the reads of that window as
  // held. Every check also allows the clock in which the bench samples.
  localparam int unsigned CROSSING  = 3;
  localparam int unsigned FETCH     = BLOCK_RAM ? 3 : 0;
  localparam int unsigned READY_LAG = 4;

  typedef logic [WIDTH-1:0]   word_t;
  typedef logic [LEVEL_W-1:0] pointer_t;

  typedef struct {
    word_t   value;
    realtime visible;   // seen by the read side by then at the latest
  } entry_t;

  typedef enum logic [2:0] {PENDING, COMMITTED, WITHDRAWN, TAKEN, CLEARED} fate_t;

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

  rrh_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM), .COMMIT(1'b1)) dut (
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

  // Words carry a 4-bit epoch and a scrambled count of the words offered,
  // withdrawn ones included, so that no two words near each other match
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic word_t word(input int unsigned epoch_of_word, input int unsigned count);
    logic [COUNT_W-1:0] value;
    logic [3:0]         tag;
    {tag, value} = {epoch_of_word[3:0], count[COUNT_W-1:0]};
    value = value ^ (value << 5) ^ (value << 11);
    return {tag, value};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Scoreboard
  word_t       pending [$];
  entry_t      committed [$];
  fate_t       fate [word_t];
  realtime     published_last, popped_last;
  int unsigned visible_count;
  logic        late_shown;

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
  int unsigned reads_seen [8];
  int unsigned faults, shown, reads, writes;

  // Group control
  int unsigned group_length, stall_limit, stalled, commit_repeats;
  logic        draining, commit_last;

  // Event counts
  int unsigned commits, rollbacks, withdrawn;
  int unsigned full_seen, full_pending, empty_seen;
  int unsigned empty_commits, empty_rollbacks, commits_with_write, rollbacks_with_write;
  int unsigned both_pulses, back_to_back, full_commits, full_rollbacks;

  // Timed commit
  typedef enum logic [1:0] {FRAME_IDLE, FRAME_WRITING, FRAME_COMMITTED, FRAME_READABLE} frame_state_t;

  logic         timing;
  frame_state_t timed_state;
  word_t        frame_last;
  realtime      frame_commit, frame_readable;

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

  function automatic realtime latest(input realtime a, input realtime b);
    return a > b ? a : b;
  endfunction

  function automatic int unsigned held();
    return pending.size() + committed.size();
  endfunction

  function automatic string describe(input word_t value);
    if (!fate.exists(value)) return "a word never written";
    case (fate[value])
      PENDING:   return "an uncommitted word";
      COMMITTED: return "a committed word out of order";
      WITHDRAWN: return "a withdrawn word";
      TAKEN:     return "a word read before";
      default:   return "a word cleared by a reset";
    endcase
  endfunction

  // Drop every word of the epoch at a reset release
  function automatic void clear_words();
    foreach (pending[i]) fate[pending[i]] = CLEARED;
    foreach (committed[i]) fate[committed[i].value] = CLEARED;
    pending.delete();
    committed.delete();
    published_last = 0.0;
    popped_last    = 0.0;
    visible_count  = 0;
    late_shown     = 1'b0;
  endfunction

  // Check the release of the read side at its first word after a reset
  function automatic void first_read();
    if (!read_waiting) return;
    read_waiting = 1'b0;
    if (read_edges - 1 - release_read_edges < 4 || write_edges_seen - release_write_edges < 4)
      fault($sformatf("read side released after %0d read and %0d write cycles, fewer than four",
                      read_edges - 1 - release_read_edges, write_edges_seen - release_write_edges));
  endfunction

  // Check a word taken from the read side against the committed words
  function automatic void take(input word_t value);
    entry_t lost;

    if (committed.size() == 0) begin
      fault($sformatf("read %h with no committed word left (underflow), %s", value, describe(value)));
      return;
    end

    if (value != committed[0].value) begin
      for (int i = 1; i < committed.size(); i++) begin
        if (committed[i].value == value) begin
          fault($sformatf("read %h, %0d committed words before it lost", value, i));
          for (int j = 0; j < i; j++) begin
            lost = committed.pop_front();
            fate[lost.value] = CLEARED;
          end
          visible_count = visible_count > i ? visible_count - i : 0;
          break;
        end
      end
    end

    if (value != committed[0].value) begin
      fault($sformatf("read %h, expected %h: %s", value, committed[0].value, describe(value)));
      if (fate.exists(value)) fate[value] = TAKEN;
      return;
    end

    void'(committed.pop_front());
    fate[value] = TAKEN;
    if (visible_count != 0) visible_count--;
    popped_last = $realtime;
    late_shown  = 1'b0;
    first_read();
  endfunction

  // Pick the length of the next group
  function automatic int unsigned pick_group();
    case ($urandom_range(7))
      0:       return 0;
      1:       return 1;
      2:       return $urandom_range(8, 2);
      3:       return $urandom_range(DEPTH / 4 + 1, 1);
      4:       return $urandom_range(DEPTH, DEPTH / 4);
      5:       return DEPTH;
      6:       return FRAME != 0 ? FRAME : DEPTH * 3 / 4;
      default: return DEPTH + $urandom_range(8, 1);
    endcase
  endfunction

  // Run the write side
  always @(posedge write_clk) begin
    logic offered, commit_next, rollback_next, close;
    int unsigned choice, recent;

    write_edges++;

    // Reset and release
    if (write_rst && $realtime > reset_time && write_ready) fault("write_ready high while write_rst is asserted");

    if (write_ready && write_waiting) begin
      write_waiting = 1'b0;
      if (write_edges - 1 - release_write_edges < 4 || read_edges_seen - release_read_edges < 4)
        fault($sformatf("write side released after %0d write and %0d read cycles, fewer than four",
                        write_edges - 1 - release_write_edges, read_edges_seen - release_read_edges));
    end

    // Level and full flag
    recent = reads - reads_seen[(write_edges - READY_LAG - 1) % 8];
    if (write_level > pointer_t'(DEPTH)) fault($sformatf("write_level %0d above the depth", write_level));
    if (!reset_active) begin
      if (int'(write_level) + int'(PREFETCH) < int'(held()))
        fault($sformatf("write_level %0d with %0d words held (%0d uncommitted)",
                        write_level, held(), pending.size()));
      if (int'(write_level) > int'(held()) + int'(reads - reads_seen[write_edges % 8]))
        fault($sformatf("write_level %0d with %0d words held and %0d read in the last 8 write clocks",
                        write_level, held(), reads - reads_seen[write_edges % 8]));
      if (!write_ready && !write_waiting && held() + recent < DEPTH)
        fault($sformatf("write_ready low with %0d words held and %0d read in the last %0d write clocks",
                        held(), recent, READY_LAG + 1));
      if (!write_ready && held() >= DEPTH) begin
        full_seen++;
        if (pending.size() != 0) full_pending++;
      end
    end
    reads_seen[write_edges % 8] = reads;

    // Take this edge's word, commit and rollback
    offered = write_valid && write_ready;
    if (offered && !write_rollback && held() >= DEPTH + PREFETCH)
      fault($sformatf("word accepted with %0d words held in a FIFO of %0d and %0d prefetched (overflow)",
                      held(), DEPTH, PREFETCH));
    if (offered) begin
      write_count++;
      writes++;
    end

    if (write_rollback) begin
      rollbacks++;
      if (write_commit) both_pulses++;
      if (pending.size() == 0 && !offered) empty_rollbacks++;
      if (offered) rollbacks_with_write++;
      if (held() >= DEPTH && pending.size() != 0) full_rollbacks++;
      foreach (pending[i]) fate[pending[i]] = WITHDRAWN;
      if (offered) fate[write_data] = WITHDRAWN;
      withdrawn += pending.size() + int'(offered);
      pending.delete();
    end else begin
      if (offered) begin
        pending.push_back(write_data);
        fate[write_data] = PENDING;
      end
      if (write_commit) begin
        commits++;
        if (commit_last) back_to_back++;
        if (pending.size() == 0) empty_commits++;
        if (offered) commits_with_write++;
        if (held() >= DEPTH && pending.size() != 0) full_commits++;
        if (timing && timed_state == FRAME_WRITING) begin
          frame_commit = $realtime;
          frame_last   = pending[$];
          timed_state  = FRAME_COMMITTED;
        end
        foreach (pending[i]) begin
          published_last = latest(published_last, $realtime) + write_period;
          committed.push_back('{value: pending[i], visible: published_last + CROSSING * read_period});
          fate[pending[i]] = COMMITTED;
        end
        pending.delete();
      end
    end
    commit_last = write_commit && !write_rollback;

    // Gray crossing
    if (ones(dut.u_write_gray.d ^ write_gray_last) > 1 && dut.u_write_gray.d != '0)
      fault($sformatf("write pointer crossing moved from %b to %b", write_gray_last, dut.u_write_gray.d));
    write_gray_last = dut.u_write_gray.d;

    // Close the group at its length, or after a wait at full
    stalled       = write_ready ? 0 : stalled + 1;
    commit_next   = 1'b0;
    rollback_next = 1'b0;
    if (timing) begin
      commit_next = timed_state == FRAME_WRITING && pending.size() == FRAME - 1;
    end else begin
      close = draining ? pending.size() != 0
                       : pending.size() >= group_length || (stalled > stall_limit && pending.size() != 0);
      if (close) begin
        if ($urandom_range(99) < 70) begin
          commit_next = 1'b1;
          if ($urandom_range(9) == 0) commit_repeats = $urandom_range(3, 1);
        end else begin
          rollback_next = 1'b1;
        end
        group_length = read_waiting ? $urandom_range(4, 1) : pick_group();
        stall_limit  = $urandom_range(40, 2);
        stalled      = 0;
      end else if (commit_repeats != 0) begin
        commit_next = 1'b1;
        commit_repeats--;
      end

      // Add stray pulses, empty groups included
      choice = $urandom_range(999);
      if (!draining) begin
        if (choice < 15)      commit_next = 1'b1;
        else if (choice < 25) rollback_next = 1'b1;
        else if (choice < 30) {commit_next, rollback_next} = 2'b11;
      end
    end

    // Drive the next edge
    if (write_epoch != epoch) begin
      write_epoch = epoch;
      write_count = 0;
    end
    write_valid     <= (write_force || $urandom_range(99) < write_duty) && !(timing && timed_state != FRAME_WRITING);
    write_data      <= word(write_epoch, write_count);
    write_commit    <= commit_next;
    write_rollback  <= rollback_next;
    read_edges_seen  = read_edges;
  end

  // Run the read side
  always @(posedge read_clk) begin
    realtime due;

    read_edges++;

    if (read_rst && $realtime > reset_time && read_valid) fault("read_valid high while read_rst is asserted");

    // Level and readability
    if (read_level > pointer_t'(DEPTH)) fault($sformatf("read_level %0d above the depth", read_level));
    while (visible_count < committed.size() && committed[visible_count].visible <= $realtime - read_period)
      visible_count++;
    if (!reset_active && !read_waiting) begin
      if (int'(read_level) > committed.size())
        fault($sformatf("read_level %0d with %0d committed words unread", read_level, committed.size()));
      if (int'(read_level) + int'(PREFETCH) < int'(visible_count))
        fault($sformatf("read_level %0d with %0d committed words due on the read side", read_level, visible_count));
      if (committed.size() != 0 && !late_shown) begin
        due = latest(committed[0].visible, popped_last) + FETCH * read_period;
        if ($realtime - read_period > due && !(read_valid && read_data == committed[0].value)) begin
          late_shown = 1'b1;
          fault($sformatf("committed word %h not readable %.3f ns after its bound (%0d committed words unread)",
                          committed[0].value, $realtime - read_period - due, committed.size()));
        end
      end
    end
    if (!read_valid && !read_rst && read_level == '0 && committed.size() == 0) empty_seen++;

    if (read_valid && read_ready) begin
      take(read_data);
      reads++;
    end

    // Gray crossing
    if (ones(dut.u_read_gray.d ^ read_gray_last) > 1 && dut.u_read_gray.d != '0)
      fault($sformatf("read pointer crossing moved from %b to %b", read_gray_last, dut.u_read_gray.d));
    read_gray_last = dut.u_read_gray.d;

    read_ready       <= read_force || $urandom_range(99) < read_duty;
    write_edges_seen  = write_edges;
  end

  // Note when the last word of the timed commit reaches the read side
  always @(read_valid or read_data) begin
    if (timing && timed_state == FRAME_COMMITTED && read_valid && read_data == frame_last) begin
      frame_readable = $realtime;
      timed_state    = FRAME_READABLE;
    end
  end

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

  // Start a step and count its faults from here
  string       step_name;
  int unsigned step_faults, step_reads, step_writes, step_commits, step_rollbacks, step_withdrawn;

  function automatic void begin_step(input string text);
    step_name      = $sformatf("%.3f/%.3f ns, %s", write_period, read_period, text);
    step_faults    = faults;
    step_reads     = reads;
    step_writes    = writes;
    step_commits   = commits;
    step_rollbacks = rollbacks;
    step_withdrawn = withdrawn;
  endfunction

  function automatic void end_step();
    check(faults == step_faults,
          $sformatf("%s, %s: %0d writes, %0d commits, %0d rollbacks, %0d words withdrawn, %0d reads, %0d faults",
                    NAME, step_name, writes - step_writes, commits - step_commits, rollbacks - step_rollbacks,
                    withdrawn - step_withdrawn, reads - step_reads, faults - step_faults));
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

    // Take the release as the last reset edge and keep the groups short
    // until the first word is read
    epoch               = (epoch + 1) % 16;
    clear_words();
    group_length        = $urandom_range(4, 1);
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

  // Stop writing, close the open group and read out everything
  task automatic drain();
    int unsigned waited;
    write_duty = 0;
    read_duty  = 100;
    draining   = 1'b1;
    waited     = 0;
    while ((pending.size() != 0 || committed.size() != 0) && waited < 4 * DEPTH + 40) begin
      slow_cycles(1);
      waited++;
    end
    slow_cycles(10);
    check(pending.size() == 0 && committed.size() == 0 && !read_valid && read_level == '0 &&
          write_level == '0 && write_ready,
          $sformatf("%s, %s: every committed word read, FIFO empty (%0d uncommitted, %0d unread, read_level %0d, write_level %0d)",
                    NAME, step_name, pending.size(), committed.size(), read_level, write_level));
    draining = 1'b0;
  endtask

  // Commit FRAME words written back to back, the last with the commit, and
  // time the last word to the read side
  task automatic time_frame();
    realtime bound;

    write_period = 1000.0 / 92.16;
    read_period  = 8.0;
    begin_step($sformatf("timed commit of %0d words", FRAME));
    reset_sides(1'b1, 1'b1, 1'b0);
    drain();

    timing      = 1'b1;
    timed_state = FRAME_WRITING;
    read_duty   = 100;
    slow_cycles(4);
    write_duty = 100;
    wait (timed_state == FRAME_COMMITTED);
    write_duty = 0;
    for (int waited = 0; timed_state != FRAME_READABLE && waited < int'(4 * FRAME); waited++) slow_cycles(1);
    timing = 1'b0;
    bound  = FRAME * write_period + (CROSSING + FETCH) * read_period;
    if (timed_state == FRAME_READABLE)
      check(frame_readable - frame_commit <= bound,
            $sformatf("%s, %s: last word readable %.3f ns (%.1f write clocks) after the commit, bound %.3f ns",
                      NAME, step_name, frame_readable - frame_commit,
                      (frame_readable - frame_commit) / write_period, bound));
    else
      check(1'b0, $sformatf("%s, %s: last word not readable %.3f ns after the commit, bound %.3f ns",
                            NAME, step_name, $realtime - frame_commit, bound));
    drain();
    end_step();
  endtask

  // Clock settings: dsp at 122.88 and 92.16 MHz against eth_tx at 125 MHz
  // both ways round, write 5x read, read 5x write and a random pair
  real setting_write [7];
  real setting_read  [7];

  initial begin
    setting_write  = '{1000.0 / 122.88, 1000.0 / 92.16, 8.0, 8.0, 8.0, 40.0, 0.0};
    setting_read   = '{8.0, 8.0, 1000.0 / 122.88, 1000.0 / 92.16, 40.0, 8.0, 0.0};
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
    group_length   = 1;
    stall_limit    = 8;
    stalled        = 0;
    commit_repeats = 0;
    draining       = 1'b0;
    commit_last    = 1'b0;
    timing         = 1'b0;
    timed_state    = FRAME_IDLE;
    clear_words();

    for (int setting = 0; setting < 7; setting++) begin
      if (setting == 6) begin
        setting_write[6] = $urandom_range(40000, 5000) / 1000.0;
        setting_read[6]  = $urandom_range(40000, 5000) / 1000.0;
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

      begin_step("traffic");
      traffic(CYCLES);
      drain();
      end_step();

      begin_step("write reset in traffic");
      traffic(200);
      reset_sides(1'b1, 1'b0, 1'b0);
      traffic(300);
      drain();
      end_step();

      begin_step("read reset in traffic");
      traffic(200);
      reset_sides(1'b0, 1'b1, 1'b0);
      traffic(300);
      drain();
      end_step();

      begin_step("write reset, read clock stopped");
      traffic(200);
      reset_sides(1'b1, 1'b0, 1'b1);
      traffic(300);
      drain();
      end_step();

      begin_step("read reset, write clock stopped");
      traffic(200);
      reset_sides(1'b0, 1'b1, 1'b1);
      traffic(300);
      drain();
      end_step();
    end

    if (FRAME != 0) time_frame();

    // Expect every kind of group to have come up
    note($sformatf("%s: %0d words written, %0d read, %0d commits, %0d rollbacks, %0d words withdrawn",
                   NAME, writes, reads, commits, rollbacks, withdrawn));
    check(full_seen != 0 && full_pending != 0 && empty_seen != 0,
          $sformatf("%s: FIFO seen full %0d times (%0d with uncommitted words) and empty %0d times",
                    NAME, full_seen, full_pending, empty_seen));
    check(full_commits != 0 && full_rollbacks != 0,
          $sformatf("%s: %0d commits and %0d rollbacks of a full FIFO", NAME, full_commits, full_rollbacks));
    check(empty_commits != 0 && empty_rollbacks != 0 && both_pulses != 0 && back_to_back != 0,
          $sformatf("%s: %0d empty commits, %0d empty rollbacks, %0d commits with rollback, %0d back-to-back commits",
                    NAME, empty_commits, empty_rollbacks, both_pulses, back_to_back));
    check(commits_with_write != 0 && rollbacks_with_write != 0,
          $sformatf("%s: %0d commits and %0d rollbacks in the cycle of a write",
                    NAME, commits_with_write, rollbacks_with_write));
    done = 1'b1;
  end

endmodule
