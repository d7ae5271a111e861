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
| sync bits | Elaborates the design with Yosys and fails on a multi-bit `rrh_sync` whose bits share a source register, unless the specification's crossing table lists it as Gray coded. It also checks that the bad design in tests/cases/sync_bits is caught |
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
| `make lint`, `model-test`, `vectors-check`, `tb`, `tb-top`, `synth`, `pack`, `constraints`, `sync-bits`, `faults` | One step alone |
| `make vectors` | Runs every model/gen_*.py to rewrite tests/cases |
| `make pnr` | Full place and route of the whole image, outside CI |
| `make pnr-diag` | As `make pnr` with `--timing-allow-fail`, for figures from a design that misses timing |
| `make ooc UNIT=<module> [FREQ=163.84] [CLOCKS="port[=MHz] ..."]` | One unit timed alone, out of context |
| `make crossings REPORT=<report.json> [GRADE=8]` | Checks a routed design's clock crossings against the specification's table (scripts/check_crossings.py); every full run's record includes it |
| `make resources` | Synthesizes the image at fold 4 and fold 3 and prints LUT4, FF, EBR and multipliers per unit (scripts/synth_units.py) |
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

Each run writes a record to runs/&lt;date&gt;-&lt;name&gt;/ (set `NAME=`), with a README (commit, results per seed, fmax of every clock, utilisation, multipliers per half of the device, global clock assignment, worst paths, hold per seed, the routed crossing check, bitstreams), short log excerpts and a placement picture. Nothing else from build/ is committed, and bitstreams never are. The target also fails when a closed seed fails the hold check or the committed seed fails the crossing check.

`make ooc UNIT=<module>` synthesizes one unit alone and runs nextpnr out of context with its clock ports constrained at `FREQ` MHz. A dsp unit is timed at 163.84 MHz, a third above its 122.88 MHz clock. The clock ports are found by name (`clk`, `*_clk`), or you can list them with `CLOCKS`. The figures go to runs/ooc/&lt;unit&gt;.md. Note that nextpnr does not honour false paths, so paths between the clocks of a unit are timed too.

## Planted faults

tests/faults/faults.tsv lists faults that CI plants in copies of the design. tests/faults/operators.tsv lists the operators a fault can use. Each row gives the file, an anchor that finds the line (the line itself, or a unique line above it, `@>`, and the line), the text that the fault replaces and its replacement, and the check that must catch it. When the anchored line has moved or been reworded, the campaign follows it to the most similar line that still holds the original text and says so.

`make faults` copies the tracked tree into build/faults/ once for every row, plants the row's fault and runs only the check that the row names. A row counts as caught when that check fails on the faulted copy and passes on an unfaulted copy. A testbench that builds and then hangs or stops without passing has caught its fault, and a copy that does not build is reported as such. The step fails unless every active row is caught, at least three are, and one of them lies in the LPF or the flow settings.

To add rows, draw them with a new seed:

```
python3 scripts/faults.py draw --kind rtl --count 1 --seed 7
```

Row F013 is the one row placed by hand: it shortens tRP in the SDRAM controller by one cycle, to show that the SDRAM model of tb/snapshot catches a controller timing fault.

The kinds are `lpf`, `flow`, `model` and `rtl`, and `--operator` limits the draw to lines that take one operator. Model rows are drawn only from lines that the model tests execute, and RTL rows only from files that a unit testbench lists. Rows are only ever added. A row leaves the table only when its fault no longer builds or its logic has been deleted. A fault shown to be equivalent keeps its row with the status `equivalent: <reason>`, and another is drawn.

## Status

Release 1.0 is commit 270d1f3 (CHANGELOG.md). The commits after it are listed under Unreleased in CHANGELOG.md. They hold each uplink frame's payload words back until its header is written with send set and take back the words of every frame that is not sent, take each header time with the RX_DELAY that placed its boundary, frame the receive AGC on the uplink frames, read LEAD as an 8-bit field, start the eth_tx, eth_rx0 and port 0 PHY reset pulses only after the response has left eth0, cross the time base's header status and tick flags in one held register, count the data pin's input buffer in every input budget (no DELAYG on the sample port inputs, RGMII_RX_DELAY reset to 0), and earlier keep the jitter buffer's read stamp per port and pulse the PHY reset. The full-size figures below come from runs/2026-12-23-grade8-commit, made from a clean checkout of 067b54a with `make pnr`. The commits after 067b54a change only testbenches, documents and run records. The rate run, the line coverage, the resource counts and the four-state and netlist runs were made on ffb5264, which holds the same RTL. The out-of-context runs name their own commits. The test results are from the tree this README was committed with, as run by `make test`.

