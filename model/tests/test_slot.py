# Slot rule tests

import math

import numpy as np

from rrh_model import slot
from rrh_model.slot import (DOWN, FRAME_HZ, LEAD_UNIT, READY, RUN, SAMPLE_HZ, SAMPLE_NS, PortClock,
                            Simulation, SlotRule, choose_alone, choose_pair, choose_with, mask_of,
                            reading, readings, window_move)

JITTER = 0.1 / SAMPLE_NS
DUTY = 0.814 / SAMPLE_NS
ROUTE = 2.0 / SAMPLE_NS
SKEW_BOUND = (slot.SKEW_HOLD / LEAD_UNIT + 2 * (1 / 8 + DUTY + JITTER) + ROUTE)


def bound(clocks):
    """Skew bound for the clocks' own duty, jitter and crossing offsets."""
    a, b = clocks
    errors = sum(1 / 8 + abs(c.duty) + c.jitter + c.wander for c in clocks)
    return slot.SKEW_HOLD / LEAD_UNIT + errors + abs(a.offset - b.offset) + 1e-9


def slips_by_frame(outcome):
    frames = {}
    for frame, port, direction, kind in outcome.slips:
        frames.setdefault(frame, []).append((port, direction, kind))
    return frames


def reversals(outcome, port):
    directions = [d for f, p, d, k in outcome.slips if p == port]
    return sum(1 for a, b in zip(directions, directions[1:]) if a != b)


# Phase reading
def test_reading_cells():
    assert [reading(x) for x in (0.01, 0.25, 0.2501, 0.5, 0.5001, 0.75, 0.7501, 1.0, 0.0)] == [1, 1, 2, 2, 3, 3, 0, 0, 0]
    assert reading(0.26, DUTY) == 1 and reading(0.26, -DUTY) == 2
    phases = np.linspace(-3, 3, 2001)
    for duty in (0.0, DUTY, -DUTY):
        assert list(readings(phases, duty)) == [reading(x, duty) for x in phases]


def test_monitor_matches_reading():
    for phase in np.linspace(0.013, 0.987, 12):
        for duty in (0.0, DUTY, -DUTY):
            for offset in (0.0, ROUTE):
                times, index = slot.clock_edges(20e-6, phase, duty)
                _, positions, _, clean = slot.monitor(times, index, offset)
                assert set(positions[1:].tolist()) == {reading(phase + offset, duty)}
                assert clean.all()
    print("  monitor readings equal the cell rule at 12 phases, 3 duty cycles, 2 offsets")


def test_stop_on_the_clock_lattice_leaves_no_reading_trace():
    # a stop of whole samples hides from the readings, so loss must come from missing samples
    times, index = slot.clock_edges(2e-3, 0.3, 0.0, stops=[(0.5e-3, 1.5e-3)])
    _, _, _, clean = slot.monitor(times, index)
    assert clean.all()
    assert slot.first_missing_slot(0.5e-3, 0.3) == math.ceil(0.5e-3 * SAMPLE_HZ + 0.3 - 2)


def test_phase_step_breaks_spacing_and_window():
    # the clock comes back half a sample later: two-step reading change
    times_before, index_before = slot.clock_edges(10e-6, 0.3, 0.0)
    times_after, index_after = slot.clock_edges(20e-6, 0.3 - 0.5, 0.0, t_start=10e-6 + 1e-9)
    times = np.concatenate((times_before, times_after))
    index = np.concatenate((index_before, index_after))
    _, positions, _, clean = slot.monitor(times, index)
    assert not clean.all()
    masks = slot.windows(positions, clean)
    assert masks[0] == mask_of([reading(0.3)]) and masks[-1] == mask_of([reading(-0.2)])
    assert window_move(masks[-1], reading(0.3)) == slot.JUMP


