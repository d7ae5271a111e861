# Testbench line coverage

Command: `make coverage BUILD=/var/cache/oriole-rrh/h5-build JOBS=3 RUNS=/var/cache/oriole-rrh/h5-build/runs` on commit 247645a245a3 with the uncommitted sign-off files added, Verilator 5.046 2026-02-28 rev conda-forge build 0, 3 jobs, 12 min wall time.

Every testbench under tb/ was built with `--coverage-line` and run as the testbench step runs it, and every process, including each test process of the top bench, wrote a coverage file. The files were merged with `verilator_coverage --write`. A line counts as covered when every block, case and if/else point that spans it was reached in at least one instance. The arms of a conditional operator are left out, and only files under rtl/ are counted. The total is 92.9 % (4399 of 4735 lines) against the 90 % aim, which is met.

## Testbenches

| Bench | Passed | Failed | Failing tests | Listed miss |
|---|---|---|---|---|
| async_fifo | 369 | 0 |  | no |
| cfr | 20 | 0 |  | no |
| clock_check | 34 | 0 |  | no |
| control | 6521 | 0 |  | no |
| fh_port | 3769 | 0 |  | no |
| reg_bridge | 102 | 0 |  | no |
| reg_slice | 100 | 0 |  | no |
| reset_sync | 157 | 0 |  | no |
| rx_chain | 6 | 0 |  | no |
| sample_port | 1969 | 2 |  | yes, as listed |
| snapshot | 264 | 0 |  | no |
| sync | 71 | 0 |  | no |
| timebase | 441 | 0 |  | no |
| top | 28 | 8 | tb_top.bridge_in_reset, tb_top.reset_eth_rx0_alone, tb_top.reset_eth_tx_alone, tb_top.reset_eth_tx_control, tb_top.serial_dac_frame, tb_top.time_holdover, tb_top.time_pps_lock, tb_top.time_reacquire | yes, as listed |
| top_tag | 1 | 0 |  | no |
| tx_chain | 6 | 0 |  | no |

## Coverage by folder

| Folder | Lines | Covered | % |
|---|---|---|---|
| rtl/cfr | 287 | 280 | 97.6 |
| rtl/ctl | 483 | 459 | 95.0 |
| rtl/dsp | 222 | 199 | 89.6 |
| rtl/fh | 924 | 897 | 97.1 |
| rtl/gen | 159 | 8 | 5.0 |
| rtl/io | 25 | 25 | 100.0 |
| rtl/lib | 283 | 282 | 99.6 |
| rtl/rx | 452 | 437 | 96.7 |
| rtl/snap | 451 | 447 | 99.1 |
| rtl/sport | 634 | 583 | 92.0 |
| rtl/time | 543 | 518 | 95.4 |
| rtl/top | 67 | 64 | 95.5 |
| rtl/tx | 205 | 200 | 97.6 |
| total | 4735 | 4399 | 92.9 |