### Met

- Every testbench passes in CI but for one listed miss: the unit testbenches, among them tb/snapshot against the SDRAM model and the reduced-tag and short-second builds of the top bench (tb/top_tag, tb/top_time), and 47 of the 48 tests of the top bench. tests/known_misses.tsv lists `reset_trx_hold_uplink` (see the known issues).
- The top-level test `stream_all_channels` passes: all four channels in both directions, every uplink byte and every transmit pin sample bit for bit against the model, with stamp-to-pin latency measured by the testbench. Every domain reset alone passes in mid-traffic with a transfer in the first cycle after the release, as do the clock stops, the slot and slip tests, the control replay and bridge tests, the serial masters and MDIO against device models at the pins, the time base's lock, holdover and re-acquisition, and the snapshot tests.
- The transmit pin scoreboard checks every data word the transceiver samples, inside a port sample or not, so where the reset rules expect zero port samples or none, one data word that is not low fails the test. `reset_trx_release_phase` holds and releases both sample ports four times while the downlink streams and fails unless each kind of DATA_CLK cycle, first channel and second channel, ends at least one reset taken while the port's second channel was playing. In the committed bench port A's resets end on first-channel cycles (holds 1, 3 and 4) and port B's on second-channel cycles (holds 1 and 2), and the cycle check fails on a copy of the bench that counts port A's holds only. On a copy whose sample port leaves the second-channel launch word out of the trx reset, that word leaves on TX_D after a release on a second-channel cycle, and `reset_trx_release_phase`, `reset_trx_a_alone` and `reset_trx_b_alone` fail.
- The AGC's gain code holds for all 240 samples of every uplink frame: `agc_frame_gain` and `agc_frame_gain_delay` compare the head and tail power of each frame while the gain climbs, at RX_DELAY 0 and 37, and the receive chain bench checks the code of every output across RX_DELAY loads at both folds. `lead_negative_read` reads a negative LEAD with bits 31:8 clear. `reset_eth_tx_response`, `reset_eth_rx0_response` and `phy_reset_after_response` show that a reset write's response leaves eth0 whole before the reset, and tb/top_time measures the whole PHY pulse at the pin with a shortened length. Each of these tests failed on the design before its fix.
- The uplink keeps one frame per port in every frame period across RX_DELAY loads: `rx_delay_load_streaming` (boundary loads from 0, 198, 200, 438, 286, 46, 271, 10, 102, 50 and 173, two of them cuts by 240) and `rx_delay_load_timed` (timed loads at LOAD_TIME 41, 42 and 43 + R modulo 240) check with both ports streaming that every frame the stamp rule leaves is sent, with a time that is a multiple of 240 and the same on both ports, and holds the samples that crossed at its stamps. Both fail on e7331b3, the design before the fix, where a runt or a frame with a bad FCS leaves both ports and then the uplink stops after the load from 198 to 200 (from 200 to 300 in the timed test), and both fail when the header time takes the R of the strobe after the boundary, as it did before the fix. `rx_delay_load_burst` and `rx_delay_load_burst_seven` land five and seven timed loads about 37 stamps apart in one request, each ending the frame in progress short, so that more frames close within one transmit MAC busy period than the four-entry header FIFO holds. They check that every load lands before the next RX_DELAY write, that only the short frames are dropped (UL_DROPPED exactly 5 or 7), and that each port then sends one frame in each of 14 frame periods with consecutive times and the samples of its stamps. Both fail on 2674a8b, the design before the payload FIFO commit, where each port sends a runt and then no uplink frame while UL_FRAMES and UL_DROPPED climb together, and pass since 067b54a. The async FIFO bench checks the commit mode at four sizes and seven clock ratios against a scoreboard (a 720-word commit at 92.16 MHz is readable at 125 MHz after 7.85 µs).
- The snapshot engine captures all four channels while streaming and reads them out over port 0 bit for bit against the model (`snapshot_stream`), keeps its period timing across a DATA_CLK stop (`snapshot_clock_stop`) and recovers from an sdram reset in a capture and in a read-out (`snapshot_sdram_reset`). The SDRAM model checks every command and timing figure and catches the planted tRP fault F013. The controller keeps 87.4 % of cycles as data cycles with capture and read-out saturating in tb/snapshot, and 92.7 to 98.6 % in the controller bench of the specification, against 70 %.
- Full-length rates (runs/2026-12-23-rates, ffb5264, 21.6 ms simulated): 1.47456 Gb/s of I/Q each way across the two ports, 769.026 Mb/s per port with headers, 46.08 M SDRAM writes per second and 196.6 Mb/s of read-out, 36 of 36 figures within their tolerances.
- The bit-exact model meets the signal-quality targets at the CFR output: 7.25 dB PAPR at 0.01 % CCDF, 2.89 % EVM and 78.1 dBc ACLR, against 8.0 dB, 4.0 % and 45 dBc (runs/2026-12-21-model-figures).
- The control channel's replay rule and the register bridge's time-out rule are model-checked with rumur (`make model`).
- Line coverage of the RTL by the testbenches: 93.3 % of the lines under rtl/ (4,539 of 4,866) against 90 %, with every uncovered line listed (runs/2026-12-23-coverage, `make coverage` on ffb5264).
- The four-state Icarus run of the whole image shows no unknown value on any control output after reset: `make icarus` on ffb5264, 91 checks passed, from power-up through the release of every domain at 666 µs, every pin holding its reset value while its domain is in reset.
- The netlist smoke test: `make netlist-smoke` runs `stream_all_channels` on the synthesized netlist of ffb5264 with the installed Yosys' ECP5 cell models and passes.
- Every multi-bit plain synchronizer carries independent bits or a registered Gray code: the CI step `sync bits` checks 45 synchronizers of the elaborated design and rejects a bad design on every run.
- Every clock has a routed global line: the image uses exactly the eight globals that nextpnr-ecp5 routes, and `make pack` fails if more than eight clocks are promoted.
- In the full-size run (runs/2026-12-23-grade8-commit, 067b54a, `make pnr` on seeds 1 to 4, then seeds 5 to 11 from the same netlist), seed 10 routed. It meets trx_a, trx_b, sdram, ctl and eth_rx0 (137.8 MHz), passes the hold check from its log and SDF (worst SDF slack 0.317 ns), and passes every routed clock crossing (159 of 159), the control request FIFO's reset handshake included (5.89 ns against 8.00). Out of context, a third above their clocks (runs/ooc/): fronthaul port 189.9 (dsp), 191.6 (eth_tx), 202.6 (eth_rx) and 119.7 (ctl) on 067b54a, receive chain 180.3 MHz (4e1ef79), time base 184.6 (dsp) and 85.8 (ctl), control unit 144.2, sample port 180.5 (dsp) and 102.5 (trx), all on df014b0, and CFR 171.9, transmit chain 183.2 and snapshot engine 191.3 (dsp), 184.9 (sdram) and 214.1 (eth_tx) on 270d1f3, whose RTL of these units is unchanged.
- The sample port receive and transmit, RGMII transmit and SDRAM budgets show positive margins at both grades (specification, section "I/O timing budgets"); the smallest are the RGMII transmit skew (0.08 ns each side) and the SDRAM read hold (1.14 ns at grade 8).
- The LPF and the nextpnr command lines agree with the specification's port, bank, clock and place-and-route tables, and every planted fault is caught.

