# Place and route, grade8-diag-bands

The whole image was synthesized once and placed and routed on 3 seeds side by side on 2026-12-21, from commit 56a1cf08f5f8. The committed seed is 1.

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
| 1 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build10/diag/seed1.log REPORT=/var/cache/oriole-rrh/pnr-build10/diag/seed1.report.json SDF=/var/cache/oriole-rrh/pnr-build10/diag/seed1.sdf` |
| 2 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build10/diag/seed2.log REPORT=/var/cache/oriole-rrh/pnr-build10/diag/seed2.report.json SDF=/var/cache/oriole-rrh/pnr-build10/diag/seed2.sdf` |
| 3 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/pnr-build10/diag/seed3.log REPORT=/var/cache/oriole-rrh/pnr-build10/diag/seed3.report.json SDF=/var/cache/oriole-rrh/pnr-build10/diag/seed3.sdf` |

## Clock crossings

Seed 1 against the crossing table of the specification at grade 8: FAIL, with 2 failures. Rerun with `make crossings REPORT=/var/cache/oriole-rrh/pnr-build10/diag/seed1.report.json GRADE=8`.

Failures:

- cannot read the timing report /var/cache/oriole-rrh/pnr-build10/diag/seed1.report.json: No such file or directory
- cannot read the routed netlist /var/cache/oriole-rrh/pnr-build10/diag/seed1.json: No such file or directory

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

This run tries the banded floorplan of commit 56a1cf0: each channel's multipliers and block RAM in a band 24 rows high around one multiplier row, instead of a strip of the full height, the trx flip-flops beside their banks, and the transmit chain fed the jitter buffer's held valid. It is also the first full-size run with the SDRAM controller and snapshot engine.

The placer's estimates improved where the bands were aimed. dsp rose to 85.8, 81.6 and 85.0 MHz (74.8 and 60.9 MHz estimated on seeds 1 and 2 of c02e3b8), and trx_b, which the trx regions were aimed at, rose to 89.4, 81.0 and 87.1 MHz against 61.44 MHz. But router2 diverged on all three seeds: after 41 to 48 iterations the overused wires stood at 9,202 to 10,616 and were growing, so all three were stopped, and there are no routed figures. The bands pack each channel's logic into about 1,600 tiles against the 3,600 of a strip, which is more than its local routing can carry at this fill.

The estimates also show two new misses: sdram at 70.8 to 89.6 MHz against 100 MHz and eth_tx at 111.3 to 118.9 MHz, both on paths of the new snapshot engine and read-out that this run could not report. The SDRAM I/O cells are spread along the whole top edge (columns 4 to 119).

The next run goes back to the full-height strips, which routed on every seed of c02e3b8, and keeps the trx regions and the held valid.
