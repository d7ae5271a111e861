# Oriole remote radio head

This repository holds the production FPGA image of a four-channel remote radio head. The image runs on a Lattice LFE5U-85F, speed grade 8, in the CABGA381 package. It connects two 2T2R RF transceivers to two gigabit RGMII fronthaul ports, carries four channels at 30.72 Msps in both directions, and keeps its time from a GPS-disciplined 40 MHz TCXO. The RTL is SystemVerilog, and a bit-exact Python model defines every datapath stage and writes the test vectors.

The design is described in the Specification, and the ports, registers and frame formats in the Interface document, both under doc/.

## Tools

Only open tools are used:

| Tool | Use |
|---|---|
| Yosys with read_slang | Synthesis (`synth_ecp5 -nowidelut`) |
| nextpnr-ecp5 | Packing, placement and routing |
| ecppack (Project Trellis) | Bitstream |
| Verilator 5 | Lint and testbenches |
| Icarus Verilog | Four-state runs |
| Python 3 with NumPy | Model, vectors and flow scripts |
| rumur | Protocol model checks (`make model`, outside CI) |

Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus are expected under /usr/local/bin. The Debian packages that the flow needs are installed by `.ci/run`.

## Building and testing

Run the tests from the top of the checkout with:

```
make test
```

`make test` runs the steps below and prints the time of each. At the end it prints one table of steps with their result and time, the summed counts of the steps' own checks, and a closing line `N passed, N failed` that counts the steps. It exits non-zero when any step fails or cannot run.

| Step | What it does |
|---|---|
| lint | `verilator --lint-only -Wall` over every file under rtl/, top `rrh_top`, once as simulated and once with `SYNTHESIS` defined |
| model tests | `python3 model/run_tests.py` |
| vector freshness | Runs every model/gen_*.py in a copy of the tree and compares the result with tests/cases |
| unit testbenches | Builds every tb/&lt;unit&gt;/tb_&lt;unit&gt;.sv with `verilator --binary --timing` and runs it |
| top testbench | The same for tb/top |
| synthesis | Yosys over the whole design, with LUT4, FF, EBR, MULT18X18D, EHXPLLL and I/O counts |
| pack | `nextpnr-ecp5 --pack-only` with the project's LPF |
| constraints | Checks the LPF and the nextpnr command lines against the specification's tables |
| planted faults | Plants every fault of tests/faults/faults.tsv in its own copy of the tree and checks that it is caught |

The simulation steps and the implementation steps run side by side, and testbenches run in parallel (`JOBS`, 4 by default). A testbench passes only when it builds, exits with zero and ends with the line `TB <unit>: N passed, N failed` with no failure. A step that finds nothing to run yet (no testbench, no vector generator) is shown as ABSENT in the table and is not counted as passed.

A lint waiver needs a one-line reason in a comment directly above it (or above the group of waivers it belongs to), and the lint step fails on a waiver without one. Waivers that concern the whole flow go in flow/lint_waivers.vlt.

A testbench lists its sources in `tb/<unit>/files.f`, one a line, relative to the top of the checkout. The testbench itself is added when it is not listed. `$YOSYS_DATDIR` can be used in files.f to name a file of the installed Yosys, such as its ECP5 simulation models. The testbench runs from the top of the checkout, so it reads its vectors from `tests/cases/<unit>/`.

The vector check regenerates every folder under tests/cases that a generator writes and fails on any difference, on a file that no generator makes and on a generated file that is not committed. A folder that no generator writes holds hand-written cases and is not compared.

CI runs `.ci/run`, which installs the Debian packages, picks a python3 that has NumPy, checks that every FPGA tool is present and prints its version, and then runs `make test`.

### Make targets

