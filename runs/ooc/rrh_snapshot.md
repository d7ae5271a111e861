# rrh_snapshot out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-22, from commit 270d1f394644 with uncommitted changes.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_snapshot FREQ=163.84 CLOCKS="clk=163.84 sdram_clk=133.33 eth_tx_clk=166.67"`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 191.31 | met |
| eth_tx_clk | 166.69 | 214.09 | met |
| sdram_clk | 133.33 | 184.88 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 2042 | 83640 | 2.4% |
| FF | 1492 | 83640 | 1.8% |
| LUT RAM (RAMW) | 18 | 10455 | 0.2% |
| EBR | 4 | 208 | 1.9% |
| MULT18X18D | 0 | 156 | 0.0% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 5.41 | posedge sdram_clk | posedge sdram_clk | `u_sdram.ready_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_C_Z_LUT4_Z_D_LUT4_Z_C_LUT4_A_Z_TRELLIS_FF_DI` | `sdram_a_TRELLIS_FF_Q_2` | 6 |
| 5.23 | posedge clk | posedge clk | `u_capture.source_LUT4_A_Z_LUT4_D_Z_LUT4_Z_1_A_TRELLIS_FF_Q` | `u_capture.access_LUT4_Z_B_LUT4_B_D_LUT4_Z_B_LUT4_D_B_LUT4_A_Z_LUT4_Z_C_TRELLIS_FF_Q` | 26 |
| 4.67 | posedge eth_tx_clk | posedge eth_tx_clk | `u_readout_fifo.g_block.skid_head_TRELLIS_FF_Q` | `u_readout_fifo.g_block.skid.0.8_DO_1_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_3` | 5 |
| 2.01 | posedge eth_tx_clk | posedge sdram_clk | `u_readout_fifo.u_read_hold.rst_in_LUT4_Z_D_TRELLIS_FF_Q_1` | `u_readout_fifo.u_write_hold.chain_TRELLIS_FF_Q` | 1 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
