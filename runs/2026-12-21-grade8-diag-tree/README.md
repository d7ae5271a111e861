# Place and route, grade8-diag-tree

The whole image was synthesized once and placed and routed on 2 seeds side by side on 2026-12-21, from commit 192f4d73f209. The committed seed is 1.

This is a diagnostic run. nextpnr ran with --timing-allow-fail, so a finished run does not mean that timing closed. Each clock is judged from its fmax against its constraint below.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --timing-allow-fail --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | stopped in routing | no report | not packed |
| 2 | stopped in routing | no report | not packed |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 |
|---|---|---|---|

Hold time is not reported by this nextpnr-ecp5 version, so hold is unchecked here. nextpnr does not time the pins either. The I/O budgets are calculated in the specification.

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
| sdram_clk_int | 2 |
| eth1_rxc$TRELLIS_IO_IN | 3 |
| eth0_rxc$TRELLIS_IO_IN | 4 |
| eth_tx_clk | 5 |
| tcxo_clk$TRELLIS_IO_IN | 6 |
| dsp_clk | 7 |

Promoted to the global network: `dsp_clk`, `tcxo_clk$TRELLIS_IO_IN`, `eth_tx_clk`, `eth0_rxc$TRELLIS_IO_IN`, `eth1_rxc$TRELLIS_IO_IN`, `sdram_clk_int`, `a_data_clk$TRELLIS_IO_IN`, `b_data_clk$TRELLIS_IO_IN`.

Every promoted clock has a global route.

## Worst paths

Seed 1:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|

## Clock crossings

Seed 1 against the crossing table of the specification at grade 8: FAIL, with 2 failures. Rerun with `make crossings REPORT=/var/cache/oriole-rrh/pnr-build8/diag/seed1.report.json GRADE=8`.

Failures:

- cannot read the timing report /var/cache/oriole-rrh/pnr-build8/diag/seed1.report.json: No such file or directory
- cannot read the routed netlist /var/cache/oriole-rrh/pnr-build8/diag/seed1.json: No such file or directory

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

This run checks the pipelined register bus and the per-channel reset copies (commit 192f4d7). Both seeds placed, and router2 then diverged on both: seed 1 had 8,347 overused wires after 55 iterations and seed 2 had 5,955 after 76, each growing again after a low near 2,800. Both were stopped, so there are no routed figures, no crossing check and no bitstream.

The placer's own estimates were dsp 79.0 and 66.7 MHz, eth_tx 111.8 and 103.9 MHz, trx_b 58.5 MHz on seed 1 and trx_a 59.8 MHz on seed 2. The two extra request registers and the second slice per slave add about 1,400 flip-flops (58,037 against 56,659 at 936b4eb) at an unchanged 81 % LUT fill (68,370 TRELLIS_COMB), so the run gained nothing where the congestion is. The area work on the chains and the CFR comes next, and the register tree stays because it removes the die-crossing register paths that the earlier records name.

Not checked: routed timing, crossings, hold and the pins.