### Open

- Timing closure of the full image, and with it the release condition of every clock met, hold included, on the committed seed and one other. In runs/2026-12-23-grade8-commit router2 converged on seed 10 only, of eleven seeds, and diverged on the others, the committed seed among them. Seed 10 misses dsp (74.0 MHz against 122.88), eth_tx (110.0 against 125) and eth_rx1 (109.7 against 125). In the run before it (runs/2026-12-22-grade8-discard, b4a6b99) three of four seeds routed, at 80.4 to 86.4 MHz for dsp. The best dsp figure of any run is 89.3 MHz (runs/2026-12-21-grade8-diag-decode, diagnostic). See the known issues for the causes.
- The RGMII receive budget, and with it the requirement that every port budget shows positive margin. See the known issues.
- The grade 7 image and the transmit fractional-delay trim. The fold 3 build synthesizes to 66,873 LUT4 and 116 multipliers (`make resources` on ffb5264, specification section "Resources"), and has not been placed. A fold 3 build of the top bench, made by hand outside the repository, fails `stream_all_channels` with transmit port B 300 slots late, on 1a92830 and on 4e1ef79 alike, while every uplink frame is right; the committed top bench runs at fold 4 only.

### Known issues

- Timing: dsp misses 122.88 MHz by far, eth_tx misses 125 MHz, and eth_rx0 or eth_rx1 miss it on some seeds. In runs/2026-12-23-grade8-commit (seed 10) the worst dsp path runs from the grid's even strobe to a jitter buffer RAM of port 1 (13.52 ns, three logic levels), the worst eth_tx path from port 0's response FIFO into the snapshot frame buffer (9.09 ns), and the worst eth_rx1 path from a deframer write stamp to the jitter buffer's write address through routing alone (9.12 ns). Router2 converged there on one seed in eleven, against three in four in the run before, at 83.1 % against 82.9 % LUT fill, which was not traced further. In runs/2026-12-22-grade8-discard the worst dsp paths run from a grid strobe register to a channel's AGC, a jitter buffer RAM or a transmit slot register in two or three logic levels (11.57 to 12.44 ns, 10.4 to 11.7 ns of it routing), and the worst eth_tx paths run into port 0's snapshot frame buffer (8.55 to 9.68 ns, 6.9 to 8.4 ns routing). In the run before it (runs/2026-12-22-grade8-faults, 8567f0d) the worst eth_tx path was a LUT-RAM read of port 1's header FIFO that synthesis shares with port 0, so one net crossed 15 columns (10.36 ns), and the worst eth_rx0 path the deframer's request path through a carry chain and eight LUTs (10.46 ns). In the release run (270d1f3) eth_tx missed by a combinational ready from the MAC through the snapshot buffer into the snapshot engine's read-out FIFO (a registered ready is the next fix), and eth_rx met 140 MHz, so the receive paths move with placement. Behind those, the dsp paths in every record carry 1 to 2 ns of logic and 8 to 11 ns of routing: channel logic spread over the full height of its strip, the time base grid reaching every channel, synthesis sharing identical logic across channels and ports, and congestion at 79 to 83 % LUT fill, at which router2 converged on 9 of the last 23 seeds. The best dsp figure is 89.3 MHz (runs/2026-12-21-grade8-diag-decode, seed 1 of 8bb5186).
- The attempts at dsp closure, each made for a cause found in a run record: combinational register responses and no floorplan, 63 to 71 MHz (runs/2026-12-21-grade8-router2, f164ab1); a floorplan of every cell, which the static placer could not legalise (runs/2026-12-21-grade8-floorplan-stopped); register slices, eight routed globals and anchored multipliers and RAM, 64.8 to 78.5 MHz (runs/2026-12-21-grade8-anchored); registered decode request and match, 89.3 MHz at best (runs/2026-12-21-grade8-diag-decode, -diag-match); a pipelined register bus and per-channel resets, which did not route at 81 % fill (runs/2026-12-21-grade8-diag-tree); delay lines in RAM, 87.5 MHz at 78.9 % fill with every seed routed (runs/2026-12-21-grade8-diag-area); channel bands around one multiplier row, which did not route (runs/2026-12-21-grade8-diag-bands); and, after the release, the read stamp kept per fronthaul port, which did not route either (runs/2026-12-22-grade8-diag-stamp). The runs of the fault fixes (runs/2026-12-22-grade8-faults) and of the two uplink fixes (runs/2026-12-22-grade8-discard, runs/2026-12-23-grade8-commit) changed nothing for timing.
- Hold is checked per seed from nextpnr's log and from its SDF file with every clock path traced through the fabric (scripts/check_hold.py). nextpnr-ecp5 0.11.1 prints a hold violation only when there is one and counts no routing delay on a global clock, and neither it nor its SDF gives the skew of the global network itself, so the SDF slack has to cover that skew. The SDF check does not remove common clock-path pessimism, does not check crossings or half-cycle paths, and leaves registers on register-made clocks unchecked. nextpnr does not time the pins, so the sample port, RGMII and SDRAM interfaces close by the calculation in the specification. The routed crossing check leaves out clock insertion delay, skew and jitter, and nextpnr times no path through a dual-clock RAM's memory.
- nextpnr's static placer ignores region constraints until it legalises, so the floorplan constrains only multipliers, block RAM and the trx flip-flops (constraints/floorplan.py), and the channel logic spreads over the full height of its strip. Bands that keep each channel near one multiplier row did not route.
- nextpnr-ecp5 0.11.1 routes only globals 0 to 7, skips a clock with RAM, multiplier or PLL loads without an error when none is left, and times a multiplier on CLK0 after its packer moved it to CLK1. The image works round all three (eight clocks, no multiplier on ctl), and a new clock domain cannot have a global.
- Resources run over the requirements' estimates, which are estimates and are neither padded nor cut to: 63,085 LUT4 and 52,576 FF at fold 4 against 46,100 LUTs estimated, 108 EBR against 110 and 88 multipliers against 102 (specification, section "Resources", from synthesis of ffb5264).
- The RGMII receive budget is not met. Counting the data pin's input buffer, the primary clock reaches the IDDRX1F only 0.73 ns after the data at grade 8, so setup misses by 0.245 ns at grade 8 and 0.178 ns at grade 7, while hold keeps 0.454 and 0.171 ns (specification, section "I/O timing budgets", "RGMII receive"). A DELAYF delays only the data and moves the sampling point earlier, so every step costs setup and `RGMII_RX_DELAY` resets to 0. Closing it needs a sampling point about 0.35 ns later at grade 8, and no fixed shift closes grade 7 while the assumed insertion delay (A1) spans 1.1 ns. The ways to get one (a phase-shifted PLL, which the one free PLL gives one port only, a DDRDLLA/DLLDELD delay, an edge clock, or the PHY's receive clock skew) lack figures and are assessed in the specification but not built, and the data sheet's figure for the primary clock in place of A1 comes first. On a board the likely result is a sampling point inside the RXD transition, seen as receive FCS errors that vary with temperature and from board to board. The RGMII transmit budget closes by 0.08 ns each side on assumed I/O skew figures and a board match within one inch. No figure was found for the delay of a DELAYF at 0 steps. The DELAYF step spacing of 16 eth_tx cycles is a chosen figure. The simulation models leave every delay cell out.
- The lost-frame rule of the specification follows the model and the RTL: a frame is flagged invalid when a port slot of its own span was lost, so the last valid frame before a loss and the first after a restart can each carry up to 28 transient samples (about 1.8 µs) of the channel filter while flagged valid. Marking every sample whose filter taps reach a lost slot would flag one more frame on each side and needs the model, the vectors and the framer changed together.
- The Icarus run shows the transmit data pins going unknown from 84.5 µs, from the CFR generator state fed by a threshold read from block RAM that nothing has written. The device clears block RAM at configuration, so this shows only in simulation, but the CFR's first peaks depend on the RAM's contents at start.
- Snapshot: a few zero samples that the receive chain still marks valid around a port loss are stored as samples and not counted as gaps; a time step during a capture would break the SNAP_FIRST_TIME + k rule (steps are refused only while streaming); READ_STATUS.aborted can read either way when an sdram reset falls in the cycle a read-out starts or ends; a capture ended by a datapath reset can stop inside a period (documented at CAPTURE_WORDS); for a transmit period the top bench accepts the buffer read at the period's strobe or the one before. The whole-part capture runs in tb/snapshot only with `+full`, outside CI (6 min 51 s).
- The top-level testbench runs at fold 4 only. It reads reset nets by name inside rrh_top, leaves bands of 8 to 24 slots around resets and 200 slots around dropped downlink frames unchecked, checks only uplink headers after a dsp reset, allows ±3 periods at each edge of a capture gap, and uses limits of its own where the documents give none (1 µs per entry for an answer "at once", 16 byte times of uplink cadence, 300 slots for a timed load). Its SPI, DAC and MDIO models use limits of their own for chip-select spacing, MISO valid time (20 ns) and the PHY's read turnaround (300 ns), and two-state simulation shows MDIO contention only where drivers disagree. The time base tests scale the master second to 5,000 ctl cycles and start the pull-in only 20 cycles out.
- The rate run (tb/rates) checks sample contents against the model only in its first millisecond, and its transmit pin rate follows the bench's own DATA_CLK. Short runs made with RATES_ARGS have tolerances too wide to catch a one-word-per-frame error.
- Line coverage counts no `?:` arms and no toggles, and Verilator 5.046 never counts a function branch that ends in `return` (181 lines, all of rtl/gen among them). The coverage record lists every uncovered line.
- The netlist smoke test and the Icarus run take about 50 and 25 minutes and run outside CI. The netlist models of DP16KD, MULT18X18D, the DDR cells and the PLL follow the RTL's own simulation models, so a mistake that both share is not caught, and the PLL model honours an enabled RST only as a loss of lock. The Icarus run uses the wrappers' simulation branches and the behavioural PLL model.
- The transmit side of both sample ports takes slips and restarts one frame after the receive side, so for that frame the two sides differ by one sample (specification, Slips). When DATA_CLK returns after a stop, the words of the first two clock cycles were set before the stop and leave late by the length of the stop.
- Two skew cases remain in the slot rule: transceivers at different rates can reach 1.12 samples of skew when the skew walks back against the last single-port slip, and a fresh slot choice can force one counted slip on the other port (doc/parts/time.rst).
- The control response carries the time of the request's execution. A response that falls while eth_tx is in reset for another cause is not sent, and the repeat gets the stored copy (Interface, Control response). A write of RESET_CTRL bit 1 or 5 or BOARD_OUT bit 18 starts its pulse once every stored response, its own included, has left eth_tx, or 4,096 ctl cycles after the request finished if one cannot leave; a response still waiting then can be lost in the pulse. The 4,096-cycle limit rests on a length FIFO of four entries and is tested in tb_control only. eth0_reset_n falls 64 to 72 ctl cycles after the response's last byte, a lead chosen for the PHY's transmit path and not taken from a PHY data sheet. A steady stream of requests can hold a queued pulse back up to the limit, and cut or dropped responses count as sent. The top-level PHY test waits out the 2^19-cycle power-up hold (about four minutes of CI per build), reads BOARD_OUT during the pulse through a PHY model that ignores its reset, and sees only the start of the full-length pulse in tb/top. The MDIO read margin is 50 ns either side at 2.5 MHz, below the specification's figure, and an MDC divider below 7 is not clamped. DAC_CTRL.length has no documented range; 25 to 63 send leading zeros and 0 drops chip select for half a period with no clock.
- The fronthaul port keeps a second receive-clock monitor beside the one in the reset block, and does not filter on destination MAC address.
- The reset handshake of the control request FIFO (ctl to eth_rx0, rtl/fh/rrh_fh_request_fifo.sv) still starts from the shared reset, not from a local copy as the other FIFOs now do. It met its 8.00 ns bound on the release run's seed 2, on seed 2 of runs/2026-12-22-grade8-discard and on seed 10 of runs/2026-12-23-grade8-commit (5.89 ns), and failed it on seeds 3 and 4 of that run (11.31 and 10.77 ns, from the power-up reset register) and in earlier runs (8.26 and 8.50 ns). In the trx domains the falling-edge toggle synchronizer's flop-to-flop path into the rising edge is bounded in the specification (section "DATA_CLK edges") but no script checks that bound.
- The dsp register bus: a slave can still see and execute a request up to four dsp cycles after the bridge drops it, and a datapath slave can see a request for up to two cycles after the datapath reset rises (doc/parts/control.rst).
- The behavioural PLL models run 2.56 ppm fast against a 40 MHz TCXO; the top-level testbench measures this and locks its own clocks to them.
- Synthesis maps LUTs without ABC's &mfs, because &mfs aborts on an assertion for some netlists of this design. read_slang cannot take primitive parameters from a black box, so synthesis reads the ECP5 cell library of the installed Yosys as a `-v` file, with the DP16KD declaration cut from its simulation library at build time.
- The run record of `make pnr` runs the crossing check on the committed seed only, so when that seed does not route the routed seeds are checked by hand (as in runs/2026-12-23-grade8-commit). The check counted 160 crossing cells in runs/2026-12-22-grade8-faults and 159 in the two runs since, and which cell is missing was not traced. `make pnr` runs four seeds at a time, and stopping a seed's nextpnr lets make start the next seed, so in runs/2026-12-23-grade8-commit the stopped seeds' exit codes were written by hand and seed 10 was routed twice (same result). `make results` reruns the model figures, the vectors, every out-of-context unit and the full-size run; the rate run, coverage, resources, the Icarus run and the netlist test are targets of their own.
- CI takes about 26 to 29 minutes on a clean clone with an empty HOME, above the twenty-minute aim: the dry run of commit e3cd7a4 on a 15-core machine took 1,753 s of steps (the top bench 640 s, the unit testbenches 411 s and the planted faults 662 s of them) beside one place-and-route job, and that of 0ee4ddc 1,535 s on an idle machine. The planted fault F013 alone builds the snapshot bench (4 to 8 minutes), and the two PHY reset tests wait out the 13 ms power-up hold (about four minutes each).
- `reset_trx_hold_uplink` fails and is a listed miss. It makes the four holds of `reset_trx_release_phase` and also holds the uplink samples to the reset rules. After the fourth hold (231 slots on both ports) port 1's uplink frames 16560 and 16800, the second and third valid frames from the restart, differ from the steady frame by a few LSB, while port 0's frames and those after the other three holds match. A diagnostic listing of the samples, made outside the committed bench on the RTL of 4320e76, counted 162, 107, 57 and 41 differing stamps of 240 in port 1's frames 16320 (the restart frame) to 17040, so the difference falls frame by frame. The Interface document expects a transient only in the first frame after a restart. The DC removal integrator and the IQ estimator keep their state through a hold while the stimulus resumes elsewhere in its period, which may account for it; the cause was not traced, and whether the design or the bench's steady-frame rule is wrong is open.
- `reset_trx_release_phase` does not steer the release within the port sample: the holds land where the control path's timing puts them, and the test fails if a change of the bench leaves one kind of DATA_CLK cycle without a counted release. The scoreboard charges a data word to the slot nearest its sampling point, so a word at a span's edge can be charged to the slot next to it.
- Testbench gaps: tb_sample_port never reads a late entry; tb_fh_port accepts any cut frame inside its dsp reset window; the committed vectors exercise the AGC decision over 8 frames only; tb_snapshot checks `readout_last` on neither a stopped nor an aborted read-out. RTL faults are drawn from every line of a file that a testbench lists, without coverage.
- AGC framing: the AGC and the framers use the same RX_DELAY for every output only because the framers take it three even samples later, which is shown by cycle counting and by the receive chain bench's loads. The top-level tests that load RX_DELAY while streaming run with a manual gain, so they check the framers and not the AGC's framing. With RX_DELAY of 198 modulo 240 and a grid that starts on a frame flag, the very first AGC frame start can be missed. The top-level AGC tests use channel 0 of port 0 with the reset step-up only, do not catch a gain change within the first eight samples of a frame or a header code off by a constant, and the top bench's own streams have equal power in every 240-sample window, so its vectors cannot tell the AGC's framing.
- RX_DELAY load tests: the reference samples are the design's own frames at RX_DELAY 0, so an alignment error common to all of them is caught only by `stream_all_channels` against the model, and a sample error of a multiple of 720 stamps does not show in the data. The expected frames follow the specification's point at which the AGC takes R (grid sample 2m + 18). No test raises R by 240 or more, because the bench's scoreboard rejects the repeated frame time that this gives. The burst tests time their request from this image's control unit (execution 53.75 stamps after the request's last byte plus 3.08 stamps per entry), so a change of the control unit's pace makes them fail until they are timed again; they cover one shape of burst (R rising by less than 240 in all, every frame in the burst ending short, loads only about 37 stamps apart because of the request's pace), move one port 0 downlink frame out of the request's way, show only through the drop count that the intermediate loads were in time, and allow one frame either way in UL_FRAMES.
- The payload FIFO publishes a committed frame one word per dsp cycle, and the transmit MAC starts reading it 46 eth_tx cycles after it takes the header and then takes one word every other cycle, so the published pointer stays ahead of the reads at both folds. This follows from the cycle counts and the async FIFO bench's timed commit; no top-level test runs at fold 3. If a word were missing the MAC would cut the frame and drop the rest of its words by count, and nothing re-aligns headers and words if a first word were ever lost otherwise. No path to that is known, because a frame's words reach the MAC only with its header and every reset clears both uplink FIFOs and the count together. The block RAM FIFOs hold up to four words more than their depth in the read side's prefetch buffer, and their write level can count up to four fewer than are held, as the async FIFO bench allows.
- Time status: a write of STREAM or a change of the loop's mode reaches the framers at the next tick, up to 3.125 µs later (up to two ticks while the cadence restarts after a step), and after a global reset dsp reports unlocked with both uplinks off until the first tick. Epoch and seed are read in dsp straight from the held ctl register, so every path from it must stay below two dsp periods; the routed crossing check holds it under one. The sync bits check looks one register stage back and skips asynchronous resets, judges multi-bit rrh_sync instances only (a value split over several one-bit synchronizers is not caught), and accepts u_resets.u_lost, whose two port-lost levels share a source, as two separate levels.
