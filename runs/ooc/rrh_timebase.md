# rrh_timebase out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-21, from commit 270d1f394644 with uncommitted changes.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_timebase FREQ=163.84 CLOCKS="clk=163.84 ctl_clk=53.3"`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 195.27 | met |
| ctl_clk | 53.30 | 87.42 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 2969 | 83640 | 3.5% |
| FF | 1588 | 83640 | 1.9% |
| LUT RAM (RAMW) | 0 | 10455 | 0.0% |
| EBR | 0 | 208 | 0.0% |
| MULT18X18D | 0 | 156 | 0.0% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 11.44 | posedge ctl_clk | posedge ctl_clk | `pps_phase_TRELLIS_FF_Q` | `u_loop.integral_next_LUT4_Z_22_D_LUT4_Z_A_CCU2C_S1_A1_TRELLIS_FF_Q` | 41 |
| 5.12 | posedge clk | posedge clk | `u_grid.frame_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_CCU2C_S1_B1_TRELLIS_FF_Q_3` | `u_grid.frame_TRELLIS_FF_Q` | 11 |
| 1.12 | posedge ctl_clk | posedge clk | `u_grid.g_base_sync[1].u_sync.source_gray_TRELLIS_FF_Q_2` | `u_grid.g_base_sync[1].u_sync.u_sync.stage_TRELLIS_FF_Q_6` | 0 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
