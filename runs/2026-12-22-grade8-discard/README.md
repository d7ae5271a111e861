# Place and route, grade8-discard

The whole image was synthesized once and placed and routed on 4 seeds side by side on 2026-12-22, from commit b4a6b99f804d. The committed seed is 1.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | stopped in routing | no report | not packed |
| 2 | 1 | routed, missed | not packed |
| 3 | 1 | routed, missed | not packed |
| 4 | 1 | routed, missed | not packed |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| a_data_clk$TRELLIS_IO_IN | 61.44 | none | 73.25 pass | 80.80 pass | 74.99 pass |
| b_data_clk$TRELLIS_IO_IN | 61.44 | none | 75.88 pass | 76.40 pass | 79.35 pass |
| dsp_clk | 122.90 | none | 83.48 FAIL | 86.42 FAIL | 80.40 FAIL |
| eth0_rxc$TRELLIS_IO_IN | 125.00 | none | 123.78 FAIL | 151.33 pass | 128.45 pass |
| eth1_rxc$TRELLIS_IO_IN | 125.00 | none | 132.01 pass | 126.79 pass | 136.86 pass |
| eth_tx_clk | 125.00 | none | 116.92 FAIL | 103.56 FAIL | 103.30 FAIL |
| sdram_clk_int | 100.00 | none | 140.11 pass | 132.87 pass | 134.63 pass |
| tcxo_clk$TRELLIS_IO_IN | 40.00 | none | 65.39 pass | 68.02 pass | 69.40 pass |

Hold is checked per seed in section Hold. nextpnr does not time the pins, and the I/O budgets are calculated in the specification.

## Utilisation and worst paths

Seed 1 wrote no report. The figures below are from the three routed seeds, which share one netlist and report the same utilisation.

Utilisation (seeds 2 to 4):

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 69309 | 83640 | 82.9% |
| FF | 52472 | 83640 | 62.7% |
| LUT RAM (RAMW) | 779 | 10455 | 7.5% |
| EBR | 108 | 208 | 51.9% |
| MULT18X18D | 88 | 156 | 56.4% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 3 | 4 | 75.0% |
| Global buffers (DCCA) | 8 | 56 | 14.3% |
| I/O | 174 | 365 | 47.7% |

Multipliers per half (seed 2):

| Half | MULT18X18D used | Sites |
|---|---|---|
| Left (X up to 67) | 44 | 84 |
| Right (X from 68) | 44 | 72 |

The centre is taken from the Trellis tile grid of the LFE5U-85F. The centre clock mux tiles sit on columns 67 and 68. A multiplier counts as left when the X of its bel is 67 or less. Sites count 4 multipliers for every DSP block, each block starting at a MIB_DSP0 tile.

Seed 2 worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 15.29 | posedge tcxo_clk$TRELLIS_IO_IN | posedge tcxo_clk$TRELLIS_IO_IN | `u_timebase.pps_phase_TRELLIS_FF_Q_18` | `u_timebase.u_loop.integral_next_LUT4_Z_11_D_LUT4_Z_A_CCU2C_S1_A1_TRELLIS_FF_Q` | 19 |
| 13.65 | posedge a_data_clk$TRELLIS_IO_IN | posedge a_data_clk$TRELLIS_IO_IN | `g_port[0].u_port.u_trx.second_index_TRELLIS_FF_Q_1` | `g_port[0].u_port.u_rx_fifo.write_data_LUT4_Z_C_TRELLIS_FF_Q` | 21 |
| 13.18 | posedge b_data_clk$TRELLIS_IO_IN | posedge b_data_clk$TRELLIS_IO_IN | `g_port[1].u_port.u_trx.first_index_TRELLIS_FF_Q` | `g_port[1].u_port.u_rx_fifo.write_data_LUT4_Z_4_C_TRELLIS_FF_Q` | 23 |
| 11.98 | posedge dsp_clk | posedge dsp_clk | `g_channel[2].u_tx.u_grid.strobe_TRELLIS_FF_Q` | `g_channel[2].u_rx.u_agc.wanted_TRELLIS_FF_Q_DI_CCU2C_S1_1_CIN_CCU2C_COUT_A0_TRELLIS_FF_Q` | 2 |
| 8.68 | posedge tcxo_clk$TRELLIS_IO_IN | posedge <async> | `b_spi_cs_n_TRELLIS_FF_Q` | `b_spi_cs_n$tr_io` | 0 |
| 8.55 | posedge eth_tx_clk | posedge eth_tx_clk | `g_fh[0].u_fh.g_gap_frames.u_length_fifo.read_advance_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE` | `g_fh[0].u_fh.g_gap_frames.u_snapshot.ram_write_data_TRELLIS_FF_Q_8` | 7 |