# Slot choice
def test_choice_rules():
    assert [choose_alone(q) for q in range(4)] == [-1, 1, 3, -3]
    for other in range(-7, 8, 2):
        for q in range(4):
            lead = choose_with(q, other)
            assert (lead - (2 * q - 1)) % 8 == 0 and abs(lead - other) <= slot.SKEW_HOLD
    for qa in range(4):
        for qb in range(4):
            a, b = choose_pair(qa, qb)
            assert (a - (2 * qa - 1)) % 8 == 0 and (b - (2 * qb - 1)) % 8 == 0
            assert abs(a - b) <= slot.SKEW_HOLD and -8 <= a + b < 8


def test_window_moves():
    assert window_move(mask_of([2]), 2) == 0
    assert window_move(mask_of([2, 3]), 2) == 0
    assert window_move(mask_of([3]), 2) == 1
    assert window_move(mask_of([1]), 2) == -1
    assert window_move(mask_of([0]), 2) == slot.JUMP
    assert window_move(mask_of([1, 3]), 2) == slot.JUMP
    assert window_move(mask_of([0]), 3) == 1 and window_move(mask_of([3]), 0) == -1


def test_phases_across_one_sample():
    # at least eight phases across one sample, slot from the rule alone
    b = 0.61
    seen = set()
    for phase in np.arange(32) / 32 + 0.007:
        clocks = [PortClock(phase=phase, duty=DUTY, offset=ROUTE), PortClock(phase=b, duty=-DUTY)]
        outcome = Simulation(clocks, seed=7).run(0.002)
        a_port, b_port = outcome.leads[-1][1]
        true_a, true_b = outcome.leads[-1][2]
        q = reading(phase + ROUTE, DUTY)
        seen.add(q)
        assert (a_port - (2 * q - 1)) % 8 == 0
        assert abs(a_port - b_port) <= slot.SKEW_HOLD
        assert abs(true_a - true_b) <= bound(clocks)
        assert not outcome.slips
    assert seen == {0, 1, 2, 3}
    print("  32 phases: every reading seen, skew within bound")


# Case 1: common slip
def test_common_slip_interval_without_reversal():
    rate = 3e-10 * SAMPLE_HZ
    clocks = [PortClock(phase=0.2, rate=rate), PortClock(phase=-0.2, rate=rate)]
    outcome = Simulation(clocks, seed=3).run(1000)
    frames = slips_by_frame(outcome)
    assert all(sorted(p for p, _, _ in items) == [0, 1] for items in frames.values())
    assert all(d == "drop" and k == "common" for items in frames.values() for _, d, k in items)
    intervals = np.diff(sorted(frames)) / FRAME_HZ
    print(f"  {len(frames)} slips in 1000 s, intervals {intervals.min():.2f} to {intervals.max():.2f} s")
    assert len(frames) >= 8
    assert np.all(np.abs(intervals - 1 / rate) < 1.0)
    assert reversals(outcome, 0) == 0 and reversals(outcome, 1) == 0
    assert outcome.max_skew <= bound(clocks)
    assert outcome.max_sum < slot.SLIP_SUM


def test_walk_rule_reverses_every_frame():
    # slip both when either port has walked half a sample
    rate = 0.009 / FRAME_HZ
    leads = [0.2 + (0.5 - 0.2), -0.2 + (0.5 - 0.2)]
    directions = []
    for _ in range(100):
        leads = [x + rate for x in leads]
        walked = [x for x in leads if abs(x) >= 0.5]
        if walked:
            step = -1 if walked[0] > 0 else 1
            leads = [x + step for x in leads]
            directions.append(step)
    assert len(directions) >= 99
    assert sum(1 for a, b in zip(directions, directions[1:]) if a != b) >= 98


