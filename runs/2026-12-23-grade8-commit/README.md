# Place and route, grade8-commit

The whole image was synthesized once and placed and routed on 11 seeds side by side on 2026-12-23, from commit 067b54af4420. The committed seed is 1.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | 241 | no report | not packed |
| 2 | 241 | no report | not packed |
| 3 | 241 | no report | not packed |
| 4 | 241 | no report | not packed |
| 5 | 241 | no report | not packed |
| 6 | 241 | no report | not packed |
| 7 | 241 | no report | not packed |
| 8 | 241 | no report | not packed |
| 9 | 241 | no report | not packed |
| 10 | 1 | missed | not packed |
| 11 | 241 | no report | not packed |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Seed 10 | Seed 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a_data_clk$TRELLIS_IO_IN | 61.44 | none | none | none | none | none | none | none | none | none | 84.20 pass | none |
| b_data_clk$TRELLIS_IO_IN | 61.44 | none | none | none | none | none | none | none | none | none | 77.25 pass | none |
| dsp_clk | 122.90 | none | none | none | none | none | none | none | none | none | 73.96 FAIL | none |
| eth0_rxc$TRELLIS_IO_IN | 125.00 | none | none | none | none | none | none | none | none | none | 137.82 pass | none |
| eth1_rxc$TRELLIS_IO_IN | 125.00 | none | none | none | none | none | none | none | none | none | 109.66 FAIL | none |
| eth_tx_clk | 125.00 | none | none | none | none | none | none | none | none | none | 110.02 FAIL | none |
| sdram_clk_int | 100.00 | none | none | none | none | none | none | none | none | none | 138.27 pass | none |
| tcxo_clk$TRELLIS_IO_IN | 40.00 | none | none | none | none | none | none | none | none | none | 73.13 pass | none |

Hold is checked per seed in section Hold. nextpnr does not time the pins, and the I/O budgets are calculated in the specification.

## Utilisation

Seed 1 wrote no report. The figures below are from seed 10, the one seed that routed.

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 69502 | 83640 | 83.1% |
| FF | 52576 | 83640 | 62.9% |
| LUT RAM (RAMW) | 779 | 10455 | 7.5% |
| EBR | 108 | 208 | 51.9% |
| MULT18X18D | 88 | 156 | 56.4% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 3 | 4 | 75.0% |
| Global buffers (DCCA) | 8 | 56 | 14.3% |
| I/O | 174 | 365 | 47.7% |

Multipliers per half (seed 10):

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

Seed 10:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 13.68 | posedge tcxo_clk$TRELLIS_IO_IN | posedge tcxo_clk$TRELLIS_IO_IN | `u_timebase.pps_phase_TRELLIS_FF_Q_25` | `u_timebase.u_loop.integral_next_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_A0_TRELLIS_FF_Q` | 15 |
| 13.52 | posedge dsp_clk | posedge dsp_clk | `u_timebase.u_grid.even_TRELLIS_FF_Q` | `g_fh[1].u_fh.u_jitter_buffer.g_pair[4].g_half[1].u_ram.u_ram` | 3 |
| 12.95 | posedge b_data_clk$TRELLIS_IO_IN | posedge b_data_clk$TRELLIS_IO_IN | `g_port[1].u_port.u_trx.first_index_TRELLIS_FF_Q_4` | `g_port[1].u_port.u_trx.window_acc_step_LUT4_Z_3_A_LUT4_C_Z_TRELLIS_FF_Q` | 17 |
| 11.88 | posedge a_data_clk$TRELLIS_IO_IN | posedge a_data_clk$TRELLIS_IO_IN | `g_port[0].u_port.u_rx_fifo.write_valid_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_D_CCU2C_S1_B0_TRELLIS_FF_Q` | `g_port[0].u_port.u_trx.jumping_TRELLIS_FF_DI` | 14 |
| 9.12 | posedge eth1_rxc$TRELLIS_IO_IN | posedge eth1_rxc$TRELLIS_IO_IN | `g_fh[1].u_fh.u_deframer.write_stamp_TRELLIS_FF_Q_9` | `g_fh[1].u_fh.u_jitter_buffer.write_address_TRELLIS_FF_Q_150` | 0 |
| 9.09 | posedge eth_tx_clk | posedge eth_tx_clk | `g_fh[0].u_fh.g_gap_frames.u_response_fifo.g_block.skid.0.2_DO_1_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z_LUT4_Z_B_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE` | `g_fh[0].u_fh.g_gap_frames.u_snapshot.ram_write_data_TRELLIS_FF_Q_3` | 7 |

## Hold

nextpnr-ecp5 prints hold violations after routing but counts no routing delay on a global clock, so each routed seed is also checked from its SDF file, with every clock path traced through the fabric (scripts/check_hold.py). The skew of the global network itself is in neither.