Seed 3 worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 14.70 | posedge tcxo_clk$TRELLIS_IO_IN | posedge tcxo_clk$TRELLIS_IO_IN | `u_timebase.pps_phase_TRELLIS_FF_Q_6` | `u_timebase.u_loop.integral_next_LUT4_Z_11_D_LUT4_Z_A_CCU2C_S1_A1_TRELLIS_FF_Q` | 39 |
| 13.09 | posedge b_data_clk$TRELLIS_IO_IN | posedge b_data_clk$TRELLIS_IO_IN | `g_port[1].u_port.u_trx.second_index_TRELLIS_FF_Q_2` | `g_port[1].u_port.u_trx.jumping_LUT4_B_Z_TRELLIS_FF_CE` | 15 |
| 12.38 | posedge a_data_clk$TRELLIS_IO_IN | posedge a_data_clk$TRELLIS_IO_IN | `g_port[0].u_port.u_trx.second_index_TRELLIS_FF_Q_2` | `g_port[0].u_port.u_rx_fifo.write_data_LUT4_Z_C_TRELLIS_FF_Q` | 18 |
| 11.57 | posedge dsp_clk | posedge dsp_clk | `u_timebase.u_grid.strobe_TRELLIS_FF_Q` | `g_fh[1].u_fh.u_jitter_buffer.g_pair[13].g_half[0].u_ram.u_ram` | 3 |
| 11.31 | posedge tcxo_clk$TRELLIS_IO_IN | posedge eth0_rxc$TRELLIS_IO_IN | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2` | 2 |
| 9.66 | posedge eth_tx_clk | posedge eth_tx_clk | `g_fh[0].u_fh.tx_rst_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_gap_frames.u_snapshot.ram_write_data_TRELLIS_FF_Q_9` | 5 |

Seed 4 worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 14.41 | posedge tcxo_clk$TRELLIS_IO_IN | posedge tcxo_clk$TRELLIS_IO_IN | `u_timebase.pps_phase_TRELLIS_FF_Q_13` | `u_timebase.u_loop.integral_next_LUT4_Z_17_D_LUT4_Z_A_CCU2C_S1_A1_TRELLIS_FF_Q` | 54 |
| 13.34 | posedge a_data_clk$TRELLIS_IO_IN | posedge a_data_clk$TRELLIS_IO_IN | `g_port[0].u_port.u_trx.second_index_TRELLIS_FF_Q_3` | `g_port[0].u_port.u_trx.window_acc_step_LUT4_Z_3_C_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_Q` | 18 |
| 12.60 | posedge b_data_clk$TRELLIS_IO_IN | posedge b_data_clk$TRELLIS_IO_IN | `g_port[1].u_port.u_trx.second_index_TRELLIS_FF_Q_2` | `g_port[1].u_port.u_trx.jumping_LUT4_B_Z_TRELLIS_FF_CE` | 14 |
| 12.44 | posedge dsp_clk | posedge dsp_clk | `g_channel[0].u_tx.u_grid.strobe_TRELLIS_FF_Q` | `g_channel[0].u_tx.u_channel.slot_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | 2 |
| 10.77 | posedge tcxo_clk$TRELLIS_IO_IN | posedge eth0_rxc$TRELLIS_IO_IN | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2` | 2 |
| 9.68 | posedge eth_tx_clk | posedge eth_tx_clk | `g_fh[0].u_fh.g_gap_frames.u_snapshot.count_TRELLIS_FF_Q_1` | `g_fh[0].u_fh.g_gap_frames.u_snapshot.ram_write_address_TRELLIS_FF_Q_7` | 6 |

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

## Hold

nextpnr-ecp5 prints hold violations after routing but counts no routing delay on a global clock, so each routed seed is also checked from its SDF file, with every clock path traced through the fabric (scripts/check_hold.py). The skew of the global network itself is in neither.

| Seed | Result | Worst SDF hold slack (ns) | Rerun |
|---|---|---|---|
| 1 | not checked, no routed design | | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed1.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed1.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed1.sdf` |
| 2 | pass | 0.359 | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed2.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed2.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed2.sdf` |
| 3 | pass | 0.317 | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed3.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed3.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed3.sdf` |
| 4 | pass | 0.317 | `make hold LOG=/var/cache/oriole-rrh/pnr-build/pnr/seed4.log REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed4.report.json SDF=/var/cache/oriole-rrh/pnr-build/pnr/seed4.sdf` |

## Clock crossings

The record checks the committed seed, which did not route, so its check failed for want of a report and a routed netlist. The check was then run by hand on the three routed seeds, from the same build folder:

| Seed | Command | Result |
|---|---|---|
| 2 | `make crossings REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed2.report.json GRADE=8` | 159 cells checked, 0 failed, PASS |
| 3 | `make crossings REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed3.report.json GRADE=8` | 159 cells checked, 1 failed, FAIL |
| 4 | `make crossings REPORT=/var/cache/oriole-rrh/pnr-build/pnr/seed4.report.json GRADE=8` | 159 cells checked, 1 failed, FAIL |

On seeds 3 and 4 the one failure is the reset handshake of the control request FIFO, whose path starts at the power-up reset register and not at a local copy:

