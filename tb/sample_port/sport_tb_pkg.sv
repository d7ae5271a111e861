// Sample port testbench model and scoreboard

`timescale 1ps / 1ps

// The scoreboard classes live next to the package that holds them
/* verilator lint_off DECLFILENAME */

package sport_tb_pkg;

  import rrh_pkg::*;
  import rrh_sport_pkg::*;
  import tb_units_pkg::*;

  // Grid and port frames
  localparam longint GRID_BASE = 64'd123_456_789_000;    // sample time of the boundary at t = 0
  localparam int     RX_DELAY  = 115;                    // R in stamps, port frames at 2R modulo 480
  localparam longint FRAME     = 64'd480;
  localparam longint BOUNDARY  = (2 * RX_DELAY) % 480;
  localparam longint NEVER     = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam real    FOLLOW    = 0.003;                  // lead error allowed for drift between window and frame

  // Transceiver timing against DATA_CLK
  localparam longint LAUNCH_PS = 5000;                   // receive data launched after each edge
  localparam longint SAMPLE_AT = 4500;                   // transmit data sampled after each edge

  // Grid time of a boundary, and grid position of a time
  function automatic longint grid_ps(input longint n);
    return ((n - GRID_BASE) * SAMPLE_NUM + SAMPLE_DEN / 2) / SAMPLE_DEN;
  endfunction

  function automatic real position(input longint t_ps);
    return real'(t_ps) / SAMPLE_PS;
  endfunction

  function automatic longint frame_of(input longint k);
    return (k - BOUNDARY) / FRAME;
  endfunction

  function automatic longint frame_start(input longint f);
    return f * FRAME + BOUNDARY;
  endfunction

  function automatic bit is_boundary(input longint k);
    return (k - BOUNDARY) % FRAME == 0;
  endfunction

  function automatic longint boundary_at_or_after(input longint k);
    return frame_start(frame_of(k + FRAME - 1));
  endfunction

  // Port sample words {I0, Q0, I1, Q1}, first channel first
  function automatic logic [47:0] rx_pattern(input int port, input longint j);
    logic [22:0] v;
    v = j[22:0];
    return {v[11:0], port[0], v[22:12], v[11:0] ^ 12'hA5A, ~port[0], v[22:12]};
  endfunction

  function automatic logic [47:0] tx_pattern(input int port, input longint t);
    logic [22:0] v;
    v = t[22:0];
    return {v[11:0] ^ 12'h333, port[0], v[22:12], v[11:0] ^ 12'hCCC, ~port[0], v[22:12]};
  endfunction

  // Recover the count behind a word, or return 0 when it is not the port's pattern
  function automatic bit decode(input logic [47:0] word, input int port, input bit transmit,
                                input longint near, output longint value);
    logic [22:0] low;
    longint      wrap;

    low   = {word[34:24], transmit ? word[47:36] ^ 12'h333 : word[47:36]};
    wrap  = 64'd1 << 23;
    value = (near & ~(wrap - 1)) | longint'(low);
    if (value - near > wrap / 2) value -= wrap;
    if (near - value > wrap / 2) value += wrap;
    return word == (transmit ? tx_pattern(port, value) : rx_pattern(port, value));
  endfunction

  // Slot choice as the specification states it, cross-checked against the model's cases
  function automatic int residue(input int q);
    return (2 * q + 7) % 8;
  endfunction

  function automatic int choose_alone(input int q);
    return (residue(q) + 4) % 8 - 4;
  endfunction

  function automatic int choose_with(input int q, input int other);
    int best, candidate;
    best = 1000;
    for (int c = -24; c <= 24; c++) begin
      candidate = c;
      if (((candidate % 8) + 8) % 8 != residue(q)) continue;
      if (candidate - other > 4 || other - candidate > 4) continue;
      if (best == 1000 || abs_int(candidate + other) < abs_int(best + other) ||
          (abs_int(candidate + other) == abs_int(best + other) && candidate < best)) best = candidate;
    end
    return best;
  endfunction

  function automatic void choose_pair(input int qa, input int qb, output int la, output int lb);
    int a, b, best_a, best_b;
    bit found;
    found = 1'b0;
    best_a = 0;
    best_b = 0;
    for (int i = -2; i <= 1; i++) begin
      for (int k = -2; k <= 1; k++) begin
        a = residue(qa) + 8 * i;
        b = residue(qb) + 8 * k;
        if (a - b > 4 || b - a > 4) continue;
        if (!found || abs_int(a + b) < abs_int(best_a + best_b) ||
            (abs_int(a + b) == abs_int(best_a + best_b) && a + b < best_a + best_b)) begin
          found  = 1'b1;
          best_a = a;
          best_b = b;
        end
      end
    end
    la = best_a;
    lb = best_b;
  endfunction

  function automatic int abs_int(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Reading of a boundary at phase (samples) within a port sample
  function automatic int reading(input real phase, input real duty);
    real fraction;
    fraction = phase - $floor(phase);
    if (fraction == 0.0) return 0;
    if (fraction <= 0.25 + duty) return 1;
    if (fraction <= 0.5) return 2;
    if (fraction <= 0.75 + duty) return 3;
    return 0;
  endfunction

  // Port sample starts as sent by the transceiver model
  class trx_history;
    longint start_ps [longint];
  endclass

  // What the scenario expects of one port
  class port_expect;
    longint from_slot [$];
    longint to_slot   [$];
    bit     loose     [$];     // first invalid slot is not fixed (register reset)
    int     lead;
    bit     lead_on;
    longint lead_from;         // first slot that the expected lead applies to
    int     drift;             // sign of the phase drift, 0 for none
    bit     restart_slip;      // the first slot after the current loss carries a slip flag
    real    duty;              // falling-edge displacement, samples

    function new();
      clear();
    endfunction

    function void clear();
      from_slot.delete();
      to_slot.delete();
      loose.delete();
      lead         = 0;
      lead_on      = 1'b0;
      lead_from    = 0;
      drift        = 0;
      restart_slip = 1'b0;
      duty         = 0.0;
    endfunction

    function void lose(input longint from, input bit is_loose);
      from_slot.push_back(from);
      to_slot.push_back(NEVER);
      loose.push_back(is_loose);
    endfunction

    function void restart(input longint at);
      to_slot[to_slot.size() - 1] = at;
    endfunction

    // 0 must be valid, 1 must be invalid, 2 may be either
    function int rx_state(input longint k);
      foreach (from_slot[i]) begin
        if (loose[i] && k >= from_slot[i] - 24 && k < from_slot[i] + 24) return 2;
        if (k >= from_slot[i] && k < to_slot[i]) return 1;
      end
      return 0;
    endfunction

    // A restarted port transmits from the frame after its receive restart
    function int tx_state(input longint n);
      foreach (from_slot[i]) begin
        if (n >= from_slot[i] - 24 && (to_slot[i] == NEVER || n < to_slot[i] + FRAME + 2)) return 2;
      end
      return 0;
    endfunction
  endclass

  // One receive slot as the port presents it
  typedef struct {
    longint      now;
    bit          valid;
    bit          lost;
    bit          in_reset;
    logic [47:0] data;
    bit          slip;
    bit          slip_repeat;
    int          count;
    int          lead;
    int          step;
    bit          kept;
    bit          running;
  } rx_record_t;

  trx_history history [2];
  port_expect expect_of [2];

  // Fold comparison of the receive streams
  rx_record_t compare_queue [2][2][$];
  int         fold_compared [2];
  int         fold_mismatch [2];
  int         tx_compared [2];
  int         tx_mismatch [2];

  // Leads per frame for the pair checks, by fold and port
  int  pair_lead [2][2][longint];

  int  slot_errors_shown = 0;

  function automatic void slot_error(input string text);
    if (slot_errors_shown < 40) $display("%0t ps  slot  %s", $time, text);
    slot_errors_shown++;
  endfunction

  // Compare the two folds' slots as far as both have them
  function automatic void compare_folds(input int port);
    rx_record_t a, b;
    bit         bad;
    while (compare_queue[0][port].size() > 0 && compare_queue[1][port].size() > 0) begin
      a = compare_queue[0][port].pop_front();
      b = compare_queue[1][port].pop_front();
      bad = a.now != b.now;

      // Valid low in reset and a lost slot are the same invalid slot
      if ((a.valid && !a.lost) != (b.valid && !b.lost)) bad = 1'b1;
      else if (a.valid && !a.lost && (a.data != b.data || a.slip != b.slip || a.slip_repeat != b.slip_repeat ||
                                       a.count != b.count)) bad = 1'b1;
      fold_compared[port]++;
      if (bad) begin
        fold_mismatch[port]++;
        slot_error($sformatf("port %0d sample %0d differs between folds: fold 4 valid %0b lost %0b data %h slip %0b/%0b count %0d, fold 3 valid %0b lost %0b data %h slip %0b/%0b count %0d",
                             port, a.now - GRID_BASE, a.valid, a.lost, a.data, a.slip, a.slip_repeat, a.count,
                             b.valid, b.lost, b.data, b.slip, b.slip_repeat, b.count));
      end
    end
  endfunction

  // Checks of one port at one fold against the specification
  class port_checker;
    int     port;
    int     fold;
    int     side;              // 0 for fold 4, 1 for fold 3
    string  name;

    // Receive continuity
    bit     have_last;
    longint last_k, last_j;

    // Receive frame in progress
    bit     frame_open;
    longint frame;
    real    rx_min, rx_max;
    int     rx_valid, rx_invalid, rx_errors;
    string  rx_first_error;
    int     lead_mid, step_mid;
    bit     lead_seen;
    int     frame_slip;        // +1 drop, -1 repeat, 0 none, 2 unknown

    // Decisions by frame
    int     lead_of_frame [longint];
    int     slip_of_frame [longint];
    int     valid_of_frame [longint];
    int     last_lead;
    bit     last_lead_known;
    int     count_now;
    bit     count_known;

    // Transmit side
    bit     tx_have_last;
    longint tx_last_n, tx_last_ps;
    real    tx_min [longint];
    real    tx_max [longint];
    int     tx_count [longint];
    int     tx_errors [longint];
    int     tx_slip [longint];
    real    tx_head [longint];     // true lead of the first port sample for a frame's first slot
    int     tx_empty_errors;
    string  tx_first_error [longint];

    // Totals for the scenario
    int     slips_flagged, repeats_flagged;
    int     valid_total, tx_total;
    int     held_seen, held_total;

    function new(input int port_index, input int fold_value, input int side_index);
      port   = port_index;
      fold   = fold_value;
      side   = side_index;
      name   = $sformatf("fold %0d port %s", fold, port == 0 ? "A" : "B");
      reset_run();
      slips_flagged   = 0;
      repeats_flagged = 0;
      valid_total     = 0;
      tx_total        = 0;
      held_seen       = 0;
      held_total      = 0;
    endfunction

    // Forget continuity and frame state, for a power-up
    function void reset_run();
      have_last       = 1'b0;
      frame_open      = 1'b0;
      last_lead_known = 1'b0;
      count_known     = 1'b0;
      tx_have_last    = 1'b0;
      tx_empty_errors = 0;
      lead_of_frame.delete();
      slip_of_frame.delete();
      valid_of_frame.delete();
      tx_min.delete();
      tx_max.delete();
      tx_count.delete();
      tx_errors.delete();
      tx_slip.delete();
      tx_head.delete();
      tx_first_error.delete();
    endfunction

    function real tolerance();
      real duty;
      duty = expect_of[port].duty;
      return 0.125 + (duty < 0.0 ? -duty : duty) + FOLLOW;
    endfunction

    function void rx_error(input string text);
      if (rx_errors == 0) rx_first_error = text;
      rx_errors++;
      slot_error({name, ": ", text});
    endfunction

    function void open_frame(input longint f);
      frame          = f;
      frame_open     = 1'b1;
      rx_min         = 1.0e9;
      rx_max         = -1.0e9;
      rx_valid       = 0;
      rx_invalid     = 0;
      rx_errors      = 0;
      rx_first_error = "";
      lead_seen      = 1'b0;
      frame_slip     = 2;
    endfunction

    // One receive slot, k = now - PORT_RX_LATENCY
    function void rx_slot(input rx_record_t r);
      longint k, j, f;
      int     state;
      bit     good, decoded;
      real    lead_true;

      k = r.now - longint'(PORT_RX_LATENCY);
      f = frame_of(k);
      if (!frame_open || f != frame) begin
        if (frame_open) close_frame();
        open_frame(f);
      end
      if (k == frame_start(f) + 240) begin
        lead_mid  = r.lead;
        step_mid  = r.step;
        lead_seen = 1'b1;
      end

      state = expect_of[port].rx_state(k);
      good  = r.valid && !r.lost;
      if (!r.valid && !r.in_reset) rx_error($sformatf("slot %0d: valid low outside reset", k - GRID_BASE));

      // Lost or restarting slot
      if (!good) begin
        rx_invalid++;
        if (state == 0) rx_error($sformatf("slot %0d: lost %0b valid %0b where the port must run", k - GRID_BASE,
                                            r.lost, r.valid));
        if (r.valid && (r.data != '0 || r.slip)) rx_error($sformatf("slot %0d: lost with data %h slip %0b",
                                                                      k - GRID_BASE, r.data, r.slip));
        have_last = 1'b0;
        if (r.valid) begin
          count_now   = r.count;
          count_known = 1'b1;
        end
        return;
      end

      // Running slot
      rx_valid++;
      valid_total++;
      if (state == 1) rx_error($sformatf("slot %0d: valid where the port must be lost", k - GRID_BASE));
      decoded = decode(r.data, port, 1'b0, k, j);
      if (!decoded) begin
        rx_error($sformatf("slot %0d: data %h is no port sample of this port", k - GRID_BASE, r.data));
        have_last = 1'b0;
        return;
      end
      if (!history[port].start_ps.exists(j)) begin
        rx_error($sformatf("slot %0d: port sample %0d was never sent", k - GRID_BASE, j - GRID_BASE));
        have_last = 1'b0;
        return;
      end
      lead_true = real'(k - GRID_BASE) - position(history[port].start_ps[j]);
      if (lead_true < rx_min) rx_min = lead_true;
      if (lead_true > rx_max) rx_max = lead_true;

      // Port samples follow one another except for a slip at a frame boundary
      if (have_last && last_k == k - 1) begin
        if (is_boundary(k)) begin
          case (j - last_j)
            1: frame_slip = 0;
            2: frame_slip = 1;
            0: frame_slip = -1;
            default: rx_error($sformatf("slot %0d: port sample %0d after %0d", k - GRID_BASE, j - GRID_BASE,
                                        last_j - GRID_BASE));
          endcase
          if (frame_slip != 2 && (r.slip != (frame_slip != 0) || r.slip_repeat != (frame_slip < 0)))
            rx_error($sformatf("slot %0d: port sample step %0d with slip flag %0b repeat %0b", k - GRID_BASE,
                               j - last_j, r.slip, r.slip_repeat));
        end else begin
          if (j != last_j + 1)
            rx_error($sformatf("slot %0d: port sample %0d after %0d inside a frame", k - GRID_BASE, j - GRID_BASE,
                               last_j - GRID_BASE));
          if (r.slip || r.slip_repeat)
            rx_error($sformatf("slot %0d: slip flag inside a frame", k - GRID_BASE));
        end
      end else begin
        // First slot of a run
        if (!is_boundary(k) && state != 2)
          rx_error($sformatf("slot %0d: port restarts off a port frame boundary", k - GRID_BASE));
        if (r.slip != expect_of[port].restart_slip)
          rx_error($sformatf("slot %0d: restart slot slip flag %0b, expected %0b", k - GRID_BASE, r.slip,
                             expect_of[port].restart_slip));
        if (r.slip) frame_slip = r.slip_repeat ? -1 : 1;
      end
      if (r.slip) begin
        slips_flagged++;
        if (r.slip_repeat) repeats_flagged++;
      end

      // The slip count moves only at a boundary, by one for a flagged slip
      if (count_known && r.count != count_now) begin
        if (!(is_boundary(k) && r.slip && r.count == ((count_now + 1) & 32'hFFFF)) && state == 0 && have_last)
          rx_error($sformatf("slot %0d: slip count %0d after %0d", k - GRID_BASE, r.count, count_now));
      end else if (count_known && r.slip && have_last) begin
        rx_error($sformatf("slot %0d: slip flagged but the count stays %0d", k - GRID_BASE, r.count));
      end
      count_now   = r.count;
      count_known = 1'b1;
      have_last   = 1'b1;
      last_k      = k;
      last_j      = j;
    endfunction

    // Close a receive frame and the transmit frame before it
    function void close_frame();
      int  lead, diff, drift, allowed, amount;
      bit  ok;
      real tol;
      string text;

      frame_open = 1'b0;
      drift = expect_of[port].drift;
      if (rx_valid == 0) begin
        if (rx_errors != 0) check(1'b0, $sformatf("%s frame %0d: %s", name, frame, rx_first_error));
        close_tx(frame - 1);
        return;
      end
      lead = lead_seen ? lead_mid : (last_lead_known ? last_lead : 0);
      tol  = tolerance();
      ok   = rx_errors == 0;
      text = rx_first_error;

      // Samples sit within the lead's quantization of their slots
      if (rx_min < lead / 8.0 - tol || rx_max > lead / 8.0 + tol) begin
        ok   = 1'b0;
        text = $sformatf("true lead %.3f to %.3f samples against lead %0d/8", rx_min, rx_max, lead);
      end
      if (lead_seen && ((lead - (2 * step_mid - 1)) % 8 + 8) % 8 != 0) begin
        ok   = 1'b0;
        text = $sformatf("lead %0d does not belong to step %0d", lead, step_mid);
      end

      // The lead is the expected one, or moves only by tracking and slips
      if (expect_of[port].lead_on && frame_start(frame) >= expect_of[port].lead_from) begin
        if (lead != expect_of[port].lead) begin
          ok   = 1'b0;
          text = $sformatf("lead %0d, expected %0d", lead, expect_of[port].lead);
        end
      end else if (last_lead_known) begin
        diff    = lead - last_lead;
        amount  = frame_slip == 1 ? -8 : frame_slip == -1 ? 8 : 0;
        allowed = 0;
        for (int move = -1; move <= 1; move++) begin
          if (move != 0 && move != drift) continue;
          if (diff == 2 * move + amount) allowed = 1;
        end
        if (allowed == 0) begin
          ok   = 1'b0;
          text = $sformatf("lead moved from %0d to %0d with slip %0d and drift %0d", last_lead, lead, frame_slip, drift);
        end
      end
      check(ok, $sformatf("%s frame %0d: %0d slots, lead %0d, true lead %.3f to %.3f %s", name, frame, rx_valid, lead,
                          rx_min, rx_max, text), 1'b0);
      lead_of_frame[frame]  = lead;
      slip_of_frame[frame]  = frame_slip;
      valid_of_frame[frame] = rx_valid;
      pair_lead[side][port][frame] = lead;
      last_lead       = lead;
      last_lead_known = 1'b1;
      if (port == 1) check_pair(frame);
      close_tx(frame - 1);
    endfunction

    // Both ports of this fold after a frame's decisions
    function void check_pair(input longint f);
      int a, b;
      if (!pair_lead[side][0].exists(f) || !pair_lead[side][1].exists(f)) return;
      a = pair_lead[side][0][f];
      b = pair_lead[side][1][f];
      check(abs_int(a - b) <= 5 && abs_int(a + b) <= 11,
            $sformatf("fold %0d frame %0d: leads %0d and %0d within the skew and slip limits", fold, f, a, b), 1'b0);
      pair_lead[side][0].delete(f);
      pair_lead[side][1].delete(f);
    endfunction

    // One transmit port sample seen at the pins
    function void tx_sample(input longint t_ps, input logic [47:0] word);
      longint n_est, t, n, f, gap;
      int     lead;
      real    lead_true;

      lead  = last_lead_known ? last_lead : 0;
      n_est = GRID_BASE + longint'($floor(position(t_ps) + lead / 8.0 + 0.5));
      gap   = t_ps - tx_last_ps;
      if (word == '0) begin
        if (expect_of[port].tx_state(n_est) == 0) begin
          tx_empty_errors++;
          slot_error($sformatf("%s: empty transmit port sample for slot %0d", name, n_est - GRID_BASE));
          f = frame_of(n_est);
          if (!tx_errors.exists(f)) tx_errors[f] = 0;
          if (tx_errors[f] == 0) tx_first_error[f] = $sformatf("empty port sample for slot %0d", n_est - GRID_BASE);
          tx_errors[f]++;
          if (!tx_count.exists(f)) tx_count[f] = 0;
        end
        tx_have_last = 1'b0;
        tx_last_ps   = t_ps;
        return;
      end

      tx_total++;
      if (!decode(word, port, 1'b1, n_est - longint'(PORT_TX_LATENCY), t)) begin
        f = frame_of(n_est);
        tx_note(f, $sformatf("port sample %h is no transmit input of this port", word));
        tx_have_last = 1'b0;
        tx_last_ps   = t_ps;
        return;
      end
      n = t + longint'(PORT_TX_LATENCY);
      f = frame_of(n);
      lead_true = real'(n - GRID_BASE) - position(t_ps);
      if (!tx_count.exists(f)) begin
        tx_count[f] = 0;
        tx_min[f]   = 1.0e9;
        tx_max[f]   = -1.0e9;
      end
      if (!tx_min.exists(f)) begin
        tx_min[f] = 1.0e9;
        tx_max[f] = -1.0e9;
      end
      tx_count[f]++;

      // Hold back the first copy of a frame's first slot, which a drop sends at the old lead
      if (is_boundary(n) && !tx_head.exists(f)) begin
        tx_head[f] = lead_true;
      end else begin
        if (lead_true < tx_min[f]) tx_min[f] = lead_true;
        if (lead_true > tx_max[f]) tx_max[f] = lead_true;
      end

      // Slots follow one another except for a slip at a frame boundary
      if (tx_have_last && gap > longint'(0.9 * SAMPLE_PS) && gap < longint'(1.1 * SAMPLE_PS)) begin
        if (n == tx_last_n + 1) begin
          if (is_boundary(n) && !tx_slip.exists(f)) tx_slip[f] = 0;
        end else if (n == tx_last_n && is_boundary(n)) begin
          tx_slip[f] = 1;
        end else if (n == tx_last_n + 2 && is_boundary(n)) begin
          tx_slip[f] = -1;
        end else begin
          tx_note(f, $sformatf("slot %0d follows slot %0d", n - GRID_BASE, tx_last_n - GRID_BASE));
        end
      end
      tx_have_last = 1'b1;
      tx_last_n    = n;
      tx_last_ps   = t_ps;
    endfunction

    // Count the port samples set before a stop afresh for each restart
    function void tx_restart();
      held_seen = 0;
    endfunction

    // A port sample that starts in the first two DATA_CLK cycles after a stop
    // It was set before the stop and leaves late by the stop, once: either the
    // whole port sample due at the stop, or the first half of the next one
    // with a zero second half when the clock stopped inside a port sample.
    function void tx_held(input longint t_ps, input logic [47:0] word, input longint gap_ps);
      longint late_ps, t, n, n_est;
      int     lead;
      real    lead_due;
      bit     found;

      if (word == '0) return;
      held_seen++;
      held_total++;
      lead    = last_lead_known ? last_lead : 0;
      late_ps = gap_ps - longint'(SAMPLE_PS / 4.0);
      n_est   = GRID_BASE + longint'($floor(position(t_ps - late_ps) + lead / 8.0 + 0.5));
      found   = 1'b0;
      n       = n_est;
      if (word[23:0] == '0) begin
        for (longint c = n_est - 3; c <= n_est + 3; c++) begin
          if (word[47:24] == tx_pattern(port, c - longint'(PORT_TX_LATENCY))[47:24]) begin
            found = 1'b1;
            n     = c;
          end
        end
      end else begin
        found = decode(word, port, 1'b1, n_est - longint'(PORT_TX_LATENCY), t);
        n     = t + longint'(PORT_TX_LATENCY);
      end
      if (!found) begin
        check(1'b0, $sformatf("%s: port sample %h after a %0d ps stop is no transmit input of this port", name, word,
                              gap_ps), 1'b0);
        return;
      end
      lead_due = real'(n - GRID_BASE) - position(t_ps - late_ps);
      check(lead_due >= lead / 8.0 - tolerance() && lead_due <= lead / 8.0 + tolerance() && held_seen == 1,
            $sformatf("%s: slot %0d, set before a stop, leaves %0d ps late at true lead %.3f against %0d/8 when due (%0d such port samples since the stop)",
                      name, n - GRID_BASE, late_ps, lead_due, lead, held_seen));
    endfunction

    function void tx_note(input longint f, input string text);
      if (!tx_errors.exists(f)) tx_errors[f] = 0;
      if (!tx_count.exists(f)) tx_count[f] = 0;
      if (tx_errors[f] == 0) tx_first_error[f] = text;
      tx_errors[f]++;
      slot_error({name, " transmit: ", text});
    endfunction

    // Transmit lead of a frame, the receive lead without that frame's slip
    function int tx_lead(input longint f);
      if (slip_of_frame.exists(f) && slip_of_frame[f] != 2) return lead_of_frame[f] + 8 * slip_of_frame[f];
      return lead_of_frame[f];
    endfunction

    // Check a transmit frame against its receive frame, without that frame's slip, and
    // its slip against the receive slip of the frame before
    function void close_tx(input longint f);
      bit    ok;
      string text;
      int    lead, earlier;
      real   tol;
      bit    steady, doubled;

      // A frame in which the port runs throughout carries a port sample for every slot
      steady = valid_of_frame.exists(f) && valid_of_frame[f] == int'(FRAME) &&
               expect_of[port].tx_state(frame_start(f)) == 0 && expect_of[port].tx_state(frame_start(f) + FRAME - 1) == 0;
      if (!tx_count.exists(f)) begin
        if (steady) check(1'b0, $sformatf("%s transmit frame %0d: no port sample at the pins", name, f));
        return;
      end
      ok   = !tx_errors.exists(f) || tx_errors[f] == 0;
      text = ok ? "" : tx_first_error[f];
      if (tx_count[f] > 0 && lead_of_frame.exists(f)) begin
        lead = tx_lead(f);
        tol  = tolerance();

        // Check a doubled slot's first copy against the frame before, any other against this frame
        doubled = tx_head.exists(f) && tx_slip.exists(f) && tx_slip[f] == 1;
        if (tx_head.exists(f) && !doubled) begin
          if (tx_head[f] < tx_min[f]) tx_min[f] = tx_head[f];
          if (tx_head[f] > tx_max[f]) tx_max[f] = tx_head[f];
        end
        if (tx_min[f] < lead / 8.0 - tol || tx_max[f] > lead / 8.0 + tol) begin
          ok   = 1'b0;
          text = $sformatf("true lead %.3f to %.3f samples against lead %0d/8", tx_min[f], tx_max[f], lead);
        end
        if (doubled && !lead_of_frame.exists(f - 1)) begin
          ok   = 1'b0;
          text = $sformatf("doubled slot's first copy at true lead %.3f with no lead for the frame before",
                           tx_head[f]);
        end else if (doubled) begin
          earlier = tx_lead(f - 1);
          if (tx_head[f] < earlier / 8.0 - tol || tx_head[f] > earlier / 8.0 + tol) begin
            ok   = 1'b0;
            text = $sformatf("doubled slot's first copy at true lead %.3f against the lead %0d/8 before it",
                             tx_head[f], earlier);
          end
        end
        if (steady && (tx_count[f] < int'(FRAME) - 2 || tx_count[f] > int'(FRAME) + 1)) begin
          ok   = 1'b0;
          text = $sformatf("%0d port samples in a frame where the port runs throughout", tx_count[f]);
        end
        if (tx_slip.exists(f) && slip_of_frame.exists(f - 1) && slip_of_frame[f - 1] != 2 &&
            tx_slip[f] != slip_of_frame[f - 1]) begin
          ok   = 1'b0;
          text = $sformatf("transmit slip %0d where the receive side slipped %0d a frame before", tx_slip[f],
                           slip_of_frame[f - 1]);
        end
      end
      check(ok, $sformatf("%s transmit frame %0d: %0d port samples %s", name, f, tx_count[f], text), 1'b0);
      tx_count.delete(f);
      tx_min.delete(f);
      tx_max.delete(f);
      tx_errors.delete(f);
      tx_slip.delete(f);
      tx_head.delete(f);
      tx_first_error.delete(f);
      lead_of_frame.delete(f - 4);
      slip_of_frame.delete(f - 4);
      valid_of_frame.delete(f - 4);
    endfunction
  endclass

  port_checker board [2][2];

endpackage
