# rrh_fh_port out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-21, from commit 270d1f394644 with uncommitted changes.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_fh_port FREQ=163.84 CLOCKS="clk=163.84 eth_tx_clk=166.7 eth_rx_clk=166.7 ctl_clk=53.3"`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 207.34 | met |
| ctl_clk | 53.30 | 121.52 | met |
| eth_rx_clk | 166.72 | 205.93 | met |
| eth_tx_clk | 166.72 | 198.93 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 3390 | 83640 | 4.1% |
| FF | 2918 | 83640 | 3.5% |
| LUT RAM (RAMW) | 59 | 10455 | 0.6% |
| EBR | 34 | 208 | 16.3% |
| MULT18X18D | 0 | 156 | 0.0% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 8.23 | posedge ctl_clk | posedge ctl_clk | `u_rxc_monitor.seen_edges_LUT4_Z_10_C_TRELLIS_FF_Q_2` | `rxc_losses_TRELLIS_FF_Q_9` | 18 |
| 5.03 | posedge eth_tx_clk | posedge eth_tx_clk | `u_mac_tx.u_counters.advance_LUT4_Z_B_LUT4_D_Z_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_Z_4_A_CCU2C_S1_CIN_CCU2C_COUT_S1_CCU2C_S1_CIN_CCU2C_COUT_S1_CCU2C_S1_B1_TRELLIS_FF_Q` | `u_mac_tx.state_TRELLIS_FF_Q` | 6 |
| 4.86 | posedge eth_rx_clk | posedge eth_rx_clk | `u_deframer.view_LUT4_Z_11_D_TRELLIS_FF_Q` | `u_deframer.view_held_TRELLIS_FF_Q_7` | 7 |
| 4.82 | posedge clk | posedge clk | `u_framer.u_counters.advance_LUT4_Z_D_LUT4_Z_B_LUT4_Z_D_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | `u_framer.u_counters.advance_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_CCU2C_A0_A1_TRELLIS_FF_Q` | 5 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
