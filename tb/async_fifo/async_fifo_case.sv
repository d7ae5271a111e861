// One asynchronous FIFO under test

`timescale 1ns / 1ps

module async_fifo_case #(
  parameter              NAME      = "fifo",
  parameter int unsigned WIDTH     = 24,
  parameter int unsigned DEPTH     = 16,
  parameter bit          BLOCK_RAM = 1'b0,
  parameter int unsigned CYCLES    = 3000,   // slower-clock cycles of traffic per clock setting
  parameter bit          PULSES    = 1'b0    // drive random commits and rollbacks, which must be ignored
) (
  output logic done
);

  import tb_lib_pkg::*;

  localparam bit          COMMIT       = 1'b0;
  localparam int unsigned SETTINGS     = 5;
  localparam real         DRIFT_PERIOD = 7.992;   // read clock in the second half of the first traffic step

  `include "async_fifo_common.svh"

  // Scoreboard
  int unsigned written [16];
  int unsigned taken [16];
  int unsigned read_epoch, read_count;
  logic        write_released;
  logic        full_seen, empty_seen;

  // Check a word taken from the read side against the words written
  function automatic void take(input word_t value);
    int unsigned candidate;
    logic        found;

    if (value == word(read_epoch, read_count)) begin
      if (read_count >= written[read_epoch])
        fault($sformatf("word %0d of epoch %0d read before it was written (underflow)", read_count, read_epoch));
      if (read_epoch != epoch && write_released)
        fault($sformatf("word %0d of epoch %0d read after the reset release", read_count, read_epoch));
      taken[read_epoch]++;
      read_count++;
      if (read_epoch == epoch) first_read();
      return;
    end

    // A reset may have discarded the rest of the epoch, so the first word
    // of a later epoch may follow
    found = 1'b0;
    for (int step = 1; step < 16 && !found; step++) begin
      candidate = (read_epoch + step) % 16;
      if (value == word(candidate, 0) && written[candidate] != 0) begin
        found      = 1'b1;
        read_epoch = candidate;
        read_count = 1;
        taken[candidate]++;
        if (candidate == epoch) first_read();
      end
      if (candidate == epoch) break;
    end
    if (!found) begin
      fault($sformatf("read %h, expected %h (word %0d of epoch %0d): lost, repeated or reordered",
                      value, word(read_epoch, read_count), read_count, read_epoch));
      read_count++;
    end
  endfunction

  // Run the write side
  always @(posedge write_clk) begin
    start_write_edge();

    if (!reset_active && write_epoch == epoch && read_epoch == epoch &&
        int'(write_level) + int'(PREFETCH) < int'(written[epoch]) - int'(taken[epoch]))
      fault($sformatf("write_level %0d with %0d words written and %0d read",
                      write_level, written[epoch], taken[epoch]));
    if (!write_ready && !write_rst && write_level == pointer_t'(DEPTH)) full_seen = 1'b1;

    if (write_valid && write_ready) begin
      if (written[write_epoch] - taken[write_epoch] >= DEPTH + PREFETCH)
        fault($sformatf("word accepted with %0d words in a FIFO of %0d and %0d prefetched (overflow)",
                        written[write_epoch] - taken[write_epoch], DEPTH, PREFETCH));
      written[write_epoch]++;
      write_count++;
      writes++;
      if (write_epoch == epoch) write_released = 1'b1;
    end

    check_write_gray();

    drive_write(1'b0);
    if (PULSES) begin
      write_commit   <= $urandom_range(9) == 0;
      write_rollback <= $urandom_range(9) == 0;
    end
  end

  // Run the read side
  always @(posedge read_clk) begin
    start_read_edge();

    if (!reset_active && write_epoch == epoch && read_epoch == epoch &&
        int'(read_level) > int'(written[epoch]) - int'(taken[epoch]))
      fault($sformatf("read_level %0d with %0d words written and %0d read",
                      read_level, written[epoch], taken[epoch]));
    if (!read_valid && !read_rst && read_level == '0) empty_seen = 1'b1;

    finish_read_edge();
  end

  // Keep no step counts beyond writes and reads
  function automatic void mark_step();
  endfunction

  function automatic string step_counts();
    return "";
  endfunction

  // Open the counts of the new epoch at a reset release
  function automatic void start_epoch();
    written[epoch] = 0;
    taken[epoch]   = 0;
    write_released = 1'b0;
  endfunction

  function automatic bit drained();
    return read_epoch == epoch && read_count == written[epoch];
  endfunction

  // Stop writing and read out everything
  task automatic drain();
    read_out(8);
    check(drained() && !read_valid,
          $sformatf("%s, %s: all %0d words of the epoch read, FIFO empty", NAME, step_name, written[epoch]));
  endtask

  initial begin
    // Set the clocks near equal with drift, write 3x read, read 3x write, at
    // the trx to dsp ratio and to a random pair
    setting_write  = '{8.0,   8.0, 30.0, 16.276, 0.0};
    setting_read   = '{8.008, 24.0, 10.0, 8.138,  0.0};
    clear_bench();
    read_epoch     = 0;
    read_count     = 0;
    write_released = 1'b0;
    full_seen      = 1'b0;
    empty_seen     = 1'b0;
    for (int e = 0; e < 16; e++) begin
      written[e] = 0;
      taken[e]   = 0;
    end

    run_settings();

    check(full_seen, $sformatf("%s: FIFO seen full", NAME));
    check(empty_seen, $sformatf("%s: FIFO seen empty", NAME));
    done = 1'b1;
  end

endmodule
