# Hold check

The hold check reads what nextpnr-ecp5 reports after routing and fails on any hold violation. Because nextpnr takes the delay of the global clock network as zero, you can also give it the SDF file of the same run, and it then traces every clock back to its source through the fabric and checks hold again from the SDF delays.

## Running it

```
make hold LOG=<seedN.log> [REPORT=<seedN.report.json>] [SDF=<seedN.sdf>]
```

The check (scripts/check_hold.py) fails when any of these holds:

- The log cannot be read, or it has no timing report after the last `Routing complete.` line, as after `--pack-only`, a crash or a stopped router.
- The log has a `Hold/min time violations` line or an `ERROR:` or `Warning:` line for one violation. `--timing-allow-fail` turns the errors into warnings and the exit code into 0, and the check still fails.
- The JSON report, when given, cannot be read or has no fmax figures.
- The SDF check, when given, finds a negative hold slack, or finds no launch and capture on a common clock at all.

The project's place-and-route options write no SDF file yet. You can write one for a routed seed without routing it again:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --json seedN.json \
  --no-pack --no-place --no-route --sdf seedN.sdf -l sdf.log
```

## What nextpnr checks

The statements below come from the YosysHQ/nextpnr sources (commit a0356aa of common/kernel/timing.cc, the newest in the index that was searched, not confirmed to be the 0.11.1 tag). The installed 0.11.1 prints the same messages and behaves the same way in the test design below.

| Item | nextpnr-ecp5 0.11.1 | Source |
|---|---|---|
| When hold is analysed | In the timing analysis after routing. router2 ends with a router1 legality pass, and its analysis prints critical paths, so no option or `--verbose` is needed | `timing_analysis()` in common/kernel/timing.cc, `router1()` in common/route/router1.cc |
| What is printed | The count line and up to 10 paths, and only when there is a violation. The JSON report has no hold figures | `log_crit_paths()` in common/kernel/timing_log.cc, `writeJsonReport()` in common/kernel/report.cc |
| Which paths | Every path within one clock domain, and paths between clocks that nextpnr finds related through one common driver. Paths from asynchronous starts and between unrelated clocks, such as two PLL outputs, are not checked | `get_min_delay_violations()`, `identify_related_domains()` |
| Cell delays | Least clock-to-output and logic delays of the speed grade, and the greatest hold time | `walk_forward()`, `walk_backward()`, ecp5/arch.cc |
| Routing delays | The greatest pip and wire delays, for hold as for setup, although ecp5/arch.h has least values too | `get_route_delays()`, `Context::getNetinfoRouteDelay()` in common/kernel/context.cc |
| Clock skew | The routing delay to each register's clock pin, which is 0 for every net on the global network | `with_clock_skew`, `Context::getNetinfoRouteDelay()` |
| Related clocks | The sum of the cell delays between the two clock nets, added to the hold slack, so a later capture clock raises the slack. Routing between the clock nets is left out | `identify_related_domains()`, `get_min_delay_violations()` |

On this image every clock is on the global network, and no two clocks are related, so nextpnr checks hold only within each clock, with no skew at all. The routed logs of the anchored run (936b4eb, seed 1) and of the diagnostic run of 0d1ea06 (seed 2) pass the check. The SDF check of the anchored seed 1 compares 166,951 of its 171,157 hold checks and finds a least slack of 0.358 ns, at the write address of a LUT RAM in the transmit chain on the dsp clock. That slack must cover the skew of the global network, which neither nextpnr nor its SDF file gives.

## Test design

tb/hold/hold_skew.sv has a launch shift register on `clk` and a capture shift register on `capture_clk`, next to each other. With `PLANT` set, `capture_clk` is `clk` passed through a LUT that tb/hold/place.py places in the far corner of the die, about 8 ns of clock delay away. Run it with:

```
make hold-demo
```

tb/hold/run.sh routes four cases with the device options of flow/nextpnr.mk and checks each result:

| Case | Clocks | Expected | check_hold |
|---|---|---|---|
| planted | fabric (`--no-promote-globals`) | fail | log: 1 violation, slack -5.15 ns |
| planted_global | global | pass on the log | log: no violation |
| planted_global with SDF | global | fail | SDF: slack -7.761 ns at `capture_TRELLIS_FF_Q_1.M` |
| clean (`PLANT` 0) with SDF | global | pass | SDF: least slack 0.359 ns |
| packed (`--pack-only`) | | fail | no timing after routing |
| missing log | | fail | cannot read the log |

The planted_global log passes although its capture clock is as late as in the planted case, because nextpnr counts only the LUT's 0.18 ns between the two clocks. The clean design is routed on the global network only, because on fabric clocks its own shift registers miss hold by a few picoseconds.

## Limits

- The SDF check takes the greatest delays on both clock paths, as nextpnr does, and the least on data paths. It compares only registers whose clocks share a source and an edge, so it does not check crossings between clocks or half-cycle paths.
- A clock made by a register, such as a divided clock, has no source in the SDF check, and its registers are left unchecked.
- Neither check covers the pins. The I/O timing closes by the calculation in the specification.
