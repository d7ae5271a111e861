# rrh_control out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-21, from commit 270d1f394644 with uncommitted changes.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_control FREQ=53.3`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 53.30 | 143.84 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 1995 | 83640 | 2.4% |
| FF | 1152 | 83640 | 1.4% |
| LUT RAM (RAMW) | 0 | 10455 | 0.0% |
| EBR | 1 | 208 | 0.5% |
| MULT18X18D | 0 | 156 | 0.0% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 6.95 | posedge clk | posedge clk | `u_global.u_interrupt.stage_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_C_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1` | `mdio_oe_TRELLIS_FF_Q_CE_LUT4_D_Z_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q` | 7 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
