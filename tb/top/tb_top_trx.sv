// Transceiver model and transmit pin scoreboard

module tb_top_trx
  import tb_top_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic        data_clk,
  output logic        rx_frame,
  output logic [11:0] rx_d,
  input  logic        fb_clk,
  input  logic        tx_frame,
  input  logic [11:0] tx_d
);

  localparam longint LAUNCH_PS   = 5000;   // transceiver data launch after a DATA_CLK edge
  localparam longint SAMPLE_PS   = 4500;   // programmed transmit delay, data sampled this long before FB_CLK
  localparam longint SETUP_PS    = 1000;
  localparam string  NAME        = PORT == 0 ? "A" : "B";

  // Clock and receive data
  real    rise_ps [$];           // recent DATA_CLK rising edges
  int     rise_cycle;            // 0 from the rising edge of a first-channel cycle, 1 from that of a second-channel cycle
  longint produced;              // port samples delivered since the clock first started

  // Complex tone on the first channel in place of the stimulus, off while its amplitude is 0
  real    tone_amplitude = 0.0;  // pin LSBs
  real    tone_after     = 0.0;  // amplitude from tone_drop_ps on
  real    tone_drop_ps   = 0.0;
  int     tone_period    = 32;   // port samples

  initial begin
    data_clk   = 1'b0;
    rx_frame   = 1'b0;
    rx_d       = '0;
    produced   = 0;
    rise_cycle = 0;
    wait (time_ready);
    foreach (runs[PORT][r]) begin
      real period;

      produced += runs[PORT][r].skip;
      period = 1.0 / (1.0 + runs[PORT][r].ppb * 1.0e-9);
      for (longint i = 0; i < runs[PORT][r].count; i++) begin
        logic [47:0] word;

        word = rx_stimulus[PORT * 480 + int'(produced % 480)];
        if (tone_amplitude > 0.0) begin
          real level, phase;

          level = tone_drop_ps > 0.0 && $realtime >= tone_drop_ps ? tone_after : tone_amplitude;
          phase = 2.0 * 3.14159265358979 * real'(produced % tone_period) / real'(tone_period);
          word[47:36] = 12'(int'(level * $cos(phase)));
          word[35:24] = 12'(int'(level * $sin(phase)));
        end
        for (int e = 0; e < 4; e++) begin
          longint edge_ps;

          edge_ps = to_ps(slot_ps(runs[PORT][r].start + (real'(i) + e / 4.0) * period));
          if (runs[PORT][r].jitter_ps > 0)
            edge_ps += longint'($urandom_range(2 * runs[PORT][r].jitter_ps)) - runs[PORT][r].jitter_ps;
          #(edge_ps - $time);
          if (e % 2 == 0) rise_cycle = e / 2;
          data_clk = e % 2 == 0;
          if (e % 2 == 0) begin
            rise_ps.push_back(real'($time));
            if (rise_ps.size() > 8) void'(rise_ps.pop_front());
          end
          launch_view(e);
          #(LAUNCH_PS);
          rx_frame = e < 2;
          case (e)
            0: rx_d = word[47:36];
            1: rx_d = word[35:24];
            2: rx_d = word[23:12];
            default: rx_d = word[11:0];
          endcase
        end
        produced++;
      end
    end
  end

  // Transmit bus history
  logic [12:0] bus;
  longint      change_ps [$];
  logic [12:0] change_value [$];

  assign bus = {tx_frame, tx_d};

  always @(bus) begin
    change_ps.push_back($time);
    change_value.push_back(bus);
    if (change_ps.size() > 16) begin
      void'(change_ps.pop_front());
      void'(change_value.pop_front());
    end
  end

  function automatic logic [12:0] bus_at(longint when, output bit stable);
    logic [12:0] value;

    value  = 'x;
    stable = 1'b1;
    foreach (change_ps[n]) begin
      if (change_ps[n] <= when) value = change_value[n];
      if (change_ps[n] > when - SETUP_PS && change_ps[n] <= when) stable = 1'b0;
    end
    return value;
  endfunction

  // Port sample assembly, once as the transceiver samples (FB_CLK) and once as launched (DATA_CLK)
  typedef struct {
    int          state;
    real         start_ps;
    longint      samples, good, bad, pattern;
    longint      last_slot;
  } view_t;

  view_t       views [2];      // 0 at FB_CLK, 1 as launched
  logic [11:0] words [2][4];

  function automatic real rise_before(real when);
    real found;

    found = -1.0;
    foreach (rise_ps[n])
      if (rise_ps[n] <= when) found = rise_ps[n];
    return found;
  endfunction

  function automatic bit checking(longint slot);
    return slot >= tx_check_first[PORT] && slot <= tx_check_last[PORT] && carried(PORT, slot);
  endfunction

  // Pattern (rise, frame 1), (fall, frame 1), (rise, frame 0), (fall, frame 0)
  function automatic void word_in(int v, bit rising, logic [12:0] value, real when);
    bit expected_rise, expected_frame;

    expected_rise  = views[v].state % 2 == 0;
    expected_frame = views[v].state < 2;
    if (rising == expected_rise && value[12] == expected_frame && !$isunknown(value)) begin
      if (views[v].state == 0) views[v].start_ps = rise_before(when);
      words[v][views[v].state] = value[11:0];
      views[v].state++;
      if (views[v].state == 4) begin
        views[v].state = 0;
        sample_in(v);
      end
      return;
    end
    if (views[v].state != 0 || value[12] || (value[11:0] != '0 && !$isunknown(value))) begin
      longint near_slot;

      near_slot = longint'($floor(slot_of(when) + 0.5));
      if (checking(near_slot) && checking(near_slot - 4) && checking(near_slot + 4)) begin
        views[v].pattern++;
        if (v == 0 && views[v].pattern == 1)
          fail($sformatf("TX %s near slot %0d: %s word with TX_FRAME %b at the transceiver's sampling point breaks the I, Q, I, Q pattern of a port sample", NAME, near_slot,
                         rising ? "FB_CLK rising" : "FB_CLK falling", value[12]));
      end
    end
    views[v].state = rising && value[12] ? 1 : 0;
    if (views[v].state == 1) begin
      views[v].start_ps = rise_before(when);
      words[v][0]       = value[11:0];
    end
  endfunction

  // Diagnostic listing of the first port samples from a slot on
  int     debug_count, shown_debug [2];
  longint debug_from;

  initial begin
    if (!$value$plusargs("debug_tx=%d", debug_count)) debug_count = 0;
    if (!$value$plusargs("debug_from=%d", debug_from)) debug_from = 0;
  end

  // Slot, lead and data of one complete port sample
  logic [47:0] got_at [2][longint];
  logic [23:0] seen_first [longint];
  logic [23:0] seen_second [longint];
  real         seen_start [longint];
  real         place_error [longint];    // every port sample at FB_CLK, for the tests' spans
  real         start_at [longint];
  bit          busy_at [longint];        // bus not all low at a sampling point
  bit          data_at [longint];        // data lines not all low at a sampling point, in a port sample or not

  function automatic void sample_in(int v);
    real         x, error;
    longint      slot;
    int          lead;
    logic [47:0] want, got;

    views[v].samples++;
    if (views[v].start_ps < 0) return;
    x = slot_of(views[v].start_ps);
    if (!slot_by_lead(PORT, x, slot, lead)) return;
    error = x + lead / 8.0 - real'(slot);
    got   = {words[v][0], words[v][1], words[v][2], words[v][3]};
    got_at[v][slot] = got;
    if (v == 0) begin
      place_error[slot] = error;
      start_at[slot]    = views[v].start_ps;
    end
    if (!checking(slot)) return;
    want  = pins_at(PORT, slot);
    if (shown_debug[v] < debug_count && slot >= debug_from) begin
      shown_debug[v]++;
      $display("TX %s view %0d: x %0.4f slot %0d lead %0d got %s %s want %s %s", NAME, v, x, slot, lead,
               iq_text(got[47:24]), iq_text(got[23:0]), iq_text(want[47:24]), iq_text(want[23:0]));
    end
    if (error > LEAD_LIMIT || error < -LEAD_LIMIT) begin
      views[v].bad++;
      if (v == 0)
        fail($sformatf("TX %s slot %0d leaves %0.3f sample from its place for lead %0d/8", NAME, slot,
                       error, lead));
      return;
    end
    if (got !== want) begin
      views[v].bad++;
      if (v == 0)
        fail($sformatf("TX %s slot %0d (stamp %0d + D): channels %0d and %0d are %s %s, expected %s %s", NAME,
                       slot, slot / 2 - DL_DELAY, 2 * PORT, 2 * PORT + 1, iq_text(got[47:24]),
                       iq_text(got[23:0]), iq_text(want[47:24]), iq_text(want[23:0])));
    end else begin
      views[v].good++;
    end
    if (v == 0) begin
      seen_first[slot]  = got[47:24];
      seen_second[slot] = got[23:0];
      seen_start[slot]  = views[v].start_ps;
    end
  endfunction

  // Sample the bus as the transceiver does, 4.5 ns before each FB_CLK edge
  always @(fb_clk) begin
    if (time_ready && !$isunknown(fb_clk)) begin
      logic [12:0] value;
      bit          stable;
      longint      when;

      when  = $time - SAMPLE_PS;
      value = bus_at(when, stable);
      if (value !== 13'h0) busy_at[longint'($floor(slot_of(real'(when)) + 0.5))] = 1'b1;
      if (value[11:0] !== 12'h0) data_at[longint'($floor(slot_of(real'(when)) + 0.5))] = 1'b1;
      if (!stable) begin
        longint near_slot;

        near_slot = longint'($floor(slot_of(real'(when)) + 0.5));
        if (checking(near_slot))
          fail($sformatf("TX %s near slot %0d: data change within 1.0 ns before the sampling point", NAME,
                         near_slot));
      end
      word_in(0, fb_clk, value, real'(when));
    end
  end

  // Data as launched, 1 ns after each DATA_CLK edge, for diagnosis only
  task automatic launch_view(int e);
    fork
      begin
        #1000;
        word_in(1, e % 2 == 0, bus, real'($time) - 1000.0);
      end
    join_none
  endtask

  // Slots past the scenario's own checks, against the test's spans
  function automatic void check_spans();
    longint lo, hi, shift, count [5], first [5];
    int     kind;
    bit     bad;
    string  wanted [5];

    if (pin_spans[PORT].size() == 0) return;
    wanted = '{"the model's pin samples in place", "zero port samples with every data word low", "an idle bus",
               "every data word low", ""};
    lo = pin_spans[PORT][0].first;
    hi = pin_spans[PORT][0].stop;
    foreach (pin_spans[PORT][n]) begin
      if (pin_spans[PORT][n].first < lo) lo = pin_spans[PORT][n].first;
      if (pin_spans[PORT][n].stop > hi) hi = pin_spans[PORT][n].stop;
    end
    if (hi > pins_check_last[PORT] + 1) hi = pins_check_last[PORT] + 1;
    foreach (count[k]) begin
      count[k] = 0;
      first[k] = -1;
    end
    for (longint s = lo; s < hi; s++) begin
      kind = pin_kind(PORT, s, shift);
      case (kind)
        PIN_MODEL: bad = !got_at[0].exists(s) || got_at[0][s] !== pins_at(PORT, s - shift)
                         || place_error[s] > LEAD_LIMIT || place_error[s] < -LEAD_LIMIT;
        PIN_ZERO:  bad = !got_at[0].exists(s) || got_at[0][s] !== '0 || data_at.exists(s);
        PIN_IDLE:  bad = got_at[0].exists(s) || busy_at.exists(s);
        PIN_QUIET: bad = (got_at[0].exists(s) && got_at[0][s] !== '0) || data_at.exists(s);
        default:   bad = 1'b0;
      endcase
      if (bad) begin
        if (count[kind] == 0) first[kind] = s;
        count[kind]++;
        if ($test$plusargs("debug_spans") && count[kind] <= 40)
          note($sformatf("TX %s slot %0d kind %0d: got %s %s, model %s %s", NAME, s, kind,
                         got_at[0].exists(s) ? iq_text(got_at[0][s][47:24]) : "none",
                         got_at[0].exists(s) ? iq_text(got_at[0][s][23:0]) : "",
                         iq_text(pins_at(PORT, s - shift)[47:24]), iq_text(pins_at(PORT, s - shift)[23:0])));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (count[k] == 0) continue;
      if (k == PIN_MODEL && got_at[0].exists(first[k]))
        fail($sformatf("TX %s: %0d slots differ from %s, the first is slot %0d with %s %s, %0.3f sample from its place, expected %s %s", NAME, count[k], wanted[k], first[k], iq_text(got_at[0][first[k]][47:24]),
                       iq_text(got_at[0][first[k]][23:0]), place_error[first[k]],
                       iq_text(pins_at(PORT, first[k] - shift_of(first[k]))[47:24]),
                       iq_text(pins_at(PORT, first[k] - shift_of(first[k]))[23:0])));
      else
        fail($sformatf("TX %s: %0d slots differ from %s, the first is slot %0d (%s)", NAME, count[k], wanted[k],
                       first[k], got_at[0].exists(first[k]) ? $sformatf("port sample %s %s%s",
                       iq_text(got_at[0][first[k]][47:24]), iq_text(got_at[0][first[k]][23:0]),
                       data_at.exists(first[k]) ? ", a data word not low" : "") :
                       data_at.exists(first[k]) ? "a data word not low outside a port sample" :
                       busy_at.exists(first[k]) ? "bus active" : "no port sample"));
    end
  endfunction

  function automatic longint shift_of(longint slot);
    longint shift;

    void'(pin_kind(PORT, slot, shift));
    return shift;
  endfunction

  // Final checks
  function automatic void finish();
    longint missing, first_missing;
    real    first_leave;

    missing = 0;
    first_missing = -1;
    foreach (carry[PORT][n]) begin
      for (longint s = carry[PORT][n].first; s < carry[PORT][n].stop; s++) begin
        if (!checking(s) || seen_first.exists(s)) continue;
        if (missing == 0) first_missing = s;
        missing++;
      end
    end
    if (missing != 0)
      fail($sformatf("TX %s: %0d slots never reached the pins correctly, the first is slot %0d", NAME, missing,
                     first_missing));
    check_spans();
    note($sformatf("TX %s: %0d port samples as sampled on FB_CLK, %0d correct, %0d wrong, %0d pattern breaks; as launched on DATA_CLK %0d correct, %0d wrong", NAME, views[0].samples, views[0].good,
                   views[0].bad, views[0].pattern, views[1].good, views[1].bad));
    if (views[0].good == 0 && views[1].good > 0)
      note($sformatf("TX %s: the data are right at DATA_CLK but not at the transceiver's FB_CLK sampling point", NAME));

    // Find how far the pins are off, for diagnosis
    for (int v = 0; v < 2; v++) begin
      longint first, best_shift;
      int     best, hits;

      first = -1;
      for (longint s = tx_check_first[PORT]; s <= tx_check_last[PORT] && first < 0; s++)
        if (pins_at(PORT, s) != '0 && got_at[v].exists(s)) first = s - 100;
      if (first < 0 || views[v].good > views[v].bad) continue;
      best = 0;
      best_shift = 0;
      for (longint d = -1000; d <= 1000; d++) begin
        hits = 0;
        for (longint s = first; s < first + 400; s++) begin
          if (!got_at[v].exists(s)) continue;
          if (got_at[v][s] == pins_at(PORT, s - d)) hits++;
        end
        if (hits > best) begin
          best = hits;
          best_shift = d;
        end
      end
      note($sformatf("TX %s %s: the best alignment puts the pins %0d slots late, with %0d of 400 port samples matching",
                     NAME, v == 0 ? "at FB_CLK" : "as launched", best_shift, best));
    end

    // Locate each downlink impulse from the pins alone
    first_leave = -1.0;
    foreach (impulses[n]) begin
      longint target, best [2];
      real    leave;

      if (impulses[n].port != PORT) continue;
      target = 2 * (impulses[n].stamp + DL_DELAY);
      for (int v = 0; v < 2; v++) begin
        int peak, level;

        best[v] = -1;
        peak    = 0;
        for (longint s = target - 400; s <= target + 400; s++) begin
          if (!got_at[v].exists(s)) continue;
          level = $signed(got_at[v][s][47:36]);
          if (level < 0) level = -level;
          if (level > peak) begin
            peak    = level;
            best[v] = s;
          end
        end
      end
      if (best[0] < 0)
        fail($sformatf("TX %s: no port sample near slot %0d at the transceiver to measure the impulse stamped %0d",
                       NAME, target, impulses[n].stamp));
      else if (best[0] != target)
        fail($sformatf("TX %s: impulse stamped %0d peaks in slot %0d, not %0d, a latency of %0.1f stamps, not %0d",
                       NAME, impulses[n].stamp, best[0], target, best[0] / 2.0 - impulses[n].stamp, DL_DELAY));
      else begin
        // Every impulse must leave as long after its stamp time as the first one
        leave = start_at[best[0]] - slot_ps(2.0 * impulses[n].stamp);
        note($sformatf("TX %s: impulse stamped %0d leaves %0.4f us after its stamp time (D = %0d stamps, lead included)",
                       NAME, impulses[n].stamp, leave / 1.0e6, DL_DELAY));
        if (first_leave < 0.0) first_leave = leave;
        else if (leave - first_leave > LEAD_LIMIT * sample_ps || first_leave - leave > LEAD_LIMIT * sample_ps)
          fail($sformatf("TX %s: impulse stamped %0d leaves %0.4f us after its stamp time, the first impulse %0.4f us",
                         NAME, impulses[n].stamp, leave / 1.0e6, first_leave / 1.0e6));
      end
      if (best[0] != target && best[1] >= 0)
        note($sformatf("TX %s: as launched, the impulse stamped %0d peaks %0d slots after slot %0d", NAME,
                       impulses[n].stamp, best[1] - target, target));
    end
  endfunction

endmodule
