# Place and route, grade8-diag-stamp

The whole image was synthesized once and placed and routed on 3 seeds side by side on 2026-12-22, from commit 6b21eb78ed6d. The committed seed is 1.

This is a diagnostic run. nextpnr ran with --timing-allow-fail, so a finished run does not mean that timing closed. Each clock is judged from its fmax against its constraint below.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --timing-allow-fail --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | stopped in routing | no report | not packed |
| 2 | stopped in routing | no report | not packed |
| 3 | stopped in routing | no report | not packed |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|

Hold is checked per seed in section Hold. nextpnr does not time the pins, and the I/O budgets are calculated in the specification.

## Utilisation

Seed 1:

| Resource | Used | Device | Fill |
|---|---|---|---|

## Global clocks

Seed 1:

| Net | Global |
|---|---|
| b_data_clk$TRELLIS_IO_IN | 0 |
| a_data_clk$TRELLIS_IO_IN | 1 |
| eth1_rxc$TRELLIS_IO_IN | 2 |
| eth0_rxc$TRELLIS_IO_IN | 3 |
| sdram_clk_int | 4 |
| eth_tx_clk | 5 |
| tcxo_clk$TRELLIS_IO_IN | 6 |
| dsp_clk | 7 |

Promoted to the global network: `dsp_clk`, `tcxo_clk$TRELLIS_IO_IN`, `eth_tx_clk`, `sdram_clk_int`, `eth0_rxc$TRELLIS_IO_IN`, `eth1_rxc$TRELLIS_IO_IN`, `a_data_clk$TRELLIS_IO_IN`, `b_data_clk$TRELLIS_IO_IN`.

Every promoted clock has a global route.

## Worst paths

Seed 1:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|

## Hold

nextpnr-ecp5 prints hold violations after routing but counts no routing delay on a global clock, so each finished seed is also checked from its SDF file, with every clock path traced through the fabric (scripts/check_hold.py). The skew of the global network itself is in neither.

| Seed | Result | Worst SDF hold slack (ns) | Rerun |
|---|---|---|---|
| 1 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build11/diag/seed1.log REPORT=/var/cache/oriole-rrh/pnr-build11/diag/seed1.report.json SDF=/var/cache/oriole-rrh/pnr-build11/diag/seed1.sdf` |
| 2 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build11/diag/seed2.log REPORT=/var/cache/oriole-rrh/pnr-build11/diag/seed2.report.json SDF=/var/cache/oriole-rrh/pnr-build11/diag/seed2.sdf` |
| 3 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build11/diag/seed3.log REPORT=/var/cache/oriole-rrh/pnr-build11/diag/seed3.report.json SDF=/var/cache/oriole-rrh/pnr-build11/diag/seed3.sdf` |

## Clock crossings

Seed 1 against the crossing table of the specification at grade 8: FAIL, with 2 failures. Rerun with `make crossings REPORT=/var/cache/oriole-rrh/pnr-build11/diag/seed1.report.json GRADE=8`.

Failures:

- cannot read the timing report /var/cache/oriole-rrh/pnr-build11/diag/seed1.report.json: No such file or directory
- cannot read the routed netlist /var/cache/oriole-rrh/pnr-build11/diag/seed1.json: No such file or directory

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

This run checks the one fix taken from the release run's worst dsp path (commit 6b21eb7): the jitter buffer's read-stamp registers, which synthesis had merged across the two fronthaul ports, are kept per port. The placer's dsp estimates were 83.2, 81.5 and 83.5 MHz, against 71.0, 75.7, 86.8 and 68.4 MHz for the four seeds of the release run, and its eth_tx estimates 99.0, 96.7 and 117.5 MHz. router2 then diverged on all three seeds: after 68, 72 and 108 iterations the overused wires stood at 4,399, 6,615 and 4,634 and were growing again, so the seeds were stopped and there are no routed figures.

The image is at 81.8 % LUT fill in the release run, and at that fill router2 converged on only 4 of the last 15 seeds, so a routed figure for this fix needs more seeds or a smaller image. The fix stays, because it removes a register that fed both sides of the die.

Not checked: routed timing, hold, crossings and the pins.
