// Sample port, trx side

module rrh_sport_trx
  import rrh_pkg::*;
  import rrh_sport_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             monitor_rst,        // power-up only

  // From the I/O cells, each cycle two clocks after its pins
  input  logic [11:0]      rx_rise,
  input  logic [11:0]      rx_fall,
  input  logic             rx_frame_rise,
  output logic [11:0]      tx_rise,
  output logic [11:0]      tx_fall,
  output logic             tx_frame_rise,
  output logic             tx_frame_fall,

  // Synchronizer outputs, aligned with the I/O cell outputs
  input  logic             toggle_rise,
  input  logic             toggle_fall,
  input  logic [TAG_W-1:0] grid_index,
  input  logic             held,               // port held for a clock loss
  input  logic             reset_seen,         // port reset, any cause

  // Receive entries, taken while the FIFO is out of reset
  output logic             entry_valid,
  output rx_entry_t        entry,

  // Transmit entries
  input  logic             launch_valid,
  input  tx_entry_t        launch,
  output logic             launch_pop,

  output logic             release_toggle
);

  localparam logic [9:0] RELEASE_COUNT = 10'd256;
  localparam logic [9:0] READY_COUNT   = 10'd512;
  localparam logic [9:0] WINDOW_RESET  = 10'd257;

  // Readings of the last falling edge and this cycle's rising edge
  // The falling-edge synchronizer output goes straight into fall_value.
  // That flop-to-flop path is the only one in trx from a falling to a
  // rising edge, and it has a bound of its own. The falling edge is read one
  // cycle late, still ahead of the rising edge that follows it.
  logic       last_value, fall_value, primed;
  logic [2:0] since;
  logic       rise_changed, fall_changed, rise_bad, fall_bad;
  logic [2:0] rise_gap, fall_gap, since_next;

  function automatic logic clean_gap(input logic [2:0] gap);
    return gap >= 3'd3 && gap <= 3'd5;
  endfunction

  assign fall_changed = fall_value != last_value;
  assign rise_changed = toggle_rise != fall_value;
  assign fall_gap     = since == 3'd7 ? 3'd7 : since + 1'b1;
  assign rise_gap     = fall_changed ? 3'd1 : since >= 3'd6 ? 3'd7 : since + 2'd2;
  assign fall_bad     = fall_changed && primed && !clean_gap(fall_gap);
  assign rise_bad     = rise_changed && (primed || fall_changed) && !clean_gap(rise_gap);
  assign since_next   = rise_changed ? 3'd0 : fall_changed ? 3'd1 : rise_gap;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      fall_value <= 1'b0;
      last_value <= 1'b0;
      primed     <= 1'b0;
      since      <= 3'd4;
    end else begin
      fall_value <= toggle_fall;
      last_value <= toggle_rise;
      primed     <= primed | rise_changed | fall_changed;
      since      <= since_next;
    end
  end

  // Assemble port samples
  // The transceiver launches I on the rising edge and Q on the falling edge,
  // so each word is captured by the edge after its launch. The first
  // channel's I is the falling-edge sample of the cycle before the frame
  // cycle, its Q the rising-edge sample of the frame cycle, and the second
  // channel follows one cycle later. The port sample begins at the rising
  // edge that launched the first I, so edge 0 and its grid index belong to
  // the cycle before the frame cycle.
  logic             have_first, first_held, first_reset, pending_anomaly;
  logic [1:0]       first_readings;
  logic [TAG_W-1:0] first_index, second_index, last_index;
  logic [11:0]      last_fall, second_i;
  iq12_t            first_data;
  logic             complete;
  logic             cycle_anomaly;

  assign cycle_anomaly = rise_bad || fall_bad;
  assign complete      = !rx_frame_rise && have_first;

  // Keep the cycle before the frame cycle
  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) last_index <= '0;
    else             last_index <= grid_index;
  end

  always_ff @(posedge clk) last_fall <= rx_fall;

  // Take the words of the frame cycle
  always_ff @(posedge clk) begin
    if (rx_frame_rise) begin
      first_data <= {last_fall, rx_rise};
      second_i   <= rx_fall;
    end
  end

  // Track the indices and readings of the port sample
  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      have_first      <= 1'b0;
      first_held      <= 1'b1;
      first_reset     <= 1'b1;
      first_readings  <= '0;
      first_index     <= '0;
      second_index    <= '0;
      pending_anomaly <= 1'b0;
    end else if (rx_frame_rise) begin
      have_first      <= 1'b1;
      first_held      <= held;
      first_reset     <= reset_seen;
      first_readings  <= {rise_changed, fall_changed};   // edges 2 and 1
      first_index     <= last_index;
      second_index    <= grid_index;
      pending_anomaly <= pending_anomaly || have_first || cycle_anomaly;
    end else begin
      have_first      <= 1'b0;
      pending_anomaly <= complete ? 1'b0 : pending_anomaly || cycle_anomaly || !have_first;
    end
  end

  // Check the sample against the last one
  logic [TAG_W-1:0] seq, last_x0, last_x2;
  logic             have_last, last_held, last_reset;
  logic [3:0]       readings;
  logic [TAG_W-1:0] step_x0, step_x2;
  logic             anomaly, jump_first, jump_second, held_rise, reset_fall, restart, counted;

  // A reading that flickers by one edge moves one index by 0 or 2, a stop moves both by more
  assign readings    = {fall_changed, first_readings, rise_changed};
  assign anomaly     = pending_anomaly || cycle_anomaly;
  assign step_x0     = first_index - last_x0;
  assign step_x2     = second_index - last_x2;
  assign jump_first  = have_last && step_x0 > TAG_W'(2);
  assign jump_second = have_last && step_x2 > TAG_W'(2);
  assign held_rise   = first_held && !last_held;
  assign reset_fall  = !first_reset && last_reset;

  // Count clean samples and windows
  // The count restarts at an anomaly, at a jump of the grid index (a clock
  // stop of 2 to 2^TAG_W - 3 samples) and where the loss hold first shows
  // after a long clean run (a stop that the index cannot see). A sample that
  // a stop splits counts as none, so the first whole sample after the stop
  // is the first clean one. The release of the port's own loss hold is not a
  // reset release, unless the ready sample fell inside a reset and is overdue.
  logic [9:0] clean, clean_step, clean_next;
  logic [8:0] window_count, window_step;
  logic [3:0] window_acc, window_acc_step, window_mask;
  logic       window_done;
  logic       recovering, loss_recovery, released, loss_next, release_now, ready;

  assign restart     = anomaly || jump_first || jump_second || (held_rise && clean >= READY_COUNT);
  assign counted     = !anomaly && !(jump_second && !jump_first);
  assign clean_step  = restart ? 10'(counted) : clean == '1 ? clean : clean + 1'b1;
  assign loss_next   = loss_recovery || held_rise;
  assign release_now = reset_fall && !first_held && (!loss_next || clean_step > READY_COUNT);
  assign clean_next  = release_now && clean_step > WINDOW_RESET ? WINDOW_RESET : clean_step;

  always_comb begin
    if (release_now && clean_step > WINDOW_RESET) begin
      window_step     = 9'd1;
      window_acc_step = readings;
    end else if (restart) begin
      window_step     = 9'(counted);
      window_acc_step = counted ? readings : 4'd0;
    end else begin
      window_step     = window_count + 1'b1;
      window_acc_step = window_acc | readings;
    end
  end

  assign window_done = window_step == 9'd256;
  assign ready       = (recovering || held_rise || release_now) && clean_next == READY_COUNT && !first_reset;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      seq            <= '0;
      last_x0        <= '0;
      last_x2        <= '0;
      have_last      <= 1'b0;
      last_held      <= 1'b1;
      last_reset     <= 1'b1;
      clean          <= '0;
      window_count   <= '0;
      window_acc     <= '0;
      window_mask    <= '0;
      recovering     <= 1'b1;
      loss_recovery  <= 1'b1;
      released       <= 1'b0;
      release_toggle <= 1'b0;
    end else if (complete) begin
      seq          <= seq + 1'b1;
      last_x0      <= first_index;
      last_x2      <= second_index;
      have_last    <= 1'b1;
      last_held    <= first_held;
      last_reset   <= first_reset;
      clean        <= clean_next;
      window_count <= window_done ? 9'd0 : window_step;
      window_acc   <= window_done ? 4'd0 : window_acc_step;
      if (window_done) window_mask <= window_acc_step;

      // Release the port after 256 clean samples, restart it at 512
      if (held_rise) released <= 1'b0;
      if (loss_next && (!released || held_rise) && clean_next >= RELEASE_COUNT) begin
        released       <= 1'b1;
        release_toggle <= ~release_toggle;
      end
      if (ready) begin
        recovering    <= 1'b0;
        loss_recovery <= 1'b0;
      end else begin
        recovering    <= recovering || held_rise || release_now;
        loss_recovery <= loss_next;
      end
    end
  end

  // Write one entry per port sample
  // The entry is held from the second rising edge of the next sample and
  // goes into the FIFO at the rising edge that starts the sample after
  // next. Everything but the last two readings is settled in the frame
  // cycle, which keeps the full evaluation off the FIFO write.
  logic [TAG_W-1:0] frame_step_x0, frame_step_x2;
  logic             frame_jump_first, frame_jump_second, frame_held_rise, frame_reset_fall, frame_restart;
  logic             frame_counted, frame_release, frame_loss_next;
  logic [9:0]       frame_clean, frame_next;
  logic [8:0]       frame_window;
  logic             early_pending, early_jumps, early_ready, early_done, early_keep;
  logic             late_anomaly, late_done;
  logic [3:0]       late_acc;

  // Evaluate the sample as if its last readings are clean
  assign frame_step_x0     = last_index - last_x0;
  assign frame_step_x2     = grid_index - last_x2;
  assign frame_jump_first  = have_last && frame_step_x0 > TAG_W'(2);
  assign frame_jump_second = have_last && frame_step_x2 > TAG_W'(2);
  assign frame_held_rise   = held && !last_held;
  assign frame_reset_fall  = !reset_seen && last_reset;
  assign frame_restart     = frame_jump_first || frame_jump_second || (frame_held_rise && clean >= READY_COUNT);
  assign frame_counted     = !(frame_jump_second && !frame_jump_first);
  assign frame_clean       = frame_restart ? 10'(frame_counted) : clean == '1 ? clean : clean + 1'b1;
  assign frame_loss_next   = loss_recovery || frame_held_rise;
  assign frame_release     = frame_reset_fall && !held && (!frame_loss_next || frame_clean > READY_COUNT);
  assign frame_next        = frame_release && frame_clean > WINDOW_RESET ? WINDOW_RESET : frame_clean;
  assign frame_window      = frame_release && frame_clean > WINDOW_RESET ? 9'd1 :
                             frame_restart ? 9'(frame_counted) : window_count + 1'b1;

  always_ff @(posedge clk or posedge monitor_rst) begin
    if (monitor_rst) begin
      early_pending <= 1'b0;
      early_jumps   <= 1'b0;
      early_ready   <= 1'b0;
      early_done    <= 1'b0;
      early_keep    <= 1'b0;
    end else if (rx_frame_rise) begin
      early_pending <= pending_anomaly || have_first || cycle_anomaly;
      early_jumps   <= frame_jump_first || frame_jump_second;
      early_ready   <= (recovering || frame_held_rise || frame_release) && frame_next == READY_COUNT && !reset_seen;
      early_done    <= frame_window == 9'd256;
      early_keep    <= !(frame_release && frame_clean > WINDOW_RESET) && !frame_restart;
    end
  end

  // Add the last two readings
  // An anomaly restarts both counts at zero, so it clears the ready flag and
  // leaves the window open.
  assign late_anomaly = early_pending || cycle_anomaly;
  assign late_done    = early_done && !late_anomaly;
  assign late_acc     = readings | (early_keep ? window_acc : 4'd0);

  assign entry_valid = complete;
  assign entry       = {second_i, rx_rise, first_data, first_index, second_index, seq, late_done ? late_acc : window_mask,
                        late_anomaly || early_jumps, early_ready && !late_anomaly};

`ifndef SYNTHESIS
  // Check the early terms against the full ones
  always_ff @(posedge clk) begin
    if (complete) begin
      assert (entry[5:0] == {window_done ? window_acc_step : window_mask, anomaly || jump_first || jump_second, ready})
        else $error("rrh_sport_trx: early entry fields differ from the full ones");
    end
  end
`endif

  // Launch the transmit entry aimed at the port sample two ahead
  // Outputs registered in the frame cycle reach the pins at the rising edge
  // that starts the port sample two ahead, the same edge at which the
  // transceiver launches that sample's first I on the receive bus.
  logic [TAG_W-1:0] target, behind, early_step, index_step;
  logic             hit, stale, blocked, jumping, early_jump, index_jump;
  logic [11:0]      launch_rise, launch_fall;
  iq12_t            second;

  // Drop the samples a clock stop has made late
  // The grid index moves by at most one between two trx cycles, so a
  // larger step shows that the clock stopped. Words already in the launch
  // registers would leave late, so they are zeroed from the cycle that sees
  // the step. The sample launched at the first edge after the stop leaves
  // before the step can reach this logic.
  assign index_step = grid_index - last_index;
  assign index_jump = index_step > TAG_W'(1);

  assign target     = seq + TAG_W'(2);
  assign early_step = last_index - last_x0;
  assign early_jump = rx_frame_rise && have_last && early_step > TAG_W'(2);
  assign jumping    = complete && (jump_first || jump_second);
  assign hit        = launch_valid && launch.target == target && !blocked && !early_jump && !index_jump;
  assign behind     = target - launch.target;
  assign stale      = launch_valid && behind != '0 && !behind[TAG_W-1];
  assign launch_pop = blocked ? launch_valid : rx_frame_rise ? hit : stale;

  // Hold back the entries after a short clock stop
  // The sample count lost the stopped samples, so the entries would leave
  // late. Drain them instead until the port reset or the next ready sample.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                     blocked <= 1'b0;
    else if (jumping)            blocked <= 1'b1;
    else if (complete && ready)  blocked <= 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      launch_rise   <= '0;
      launch_fall   <= '0;
      tx_frame_rise <= 1'b0;
      tx_frame_fall <= 1'b0;
      second        <= '0;
    end else if (rx_frame_rise) begin
      launch_rise   <= hit ? launch.data[0].i : '0;
      launch_fall   <= hit ? launch.data[0].q : '0;
      tx_frame_rise <= 1'b1;
      tx_frame_fall <= 1'b1;
      second        <= hit ? launch.data[1] : '0;
    end else begin
      launch_rise   <= index_jump ? '0 : second.i;
      launch_fall   <= index_jump ? '0 : second.q;
      tx_frame_rise <= 1'b0;
      tx_frame_fall <= 1'b0;
    end
  end

  assign tx_rise = index_jump ? '0 : launch_rise;
  assign tx_fall = index_jump ? '0 : launch_fall;

endmodule