| Target | Purpose |
|---|---|
| `make test` | Every CI step, as above |
| `make lint`, `model-test`, `vectors-check`, `tb`, `tb-top`, `synth`, `pack`, `constraints`, `faults` | One step alone |
| `make vectors` | Runs every model/gen_*.py to rewrite tests/cases |
| `make pnr` | Full place and route of the whole image, outside CI |
| `make pnr-diag` | As `make pnr` with `--timing-allow-fail`, for figures from a design that misses timing |
| `make ooc UNIT=<module> [FREQ=163.84] [CLOCKS="port[=MHz] ..."]` | One unit timed alone, out of context |
| `make crossings REPORT=<report.json> [GRADE=8]` | Checks a routed design's clock crossings against the specification's table (scripts/check_crossings.py); every full run's record includes it |
| `make results` | Rebuilds every recorded result from committed files |
| `make model` | Protocol model checks with rumur |
| `make coverage` | Builds and runs every testbench with Verilator line coverage, merges the results and writes a record to runs/&lt;date&gt;-coverage/ (scripts/coverage.py), outside CI |
| `make icarus` | Runs the whole image in Icarus from power-up through the reset sequence and checks the pins against the Interface document's reset values, with uninitialised registers at X (tb/icarus), outside CI |
| `make rates [RATES_ARGS="+frames=64 +capture_periods=3072"]` | Streams all four channels both ways through the whole image in Verilator for about 22 ms, with a capture and its read-out, and checks the measured frame, byte, sample, SDRAM write and read-out rates against the documents' figures (tb/rates). Writes a record to runs/&lt;date&gt;-rates/, outside CI |
| `make netlist-smoke [NETLIST_TEST=stream_all_channels] [NETLIST_V=<netlist.v>]` | Runs one top-level test on the synthesized netlist of the whole image, with the installed Yosys' ECP5 cell models and the models in tb/netlist for the cells that Yosys only declares, outside CI |
| `make hold LOG=<seedN.log> [REPORT=<seedN.report.json>] [SDF=<seedN.sdf>]` | Fails on any hold violation in a routed nextpnr log, and on a log without a timing analysis after routing. With an SDF file it also checks hold with every clock path traced through the fabric (scripts/check_hold.py, tb/hold) |
| `make hold-demo` | Routes the test design of tb/hold with a planted clock skew and shows that the log check catches it on fabric clocks only and the SDF check on global clocks too |

Every nextpnr option is set in flow/nextpnr.mk and nowhere else. The constraint check reads that file, so an option added elsewhere is reported as a failure.

### Build folder

Every product goes under build/. When build/ is missing, the Makefile creates it as a plain folder. Synthesis, packing, place and route and bitstream generation are redone only when the sha256 of their inputs changes: sources, scripts, constraints, tool versions and options. File dates are not used. Set `BUILD=` to use another folder.

## Full-size runs

`make pnr` synthesizes once and then places and routes the image on the committed seed and three others side by side, one nextpnr process each, with `--placer static`. Neither `--timing-allow-fail` nor `--lpf-allow-unconstrained` is used. Every seed that meets timing is passed through ecppack to check that a bitstream is produced. The target succeeds when the committed seed and at least one other close and each of them gives a bitstream.

Each run writes a record to runs/&lt;date&gt;-&lt;name&gt;/ (set `NAME=`), with a README (commit, results per seed, fmax of every clock, utilisation, multipliers per half of the device, global clock assignment, worst paths, bitstreams), short log excerpts and a placement picture. Nothing else from build/ is committed, and bitstreams never are.

`make ooc UNIT=<module>` synthesizes one unit alone and runs nextpnr out of context with its clock ports constrained at `FREQ` MHz. A dsp unit is timed at 163.84 MHz, a third above its 122.88 MHz clock. The clock ports are found by name (`clk`, `*_clk`), or you can list them with `CLOCKS`. The figures go to runs/ooc/&lt;unit&gt;.md. Note that nextpnr does not honour false paths, so paths between the clocks of a unit are timed too.

## Planted faults

tests/faults/faults.tsv lists faults that CI plants in copies of the design. tests/faults/operators.tsv lists the operators a fault can use. Each row gives the file, an anchor that finds the line (the line itself, or a unique line above it, `@>`, and the line), the text that the fault replaces and its replacement, and the check that must catch it. When the anchored line has moved or been reworded, the campaign follows it to the most similar line that still holds the original text and says so.

`make faults` copies the tracked tree into build/faults/ once for every row, plants the row's fault and runs only the check that the row names. A row counts as caught when that check fails on the faulted copy and passes on an unfaulted copy. A testbench that builds and then hangs or stops without passing has caught its fault, and a copy that does not build is reported as such. The step fails unless every active row is caught, at least three are, and one of them lies in the LPF or the flow settings.

