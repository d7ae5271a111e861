# Testbench line coverage

Command: `make coverage BUILD=/var/cache/oriole-rrh/so-a-build JOBS=3 RUNS=runs` on commit ffb526474a22, Verilator 5.046 2026-02-28 rev conda-forge build 0, 3 jobs, 30 min wall time.

Every testbench under tb/ was built with `--coverage-line` and run as the testbench step runs it, and every process, including each test process of the top bench, wrote a coverage file. The files were merged with `verilator_coverage --write`. A line counts as covered when every block, case and if/else point that spans it was reached in at least one instance. The arms of a conditional operator are left out, and only files under rtl/ are counted. The total is 93.3 % (4539 of 4866 lines) against the 90 % aim, which is met.

## Testbenches

| Bench | Passed | Failed | Failing tests | Listed miss |
|---|---|---|---|---|
| async_fifo | 1078 | 0 |  | no |
| cfr | 20 | 0 |  | no |
| clock_check | 34 | 0 |  | no |
| control | 7022 | 0 |  | no |
| fh_port | 3771 | 0 |  | no |
| reg_bridge | 102 | 0 |  | no |
| reg_slice | 100 | 0 |  | no |
| reset_sync | 157 | 0 |  | no |
| rx_chain | 6 | 0 |  | no |
| sample_port | 1975 | 0 |  | no |
| snapshot | 264 | 0 |  | no |
| sync | 71 | 0 |  | no |
| timebase | 456 | 0 |  | no |
| top | 46 | 0 |  | no |
| top_tag | 1 | 0 |  | no |
| top_time | 4 | 0 |  | no |
| tx_chain | 6 | 0 |  | no |

## Coverage by folder

| Folder | Lines | Covered | % |
|---|---|---|---|
| rtl/cfr | 287 | 280 | 97.6 |
| rtl/ctl | 525 | 501 | 95.4 |
| rtl/dsp | 222 | 199 | 89.6 |
| rtl/fh | 948 | 924 | 97.5 |
| rtl/gen | 159 | 8 | 5.0 |
| rtl/io | 25 | 25 | 100.0 |
| rtl/lib | 320 | 319 | 99.7 |
| rtl/rx | 482 | 467 | 96.9 |
| rtl/snap | 454 | 450 | 99.1 |
| rtl/sport | 631 | 581 | 92.1 |
| rtl/time | 538 | 518 | 96.3 |
| rtl/top | 70 | 67 | 95.7 |
| rtl/tx | 205 | 200 | 97.6 |
| total | 4866 | 4539 | 93.3 |

## Coverage by file

