# rrh_tx_chain out of context

The unit was synthesized alone and placed and routed with nextpnr-ecp5 out of context on 2026-12-21, from commit 270d1f394644 with uncommitted changes.
Its ports are not placed on pins, so I/O timing is not part of these figures. nextpnr ran with --timing-allow-fail, so a unit that misses still reports its fmax.

Rerun with `make ooc UNIT=rrh_tx_chain FREQ=163.84`.

| Clock | Constraint (MHz) | fmax (MHz) | Result |
|---|---|---|---|
| clk | 163.85 | 183.18 | met |

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 2954 | 83640 | 3.5% |
| FF | 2591 | 83640 | 3.1% |
| LUT RAM (RAMW) | 56 | 10455 | 0.5% |
| EBR | 2 | 208 | 1.0% |
| MULT18X18D | 8 | 156 | 5.1% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 0 | 4 | 0.0% |
| Global buffers (DCCA) | 0 | 56 | 0.0% |
| I/O | 0 | 365 | 0.0% |

Worst paths:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 5.46 | posedge clk | posedge clk | `u_channel.near_address_TRELLIS_FF_Q_9` | `u_channel.g_rail[0].g_mult[1].u_mult.u_mult` | 16 |

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).
nextpnr options: `--85k --package CABGA381 --speed 8 --out-of-context --placer static --detailed-timing-report --timing-allow-fail`.