To add rows, draw them with a new seed:

```
python3 scripts/faults.py draw --kind rtl --count 1 --seed 7
```

The kinds are `lpf`, `flow`, `model` and `rtl`, and `--operator` limits the draw to lines that take one operator. Model rows are drawn only from lines that the model tests execute, and RTL rows only from files that a unit testbench lists. Rows are only ever added. A row leaves the table only when its fault no longer builds or its logic has been deleted. A fault shown to be equivalent keeps its row with the status `equivalent: <reason>`, and another is drawn.

## Status

The full-size figures below come from commit 936b4eb (runs/2026-12-21-grade8-anchored, without --timing-allow-fail) and from the diagnostic runs of commits 8bb5186 and 0d1ea06 (runs/2026-12-21-grade8-diag-decode and runs/2026-12-21-grade8-diag-match, with it), and the other figures from the commits named in each record under runs/. The test results are from the tree this README was committed with, as run by `make test`.

### Met

- The bit-exact model meets the signal-quality targets at the CFR output: 7.25 dB PAPR at 0.01 % CCDF, 2.89 % EVM and 78.1 dBc ACLR, against 8.0 dB, 4.0 % and 45 dBc (runs/2026-12-21-model-figures).
- The control channel's replay rule and the register bridge's time-out rule are model-checked with rumur (`make model`): both models fail on the plain rules and pass on the fixed ones (doc/parts/control.rst, Model check).
- The CFR, the receive chain and the transmit chain match the model bit for bit at fold 4 and fold 3 in their unit testbenches.
- The top-level test `stream_all_channels` passes: all four channels in both directions, every uplink byte and every transmit pin sample bit for bit against the model, with stamp-to-pin latency measured by the testbench. 23 of the 29 top-level tests pass, among them every domain reset alone except sdram and eth_rx0 (each in mid-traffic, with a transfer in the first cycle after the release), `latency_after_resets`, the 1 ms and 150 ns clock stops, `slot_phases`, `slip_offset`, `slip_opposite_sides`, `slot_reset_step_edge`, `agc_across_loss`, `rxc_fallback`, `settings_while_streaming`, the control replay tests and the bridge time-out tests.
- Out of context, a third above their clocks (runs/ooc/): receive chain 195.6 MHz, CFR 175.4 MHz, transmit chain 180.8 MHz, sample port 206.3 MHz (dsp) and 103.0 MHz (trx), time base 206.2 MHz (dsp) and 86.7 MHz (ctl), control unit 154.6 MHz, fronthaul port 193.7 MHz (dsp), 206.7 MHz (eth_tx), 199.7 MHz (eth_rx) and 117.6 MHz (ctl).
- Every clock has a routed global line: the image uses exactly the eight globals that nextpnr-ecp5 routes, TXC and the SDRAM clock are made in their output cells, and `make pack` fails if more than eight clocks are promoted (specification, Global clocks). In the full-size run the ctl, sdram and eth_rx0 clocks meet their constraints on both routed seeds, and eth_tx on seed 1 (126.8 MHz).
- A bitstream packs: `make pnr-diag` packed both seeds of 8bb5186 and seed 2 of 0d1ea06 (2,131,709 bytes each), and ecppack packed seed 1 of 936b4eb by hand. None of them meets timing.
- The LPF and the nextpnr command lines agree with the specification's port, bank, clock and place-and-route tables, and every planted fault is caught.

### Open

- Timing of the full image. The best dsp figure is 89.3 MHz against 122.88 MHz (seed 1 of 8bb5186, diagnostic), and seed 2 of 0d1ea06 reaches 86.8 MHz. In runs/2026-12-21-grade8-anchored (commit 936b4eb) seeds 1 and 2 routed: dsp reaches 78.5 and 64.8 MHz, eth_rx1 124.9 and 117.1 MHz against 125 MHz, trx_a 56.6 and 65.3 MHz and trx_b 73.6 and 53.7 MHz against 61.44 MHz, and eth_tx 118.6 MHz on seed 2. router2 did not converge on seeds 3 and 4. The routed crossing check fails on two reset handshakes from the power-on register (8.50 and 10.03 ns against 8.00 ns). See the known issues for the causes.
- The SDRAM controller and snapshot engine, which hold their outputs idle.
- The grade 7 image and the transmit fractional-delay trim.
- The 90 % line-coverage figure, the netlist smoke test and the four-state Icarus run of the release checklist have not been run. Hold is not checked, because nextpnr-ecp5 0.11.1 reports no hold figures.

