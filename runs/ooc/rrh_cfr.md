# rrh_cfr out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-21, from commit 270d1f394644.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_cfr FREQ=163.84`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 171.88 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 3808 | 83640 | 4.6% |
| FF | 2775 | 83640 | 3.3% |
| LUT RAM (RAMW) | 20 | 10455 | 0.2% |
| EBR | 4 | 208 | 1.9% |
| MULT18X18D | 6 | 156 | 3.8% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 5.82 | posedge clk | posedge clk | `u_stage1.newton_TRELLIS_FF_Q_3` | `u_stage1.y1_TRELLIS_FF_Q_16` | 21 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
