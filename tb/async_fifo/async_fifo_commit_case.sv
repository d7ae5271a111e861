// One asynchronous FIFO in commit mode

`timescale 1ns / 1ps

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

  localparam bit          COMMIT       = 1'b1;
  localparam int unsigned SETTINGS     = 7;
  localparam real         DRIFT_PERIOD = 0.0;     // no drift

  `include "async_fifo_common.svh"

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

  typedef struct {
    word_t   value;
    realtime visible;   // seen by the read side by then at the latest
  } entry_t;

  typedef enum logic [2:0] {PENDING, COMMITTED, WITHDRAWN, TAKEN, CLEARED} fate_t;

  // Scoreboard
  word_t       pending [$];
  entry_t      committed [$];
  fate_t       fate [word_t];
  realtime     published_last, popped_last;
  int unsigned visible_count;
  logic        late_shown;
  int unsigned reads_seen [8];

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

    start_write_edge();

    // Level and full flag
    recent = reads - reads_seen[(write_edges - READY_LAG - 1) % 8];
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
    // The word count also advances for words that are withdrawn.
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

    check_write_gray();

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
    drive_write(timing && timed_state != FRAME_WRITING);
    write_commit   <= commit_next;
    write_rollback <= rollback_next;
  end

  // Run the read side
  always @(posedge read_clk) begin
    realtime due;

    start_read_edge();

    // Level and readability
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

    finish_read_edge();
  end

  // Note when the last word of the timed commit reaches the read side
  always @(read_valid or read_data) begin
    if (timing && timed_state == FRAME_COMMITTED && read_valid && read_data == frame_last) begin
      frame_readable = $realtime;
      timed_state    = FRAME_READABLE;
    end
  end

  // Step hooks
  int unsigned step_commits, step_rollbacks, step_withdrawn;

  function automatic void mark_step();
    step_commits   = commits;
    step_rollbacks = rollbacks;
    step_withdrawn = withdrawn;
  endfunction

  function automatic string step_counts();
    return $sformatf("%0d commits, %0d rollbacks, %0d words withdrawn, ",
                     commits - step_commits, rollbacks - step_rollbacks, withdrawn - step_withdrawn);
  endfunction

  // Clear the words and keep the groups short until the first word is read
  function automatic void start_epoch();
    clear_words();
    group_length = $urandom_range(4, 1);
  endfunction

  function automatic bit drained();
    return pending.size() == 0 && committed.size() == 0;
  endfunction

  // Stop writing, close the open group and read out everything
  task automatic drain();
    draining = 1'b1;
    read_out(10);
    check(drained() && !read_valid && read_level == '0 && write_level == '0 && write_ready,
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

  initial begin
    // Set the clocks to dsp at 122.88 and 92.16 MHz against eth_tx at 125 MHz
    // both ways round, write 5x read, read 5x write and a random pair
    setting_write  = '{1000.0 / 122.88, 1000.0 / 92.16, 8.0, 8.0, 8.0, 40.0, 0.0};
    setting_read   = '{8.0, 8.0, 1000.0 / 122.88, 1000.0 / 92.16, 40.0, 8.0, 0.0};
    clear_bench();
    group_length   = 1;
    stall_limit    = 8;
    stalled        = 0;
    commit_repeats = 0;
    draining       = 1'b0;
    commit_last    = 1'b0;
    timing         = 1'b0;
    timed_state    = FRAME_IDLE;
    clear_words();

    run_settings();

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