```
FAIL ctl -> eth_rx0 reset synchronizer g_fh[0].u_fh.g_requests.u_request_fifo (reset handshake): delay
FAIL worst ctl -> eth_rx0 path, 11.31 ns from u_resets.power_on_TRELLIS_FF_Q to g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2.LSR: delay
```

Seed 4 gives 10.77 ns on the same path, against a bound of 8.00 ns. Every other crossing passes on all three seeds. The uplink FIFO crossings that this commit touches, from the seed 2 report (delay in ns against 8.00 ns):

| From | To | Crossing | Delay |
|---|---|---|---|
| dsp | eth_tx | async FIFO g_fh[0].u_fh.u_payload_fifo (pointer, 11 pins) | 1.54 |
| dsp | eth_tx | async FIFO g_fh[1].u_fh.u_payload_fifo (pointer, 11 pins) | 1.34 |
| eth_tx | dsp | async FIFO g_fh[0].u_fh.u_payload_fifo (pointer, 11 pins) | 1.38 |
| eth_tx | dsp | async FIFO g_fh[1].u_fh.u_payload_fifo (pointer, 11 pins) | 1.38 |

The check counts 159 cells here and counted 160 in runs/2026-12-22-grade8-faults. Which cell is missing was not traced, because the earlier run's reports were not kept.

## Placement

![Placement of seed 2](placement.png)

Each tile is coloured by the top-level instance that owns most of its cells. The dark line marks the centre of the device. I/O cells are left out.

| Instance | Colour | Cells |
|---|---|---|
| g_channel[2] | #1f77b4 | 20362 |
| g_channel[0] | #ff7f0e | 20228 |
| g_channel[1] | #2ca02c | 20217 |
| g_channel[3] | #d62728 | 20205 |
| g_fh[0] | #9467bd | 8060 |
| (top level) | #8c564b | 7061 |
| g_fh[1] | #e377c2 | 6086 |
| u_dsp_regs | #7f7f7f | 4013 |
| u_snapshot | #bcbd22 | 3377 |
| u_timebase | #17becf | 3342 |
| g_port[1] | #393b79 | 2229 |
| g_port[0] | #ad494a | 1849 |
| u_control | #637939 | 1441 |
| u_port_pair | #8c6d31 | 1019 |
| u_bridge_sdram | #7b4173 | 984 |
| u_resets | #5254a3 | 915 |

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

A load of RX_DELAY that ended the uplink frame in progress short left that frame's words, first word included, in the uplink payload FIFO, and the transmit MAC took them for the start of the next frame. From then on every frame was cut or dropped on both ports until an eth_tx reset. This run lays out the fix: the framer marks the header of a frame that it closes without sending after writing words, the transmit MAC drops those words ahead of the next frame, and the header time is taken with the RX_DELAY that placed the boundary. It does not close, and nothing in it was changed for timing. Router2 converged on seeds 2, 3 and 4 (iterations 114, 131 and 104). On seed 1 its overuse fell to 745 wires at iteration 30 and then rose to 7,327 at iteration 54, as in the diverged runs before it, so it was stopped. Before routing, the placer estimated dsp at 80.6, 78.7, 80.3 and 77.9 MHz on seeds 1 to 4.

| Clock (MHz) | Previous run, seed 3 (8567f0d) | This run, seed 2 | This run, seed 3 | This run, seed 4 |
|---|---|---|---|---|
| dsp (122.88) | 83.78 | 83.48 | 86.42 | 80.40 |
| eth_tx (125) | 96.56 | 116.92 | 103.56 | 103.30 |
| eth_rx0 (125) | 95.61 | 123.78 | 151.33 | 128.45 |
| eth_rx1 (125) | 134.55 | 132.01 | 126.79 | 136.86 |
| sdram (100) | 116.89 | 140.11 | 132.87 | 134.63 |
| trx_a, trx_b (61.44) | 77.85, 72.47 | 73.25, 75.88 | 80.80, 76.40 | 74.99, 79.35 |
| ctl (40) | 68.99 | 65.39 | 68.02 | 69.40 |

The worst dsp paths are of the kind seen before, the grid strobe reaching a channel's AGC, a jitter buffer RAM or a transmit slot register (11.57 to 12.44 ns, two or three logic levels). The worst eth_tx paths now run into the snapshot frame buffer of port 0 (8.55 to 9.68 ns). None of the worst paths runs through the framer or MAC logic that this commit changes. Seeds 3 and 4 meet eth_rx0 and eth_rx1 together, as the release run did and the previous run did not, so these paths still move with placement. The fill is 82.9 % of the LUT4 sites, against 82.6 % before.

Hold passes on the three routed seeds, from the log and from the SDF (worst SDF slack 0.317 to 0.359 ns). The crossing check passes on seed 2 and fails on seeds 3 and 4 at the control request FIFO's reset handshake only, a known path that met its bound on seed 2 here and on the release run and failed it in earlier runs. No bitstream was packed, because `make pnr` packs only seeds that close.
