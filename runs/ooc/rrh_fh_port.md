# rrh_fh_port out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-23, from commit 067b54af4420.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_fh_port FREQ=163.84 CLOCKS="clk=163.84 eth_tx_clk=166.7 eth_rx_clk=166.7 ctl_clk=53.3"`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 189.90 | met |
| ctl_clk | 53.30 | 119.72 | met |
| eth_rx_clk | 166.72 | 202.63 | met |
| eth_tx_clk | 166.72 | 191.61 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 3545 | 83640 | 4.2% |
| FF | 3032 | 83640 | 3.6% |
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
| 8.35 | posedge ctl_clk | posedge ctl_clk | `u_rxc_monitor.seen_edges_LUT4_Z_10_C_TRELLIS_FF_Q_2` | `rxc_losses_TRELLIS_FF_Q_1` | 20 |
| 5.27 | posedge clk | posedge clk | `u_payload_fifo.g_block.g_slice[0].u_ram.a_write_data_LUT4_Z_12_B_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_Q_1` | `u_framer.sending_LUT4_D_1_Z_CCU2C_S1_CIN_CCU2C_COUT_B0_LUT4_C_Z_LUT4_Z_C_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_B_Z_LUT4_Z_A_LUT4_Z_C_TRELLIS_FF_Q_1` | 7 |
| 5.22 | posedge eth_tx_clk | posedge eth_tx_clk | `u_payload_fifo.g_block.skid.0.3_DO_2_LUT4_D_Z_LUT4_C_Z_LUT4_Z_4_A_CCU2C_S0_CIN_CCU2C_COUT_S1_CCU2C_S1_S0_CCU2C_S1_B1_TRELLIS_FF_Q` | `u_mac_tx.state_TRELLIS_FF_Q` | 7 |
| 4.94 | posedge eth_rx_clk | posedge eth_rx_clk | `u_jitter_buffer.u_view.u_sync.stage_TRELLIS_FF_Q` | `u_deframer.view_held_TRELLIS_FF_Q_1` | 7 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
