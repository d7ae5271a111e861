# Place and route, grade8-release

The whole image was synthesized once and placed and routed on 4 seeds side by side on 2026-12-22, from commit 270d1f394644. The committed seed is 1.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | stopped in routing | no report | not packed |
| 2 | 1 (timing) | missed | packed by hand, 2,178,069 bytes |
| 3 | stopped in routing | no report | not packed |
| 4 | stopped in routing | no report | not packed |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| a_data_clk$TRELLIS_IO_IN | 61.44 | none | 84.29 pass | none | none |
| b_data_clk$TRELLIS_IO_IN | 61.44 | none | 79.35 pass | none | none |
| dsp_clk | 122.90 | none | 84.98 FAIL | none | none |
| eth0_rxc$TRELLIS_IO_IN | 125.00 | none | 140.27 pass | none | none |
| eth1_rxc$TRELLIS_IO_IN | 125.00 | none | 137.25 pass | none | none |
| eth_tx_clk | 125.00 | none | 122.04 FAIL | none | none |
| sdram_clk_int | 100.00 | none | 120.21 pass | none | none |
| tcxo_clk$TRELLIS_IO_IN | 40.00 | none | 64.44 pass | none | none |

Hold is checked per seed in section Hold. nextpnr does not time the pins, and the I/O budgets are calculated in the specification.

## Utilisation

Seed 1:

| Resource | Used | Device | Fill |
|---|---|---|---|

Multipliers per half (seed 2):

| Half | MULT18X18D used | Sites |
|---|---|---|
| Left (X up to 67) | 44 | 84 |
| Right (X from 68) | 44 | 72 |

The centre is taken from the Trellis tile grid of the LFE5U-85F. The centre clock mux tiles sit on columns 67 and 68. A multiplier counts as left when the X of its bel is 67 or less. Sites count 4 multipliers for every DSP block, each block starting at a MIB_DSP0 tile.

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
| 1 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.log REPORT=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.report.json SDF=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.sdf` |
| 2 | pass, run by hand after the run (the record counted only a nextpnr exit of 0 as routed) | 0.359 | `make hold LOG=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed2.log REPORT=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed2.report.json SDF=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed2.sdf` |
| 3 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed3.log REPORT=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed3.report.json SDF=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed3.sdf` |
| 4 | not checked, nextpnr did not finish | | `make hold LOG=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed4.log REPORT=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed4.report.json SDF=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed4.sdf` |

## Clock crossings

Seed 1 against the crossing table of the specification at grade 8: FAIL, with 2 failures. Rerun with `make crossings REPORT=/var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.report.json GRADE=8`.

Failures:

- cannot read the timing report /var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.report.json: No such file or directory
- cannot read the routed netlist /var/cache/oriole-rrh/rel-pnr-build/pnr/seed1.json: No such file or directory

## Placement

![Placement of seed 2](placement.png)

Each tile is coloured by the top-level instance that owns most of its cells. The dark line marks the centre of the device. I/O cells are left out.

| Instance | Colour | Cells |
|---|---|---|
| g_channel[0] | #1f77b4 | 20162 |
| g_channel[3] | #ff7f0e | 20047 |
| g_channel[2] | #2ca02c | 20046 |
| g_channel[1] | #d62728 | 20037 |
| g_fh[0] | #9467bd | 7712 |
| g_fh[1] | #8c564b | 5947 |
| (top level) | #e377c2 | 5626 |
| u_timebase | #7f7f7f | 4292 |
| u_dsp_regs | #bcbd22 | 4027 |
| u_snapshot | #17becf | 3442 |
| g_port[1] | #393b79 | 1934 |
| g_port[0] | #ad494a | 1877 |
| u_control | #637939 | 1598 |
| u_port_pair | #8c6d31 | 1375 |
| u_bridge_sdram | #7b4173 | 960 |
| u_resets | #5254a3 | 776 |

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

This is the release run of commit 270d1f3, made from a clean checkout with `make pnr` on four seeds and no allow-fail option. It is the first full-size run with the SDRAM controller, the snapshot engine, the self-releasing reset bits, the rising-edge trx capture and the per-FIFO reset copies, on the strip floorplan with the trx regions. Seed 2 routed. router2 diverged on seeds 1, 3 and 4: after 57, 297 and 216 iterations they had 4,821, 733 and 5,843 overused wires and were growing again, so they were stopped and have no figures. The image packs to 68,444 TRELLIS_COMB (81.8 %) and 51,850 flip-flops.

On seed 2, seven of the eight clocks are met or nearly met: trx_a 84.3 and trx_b 79.4 MHz against 61.44 (both missed on every seed of c02e3b8's run), sdram 120.2 against 100, both eth_rx above 137, ctl 64.4 against 40, and eth_tx 122.0 against 125. dsp reaches 85.0 MHz against 122.88. Its worst path is a single net of 11.20 ns from fronthaul port 0's jitter buffer read stamp (next_stamp, at column 74) to a block RAM address of port 1 at column 98: synthesis merged the two ports' identical read-stamp registers into one, so one register feeds both sides of the die. Keeping a copy per port, as the per-channel grid copies do, removes that path. The worst eth_tx path (8.19 ns) runs from the MAC's gap-frame length pop through the snapshot buffer's ready into the read-out FIFO's skid register in the snapshot engine, a combinational handshake across two units that a registered ready would cut.

Hold and crossings were checked by hand on seed 2, because the record treats a seed that exits with a timing failure as unrouted. `make hold` with its SDF passes, with a worst SDF hold slack of 0.359 ns on the dsp clock. The routed crossing check passes on every crossing against the specification of the commit that carries this record (158 cells, 0 failures), including both power-on reset handshakes that failed in every earlier run. Against the specification as committed in 270d1f3 it reports the two snapshot synchronizers (u_snapshot.u_memory_ready and u_snapshot.u_capture_alive) as missing from the crossing table, whose rows were committed with the documents after that commit. ecppack packed seed 2 by hand (2,178,069 bytes).

Not checked: seeds 1, 3 and 4, which did not route, and the pins, which nextpnr does not time.