def test_repeat_on_slow_clocks_and_lone_port():
    rate = -1e-6 * SAMPLE_HZ
    clocks = [PortClock(phase=0.4, rate=rate, duty=DUTY)]
    outcome = Simulation(clocks, seed=11).run(0.5)
    directions = {d for _, _, d, _ in outcome.slips}
    assert directions == {"repeat"}
    expected = 0.5 * abs(rate)
    assert abs(len(outcome.slips) - expected) <= 1
    assert outcome.max_lead <= 7 / 8 + 1 / 8 + DUTY + JITTER + 1e-9


# Case 2: resets near a step edge
def test_port_reset_near_step_edge_keeps_slot():
    edge_phase = 0.5 - 0.05 / SAMPLE_NS
    resets = [(0.05 + 0.04 * k, 0.05 + 0.04 * k + 100e-6) for k in range(20)]
    clocks = [PortClock(phase=edge_phase, resets=resets), PortClock(phase=0.1)]
    outcome = Simulation(clocks, seed=5).run(1.0)
    actions = [a for f, p, a in outcome.actions if p == 0]
    assert actions.count("lost") == 20 and actions.count("kept") == 20
    assert actions.count("chose") == 1
    leads = {item[1][0] for item in outcome.leads if item[2][0] is not None}
    assert len(leads) == 1
    assert not outcome.slips

    # a half-sample reading with quarter-sample hysteresis moves the slot
    rng = np.random.default_rng(2)
    kept = math.floor(2 * (edge_phase + rng.uniform(-JITTER, JITTER)))
    changes = 0
    for _ in resets:
        now = math.floor(2 * (edge_phase + rng.uniform(-JITTER, JITTER)))
        if abs(now - kept) * 0.5 > 0.25:
            changes += 1
            kept = now
    print(f"  20 resets: the slot rule kept the slot every time, a half-sample reading moved it {changes} times")
    assert changes > 0


# Case 6 and clock loss
def _cycle_monitor_lost(stop, duration, fold, dsp_cycles=16):
    """Lost after 16 dsp cycles without a clock-alive edge."""
    period = 1 / (2 * SAMPLE_HZ)
    toggles = np.arange(0, 2e-6, period) + 0.37 * period
    toggles = toggles[(toggles < stop) | (toggles >= stop + duration)]
    dsp = 1 / (fold * SAMPLE_HZ)
    seen = (np.floor(toggles / dsp) + 2) * dsp
    return bool(np.any(np.round(np.diff(seen) / dsp) - 1 >= dsp_cycles))


def _grid_monitor_lost(stop, duration, fold, phase, samples=4):
    """A grid-timed monitor: lost after four grid samples without a synchronized edge."""
    period = 1 / (2 * SAMPLE_HZ)
    toggles = np.arange(0, 2e-6, period) + phase * period
    toggles = toggles[(toggles < stop) | (toggles >= stop + duration)]
    dsp = 1 / (fold * SAMPLE_HZ)
    seen_cycles = np.floor(toggles / dsp) + 2
    grid = np.unique(np.floor(seen_cycles / fold)).astype(int)
    return bool(np.any(np.diff(grid) - 1 >= samples))


def test_loss_decision_does_not_depend_on_fold():
    stop = 1.0e-6
    assert _cycle_monitor_lost(stop, 150e-9, 4) and not _cycle_monitor_lost(stop, 150e-9, 3)

    differ = 0
    for duration in np.arange(120e-9, 180e-9, 1e-9):
        for phase in np.arange(0.0, 1.0, 0.05):
            if _grid_monitor_lost(stop, duration, 4, phase) != _grid_monitor_lost(stop, duration, 3, phase):
                differ += 1
    print(f"  16-cycle monitor: 150 ns stop lost at fold 4 only, grid-timed monitor differs in {differ} cases")
    assert differ > 0

    # missing samples: a function of the port's own clock, no fold anywhere
    for shift in np.arange(0, 32e-9, 1e-9):
        for lead in (-0.9, -0.3, 0.2, 0.8):
            times, _ = slot.clock_edges(3e-6, lead, 0.0)
            first = slot.first_missing_slot(stop + shift, lead)
            starts = np.sort(times[::4])
            gone = starts[(starts >= stop + shift) & (starts < stop + shift + 150e-9)]
            assert len(gone) >= 4
            assert first == math.ceil((stop + shift) * SAMPLE_HZ + lead - 2)