## Coverage by file

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/cfr/rrh_cfr.sv | 47 | 44 | 93.6 |
| rtl/cfr/rrh_cfr_stage.sv | 240 | 236 | 98.3 |
| rtl/ctl/rrh_control_engine.sv | 235 | 228 | 97.0 |
| rtl/ctl/rrh_control_global.sv | 65 | 58 | 89.2 |
| rtl/ctl/rrh_control_mdio.sv | 62 | 52 | 83.9 |
| rtl/ctl/rrh_control_serial.sv | 61 | 61 | 100.0 |
| rtl/ctl/rrh_control_spi.sv | 60 | 60 | 100.0 |
| rtl/dsp/rrh_dsp_align.sv | 24 | 24 | 100.0 |
| rtl/dsp/rrh_dsp_channel.sv | 111 | 110 | 99.1 |
| rtl/dsp/rrh_dsp_frame.sv | 10 | 10 | 100.0 |
| rtl/dsp/rrh_dsp_grid.sv | 13 | 13 | 100.0 |
| rtl/dsp/rrh_dsp_halfband_sum.sv | 28 | 19 | 67.9 |
| rtl/dsp/rrh_dsp_leading.sv | 8 | 8 | 100.0 |
| rtl/dsp/rrh_dsp_lutram.sv | 4 | 4 | 100.0 |
| rtl/dsp/rrh_dsp_regs.sv | 24 | 11 | 45.8 |
| rtl/fh/rrh_crc32.sv | 3 | 3 | 100.0 |
| rtl/fh/rrh_fh_counters.sv | 47 | 47 | 100.0 |
| rtl/fh/rrh_fh_deframer.sv | 175 | 175 | 100.0 |
| rtl/fh/rrh_fh_framer.sv | 146 | 146 | 100.0 |
| rtl/fh/rrh_fh_jitter_buffer.sv | 77 | 77 | 100.0 |
| rtl/fh/rrh_fh_mac_rx.sv | 41 | 40 | 97.6 |
| rtl/fh/rrh_fh_mac_tx.sv | 273 | 250 | 91.6 |
| rtl/fh/rrh_fh_port.sv | 20 | 20 | 100.0 |
| rtl/fh/rrh_fh_request_fifo.sv | 49 | 49 | 100.0 |
| rtl/fh/rrh_fh_rxc_monitor.sv | 30 | 30 | 100.0 |
| rtl/fh/rrh_fh_snapshot_buffer.sv | 63 | 60 | 95.2 |
| rtl/gen/rrh_agc_tables.svh | 78 | 4 | 5.1 |
| rtl/gen/rrh_chain_coefs.svh | 81 | 4 | 4.9 |
| rtl/io/rrh_delay_step.sv | 15 | 15 | 100.0 |
| rtl/io/rrh_iddr.sv | 5 | 5 | 100.0 |
| rtl/io/rrh_oddr.sv | 4 | 4 | 100.0 |
| rtl/io/rrh_sdram_io.sv | 1 | 1 | 100.0 |
| rtl/lib/rrh_async_fifo.sv | 41 | 41 | 100.0 |
| rtl/lib/rrh_clock_check.sv | 30 | 30 | 100.0 |
| rtl/lib/rrh_dual_ram.sv | 10 | 10 | 100.0 |
| rtl/lib/rrh_gray_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/rrh_mult18.sv | 5 | 5 | 100.0 |
| rtl/lib/rrh_pulse_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/rrh_reg_bridge.sv | 65 | 65 | 100.0 |
| rtl/lib/rrh_reg_decode.sv | 69 | 68 | 98.6 |
| rtl/lib/rrh_reg_slice.sv | 16 | 16 | 100.0 |
| rtl/lib/rrh_reset_sync.sv | 3 | 3 | 100.0 |
| rtl/lib/rrh_rom.sv | 26 | 26 | 100.0 |
| rtl/lib/rrh_sync.sv | 6 | 6 | 100.0 |
| rtl/rx/rrh_rx_agc.sv | 126 | 126 | 100.0 |
| rtl/rx/rrh_rx_chain.sv | 12 | 12 | 100.0 |
| rtl/rx/rrh_rx_dc.sv | 39 | 37 | 94.9 |
| rtl/rx/rrh_rx_halfband.sv | 82 | 82 | 100.0 |
| rtl/rx/rrh_rx_iq.sv | 138 | 136 | 98.6 |
| rtl/rx/rrh_rx_regs.sv | 55 | 44 | 80.0 |
| rtl/snap/rrh_sdram_ctrl.sv | 182 | 179 | 98.4 |
| rtl/snap/rrh_snapshot_capture.sv | 147 | 146 | 99.3 |
| rtl/snap/rrh_snapshot_output.sv | 33 | 33 | 100.0 |
| rtl/snap/rrh_snapshot_readout.sv | 89 | 89 | 100.0 |
| rtl/sport/rrh_port_pair.sv | 47 | 45 | 95.7 |
| rtl/sport/rrh_sample_port.sv | 211 | 204 | 96.7 |
| rtl/sport/rrh_slot_rule.sv | 249 | 207 | 83.1 |
| rtl/sport/rrh_sport_trx.sv | 127 | 127 | 100.0 |
| rtl/time/rrh_time_dac.sv | 42 | 42 | 100.0 |
| rtl/time/rrh_time_grid.sv | 164 | 159 | 97.0 |
| rtl/time/rrh_time_loop.sv | 109 | 104 | 95.4 |
| rtl/time/rrh_time_master.sv | 101 | 101 | 100.0 |
| rtl/time/rrh_time_multiply.sv | 19 | 19 | 100.0 |
| rtl/time/rrh_timebase.sv | 108 | 93 | 86.1 |
| rtl/top/rrh_clocks.sv | 9 | 6 | 66.7 |
| rtl/top/rrh_resets.sv | 43 | 43 | 100.0 |
| rtl/top/rrh_top.sv | 15 | 15 | 100.0 |
| rtl/tx/rrh_tx_chain.sv | 14 | 14 | 100.0 |
| rtl/tx/rrh_tx_gain.sv | 27 | 27 | 100.0 |
| rtl/tx/rrh_tx_halfband.sv | 77 | 77 | 100.0 |
| rtl/tx/rrh_tx_precorrection.sv | 45 | 43 | 95.6 |
| rtl/tx/rrh_tx_regs.sv | 42 | 39 | 92.9 |