| Seed | Result | Worst SDF hold slack (ns) | Rerun |
|---|---|---|---|
| 1 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed1.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed1.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed1.sdf` |
| 2 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed2.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed2.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed2.sdf` |
| 3 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed3.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed3.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed3.sdf` |
| 4 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed4.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed4.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed4.sdf` |
| 5 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed5.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed5.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed5.sdf` |
| 6 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed6.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed6.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed6.sdf` |
| 7 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed7.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed7.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed7.sdf` |
| 8 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed8.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed8.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed8.sdf` |
| 9 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed9.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed9.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed9.sdf` |
| 10 | pass | 0.317 | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed10.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed10.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed10.sdf` |
| 11 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed11.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed11.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed11.sdf` |

## Clock crossings

The record checks the committed seed, which did not route, so its check failed for want of a report and a routed netlist. The check was then run by hand on seed 10, from the same build folder:

| Seed | Command | Result |
|---|---|---|
| 10 | `make crossings REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed10.report.json GRADE=8` | 159 cells checked, 0 failed, PASS |

The control request FIFO's reset handshake, which failed its bound on two seeds of runs/2026-12-22-grade8-discard, meets it here. The uplink payload FIFO crossings, whose dsp side this commit changes, pass with the pointer launched from the published Gray register (delay in ns against 8.00 ns):

| From | To | Crossing | Delay |
|---|---|---|---|
| dsp | eth_tx | async FIFO g_fh[0].u_fh.u_payload_fifo.g_commit (pointer, 11 pins) | 1.98 |
| dsp | eth_tx | async FIFO g_fh[1].u_fh.u_payload_fifo.g_commit (pointer, 11 pins) | 1.59 |
| eth_tx | dsp | async FIFO g_fh[0].u_fh.u_payload_fifo (pointer, 11 pins) | 1.37 |
| eth_tx | dsp | async FIFO g_fh[1].u_fh.u_payload_fifo (pointer, 11 pins) | 1.56 |

## Placement

![Placement of seed 10](placement.png)

Each tile is coloured by the top-level instance that owns most of its cells. The dark line marks the centre of the device. I/O cells are left out.

| Instance | Colour | Cells |
|---|---|---|
| g_channel[0] | #1f77b4 | 20377 |
| g_channel[2] | #ff7f0e | 20226 |
| g_channel[1] | #2ca02c | 20212 |
| g_channel[3] | #d62728 | 20203 |
| g_fh[0] | #9467bd | 8268 |
| g_fh[1] | #8c564b | 6218 |
| (top level) | #e377c2 | 5572 |
| u_timebase | #7f7f7f | 4430 |
| u_dsp_regs | #bcbd22 | 4019 |
| u_snapshot | #17becf | 3351 |
| g_port[1] | #393b79 | 1910 |
| g_port[0] | #ad494a | 1889 |
| u_control | #637939 | 1588 |
| u_port_pair | #8c6d31 | 1294 |
| u_resets | #7b4173 | 998 |
| u_bridge_sdram | #5254a3 | 948 |

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

A burst of RX_DELAY loads could close more short uplink frames within one transmit MAC busy period than the four-entry header FIFO holds. The frame that closed on a full header FIFO lost its header entry, its words stayed in the payload FIFO, and both ports stopped sending uplink frames. This run lays out the fix of 9b1847b and 067b54a: the payload FIFO holds a frame's words back until the framer writes the frame's header with send set and commits them, and the framer takes back the words of every other frame. The header discard bit and the MAC's count of discard entries are gone. Nothing was changed for timing. The LUT4 fill is 83.1 %, against 82.9 % in runs/2026-12-22-grade8-discard (69,502 against 69,309 LUT4 after packing).

Router2 converged on seed 10 only. On seeds 1 to 4 the overuse fell to between 41 and 766 wires and then rose past 25,000, and they were stopped after 77 minutes. Seeds 5 to 11 were then run from the same netlist. Seeds 5, 6, 8, 9 and 11 diverged the same way (lowest overuse 77 to 1,089 wires, then rising past 10,000) and were stopped after about 38 minutes. The placer of seed 7 stopped printing progress in its refinement stage for 45 minutes and was stopped there. Seed 10 was placed and routed twice with the same seed and netlist and gave the same figures both times, because a second start of its make job cleared the first run's outputs. Its exit file holds the code of the first run (1, timing missed), and its reports are from the second. The exit files of the stopped seeds were written by hand with the code of a terminated process (241), because their make jobs were stopped with them. The earlier run routed three of four seeds. That 0.3 % more LUT4 turns three converged seeds in four into one in eleven was not traced further. Before routing, the placer estimated dsp at 76.8, 86.3, 75.7, 78.2, 75.8, 79.8, 78.7, 79.9, 75.7 and 83.5 MHz on seeds 1 to 6 and 8 to 11.

| Clock (MHz) | Previous run, seed 2 (b4a6b99) | This run, seed 10 |
|---|---|---|
| dsp (122.88) | 83.48 | 73.96 |
| eth_tx (125) | 116.92 | 110.02 |
| eth_rx0 (125) | 123.78 | 137.82 |
| eth_rx1 (125) | 132.01 | 109.66 |
| sdram (100) | 140.11 | 138.27 |
| trx_a, trx_b (61.44) | 73.25, 75.88 | 84.20, 77.25 |
| ctl (40) | 65.39 | 73.13 |

The worst dsp path is of the kind seen before, the grid's even strobe reaching a jitter buffer RAM of port 1 (13.52 ns, three logic levels). The worst eth_tx path runs from port 0's response FIFO into the snapshot frame buffer (9.09 ns), and the worst eth_rx1 path is a deframer write stamp reaching the jitter buffer's write address with no logic between (9.12 ns), so routing alone misses that clock here. None of the worst paths runs through the payload FIFO commit or the framer's send decision, which out of context reach 189.9 MHz at dsp (runs/ooc/rrh_fh_port.md).

Hold passes on seed 10, from the log and from the SDF (worst SDF slack 0.317 ns). The crossing check passes on seed 10 with every one of its 159 cells, the control request FIFO's reset handshake included (5.89 ns against 8.00 ns). No bitstream was packed, because `make pnr` packs only seeds that close.
