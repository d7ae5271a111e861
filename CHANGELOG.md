# Changelog

## Unreleased

- The top bench's transmit pin scoreboard checks every data word at the transceiver's sampling points against the reset rules, not only complete port samples, and two tests hold and release both sample ports four times while the downlink streams: `reset_trx_release_phase` (pins, uplink headers, and a release on each kind of DATA_CLK cycle) and `reset_trx_hold_uplink` (the same with the uplink samples checked, a listed miss).
- An uplink frame that the framer closes without sending (ended short by an RX_DELAY load, cut by a full payload FIFO, or closed while the header FIFO is full) no longer leaves payload words ahead of the next frame. The payload FIFO holds a frame's words back from the transmit MAC until the framer writes the frame's header entry with send set and commits them, and the framer takes back the words of every other frame at its boundary (`rrh_async_fifo` parameter `COMMIT`). Before, a load that ended the frame in progress short, or a burst of loads that filled the four-entry header FIFO, stopped the uplink of both ports until an eth_tx reset. The header time is taken with the RX_DELAY that placed the boundary, so a frame opened on a load that lands on its start carries the old R's time. New top-level tests `rx_delay_load_streaming`, `rx_delay_load_timed` and `rx_delay_load_burst`.
- The receive AGC measures, decides and switches on the uplink frames, the outputs stamped 240k to 240k + 239 for the RX_DELAY in force, instead of on the grid frames 32 + R stamps ahead of them, so the gain code in an uplink header holds for all 240 samples. The framers take RX_DELAY three even samples later than the AGC, and a load that moves the boundary keeps the AGC index across it.
- The time base's header status (locked, holdover and the two `STREAM` enables) and the tick's epoch and seed flags cross to dsp in one register that is loaded with each tick toggle and read once dsp has seen the toggle (`rrh_hold_sync`), so locked and holdover always change together in the uplink headers. A change of `STREAM` or of the loop's mode now reaches the framers at the next tick, up to 3.125 µs later, and the top-level scenarios send their `STREAM` write at stamp 10370, so their first uplink frame is 10560.
- The CI step `sync bits` (scripts/check_sync_bits.py) fails on a multi-bit `rrh_sync` whose bits carry one value, and on the bad design in tests/cases/sync_bits.
- RESET_CTRL bits 1 and 5 and BOARD_OUT bit 18 start their pulses once every stored response, the writing request's own included, has left port 0's transmit MAC, or 4,096 ctl cycles after the request finished, instead of when the response is stored, so the response leaves eth0 whole before the reset. eth0_reset_n falls 64 ctl cycles after that, and the PHY pulse length is the rrh_top parameter `PHY_PULSE_CYCLES`.
- LEAD reads as an 8-bit field; bits 31:8 read 0 for a negative lead instead of copies of its sign.
- The input I/O budgets count the data pin's input buffer. The sample port inputs have no DELAYG (it was 38 steps), and `RGMII_RX_DELAY` and the RGMII DELAYF start at 0 steps instead of 24. The RGMII receive budget is not met (README, known issues).
- The run record of `make pnr` checks hold on every seed that routed, not only on seeds that met timing.
- BOARD_OUT bit 18 resets the port 0 PHY for 2^19 ctl cycles once the response has been sent, instead of holding it in reset, so no register write can cut the control channel (commit a514bae).
- The jitter buffer keeps its read stamp per fronthaul port, because synthesis had merged the two ports' identical read-stamp registers into one that fed both sides of the die (commit 6b21eb7).

## 1.0

Release 1.0 is commit 270d1f3. Its full-size figures come from runs/2026-12-22-grade8-release, made from a clean checkout of that commit with `make pnr`, and its other records from runs of the same commit named in the README. Timing of the full image is not closed at this release: the README's Status lists what is met and what is open.

### Added

- SDRAM controller and snapshot engine: power-up sequence, refresh every 1,500 cycles under any load, one open row per stream, capture of the four receive outputs or transmit inputs with three triggers, read-out over port 0 that never passes the capture, overflow and gap status and counts.
- SDRAM simulation model that checks every command and timing figure of the specification at the pins (tb/common/tb_sdram_model.sv), the snapshot unit testbench (tb/snapshot, the whole part with `+full`) and the Python model of the capture packing and read-out frames.
- Top-level tests of the snapshot (stream, clock stop, sdram reset), the time base and discipline loop (tb/top_time, with a 5,000-cycle master second), the serial masters and MDIO against device models at the pins, and the reduced-tag build (tb/top_tag) in every CI.
- Sign-off targets: `make coverage` (line coverage, 93.0 %), `make icarus` (four-state run of the whole image), `make netlist-smoke` (a top-level test on the synthesized netlist), `make rates` (full-length rate run), `make hold` and `make hold-demo`, and `make resources` (per-unit counts at both folds).
- Hold check of every routed seed from its log and SDF file in the run record.

### Changed

- RESET_CTRL bits 1 and 5 (eth_tx, eth_rx0) are self-releasing pulses of 1,024 ctl cycles, so no control write can cut the control channel.
- The dsp register bus is a pipelined tree, and each channel takes its datapath reset from a register of its own.
- CFR and halfband delay lines sit in block RAM and LUT RAM, and datapath registers carry no reset: 59,651 LUT4 and 48,217 FF against 61,625 and 56,763 before.
- The fronthaul's RAM enables and resets are copied per RAM pair and port. The transmit chain samples the jitter buffer's held valid.
- The sample port settles each port sample on the rising DATA_CLK edge, and each FIFO's reset handshake takes its own copy of each side's reset.
- The floorplan keeps each trx domain's flip-flops beside its bank.
- DAC_CTRL sets the DAC frame format. PLL 2 has its reset input enabled.
- A capture takes a period at every capture instant and stores a missing channel as zero.