## Uncovered lines

- rtl/cfr/rrh_cfr.sv: 66-67, 150
- rtl/cfr/rrh_cfr_stage.sv: 61-63, 313
- rtl/ctl/rrh_control_engine.sv: 123, 125, 246-247, 333, 338-339
- rtl/ctl/rrh_control_global.sv: 85-86, 89, 129-131, 138
- rtl/ctl/rrh_control_mdio.sv: 38, 40-48
- rtl/dsp/rrh_dsp_channel.sv: 305
- rtl/dsp/rrh_dsp_halfband_sum.sv: 19-23, 35-38
- rtl/dsp/rrh_dsp_regs.sv: 34-42, 44-47
- rtl/fh/rrh_fh_mac_rx.sv: 84
- rtl/fh/rrh_fh_mac_tx.sv: 264-265, 315-324, 346-355, 410
- rtl/fh/rrh_fh_snapshot_buffer.sv: 81-83
- rtl/gen/rrh_agc_tables.svh: 6-62, 69-85
- rtl/gen/rrh_chain_coefs.svh: 6-30, 35-42, 47-69, 75-95
- rtl/lib/rrh_reg_decode.sv: 127
- rtl/rx/rrh_rx_dc.sv: 67-68
- rtl/rx/rrh_rx_iq.sv: 346-347
- rtl/rx/rrh_rx_regs.sv: 62-63, 71, 105-107, 110-112, 114, 127
- rtl/snap/rrh_sdram_ctrl.sv: 86-88
- rtl/snap/rrh_snapshot_capture.sv: 114
- rtl/sport/rrh_port_pair.sv: 45, 55
- rtl/sport/rrh_sample_port.sv: 403-405, 420-422, 589
- rtl/sport/rrh_slot_rule.sv: 24-27, 40-41, 57-79, 83, 86, 342-344, 356-357, 365, 426-430
- rtl/time/rrh_time_grid.sv: 333, 335-337, 370
- rtl/time/rrh_time_loop.sv: 143-145, 226, 267
- rtl/time/rrh_timebase.sv: 212, 235, 239, 252-255, 259, 266-268, 272-273, 277, 279
- rtl/top/rrh_clocks.sv: 129-131
- rtl/tx/rrh_tx_precorrection.sv: 101, 121
- rtl/tx/rrh_tx_regs.sv: 54-55, 86

## Uncovered lines by reason

Every uncovered line falls under one of the reasons below.

| Reason | Lines | Share of rtl/ lines |
|---|---|---|
| Branch that ends in `return` inside a function, which Verilator does not count | 181 | 3.8 % |
| Code that runs only at elaboration | 52 | 1.1 % |
| Defensive default or check that the design cannot reach | 8 | 0.2 % |
| Register access that no bench makes | 53 | 1.1 % |
| Behaviour that no bench exercises | 42 | 0.9 % |

The first two groups are not gaps in the tests. Verilator 5.046 does not count a branch that leaves its function with `return`. In a small separate check, a saturating function with three `return` branches was called 50 times with random inputs, and its one branch point still read 0. Every line in the first group is such a branch, and the functions themselves are entered often (`agc_gain` 744,278 times, `channel_coef` about 256 million times). Without these two groups, 4,399 of 4,502 lines are covered (97.7 %).

### Branches that end in return

- rtl/gen/rrh_agc_tables.svh: 6-62, 69-85 (`agc_gain`, `agc_log2_fraction`)
- rtl/gen/rrh_chain_coefs.svh: 6-30, 35-42, 47-69, 75-95 (coefficient and digit tables)
- rtl/cfr/rrh_cfr_stage.sv: 61-63 (`saturate16`)
- rtl/ctl/rrh_control_mdio.sv: 38, 40-48 (`frame_bit`)
- rtl/dsp/rrh_dsp_channel.sv: 305 (`saturate`)
- rtl/rx/rrh_rx_dc.sv: 67-68 and rtl/rx/rrh_rx_iq.sv: 346-347 (`saturate`)
- rtl/snap/rrh_sdram_ctrl.sv: 86-88 (`next_age`)
- rtl/sport/rrh_slot_rule.sv: 24-27, 40-41 (`relative`, `move_of`)
- rtl/time/rrh_time_loop.sv: 143-145 (`clamp_code`)

### Code that runs only at elaboration