| File | Lines | Covered | % |
|---|---|---|---|
| rtl/cfr/rrh_cfr.sv | 47 | 44 | 93.6 |
| rtl/cfr/rrh_cfr_stage.sv | 240 | 236 | 98.3 |
| rtl/ctl/rrh_control.sv | 6 | 6 | 100.0 |
| rtl/ctl/rrh_control_engine.sv | 235 | 228 | 97.0 |
| rtl/ctl/rrh_control_global.sv | 101 | 94 | 93.1 |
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
| rtl/fh/rrh_fh_framer.sv | 154 | 154 | 100.0 |
| rtl/fh/rrh_fh_jitter_buffer.sv | 77 | 77 | 100.0 |
| rtl/fh/rrh_fh_mac_rx.sv | 41 | 40 | 97.6 |
| rtl/fh/rrh_fh_mac_tx.sv | 286 | 263 | 92.0 |
| rtl/fh/rrh_fh_port.sv | 23 | 23 | 100.0 |
| rtl/fh/rrh_fh_request_fifo.sv | 49 | 49 | 100.0 |
| rtl/fh/rrh_fh_rxc_monitor.sv | 30 | 30 | 100.0 |
| rtl/fh/rrh_fh_snapshot_buffer.sv | 63 | 63 | 100.0 |
| rtl/gen/rrh_agc_tables.svh | 78 | 4 | 5.1 |
| rtl/gen/rrh_chain_coefs.svh | 81 | 4 | 4.9 |
| rtl/io/rrh_delay_step.sv | 15 | 15 | 100.0 |
| rtl/io/rrh_iddr.sv | 5 | 5 | 100.0 |
| rtl/io/rrh_oddr.sv | 4 | 4 | 100.0 |
| rtl/io/rrh_sdram_io.sv | 1 | 1 | 100.0 |
| rtl/lib/rrh_async_fifo.sv | 62 | 62 | 100.0 |
| rtl/lib/rrh_clock_check.sv | 30 | 30 | 100.0 |
| rtl/lib/rrh_dual_ram.sv | 10 | 10 | 100.0 |
| rtl/lib/rrh_gray_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/rrh_hold_sync.sv | 16 | 16 | 100.0 |
| rtl/lib/rrh_mult18.sv | 5 | 5 | 100.0 |
| rtl/lib/rrh_pulse_sync.sv | 6 | 6 | 100.0 |
| rtl/lib/rrh_reg_bridge.sv | 65 | 65 | 100.0 |
| rtl/lib/rrh_reg_decode.sv | 69 | 68 | 98.6 |
| rtl/lib/rrh_reg_slice.sv | 16 | 16 | 100.0 |
| rtl/lib/rrh_reset_sync.sv | 3 | 3 | 100.0 |
| rtl/lib/rrh_rom.sv | 26 | 26 | 100.0 |
| rtl/lib/rrh_sync.sv | 6 | 6 | 100.0 |
| rtl/rx/rrh_rx_agc.sv | 154 | 154 | 100.0 |
| rtl/rx/rrh_rx_chain.sv | 14 | 14 | 100.0 |
| rtl/rx/rrh_rx_dc.sv | 39 | 37 | 94.9 |
| rtl/rx/rrh_rx_halfband.sv | 82 | 82 | 100.0 |
| rtl/rx/rrh_rx_iq.sv | 138 | 136 | 98.6 |
| rtl/rx/rrh_rx_regs.sv | 55 | 44 | 80.0 |
| rtl/snap/rrh_sdram_ctrl.sv | 182 | 179 | 98.4 |
| rtl/snap/rrh_snapshot_capture.sv | 151 | 150 | 99.3 |
| rtl/snap/rrh_snapshot_output.sv | 33 | 33 | 100.0 |
| rtl/snap/rrh_snapshot_readout.sv | 88 | 88 | 100.0 |
| rtl/sport/rrh_port_pair.sv | 47 | 46 | 97.9 |
| rtl/sport/rrh_sample_port.sv | 211 | 204 | 96.7 |
| rtl/sport/rrh_slot_rule.sv | 249 | 207 | 83.1 |
| rtl/sport/rrh_sport_trx.sv | 124 | 124 | 100.0 |
| rtl/time/rrh_time_dac.sv | 50 | 50 | 100.0 |
| rtl/time/rrh_time_grid.sv | 159 | 157 | 98.7 |
| rtl/time/rrh_time_loop.sv | 109 | 104 | 95.4 |
| rtl/time/rrh_time_master.sv | 96 | 96 | 100.0 |
| rtl/time/rrh_time_multiply.sv | 19 | 19 | 100.0 |
| rtl/time/rrh_timebase.sv | 105 | 92 | 87.6 |
| rtl/top/rrh_clocks.sv | 9 | 6 | 66.7 |
| rtl/top/rrh_resets.sv | 43 | 43 | 100.0 |
| rtl/top/rrh_top.sv | 18 | 18 | 100.0 |
| rtl/tx/rrh_tx_chain.sv | 14 | 14 | 100.0 |
| rtl/tx/rrh_tx_gain.sv | 27 | 27 | 100.0 |
| rtl/tx/rrh_tx_halfband.sv | 77 | 77 | 100.0 |
| rtl/tx/rrh_tx_precorrection.sv | 45 | 43 | 95.6 |
| rtl/tx/rrh_tx_regs.sv | 42 | 39 | 92.9 |

## Uncovered lines

- rtl/cfr/rrh_cfr.sv: 66-67, 150
- rtl/cfr/rrh_cfr_stage.sv: 61-63, 313
- rtl/ctl/rrh_control_engine.sv: 123, 125, 246-247, 333, 338-339
- rtl/ctl/rrh_control_global.sv: 88-89, 92, 217-219, 229
- rtl/ctl/rrh_control_mdio.sv: 38, 40-48
- rtl/dsp/rrh_dsp_channel.sv: 305
- rtl/dsp/rrh_dsp_halfband_sum.sv: 19-23, 35-38
- rtl/dsp/rrh_dsp_regs.sv: 34-42, 44-47
- rtl/fh/rrh_fh_mac_rx.sv: 84
- rtl/fh/rrh_fh_mac_tx.sv: 283-284, 334-343, 365-374, 429
- rtl/gen/rrh_agc_tables.svh: 6-62, 69-85
- rtl/gen/rrh_chain_coefs.svh: 6-30, 35-42, 47-69, 75-95
- rtl/lib/rrh_reg_decode.sv: 127
- rtl/rx/rrh_rx_dc.sv: 67-68
- rtl/rx/rrh_rx_iq.sv: 346-347
- rtl/rx/rrh_rx_regs.sv: 62-63, 71, 105-107, 110-112, 114, 127
- rtl/snap/rrh_sdram_ctrl.sv: 86-88
- rtl/snap/rrh_snapshot_capture.sv: 120
- rtl/sport/rrh_port_pair.sv: 55
- rtl/sport/rrh_sample_port.sv: 411-413, 428-430, 601
- rtl/sport/rrh_slot_rule.sv: 24-27, 40-41, 57-79, 83, 86, 342-344, 356-357, 365, 426-430
- rtl/time/rrh_time_grid.sv: 351, 388
- rtl/time/rrh_time_loop.sv: 143-145, 226, 267
- rtl/time/rrh_timebase.sv: 215, 238, 242, 256-258, 269-271, 275-276, 280, 282
- rtl/top/rrh_clocks.sv: 130-132
- rtl/tx/rrh_tx_precorrection.sv: 101, 121
- rtl/tx/rrh_tx_regs.sv: 54-55, 86