### Known issues

- Listed testbench misses, run in every CI and kept in tests/known_misses.tsv:
  - `fh_port`, 9 checks: a register access held through a dsp or eth_rx reset completes 20 or 29 cycles after the release, because a counter read waits one full visit of the counter bank. The bench allows 6 cycles, a figure the documents do not give.
  - `sample_port`, 2 checks: a transmit sample already in the output registers when DATA_CLK stops leaves late by the stop length, because the trx side learns of the stop two edges later. Dropping it would need dsp timing, which the loss rule forbids.
  - `top`, 6 of 29 tests: `bridge_in_reset`, `bridge_first_cycle`, `reset_sdram_alone` and `gap_frame_max` fail on the SDRAM controller and snapshot engine, an idle stub whose register slaves never answer, so every sdram access out of reset times out with status 2 and the snapshot read-out sends no frames. `reset_eth_rx0_alone` sends its release in a second request while eth_rx0 is held, which can never arrive (see below); the generated scenario needs to hold and release in one request. `jitter_buffer_tag_wrap` passes only in a build with `BUFFER_TAG_W` 1, and CI builds the bench once at the production width.
- The top-level testbench runs at fold 4 only. It reads reset nets by name inside rrh_top, leaves bands of 8 to 24 slots around resets and 200 slots around dropped downlink frames unchecked, checks only uplink headers after a dsp reset and only headers, leads and slip counts in `slip_opposite_sides`, and uses limits of its own where the documents give none (1 µs per entry for an answer "at once", the first status-0 access within 4 entries of a release, 16 byte times of uplink cadence, 300 slots for a timed load). `model/gen_top.py` still writes checks for the reset tests that the bench drops by their text.
- The documents disagree on which uplink frames are marked lost across a clock loss: the datapath section marks samples by their newest inputs, while the model and the RTL follow the centre tap, so the frame before the loss keeps its valid flags and carries the filter transient. Two behaviours that the bench accepts are not documented: after an eth_tx reset, uplink sequence numbers skip the frames dropped during it, and after a dsp reset about 9 transmit samples already in the FIFO still leave.
- The dsp clock misses 122.88 MHz by far, after three different attempts: 63 to 71 MHz with combinational register responses and no floorplan (runs/2026-12-21-grade8-router2, f164ab1, where dsp_clk had no route at all), a floorplan of every cell that the static placer could not legalise (runs/2026-12-21-grade8-floorplan-stopped, 48be7e6), and 64.8 to 78.5 MHz with register slices, eight routed globals, per-channel grid copies and multipliers and block RAM anchored per channel (runs/2026-12-21-grade8-anchored, 936b4eb). Two further diagnostic runs registered the register decode's request and match (8bb5186, 0d1ea06) and reached 89.3 and 86.8 MHz; the worst path is now the dsp bridge's request flag into the decode across the die. The best figure is 89.3 MHz on seed 1 of 8bb5186. What limits the rest is routing: the worst paths have 1 to 2.4 ns of logic and 10 to 14 ns of routing, with nets of 15 columns taking 7.7 ns, at 81 % LUT fill, and router2 did not converge on two of four seeds. The next step is area: the CFR stages hold about 2,100 flip-flops each and the receive halfband 1,400, mostly delay lines, while 120 block RAMs are free.
- nextpnr's static placer ignores region constraints until it legalises, so the floorplan constrains only multipliers and block RAM (constraints/floorplan.py), and the sample ports, time base and control unit have no region. The trx_a miss on seed 1 comes from the sample port's logic placed away from its pins.
- nextpnr-ecp5 0.11.1 routes only globals 0 to 7, skips a clock with RAM, multiplier or PLL loads without an error when none is left, and times a multiplier on CLK0 after its packer moved it to CLK1. The image works round all three (eight clocks, no multiplier on ctl), and a new clock domain cannot have a global.
- Resources run over the customer's estimates, which are estimates and are neither padded nor cut to. Synthesis of commit 936b4eb maps to 61,624 LUT4 and 56,659 FF, 73.7 % and 67.7 % of the device, against 46,100 LUTs estimated. Out of context (runs/ooc/, place-and-route counts with carry and LUT RAM) the receive chain uses 5,236 LUT4, the transmit chain 3,164, the CFR 4,037, one sample port 1,442, one fronthaul port 3,645 with 34 EBR, the time base 2,462 and the control unit 1,941. Both fronthaul ports together need 71 EBR against 68 estimated.
- The RGMII receive budget closes by 5 ps at grade 8 and misses by 0.12 ns at grade 7 (specification, I/O timing budgets). The RGMII transmit budget closes by 0.08 ns each side on assumed I/O skew figures and a board match within one inch. The DELAYF step spacing of 16 eth_tx cycles is a chosen figure, because no MOVE spacing was found in the ECP5 documents, and an eth_tx reset returns the delay to 24 steps at once rather than a step at a time. The sample-bus inputs take the budget's 38 DELAYG steps from the top-level parameter INPUT_DELAY. The simulation models leave every delay cell out.
- Hold is not checked: the nextpnr-ecp5 used here (0.11.1) reports no hold figures. nextpnr does not time the pins, so the sample port, RGMII and SDRAM interfaces close by the calculation in the specification. The routed crossing check (scripts/check_crossings.py) leaves out clock insertion delay, skew and jitter, which nextpnr does not report, and nextpnr times no path through a dual-clock RAM's memory.
- Synthesis maps LUTs without ABC's &mfs, because &mfs aborts on an assertion for some netlists of this design and Yosys then carries on with that partition unmapped. The synthesis step fails if any ABC run aborts.
- The transmit side of both sample ports takes slips and restarts one frame after the receive side, so for that frame the two sides differ by one sample (specification, Slips).
- Two skew cases remain in the slot rule: transceivers at different rates can reach 1.12 samples of skew when the skew walks back against the last single-port slip, and a fresh slot choice can force one counted slip on the other port (doc/parts/time.rst).
- The control response carries the time of the request's execution. A response that falls while eth_tx is in reset is not sent, and the repeat gets the stored copy (Interface, Control response). A hold of eth_rx0 written through the fronthaul (RESET_CTRL bit 5) cannot be released, because every control request arrives through eth_rx0, and lasts until power-up. A hold of eth_tx has the same trap for a baseband unit that keeps one request outstanding and retries until answered, because the hold's response cannot be sent. The MDIO read margin is 50 ns either side at 2.5 MHz, below the specification's figure, and an MDC divider below 7 is not clamped.
- The fronthaul port keeps a second receive-clock monitor beside the one in the reset block, and does not filter on destination MAC address.
- The behavioural PLL models run 2.56 ppm fast against a 40 MHz TCXO; the top-level testbench measures this and locks its own clocks to them.
- read_slang cannot take primitive parameters from a black box read with `read_verilog -lib`. Synthesis therefore reads the ECP5 cell library of the installed Yosys as a `-v` file, with the DP16KD declaration cut from its simulation library at build time.
- Testbench gaps found while changing the RTL: tb_sample_port never reads a late entry, so the late-age rule has no check there; tb_fh_port accepts any cut frame inside its dsp reset window, so it would not catch a regression of the uplink flush; the committed vectors exercise the AGC decision over 8 frames only; the receive chain's extra IQ stages were compared with the previous design on a regular frame grid only. Comparisons of the old and new receive stages and sample port were run outside the repository.
- The dsp register decode and its slices (tb_reg_slice): when the master drops a request just before the answer, the slave can still execute it up to one dsp cycle after the drop, so a write after a bridge time-out can land about 16 ns after the far end's reset. A master that holds valid one cycle past its ready gets its access executed twice; the bridge drops valid at once. When the datapath reset rises during an access, its slave sees valid for up to 2 cycles while in reset and does nothing with it.
- RTL faults are drawn from every line of a file that a testbench lists, without coverage, so a drawn fault can sit in logic that no test reaches.