def test_one_ms_stop_recovers_in_kept_slot():
    # each DATA_CLK stopped for 1 ms in mid-traffic
    rate = 3e-10 * SAMPLE_HZ
    for stopped in (0, 1):
        stops = [(0.2003, 0.2013, None)]
        clocks = [PortClock(phase=0.33, rate=rate, duty=DUTY),
                  PortClock(phase=0.71, rate=rate, duty=-DUTY, offset=ROUTE)]
        clocks[stopped].stops = stops
        outcome = Simulation(clocks, seed=9).run(0.4)
        actions = [(f, p, a) for f, p, a in outcome.actions if a != "chose" or f > 10]
        lost_frame = math.floor(0.2003 * FRAME_HZ)
        assert [a for _, p, a in actions if p == stopped] == ["lost", "kept"]
        assert not [a for _, p, a in actions if p != stopped]
        (port, first, last), = outcome.invalid
        assert port == stopped and first in (lost_frame - 1, lost_frame)
        assert last + 1 == slot.restart_frame(0.2013, clocks[stopped].phase + rate * 0.2013,
                                               clocks[stopped].offset)
        before = [item for item in outcome.leads if item[0] < first][-1]
        after = outcome.leads[-1]
        assert before[1] == after[1]
        assert abs(before[2][stopped] - after[2][stopped]) < 0.01
        assert not outcome.slips


def test_offset_of_one_ppm_slips_within_a_short_run():
    # 1e-6 offset: slips counted, flagged on both ports, skew unchanged
    rate = 1e-6 * SAMPLE_HZ
    clocks = [PortClock(phase=0.05, rate=rate, duty=DUTY, offset=ROUTE),
              PortClock(phase=0.93, rate=rate, duty=-DUTY)]
    outcome = Simulation(clocks, seed=4).run(2.0)
    frames = slips_by_frame(outcome)
    common = {f: items for f, items in frames.items() if items[0][2] == "common"}
    assert all(len(items) == 2 for items in common.values())
    assert abs(len(common) - 2.0 * rate) <= 2
    assert reversals(outcome, 0) == 0 and reversals(outcome, 1) == 0
    assert outcome.max_skew <= bound(clocks)
    skew_slips = [f for f, items in frames.items() if items[0][2] == "skew"]
    assert len(skew_slips) <= 1
    print(f"  {len(common)} common slips in 2 s at 1e-6, skew slips {len(skew_slips)}, "
          f"max skew {outcome.max_skew:.3f} sample, max lead {outcome.max_lead:.3f}")


def test_diverging_clocks_keep_skew_bound():
    base = 1e-6 * SAMPLE_HZ
    for difference in (2e-8, -3e-8):
        clocks = [PortClock(phase=0.3, rate=base + difference * SAMPLE_HZ, duty=DUTY),
                  PortClock(phase=0.6, rate=base, duty=-DUTY, offset=ROUTE)]
        outcome = Simulation(clocks, seed=12).run(3.0)
        skew = [f for f, p, d, k in outcome.slips if k == "skew"]
        expected = abs(difference) * SAMPLE_HZ * 3.0
        assert abs(len(skew) - expected) <= 2
        assert outcome.max_skew <= bound(clocks)
        assert outcome.max_sum < slot.SLIP_SUM


