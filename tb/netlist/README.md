# Netlist smoke test

The smoke test runs one test of the top-level testbench (tb/top) on the synthesized netlist of the whole image in place of the RTL. It shows that synthesis kept the function that the test exercises, with the same checks against the model as the RTL run.

## Running it

```
make netlist-smoke BUILD=<folder> JOBS=3 [NETLIST_TEST=stream_all_channels] [NETLIST_V=<netlist.v>]
```

The target synthesizes the image when its inputs have changed (`make synth`), writes the netlist as Verilog with tb/netlist/write_netlist.tcl, builds tb/top around it with Verilator and runs the test. The test passes when the binary exits with 0 and prints `TEST tb_top.<test>: PASS` and `TB top: 1 passed, 0 failed`. Its log is written to `<folder>/netlist/<test>.log`, and a run longer than `NETLIST_TIMEOUT` seconds (7200 by default) fails.

Set `NETLIST_V` to run another netlist file as it is, for example one with a planted fault. The netlist and the Verilator build are redone only when their inputs change.

## Testbench switch

tb/top/files.f is used unchanged, and tb/netlist/files.f adds `RRH_NETLIST`, the installed Yosys library and the models below. With `RRH_NETLIST` defined the testbench changes in three places:

- rrh_top is instantiated without parameters, because the netlist is built with the defaults (`FOLD` 4, `BUFFER_TAG_W` 12).
- The dsp clock is probed as `dut.dsp_clk`, the flat name that the netlist keeps. The reset nets that the testbench reads (`port_rst`, `dsp_rst` and the others) have the same names in the netlist and the RTL.
- `+force_stream` only fails the verdict, because the netlist has no `u_timebase` scope to force.

## Cell models

The LUT, carry, flip-flop and LUT RAM cells take the models of the installed Yosys (`$YOSYS_DATDIR/ecp5/cells_sim.v`). Yosys only declares the other cells, and tb/netlist/ecp5_models.sv models them as the RTL's own simulation models do.

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 56,763 | cells_sim.v |
| LUT4 | 36,345 | cells_sim.v |
| CCU2C | 11,278 | cells_sim.v |
| TRELLIS_DPR16X4 | 681 | cells_sim.v |
| DP16KD | 88 | 18-bit ports, output register, the three write modes, byte enables, chip select and contents from `INITVAL` |
| MULT18X18D | 88 | Input and output registers on any clock, signed or unsigned operands |
| ODDRX1F, IDDRX1F | 97, 36 | As rrh_oddr and rrh_iddr |
| DELAYF, DELAYG | 10, 26 | No delay, as the RTL's models |
| EHXPLLL | 3 | Free-running outputs, `LOCK` 10 µs after start |
| `$_TBUF_` | 33 | Tristate buffer of the bidirectional pins |

The PLL outputs run from time zero at the frequency that the dividers give for the nominal input frequency, like the RTL's behavioral clocks. They cannot follow `CLKI`, because the testbench starts tcxo_clk only after it has measured the dsp clock. The model reads the input frequency from the `FREQUENCY_PIN_CLKI` attribute, which the netlist writer copies into a parameter.

Note that the PLL instances leave `PLLRST_ENA` at its default, `DISABLED`, so the `RST` input of the dsp PLL is not enabled, and the model ignores it too. Each model stops the run with an error on a setting that it does not follow, such as another port width, an enabled PLL reset or the multiplier's pipeline register.

## Results

`stream_all_channels` passes on the netlist of commit 192f4d7, with 22 uplink frames checked on each port and 9,617 transmit samples correct on each transceiver, as on the RTL. Each transceiver model saw 31,734 port samples against 31,704 on the RTL. The testbench accepts both, and the difference was not traced. It may come from the PLL models, which lock at 10 µs where the RTL's behavioral clocks lock at 1 and 11 µs. The figures below were taken on a shared machine with a load of 17 to 20 on 15 cores.

| Step | Time |
|---|---|
| Synthesis (`make synth`) | 463 s |
| Netlist written | 13 s |
| Verilator build, `JOBS=3` | 2,279 s (530 s in Verilator, 5.4 GB, then 1,667 s of C++) |
| `stream_all_channels` on the netlist | 327 s for 1.069 ms simulated |
| `stream_all_channels` on the RTL, for comparison | 18 s |

## Fault check

To see the test fail, one LUT of the netlist was inverted by hand (`INIT` 16'h30fc changed to 16'hcf03). The LUT drives the register behind the ODDRX1F of `eth0_txd[0]`, so every uplink byte of port 0 changes. The run was:

```
make netlist-smoke BUILD=<folder> JOBS=2 NETLIST_V=<folder>/rrh_top_netlist_fault.v
```

It failed from the response to the first control request on port 0 (690 µs) on, and port 1 still passed every frame:

```
[690.146 us] FAIL RGMII 0: bad preamble or start delimiter
[1068.759 us] RGMII 0: 23 frames sent to the DUT, 0 uplink frames checked (0 wrong), 0 responses
[1068.759 us] RGMII 1: 24 frames sent to the DUT, 22 uplink frames checked (0 wrong), 0 responses
TEST tb_top.stream_all_channels: FAIL RGMII 0: bad preamble or start delimiter (25 failures)
netlist-smoke: stream_all_channels ran 300 s, exit code 1
netlist-smoke: FAIL (see <folder>/netlist/stream_all_channels.log)
```

## Limits

- The run has no timing. It checks function only, and the clock-domain crossings behave as in the RTL simulation.
- The DP16KD, MULT18X18D, DDR and PLL models were written for this test and follow the RTL's simulation models, so a mistake that both make is not caught. The delay cells add no delay, in both.
- One test at fold 4 is run. The other top-level tests have not been run on the netlist, and each would take about as long.