- rtl/dsp/rrh_dsp_halfband_sum.sv: 19-23, 35-38 (`digits_before`, `levels_needed`, which size the adder tree)
- rtl/dsp/rrh_dsp_regs.sv: 34-42, 44-47 (`map`, which builds the block map)
- rtl/sport/rrh_slot_rule.sv: 57-79, 83, 86 (`pair_table`), 365 (generate loop header)
- rtl/tx/rrh_tx_precorrection.sv: 101 (generate loop header)
- rtl/top/rrh_clocks.sv: 129-131 (the behavioural clocks' `initial forever` loops, which run throughout the simulation but read 0)

### Defensive defaults and checks

- rtl/fh/rrh_fh_mac_rx.sv: 84, rtl/fh/rrh_fh_mac_tx.sv: 410, rtl/lib/rrh_reg_decode.sv: 127 and rtl/time/rrh_time_loop.sv: 267 are the default items of state machines whose states are all listed.
- rtl/ctl/rrh_control_engine.sv: 123, 125, 246-247 reject a request whose version, type or port byte is wrong. The deframer drops such frames and counts them in `RX_MALFORMED`, so a request that reaches the control unit always passes this check.

### Register accesses that no bench makes

- rtl/cfr/rrh_cfr.sv: 66-67, 150 (`CFR_CLEAR`, and an unlisted address in the CFR block)
- rtl/ctl/rrh_control_global.sv: 85-86, 89, 129-131, 138 (`PLL_LOSS`, `RXC0_COUNT`, `RXC1_COUNT`, `GLOBAL_CLEAR`)
- rtl/rx/rrh_rx_regs.sv: 62-63, 71, 105-107, 110-112, 114, 127 (`RX_AGC_STEP`, `RX_AGC_LIMITS`, `RX_CLEAR`, and a write to a read-only or unlisted address)
- rtl/tx/rrh_tx_regs.sv: 54-55, 86 (a read of `TX_CLEAR`, and an unlisted address in the TX block)
- rtl/sport/rrh_sample_port.sv: 420-422, 589 and rtl/sport/rrh_slot_rule.sv: 426-430 (`PORT_CLEAR`)
- rtl/time/rrh_time_grid.sv: 333, 335-337, 370 (a write of `DL_DELAY`, any access to `RX_DELAY`, and an unlisted address)
- rtl/time/rrh_timebase.sv: 212, 235, 239, 252-255, 259, 266-268, 272-273, 277, 279 (the cancel bit of `TIME_CMD`, writes of `LOOP_KP`, `LOOP_KI`, `PPS_WINDOW`, `LOOP_SLEW` and `LOOP_FREQ_GAIN`, `HOLDOVER_SECONDS`, a `STREAM` write that cancels an armed step, `TIME_CLEAR`, and an unlisted address)

### Behaviour that no bench exercises

- rtl/cfr/rrh_cfr_stage.sv: 313, a peak whose gain ratio rounds to 0.
- rtl/ctl/rrh_control_engine.sv: 333, 338-339, an eth_tx reset that falls while a response is being handed to the MAC.
- rtl/fh/rrh_fh_mac_tx.sv: 264-265, a response that the MAC discards because its stream is out of step with its length or it is too long. 315-324 and 346-355 cut a frame short when its next byte is missing (response, snapshot or uplink stream run dry), which no bench provokes.
- rtl/fh/rrh_fh_snapshot_buffer.sv: 81-83, a partly filled snapshot frame that is closed by the idle limit.
- rtl/snap/rrh_snapshot_capture.sv: 114, a channel sample that arrives between two capture strobes and is held for the next.
- rtl/sport/rrh_port_pair.sv: 45, 55, a frame offset in the upper half of the port frame.
- rtl/sport/rrh_sample_port.sv: 403-405, a port stopped by the slot rule without a clock loss.
- rtl/sport/rrh_slot_rule.sv: 342-344, 356-357, a common slip forced by skew between the two ports.
- rtl/time/rrh_time_loop.sv: 226, a PPS edge outside the window while the loop is locked, which starts holdover.
- rtl/tx/rrh_tx_precorrection.sv: 121, a precorrected sample that clips.

## Notes

The tree was exported from commit 247645a245a3 with `git archive`, and the sign-off files (mk/signoff.mk, scripts/coverage.py, the include line in the Makefile) were added to it, because the working copy held other uncommitted changes at the time. The unit builds were taken from an earlier run of the same tree, matched by content hash, and a run from scratch took 27 min with 2 jobs. The failing checks of sample_port (2) and top (8 tests) are the listed misses, and their coverage is counted. Toggle coverage was not measured. The arms of the conditional operator (`cond_then` and `cond_else` points) are not counted as lines, and they are not reviewed here.