def test_adversarial_flicker_never_reverses():
    rate = 1e-6 * SAMPLE_HZ
    for seed in range(3):
        clocks = [PortClock(phase=0.1 + 0.25 * seed, rate=rate, duty=DUTY, wander=1.0 / SAMPLE_NS),
                  PortClock(phase=0.47, rate=rate, duty=-DUTY, wander=1.0 / SAMPLE_NS, offset=ROUTE)]
        outcome = Simulation(clocks, seed=seed, mode="adversarial").run(0.15)
        common = [(f, d) for f, p, d, k in outcome.slips if k == "common" and p == 0]
        assert all(d == "drop" for _, d in common)
        skew = [d for f, p, d, k in outcome.slips if k == "skew"]
        assert len(skew) <= 1
        assert outcome.max_skew <= bound(clocks)


# Resets of every kind
def test_resets_of_every_kind():
    rate = 1e-6 * SAMPLE_HZ
    clocks = [PortClock(phase=0.42, rate=rate, duty=DUTY, start=0.0,
                        resets=[(0.10, 0.1001)],
                        stops=[(0.20, 0.201, None), (0.30, 0.36, None)]),
              PortClock(phase=0.12, rate=rate, duty=-DUTY, start=0.004, offset=ROUTE,
                        resets=[(0.15, 0.1502)],
                        stops=[(0.25, 0.2502, 0.12 + rate * 0.2502 + 0.5), (0.45, 0.4501, None)])]
    outcome = Simulation(clocks, seed=21).run(0.6)
    by_port = [[a for f, p, a in outcome.actions if p == k] for k in (0, 1)]
    print(f"  port A {by_port[0]}")
    print(f"  port B {by_port[1]}")

    # power-up: A alone, then B against A
    assert by_port[0][0] == "chose" and by_port[1][0] == "chose"
    assert by_port[0][1:] == ["lost", "kept", "lost", "kept", "lost", "kept"]
    assert by_port[1][1:] == ["lost", "kept", "lost", "chose", "lost", "kept"]

    # a 60 ms stop of A spans common slips, which move its kept slot and count
    frames = slips_by_frame(outcome)
    during = [f for f in frames if 0.30 * FRAME_HZ < f < 0.36 * FRAME_HZ]
    assert during and all([p for p, _, _ in frames[f]] == [1] for f in during)
    assert outcome.max_skew <= bound(clocks)
    assert reversals(outcome, 0) == 0 and reversals(outcome, 1) == 0


def test_restart_against_partner_keeps_skew():
    rule = SlotRule()
    rule.frame([(READY, mask_of([2])), (READY, mask_of([0]))])
    a, b = rule.ports
    assert (a.lead, b.lead) == (3, -1)

    # B's phase moved one step for real while it was down, past the skew limit: B re-chooses
    rule.frame([(RUN, mask_of([2])), (DOWN, 0)])
    result = rule.frame([(RUN, mask_of([2])), (READY, mask_of([3]))])
    assert result[1].action == "chose" and (a.lead, b.lead) == (3, 5)
    assert not result[0].slip and not result[1].slip

    # one step within the limit keeps the slot
    rule.frame([(RUN, mask_of([2])), (DOWN, 0)])
    result = rule.frame([(RUN, mask_of([2])), (READY, mask_of([0]))])
    assert result[1].action == "kept" and (a.lead, b.lead) == (3, 7)


