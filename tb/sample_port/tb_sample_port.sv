// Sample port testbench

`timescale 1ps / 1ps

// The scenario waits for delays computed at run time and counts with
// blocking assignments
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module tb_sample_port;

  import rrh_pkg::*;
  import rrh_sport_pkg::*;
  import tb_units_pkg::*;
  import sport_tb_pkg::*;

  localparam string CASE_FILE  = "tests/cases/sample_port/phases.txt";
  localparam int    POWER_GAP  = 12;      // samples of margin for the restart frame after power-up
  localparam int    STOP_GAP   = 4;       // the same after a clock stop or a port reset

  // Transceiver pins, shared by both folds
  logic            power;
  logic [1:0]      data_clk, rx_frame;
  logic [1:0][11:0] rx_d;

  // Transceiver model state
  // Port sample j starts at anchor + (j - anchor_j) x period and holds the
  // grid boundary j while the clock has no offset. Edge x = 4j + e.
  real    anchor_ps [2];
  longint anchor_j  [2];
  real    period_ps [2];
  real    duty_ps   [2];
  real    rate      [2];
  bit     clock_on  [2];
  longint stop_from [2];
  longint stop_to   [2];
  bit     rephase   [2];
  real    new_phase [2];
  longint edge_now  [2];

  function automatic real edge_real(input int p, input longint x);
    longint j;
    int     e;
    j = x / 4;
    e = int'(x % 4);
    return anchor_ps[p] + real'(j - anchor_j[p]) * period_ps[p] + e * period_ps[p] / 4.0 +
           (e % 2 == 1 ? duty_ps[p] : 0.0);
  endfunction

  function automatic longint edge_time(input int p, input longint x);
    return longint'($floor(edge_real(p, x) + 0.5));
  endfunction

  // First port sample starting at or after t
  function automatic longint first_sample(input int p, input longint t);
    longint j;
    j = anchor_j[p] + longint'($floor((real'(t) - anchor_ps[p]) / period_ps[p]));
    while (edge_time(p, 4 * j) < t) j++;
    while (edge_time(p, 4 * (j - 1)) >= t) j--;
    return j;
  endfunction

  // Place the lattice so that port sample j holds boundary j at the given phase
  function automatic void set_phase(input int p, input real phase, input longint j);
    period_ps[p] = SAMPLE_PS / (1.0 + rate[p]);
    anchor_j[p]  = j;
    anchor_ps[p] = real'(grid_ps(j)) - phase * SAMPLE_PS;
  endfunction

  // Change the clock rate from the next port sample on
  function automatic void set_rate(input int p, input real value);
    longint j;
    j            = edge_now[p] / 4 + 2;
    anchor_ps[p] = edge_real(p, 4 * j);
    anchor_j[p]  = j;
    rate[p]      = value;
    period_ps[p] = SAMPLE_PS / (1.0 + value);
  endfunction

  function automatic logic [12:0] rx_word(input int p, input longint x);
    logic [47:0] word;
    word = rx_pattern(p, x / 4);
    case (x % 4)
      0:       return {1'b1, word[47:36]};
      1:       return {1'b1, word[35:24]};
      2:       return {1'b0, word[23:12]};
      default: return {1'b0, word[11:0]};
    endcase
  endfunction

  // Run one transceiver clock and its receive data
  // Each word is launched 5 ns after its own edge and captured at the next
  // one, I on the rising edge and Q on the falling edge. A clock that stops
  // and returns therefore captures stale data at its first edge, as the
  // transceiver's own launch flops would give.
  task automatic run_clock(input int p);
    longint x, t;
    forever begin
      if (!clock_on[p]) begin
        data_clk[p] = 1'b0;
        wait (clock_on[p]);
        x = 4 * first_sample(p, $time + 2000);
      end
      if (x == stop_to[p] && rephase[p]) begin
        t = edge_time(p, x);
        set_phase(p, new_phase[p], first_sample(p, t));
        x          = 4 * first_sample(p, t);
        rephase[p] = 1'b0;
      end
      t = edge_time(p, x);
      if (t > $time) #(t - $time);
      if (!clock_on[p]) continue;
      edge_now[p] = x;
      if (x < stop_from[p] || x >= stop_to[p]) begin
        data_clk[p] = x % 2 == 0;
        if (x % 4 == 0) history[p].start_ps[x / 4] = $time;
        #(LAUNCH_PS);
        {rx_frame[p], rx_d[p]} = rx_word(p, x);
      end
      x++;
    end
  endtask

  // Folds
  logic [1:0]       fb_clk_4, tx_frame_4, fb_clk_3, tx_frame_3;
  logic [1:0][11:0] tx_d_4, tx_d_3;

  sport_env #(.FOLD(4), .SIDE(0)) env4 (
    .power    (power),
    .data_clk (data_clk),
    .rx_frame (rx_frame),
    .rx_d     (rx_d),
    .fb_clk   (fb_clk_4),
    .tx_frame (tx_frame_4),
    .tx_d     (tx_d_4)
  );

  sport_env #(.FOLD(3), .SIDE(1)) env3 (
    .power    (power),
    .data_clk (data_clk),
    .rx_frame (rx_frame),
    .rx_d     (rx_d),
    .fb_clk   (fb_clk_3),
    .tx_frame (tx_frame_3),
    .tx_d     (tx_d_3)
  );

  // Compare the folds' transmit pins wherever the port must run
  for (genvar p = 0; p < 2; p++) begin : g_compare
    always @(data_clk[p]) begin
      longint t, n;
      int     lead;
      t = $time;
      #(SAMPLE_AT + 100);
      lead = board[0][p] != null && board[0][p].last_lead_known ? board[0][p].last_lead : 0;
      n    = GRID_BASE + longint'($floor(position(t) + lead / 8.0 + 0.5));
      if (expect_of[p] != null && expect_of[p].tx_state(n) == 0) begin
        tx_compared[p]++;
        if ({fb_clk_4[p], tx_frame_4[p], tx_d_4[p]} != {fb_clk_3[p], tx_frame_3[p], tx_d_3[p]}) begin
          tx_mismatch[p]++;
          slot_error($sformatf("port %0d pins differ between folds at slot %0d: fold 4 %b %h, fold 3 %b %h", p,
                               n - GRID_BASE, tx_frame_4[p], tx_d_4[p], tx_frame_3[p], tx_d_3[p]));
        end
      end
    end
  end

  // Scenario helpers
  function automatic string port_name(input int p);
    return p == 0 ? "A" : "B";
  endfunction

  function automatic longint sample_at(input longint t);
    return GRID_BASE + longint'($floor(position(t)));
  endfunction

  task automatic wait_sample(input longint n);
    if (grid_ps(n) > $time) #(grid_ps(n) - $time);
  endtask

  // Restart boundary for a clean count that starts at port sample j, with
  // the ready sample count - 1 samples later; gap is the distance of
  // n_b + 4 to the nearest port frame boundary
  function automatic longint restart_boundary(input int p, input longint j, input int count, output int gap);
    longint ready, boundary, target, start;
    ready    = j + longint'(count) - 1;
    boundary = GRID_BASE + longint'($floor(position(edge_time(p, 4 * ready)))) + 1;
    target   = boundary + 4;
    start    = boundary_at_or_after(target);
    gap      = int'(start - target);
    if (int'(target - (start - FRAME)) < gap) gap = int'(target - (start - FRAME));
    return start;
  endfunction

  // True lead of port p in samples from the slots of its last port samples
  function automatic real true_lead(input int p, input int lead);
    longint j;
    j = edge_now[p] / 4 - 2;
    return real'(j + longint'($floor(lead / 8.0)) - GRID_BASE) - position(history[p].start_ps[j]);
  endfunction

  // Register reads at both folds
  task automatic expect_register(input int p, input logic [7:0] offset, input logic [31:0] mask,
                                 input logic [31:0] value, input string text);
    logic [31:0] data4, data3;
    bit          ok4, ok3;
    env4.access(p, 1'b0, offset, '0, data4, ok4);
    env3.access(p, 1'b0, offset, '0, data3, ok3);
    check(ok4 && (data4 & mask) == value, $sformatf("fold 4 port %s register 0x%02h: %s, read %h status ok %0b",
                                                    port_name(p), offset, text, data4, ok4));
    check(ok3 && (data3 & mask) == value, $sformatf("fold 3 port %s register 0x%02h: %s, read %h status ok %0b",
                                                    port_name(p), offset, text, data3, ok3));
  endtask

  // PORT_STATE bits: running, lost, kept, chosen
  task automatic expect_state(input int p, input bit running, input bit lost, input bit kept, input bit chosen);
    expect_register(p, 8'h00, 32'hF, {28'd0, chosen, kept, lost, running},
                    $sformatf("PORT_STATE running %0b lost %0b kept %0b chosen %0b", running, lost, kept, chosen));
  endtask

  task automatic expect_slot(input int p, input int q, input bit single, input int lead, input int slips,
                             input int losses);
    expect_register(p, 8'h01, single ? 32'hF3 : 32'h3, single ? 32'((1 << q) << 4 | q) : 32'(q),
                    $sformatf("PHASE step %0d%s", q, single ? $sformatf(", mask %04b", 4'(1 << q)) : ""));
    expect_register(p, 8'h02, 32'hFF, 32'(lead & 8'hFF), $sformatf("LEAD %0d", lead));
    expect_register(p, 8'h03, 32'hFFFF, 32'(slips), $sformatf("SLIP_COUNT %0d", slips));
    expect_register(p, 8'h04, 32'hFFFF, 32'(losses), $sformatf("LOSS_COUNT %0d", losses));
  endtask

  // Fold comparison so far
  task automatic check_folds(input string step);
    for (int p = 0; p < 2; p++) begin
      check(fold_compared[p] > 0 && fold_mismatch[p] == 0,
            $sformatf("%s: port %s receive slots equal at both folds, %0d compared, %0d differ", step, port_name(p),
                      fold_compared[p], fold_mismatch[p]));
      check(tx_compared[p] > 0 && tx_mismatch[p] == 0,
            $sformatf("%s: port %s transmit pins equal at both folds, %0d compared, %0d differ", step, port_name(p),
                      tx_compared[p], tx_mismatch[p]));
      fold_compared[p] = 0;
      fold_mismatch[p] = 0;
      tx_compared[p]   = 0;
      tx_mismatch[p]   = 0;
    end
  endtask

  // Power up with both clocks at the given phases, port B optionally off
  task automatic power_up(input real phase_a, input real phase_b, input real duty_a, input real duty_b,
                          input bit with_b, output longint start);
    longint release_at, j;
    int     gap_a, gap_b;
    longint start_a, start_b;

    for (int p = 0; p < 2; p++) begin
      expect_of[p].clear();
      expect_of[p].lose(0, 1'b0);
      for (int s = 0; s < 2; s++) board[s][p].reset_run();
    end
    power = 1'b1;
    clock_on[0] = 1'b0;
    clock_on[1] = 1'b0;
    #(200_000);
    for (int p = 0; p < 2; p++) begin
      stop_from[p] = NEVER;
      stop_to[p]   = NEVER;
      rephase[p]   = 1'b0;
      rate[p]      = 0.0;
    end
    duty_ps[0] = duty_a;
    duty_ps[1] = duty_b;
    expect_of[0].duty = duty_a / SAMPLE_PS;
    expect_of[1].duty = duty_b / SAMPLE_PS;
    j = sample_at($time) + 8;
    set_phase(0, phase_a, j);
    set_phase(1, phase_b, j);
    clock_on[0] = 1'b1;
    clock_on[1] = with_b;

    // Release so that n_b + 4 sits well inside a port frame
    release_at = $time + 1_000_000;
    forever begin
      start_a = restart_boundary(0, first_sample(0, release_at + 40_000), 512, gap_a);
      start_b = restart_boundary(1, first_sample(1, release_at + 40_000), 512, gap_b);
      if (gap_a >= POWER_GAP && (!with_b || (gap_b >= POWER_GAP && start_a == start_b))) break;
      release_at += 32_552;
    end
    #(release_at - $time);
    power = 1'b0;
    start = start_a;
    expect_of[0].restart(start);
    if (with_b) expect_of[1].restart(start);
    note($sformatf("power-up, phases %.3f and %.3f, restart expected at slot %0d", phase_a, phase_b,
                   start - GRID_BASE));
  endtask

  // Start a stopped clock and return the restart slot
  task automatic start_clock(input int p, input real phase, output longint start);
    longint at;
    int     gap;
    at = $time + 1_000_000;
    forever begin
      set_phase(p, phase, sample_at(at) + 4);
      start = restart_boundary(p, first_sample(p, at + 2000), 512, gap);
      if (gap >= STOP_GAP) break;
      at += 32_552;
    end
    #(at - $time);
    clock_on[p] = 1'b1;
    expect_of[p].restart(start);
    note($sformatf("port %s clock starts, phase %.3f, restart expected at slot %0d", port_name(p), phase,
                   start - GRID_BASE));
  endtask

  // Stop a clock for whole DATA_CLK cycles from a rising edge after a time
  task automatic stop_clock(input int p, input longint after, input longint cycles, input int lead,
                            input bit change_phase, input real phase, output longint missing, output longint start);
    longint x;
    int     gap;
    real    lead_true;

    x = 4 * first_sample(p, after);
    start = 0;
    forever begin
      if (change_phase) break;
      start = restart_boundary(p, (x + 2 * cycles + 3) / 4, 512, gap);
      if (gap >= STOP_GAP) break;
      x += 2;
    end
    lead_true = true_lead(p, lead);
    missing   = GRID_BASE + longint'($ceil(position(edge_time(p, x) - 1000) + lead_true - 2.0));
    stop_from[p] = x;
    stop_to[p]   = x + 2 * cycles;
    rephase[p]   = change_phase;
    new_phase[p] = phase;
    expect_of[p].lose(missing, 1'b0);
    if (!change_phase) expect_of[p].restart(start);
    note($sformatf("port %s clock stops for %0d cycles (%.1f ns) at %0d ps, lead %.3f, first missing slot %0d",
                   port_name(p), cycles, cycles * SAMPLE_PS / 2000.0, edge_time(p, x), lead_true,
                   missing - GRID_BASE));
  endtask

  // Wait for a phase-changing stop to return and work out its restart slot
  task automatic restart_after_rephase(input int p, output longint start);
    longint j;
    int     gap;
    wait (!rephase[p]);
    j     = first_sample(p, edge_time(p, stop_to[p]) - 1);
    start = restart_boundary(p, j, 512, gap);
    check(gap >= STOP_GAP, $sformatf("port %s returns with a restart slot %0d clear of a frame edge (%0d samples)",
                                     port_name(p), start - GRID_BASE, gap));
    expect_of[p].restart(start);
  endtask

  // Phase cases from the model
  task automatic phase_cases();
    int     fd, fields, count;
    int     kind, phase_a_ps, phase_b_ps, duty_a, duty_b, q_a, q_b, lead_a, lead_b, slips_a, slips_b;
    int     own_a, own_b;
    longint start, start_b;

    fd = $fopen(CASE_FILE, "r");
    check(fd != 0, $sformatf("%s opens", CASE_FILE));
    if (fd == 0) return;
    count = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d\n", kind, phase_a_ps, phase_b_ps, duty_a, duty_b, q_a,
                       q_b, lead_a, lead_b, slips_a, slips_b);
      if (fields <= 0 && $feof(fd)) break;
      if (fields != 11) begin
        check(1'b0, $sformatf("%s line %0d has %0d fields, not 11", CASE_FILE, count + 1, fields));
        break;
      end
      count++;
      note($sformatf("phase case %0d: kind %0d, boundary %0d and %0d ps into the port samples", count, kind,
                     phase_a_ps, phase_b_ps));

      // The bench's own reading and choice agree with the model's
      if (kind == 0) choose_pair(q_a, q_b, own_a, own_b);
      else begin
        own_a = choose_alone(q_a);
        own_b = choose_with(q_b, own_a);
      end
      check(reading(phase_a_ps / SAMPLE_PS, duty_a / SAMPLE_PS) == q_a &&
            reading(phase_b_ps / SAMPLE_PS, duty_b / SAMPLE_PS) == q_b && own_a == lead_a && own_b == lead_b,
            $sformatf("case %0d: bench reading and choice equal the model's (readings %0d %0d, leads %0d %0d)", count,
                      q_a, q_b, lead_a, lead_b));

      power_up(phase_a_ps / SAMPLE_PS, phase_b_ps / SAMPLE_PS, real'(duty_a), real'(duty_b), kind == 0, start);
      expect_of[0].lead    = lead_a;
      expect_of[0].lead_on = 1'b1;
      expect_of[1].lead    = lead_b;
      expect_of[1].lead_on = 1'b1;
      wait_sample(start + 2 * FRAME + 40);
      expect_state(0, 1'b1, 1'b0, 1'b1, 1'b1);
      expect_slot(0, q_a, 1'b1, lead_a, 0, 0);
      if (kind == 1) begin
        start_clock(1, phase_b_ps / SAMPLE_PS, start_b);
        wait_sample(start_b + 2 * FRAME + 40);
      end
      expect_state(1, 1'b1, 1'b0, 1'b1, 1'b1);
      expect_slot(1, q_b, 1'b1, lead_b, slips_b, 0);
      expect_slot(0, q_a, 1'b1, lead_a, slips_a, 0);
      check_folds($sformatf("case %0d", count));
    end
    $fclose(fd);
    check(count >= 8, $sformatf("%0d phase cases run, at least 8 wanted", count));
  endtask

  // Stops, a port reset and slips on one pair of phases
  task automatic main_run();
    longint start, missing, restart, n_release, drift_start;
    int     lead_a, lead_b;

    // Power-up near cell edges, so that a drift of 1e-6 moves both soon
    choose_pair(reading(0.256, 0.0), reading(0.512, 0.0), lead_a, lead_b);
    power_up(0.256, 0.512, 0.0, 0.0, 1'b1, start);
    expect_of[0].lead    = lead_a;
    expect_of[0].lead_on = 1'b1;
    expect_of[1].lead    = lead_b;
    expect_of[1].lead_on = 1'b1;
    wait_sample(start + FRAME + 40);
    expect_state(0, 1'b1, 1'b0, 1'b1, 1'b1);
    expect_state(1, 1'b1, 1'b0, 1'b1, 1'b1);
    expect_slot(0, reading(0.256, 0.0), 1'b1, lead_a, 0, 0);
    expect_slot(1, reading(0.512, 0.0), 1'b1, lead_b, 0, 0);
    check_folds("power-up");

    // A stops for 150 ns and comes back into its kept slot
    stop_clock(0, $time + 3_000_000, 9, lead_a, 1'b0, 0.0, missing, restart);
    wait_sample(missing + PORT_RX_LATENCY + 40);
    expect_state(0, 1'b0, 1'b1, 1'b1, 1'b1);
    wait_sample(restart + 2 * FRAME + 40);
    expect_state(0, 1'b1, 1'b0, 1'b1, 1'b0);
    expect_slot(0, reading(0.256, 0.0), 1'b1, lead_a, 0, 1);
    expect_slot(1, reading(0.512, 0.0), 1'b1, lead_b, 0, 0);
    check_folds("150 ns stop of A");

    // B stops for 1 ms
    stop_clock(1, $time + 2_000_000, 61_440, lead_b, 1'b0, 0.0, missing, restart);
    wait_sample(missing + 2 * FRAME);
    expect_state(1, 1'b0, 1'b1, 1'b1, 1'b1);
    expect_state(0, 1'b1, 1'b0, 1'b1, 1'b0);
    wait_sample(restart + 2 * FRAME + 40);
    expect_state(1, 1'b1, 1'b0, 1'b1, 1'b0);
    expect_slot(1, reading(0.512, 0.0), 1'b1, lead_b, 0, 1);
    expect_slot(0, reading(0.256, 0.0), 1'b1, lead_a, 0, 1);
    check_folds("1 ms stop of B");

    // Reset port A alone in mid-traffic, with a transfer in its first cycle out of reset
    #(1_000_000 + 7_000);
    expect_of[0].lose(sample_at($time) - PORT_RX_LATENCY, 1'b1);
    env4.hold_port(0);
    env3.hold_port(0);
    n_release = sample_at($time + 3_000_000);
    forever begin
      int gap;
      restart = restart_boundary(0, first_sample(0, grid_ps(n_release) + 2 * 16_276 + 1000), 257, gap);
      if (gap >= 8) break;
      n_release++;
    end
    expect_of[0].restart(restart);
    note($sformatf("port A reset, released at sample %0d, restart expected at slot %0d", n_release - GRID_BASE,
                   restart - GRID_BASE));
    env4.release_sample[0] = n_release;
    env3.release_sample[0] = n_release;
    wait_sample(n_release + 4);
    check(env4.first_strobe[0] && env4.first_transfer[0] && env3.first_strobe[0] && env3.first_transfer[0],
          "port A leaves reset on a strobe that carries a transfer at both folds");
    wait_sample(restart + 2 * FRAME + 40);
    expect_state(0, 1'b1, 1'b0, 1'b1, 1'b0);
    expect_slot(0, reading(0.256, 0.0), 1'b1, lead_a, 0, 1);
    check_folds("port A reset");

    // Both clocks 1e-6 slow: each port tracks one step down, then both repeat a sample pair
    drift_start = sample_at($time);
    for (int p = 0; p < 2; p++) begin
      expect_of[p].lead_on = 1'b0;
      expect_of[p].drift   = -1;
      set_rate(p, -1.0e-6);
    end
    note("both clocks 1e-6 slow");
    wait_sample(drift_start + 17_000);
    lead_a = lead_a - 2 + 8;
    lead_b = lead_b - 2 + 8;
    expect_slot(0, 1, 1'b0, lead_a, 1, 1);
    expect_slot(1, 2, 1'b0, lead_b, 1, 1);
    for (int s = 0; s < 2; s++) begin
      check(board[s][0].repeats_flagged == 1 && board[s][1].repeats_flagged == 1 &&
            board[s][0].slips_flagged == 1 && board[s][1].slips_flagged == 1,
            $sformatf("fold %0d: one repeat flagged on each port (A %0d of %0d, B %0d of %0d)", s == 0 ? 4 : 3,
                      board[s][0].repeats_flagged, board[s][0].slips_flagged,
                      board[s][1].repeats_flagged, board[s][1].slips_flagged));
    end
    check_folds("common repeat at 1e-6");

    // Both clocks 1e-6 fast: both ports track back up, so B leads by 5/8
    drift_start = sample_at($time);
    for (int p = 0; p < 2; p++) begin
      expect_of[p].drift = 1;
      set_rate(p, 1.0e-6);
    end
    note("both clocks 1e-6 fast");
    wait_sample(drift_start + 14_000);
    for (int p = 0; p < 2; p++) begin
      expect_of[p].drift = 0;
      set_rate(p, 0.0);
    end
    lead_a += 2;
    lead_b += 2;
    expect_slot(0, 2, 1'b0, lead_a, 1, 1);
    expect_slot(1, 3, 1'b0, lead_b, 1, 1);
    check_folds("tracking back at 1e-6");

    // A comes back half a sample later: it chooses again against B and both drop a pair
    stop_clock(0, $time + 2_000_000, 40, lead_a, 1'b1, 0.9, missing, restart);
    restart_after_rephase(0, restart);
    expect_of[0].lead         = choose_with(reading(0.9, 0.0), lead_b) - 8;
    expect_of[0].lead_from    = restart;
    expect_of[0].lead_on      = 1'b1;
    expect_of[0].restart_slip = 1'b1;
    wait_sample(restart + 3 * FRAME + 40);
    lead_b -= 8;
    expect_state(0, 1'b1, 1'b0, 1'b1, 1'b1);
    expect_slot(0, reading(0.9, 0.0), 1'b1, expect_of[0].lead, 2, 2);
    expect_slot(1, 3, 1'b1, lead_b, 2, 1);
    for (int s = 0; s < 2; s++) begin
      check(board[s][1].slips_flagged == 2 && board[s][1].repeats_flagged == 1,
            $sformatf("fold %0d: port B flags the drop at A's restart (%0d slips, %0d repeats)", s == 0 ? 4 : 3,
                      board[s][1].slips_flagged, board[s][1].repeats_flagged));
    end
    check_folds("phase-changing stop of A");
  endtask

  // Run
  bit ready = 1'b0;

  for (genvar p = 0; p < 2; p++) begin : g_clock
    initial begin
      wait (ready);
      run_clock(p);
    end
  end

  initial begin
    int stray;

    power = 1'b1;
    data_clk = '0;
    rx_frame = '0;
    rx_d     = '0;
    for (int p = 0; p < 2; p++) begin
      history[p]   = new();
      expect_of[p] = new();
      expect_of[p].lose(0, 1'b0);
      clock_on[p]  = 1'b0;
      rate[p]      = 0.0;
      duty_ps[p]   = 0.0;
      anchor_ps[p] = 0.0;
      anchor_j[p]  = GRID_BASE;
      period_ps[p] = SAMPLE_PS;
      stop_from[p] = NEVER;
      stop_to[p]   = NEVER;
      rephase[p]   = 1'b0;
      edge_now[p]  = 0;
      fold_compared[p] = 0;
      fold_mismatch[p] = 0;
      tx_compared[p]   = 0;
      tx_mismatch[p]   = 0;
      for (int s = 0; s < 2; s++) board[s][p] = new(p, s == 0 ? 4 : 3, s);
    end
    ready = 1'b1;

    note($sformatf("sample port bench, receive latency %0d, transmit latency %0d, R %0d", PORT_RX_LATENCY,
                   PORT_TX_LATENCY, RX_DELAY));
    phase_cases();
    main_run();

    stray = env4.stray_valid + env3.stray_valid;
    check(stray == 0, $sformatf("receive valid high only in strobe cycles, both channels together (%0d stray)", stray));
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        check(board[s][p].valid_total > 20_000 && board[s][p].tx_total > 20_000,
              $sformatf("%s delivered %0d receive slots and sent %0d transmit port samples", board[s][p].name,
                        board[s][p].valid_total, board[s][p].tx_total));
      end
    end

    // Only the 150 ns stop of A returns before the port is held
    for (int s = 0; s < 2; s++) begin
      check(board[s][0].held_total == 1 && board[s][1].held_total == 0,
            $sformatf("fold %0d: port samples set before a stop left once on A (%0d) and never on B (%0d)",
                      s == 0 ? 4 : 3, board[s][0].held_total, board[s][1].held_total));
    end
    if (slot_errors_shown > 0) note($sformatf("%0d slot errors in all", slot_errors_shown));
    finish("sample_port");
  end

  // Bound the run
  initial begin
    #(64'd40_000_000_000);
    check(1'b0, "run ended by the time limit");
    finish("sample_port");
  end

endmodule