# Transmit side one frame behind
def test_transmit_takes_slip_and_restart_one_frame_late():
    rule = SlotRule()
    result = rule.frame([(READY, mask_of([2])), (READY, mask_of([0]))])
    assert all(r.running and not r.tx_running for r in result)
    result = rule.frame([(RUN, mask_of([2])), (RUN, mask_of([0]))])
    assert all(r.tx_running for r in result)
    a, b = rule.ports

    # walk both ports up one step a frame until the midpoint calls for a drop
    for qa, qb in ((3, 1), (0, 2)):
        result = rule.frame([(RUN, mask_of([qa])), (RUN, mask_of([qb]))])
        assert not any(r.slip or r.tx_slip for r in result)
    result = rule.frame([(RUN, mask_of([1])), (RUN, mask_of([3]))])
    assert (a.lead, b.lead) == (1, -3)
    assert all(r.slip and r.kind == "common" and not r.repeat and not r.tx_slip for r in result)
    assert (a.tx_lead, b.tx_lead) == (9, 5)
    assert a.tx_lead - b.tx_lead == a.lead - b.lead

    # the next boundary carries the transmit drop, with no uplink flag
    result = rule.frame([(RUN, mask_of([1])), (RUN, mask_of([3]))])
    assert all(r.tx_slip and not r.tx_repeat and not r.slip for r in result)
    assert (a.tx_lead, b.tx_lead) == (a.lead, b.lead)

    # a port restarts its transmit side one boundary after its receive side
    rule.frame([(DOWN, 0), (RUN, mask_of([3]))])
    result = rule.frame([(READY, mask_of([1])), (RUN, mask_of([3]))])
    assert result[0].action == "kept" and result[0].running and not result[0].tx_running
    result = rule.frame([(RUN, mask_of([1])), (RUN, mask_of([3]))])
    assert result[0].tx_running and result[1].tx_running
    print(f"  drop at leads {a.lead + 8} and {b.lead + 8}: transmit one frame late, skew unchanged")


def test_transmit_slips_follow_receive_in_runs():
    rate = 1e-6 * SAMPLE_HZ
    runs = [("1e-6", [PortClock(phase=0.05, rate=rate, duty=DUTY, offset=ROUTE),
                      PortClock(phase=0.93, rate=rate, duty=-DUTY)]),
            ("2e-8 apart", [PortClock(phase=0.3, rate=rate + 2e-8 * SAMPLE_HZ, duty=DUTY),
                            PortClock(phase=0.6, rate=rate, duty=-DUTY, offset=ROUTE)])]
    for name, clocks in runs:
        outcome = Simulation(clocks, seed=4).run(2.0)
        later = [(f + 1, p, d) for f, p, d, _ in outcome.slips]
        assert outcome.tx_slips == later
        assert outcome.max_tx_skew <= bound(clocks)
        kinds = {k for _, _, _, k in outcome.slips}
        if kinds == {"common"}:
            assert abs(outcome.max_tx_skew - outcome.max_skew) < 1e-9
        print(f"  {name}: {len(outcome.tx_slips)} transmit slips one frame after the receive ones, "
              f"skew {outcome.max_skew:.3f} receive, {outcome.max_tx_skew:.3f} transmit")


def test_partner_disturbed_only_at_extreme_lead():
    # a fresh choice needs a common slip only when the partner's lead is 5/8 sample or more
    for partner in range(-7, 8, 2):
        for q in range(4):
            lead = choose_with(q, partner)
            needs_slip = abs(lead + partner) >= slot.SLIP_SUM
            if needs_slip:
                assert abs(partner) >= 5


def test_slot_rule_inputs():
    rule = SlotRule()
    out = rule.frame([(DOWN, 0), (DOWN, 0)])
    assert not out[0].running and not out[1].running
    out = rule.frame([(READY, mask_of([0, 1])), (DOWN, 0)])
    assert out[0].action == "chose" and rule.ports[0].step == 1 and rule.ports[0].lead == 1
    out = rule.frame([(DOWN, 0), (DOWN, 0)])
    assert out[0].action == "down" and not out[0].running
    out = rule.frame([(READY, mask_of([0, 2])), (DOWN, 0)])
    assert out[0].action == "unusable" and not out[0].running
    out = rule.frame([(READY, mask_of([1])), (DOWN, 0)])
    assert out[0].action == "kept" and out[0].running


def test_vectors_current():
    import gen_time
    import tempfile
    import filecmp
    import pathlib
    root = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        gen_time.write_slot(pathlib.Path(scratch))
        for name in sorted(p.name for p in pathlib.Path(scratch).iterdir()):
            assert filecmp.cmp(pathlib.Path(scratch) / name, root / "slot" / name, shallow=False), name
