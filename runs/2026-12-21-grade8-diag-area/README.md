# Place and route, grade8-diag-area

The whole image was synthesized once and placed and routed on 3 seeds side by side on 2026-12-21, from commit c02e3b82d492. The committed seed is 1.

This is a diagnostic run. nextpnr ran with --timing-allow-fail, so a finished run does not mean that timing closed. Each clock is judged from its fmax against its constraint below.

nextpnr options: `--85k --package CABGA381 --speed 8 --lpf constraints/rrh.lpf --pre-place constraints/floorplan.py --placer static --router router2 --detailed-timing-report --timing-allow-fail --seed <seed>`.

Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1); Project Trellis ecppack Version 1.4-12-ge821bcb.

## Results

| Seed | nextpnr exit | Timing | Bitstream |
|---|---|---|---|
| 1 (committed) | 0 | missed | written, 2168797 bytes |
| 2 | 0 | missed | written, 2168797 bytes |
| 3 | 0 | missed | written, 2168797 bytes |

fmax in MHz per seed, against the clock's constraint:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| a_data_clk$TRELLIS_IO_IN | 61.44 | 68.97 pass | 74.39 pass | 73.16 pass |
| b_data_clk$TRELLIS_IO_IN | 61.44 | 58.73 FAIL | 53.36 FAIL | 50.62 FAIL |
| dsp_clk | 122.90 | 87.50 FAIL | 78.35 FAIL | 84.31 FAIL |
| eth0_rxc$TRELLIS_IO_IN | 125.00 | 147.43 pass | 151.47 pass | 145.16 pass |
| eth1_rxc$TRELLIS_IO_IN | 125.00 | 145.29 pass | 150.24 pass | 127.81 pass |
| eth_tx_clk | 125.00 | 141.12 pass | 126.65 pass | 128.19 pass |
| sdram_clk_int | 100.00 | 281.14 pass | 267.09 pass | 372.30 pass |
| tcxo_clk$TRELLIS_IO_IN | 40.00 | 77.12 pass | 71.02 pass | 71.17 pass |

Hold time is not reported by this nextpnr-ecp5 version, so hold is unchecked here. nextpnr does not time the pins either. The I/O budgets are calculated in the specification.

## Utilisation

Seed 1:

| Resource | Used | Device | Fill |
|---|---|---|---|
| LUT4 | 65965 | 83640 | 78.9% |
| FF | 49826 | 83640 | 59.6% |
| LUT RAM (RAMW) | 761 | 10455 | 7.3% |
| EBR | 104 | 208 | 50.0% |
| MULT18X18D | 88 | 156 | 56.4% |
| ALU54B | 0 | 78 | 0.0% |
| EHXPLLL | 3 | 4 | 75.0% |
| Global buffers (DCCA) | 8 | 56 | 14.3% |
| I/O | 174 | 365 | 47.7% |

Multipliers per half (seed 1):

| Half | MULT18X18D used | Sites |
|---|---|---|
| Left (X up to 67) | 44 | 84 |
| Right (X from 68) | 44 | 72 |

The centre is taken from the Trellis tile grid of the LFE5U-85F. The centre clock mux tiles sit on columns 67 and 68. A multiplier counts as left when the X of its bel is 67 or less. Sites count 4 multipliers for every DSP block, each block starting at a MIB_DSP0 tile.

## Global clocks

Seed 1:

| Net | Global |
|---|---|
| b_data_clk$TRELLIS_IO_IN | 0 |
| a_data_clk$TRELLIS_IO_IN | 1 |
| sdram_clk_int | 2 |
| eth1_rxc$TRELLIS_IO_IN | 3 |
| eth0_rxc$TRELLIS_IO_IN | 4 |
| eth_tx_clk | 5 |
| tcxo_clk$TRELLIS_IO_IN | 6 |
| dsp_clk | 7 |

Promoted to the global network: `dsp_clk`, `tcxo_clk$TRELLIS_IO_IN`, `eth_tx_clk`, `eth0_rxc$TRELLIS_IO_IN`, `eth1_rxc$TRELLIS_IO_IN`, `sdram_clk_int`, `a_data_clk$TRELLIS_IO_IN`, `b_data_clk$TRELLIS_IO_IN`.

Every promoted clock has a global route.

## Worst paths

Seed 1:

| Delay (ns) | From | To | Start cell | End cell | Logic levels |
|---|---|---|---|---|---|
| 12.97 | posedge tcxo_clk$TRELLIS_IO_IN | posedge tcxo_clk$TRELLIS_IO_IN | `u_timebase.pps_phase_TRELLIS_FF_Q_12` | `u_timebase.u_loop.integral_next_LUT4_Z_29_D_LUT4_Z_A_CCU2C_S1_A1_TRELLIS_FF_Q` | 46 |
| 11.43 | posedge dsp_clk | posedge dsp_clk | `g_channel[0].u_rx.u_iq.twice_b_CCU2C_S1_3_A0_LUT4_B_Z_LUT4_Z_1_A_CCU2C_B1_S1_LUT4_C_Z_LUT4_Z_28_C_CCU2C_S1_S0_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_3` | `g_channel[0].u_rx.u_regs.access_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_26_C_TRELLIS_FF_Q` | 7 |
| 9.11 | posedge tcxo_clk$TRELLIS_IO_IN | posedge eth_tx_clk | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_gap_frames.u_length_fifo.u_read_seen.chain_TRELLIS_FF_Q_2` | 2 |
| 9.07 | posedge tcxo_clk$TRELLIS_IO_IN | <async> | `b_spi_clk_TRELLIS_FF_Q` | `b_spi_clk$tr_io` | 0 |
| 8.51 | posedge b_data_clk$TRELLIS_IO_IN | negedge b_data_clk$TRELLIS_IO_IN | `b_rx_frame$tr_io$IOL` | `g_port[1].u_port.u_rx_fifo.write_enable_LUT4_Z_C_TRELLIS_FF_Q` | 5 |
| 8.26 | posedge tcxo_clk$TRELLIS_IO_IN | posedge eth0_rxc$TRELLIS_IO_IN | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2` | 2 |

## Clock crossings

Seed 1 against the crossing table of the specification at grade 8: FAIL, with 4 failures. Rerun with `make crossings REPORT=/var/cache/oriole-rrh/pnr-build9/diag/seed1.report.json GRADE=8`.

Delay is nextpnr's arrival time at the destination pin, counted from the launching clock edge (source clock-to-out, logic and routing), plus the destination setup time that nextpnr uses for that pin. It leaves out the clock network delay, clock skew and jitter, which nextpnr-ecp5 does not report. A figure marked <= is an upper bound, because the destination pin is also reached from another clock and the report does not separate the launches. Skew is the latest arrival less the earliest one among the bits of one pointer, counter or bridge transfer, each taken at its own minimum and maximum delay, so it is an upper bound as well.

| From | To | Crossing cell and instance | Delay (ns) | Bound (ns) | Skew (ns) | Skew bound (ns) | Result |
|---|---|---|---|---|---|---|---|
| ctl | dsp | bridge `u_bridge_dsp` (request, 54 pins) | 1.80 | 8.14 | 1.09 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[0].u_sync` (count, 8 pins) | 1.32 | 8.14 | 0.45 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[1].u_sync` (count, 8 pins) | 1.32 | 8.14 | 0.47 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[2].u_sync` (count, 8 pins) | 1.15 | 8.14 | 0.28 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[3].u_sync` (count, 8 pins) | 1.75 | 8.14 | 0.87 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[4].u_sync` (count, 8 pins) | 1.20 | 8.14 | 0.49 | 8.14 | pass |
| ctl | dsp | Gray-coded counter `u_timebase.u_grid.g_base_sync[5].u_sync` (count, 3 pins) | 1.15 | 8.14 | 0.27 | 8.14 | pass |
| ctl | dsp | reset synchronizer `(top level)` (reset, 3 pins) | 3.49 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `g_port[0].u_port` (reset, 1 pin) | 2.56 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `g_port[1].u_port` (reset, 1 pin) | 2.64 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_bridge_dsp` (reset handshake, 2 pins) | 4.09 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_resets.g_port[0].u_port` (reset, 1 pin) | 2.56 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_resets.g_port[1].u_port` (reset, 1 pin) | 2.90 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_resets.u_dsp` (reset, 1 pin) | 1.83 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_resets.u_dsp_global` (reset, 1 pin) | 1.67 | 8.14 | - | - | pass |
| ctl | dsp | reset synchronizer `u_resets.u_dsp_monitor` (reset, 1 pin) | 3.49 | 8.14 | - | - | pass |
| ctl | dsp | synchronizer `u_timebase.u_grid.u_tick_sync` (level or toggle, 3 pins) | 1.37 | 8.14 | - | - | pass |
| ctl | dsp | synchronizer `u_timebase.u_status_sync` (level or toggle, 4 pins) | 1.40 | 8.14 | - | - | pass |
| ctl | eth_rx0 | bridge `g_bridge_eth_rx[0].u_bridge` (request, 25 pins) | 2.03 | 8.00 | 1.05 | 8.00 | pass |
| ctl | eth_rx0 | async FIFO `g_fh[0].u_fh.g_requests.u_request_fifo` (pointer, 11 pins) | 1.47 | 8.00 | 0.76 | 8.00 | pass |
| ctl | eth_rx0 | reset synchronizer `g_bridge_eth_rx[0].u_bridge` (reset handshake, 3 pins) | 3.30 | 8.00 | - | - | pass |
| ctl | eth_rx0 | reset synchronizer `g_fh[0].u_fh.g_requests.u_request_fifo` (reset handshake, 6 pins) | 8.26 | 8.00 | - | - | FAIL: delay |
| ctl | eth_rx0 | reset synchronizer `g_fh[0].u_fh.u_rxc_monitor` (reset, 1 pin) | 5.22 | 8.00 | - | - | pass |
| ctl | eth_rx0 | reset synchronizer `g_fh[0].u_fh.u_rxc_monitor.u_rxc_rst` (reset, 1 pin) | 5.22 | 8.00 | - | - | pass |
| ctl | eth_rx0 | reset synchronizer `u_resets.g_port[0].u_eth_rx` (reset, 1 pin) | 2.09 | 8.00 | - | - | pass |
| ctl | eth_rx0 | synchronizer `g_fh[0].u_fh.u_in_service` (level or toggle, 1 pin) | 1.89 | 8.00 | - | - | pass |
| ctl | eth_rx1 | bridge `g_bridge_eth_rx[1].u_bridge` (request, 25 pins) | 2.05 | 8.00 | 1.06 | 8.00 | pass |
| ctl | eth_rx1 | reset synchronizer `g_bridge_eth_rx[1].u_bridge` (reset handshake, 3 pins) | 3.80 | 8.00 | - | - | pass |
| ctl | eth_rx1 | reset synchronizer `g_fh[1].u_fh.u_rxc_monitor` (reset, 1 pin) | 5.54 | 8.00 | - | - | pass |
| ctl | eth_rx1 | reset synchronizer `g_fh[1].u_fh.u_rxc_monitor.u_rxc_rst` (reset, 1 pin) | 5.54 | 8.00 | - | - | pass |
| ctl | eth_rx1 | reset synchronizer `u_resets.g_port[1].u_eth_rx` (reset, 1 pin) | 1.79 | 8.00 | - | - | pass |
| ctl | eth_rx1 | synchronizer `g_fh[1].u_fh.u_in_service` (level or toggle, 1 pin) | 1.17 | 8.00 | - | - | pass |
| ctl | eth_tx | bridge `u_bridge_eth_tx` (request, 54 pins) | 2.58 | 8.00 | 1.88 | 8.00 | pass |
| ctl | eth_tx | async FIFO `g_fh[0].u_fh.g_gap_frames.u_length_fifo` (pointer, 3 pins) | 0.92 | 8.00 | 0.07 | 8.00 | pass |
| ctl | eth_tx | async FIFO `g_fh[0].u_fh.g_gap_frames.u_response_fifo` (pointer, 11 pins) | 1.44 | 8.00 | 0.59 | 8.00 | pass |
| ctl | eth_tx | reset synchronizer `(top level)` (reset, 1 pin) | 1.86 | 8.00 | - | - | pass |
| ctl | eth_tx | reset synchronizer `g_fh[0].u_fh.g_gap_frames.u_length_fifo` (reset handshake, 6 pins) | 9.11 | 8.00 | - | - | FAIL: delay |
| ctl | eth_tx | reset synchronizer `u_bridge_eth_tx` (reset handshake, 2 pins) | 3.21 | 8.00 | - | - | pass |
| ctl | eth_tx | reset synchronizer `u_resets.u_eth_tx` (reset, 1 pin) | 2.03 | 8.00 | - | - | pass |
| ctl | sdram | bridge `u_bridge_sdram` (request, 5 pins) | 1.59 | 10.00 | 0.73 | 10.00 | pass |
| ctl | sdram | reset synchronizer `(top level)` (reset, 1 pin) | 2.66 | 10.00 | - | - | pass |
| ctl | sdram | reset synchronizer `u_bridge_sdram` (reset handshake, 2 pins) | 3.47 | 10.00 | - | - | pass |
| ctl | sdram | reset synchronizer `u_resets.u_sdram` (reset, 1 pin) | 1.76 | 10.00 | - | - | pass |
| ctl | trx_a | reset synchronizer `g_port[0].u_port` (reset, 2 pins) | 1.51 | 16.28 | - | - | pass |
| ctl | trx_a | reset synchronizer `u_resets.g_port[0].u_monitor` (reset, 1 pin) | 1.40 | 16.28 | - | - | pass |
| ctl | trx_a | reset synchronizer `u_resets.g_port[0].u_trx` (reset, 1 pin) | 1.51 | 16.28 | - | - | pass |
| ctl | trx_b | reset synchronizer `g_port[1].u_port` (reset, 2 pins) | 2.21 | 16.28 | - | - | pass |
| ctl | trx_b | reset synchronizer `u_resets.g_port[1].u_monitor` (reset, 1 pin) | 2.17 | 16.28 | - | - | pass |
| ctl | trx_b | reset synchronizer `u_resets.g_port[1].u_trx` (reset, 1 pin) | 2.21 | 16.28 | - | - | pass |
| dsp | ctl | bridge `u_bridge_dsp` (acknowledge, 72 pins) | 4.47 | 8.14 | 3.63 | 25.00 | pass |
| dsp | ctl | bridge `u_bridge_dsp` (far reset flag, 1 pin) | 1.42 | 8.14 | - | - | pass |
| dsp | ctl | synchronizer `u_resets.u_back` (level or toggle, 2 pins) | 3.80 | 8.14 | - | - | pass |
| dsp | ctl | synchronizer `u_resets.u_lost` (level or toggle, 2 pins) | 4.35 | 8.14 | - | - | pass |
| dsp | eth_rx0 | Gray-coded counter `g_fh[0].u_fh.u_jitter_buffer.u_view` (count, 27 pins) | 1.90 | 8.00 | 1.05 | 8.00 | pass |
| dsp | eth_rx0 | synchronizer `g_fh[0].u_fh.u_jitter_buffer.u_view_valid` (level or toggle, 1 pin) | 1.47 | 8.00 | - | - | pass |
| dsp | eth_rx0 | synchronizer `g_fh[0].u_fh.u_read_running` (level or toggle, 1 pin) | 1.45 | 8.00 | - | - | pass |
| dsp | eth_rx1 | Gray-coded counter `g_fh[1].u_fh.u_jitter_buffer.u_view` (count, 27 pins) | 1.31 | 8.00 | 0.60 | 8.00 | pass |
| dsp | eth_rx1 | synchronizer `g_fh[1].u_fh.u_jitter_buffer.u_view_valid` (level or toggle, 1 pin) | 0.77 | 8.00 | - | - | pass |
| dsp | eth_rx1 | synchronizer `g_fh[1].u_fh.u_read_running` (level or toggle, 1 pin) | 0.94 | 8.00 | - | - | pass |
| dsp | eth_tx | async FIFO `g_fh[0].u_fh.u_header_fifo` (pointer, 3 pins) | 1.14 | 8.00 | 0.27 | 8.00 | pass |
| dsp | eth_tx | async FIFO `g_fh[0].u_fh.u_payload_fifo` (pointer, 11 pins) | 1.54 | 8.00 | 0.70 | 8.00 | pass |
| dsp | eth_tx | async FIFO `g_fh[1].u_fh.u_header_fifo` (pointer, 3 pins) | 1.12 | 8.00 | 0.25 | 8.00 | pass |
| dsp | eth_tx | async FIFO `g_fh[1].u_fh.u_payload_fifo` (pointer, 11 pins) | 1.31 | 8.00 | 0.46 | 8.00 | pass |
| dsp | eth_tx | reset synchronizer `g_fh[0].u_fh.u_header_fifo` (reset handshake, 2 pins) | 2.44 | 8.00 | - | - | pass |
| dsp | eth_tx | reset synchronizer `g_fh[1].u_fh.u_header_fifo` (reset handshake, 2 pins) | 2.17 | 8.00 | - | - | pass |
| dsp | eth_tx | synchronizer `g_fh[0].u_fh.u_dsp_running_tx` (level or toggle, 1 pin) | 1.60 | 8.00 | - | - | pass |
| dsp | eth_tx | synchronizer `g_fh[1].u_fh.u_dsp_running_tx` (level or toggle, 1 pin) | 1.18 | 8.00 | - | - | pass |
| dsp | trx_a | async FIFO `g_port[0].u_port.u_rx_fifo` (pointer, 5 pins) | 1.41 | 8.14 | 0.49 | 16.28 | pass |
| dsp | trx_a | async FIFO `g_port[0].u_port.u_tx_fifo` (pointer, 5 pins) | 1.32 | 8.14 | 0.47 | 16.28 | pass |
| dsp | trx_a | Gray-coded counter `g_port[1].u_port.u_grid_index` (count, 5 pins) | 1.79 | 8.14 | 0.43 | 16.28 | pass |
| dsp | trx_a | reset synchronizer `g_port[0].u_port` (reset, 1 pin) | 5.40 | 8.14 | - | - | pass |
| dsp | trx_a | reset synchronizer `g_port[0].u_port.u_rx_fifo` (reset handshake, 7 pins) | 6.33 | 8.14 | - | - | pass |
| dsp | trx_a | reset synchronizer `g_port[0].u_port.u_tx_fifo` (reset handshake, 5 pins) | 6.34 | 8.14 | - | - | pass |
| dsp | trx_a | reset synchronizer `u_resets.g_port[0].u_trx` (reset, 1 pin) | 5.40 | 8.14 | - | - | pass |
| dsp | trx_a | synchronizer `g_port[0].u_port.u_held` (level or toggle, 1 pin) | 2.28 | 8.14 | - | - | pass |
| dsp | trx_a | synchronizer `g_port[0].u_port.u_reset` (level or toggle, 1 pin) | 1.47 | 8.14 | - | - | pass |
| dsp | trx_a | synchronizer `g_port[0].u_port.u_toggle_fall` (level or toggle, 1 pin) | 2.73 | 8.14 | - | - | pass |
| dsp | trx_a | synchronizer `g_port[0].u_port.u_toggle_rise` (level or toggle, 1 pin) | 2.52 | 8.14 | - | - | pass |
| dsp | trx_b | async FIFO `g_port[1].u_port.u_rx_fifo` (pointer, 5 pins) | 1.33 | 8.14 | 0.46 | 16.28 | pass |
| dsp | trx_b | async FIFO `g_port[1].u_port.u_tx_fifo` (pointer, 5 pins) | 1.32 | 8.14 | 0.45 | 16.28 | pass |
| dsp | trx_b | Gray-coded counter `g_port[1].u_port.u_grid_index` (count, 5 pins) | 2.01 | 8.14 | 0.45 | 16.28 | pass |
| dsp | trx_b | reset synchronizer `g_port[1].u_port` (reset, 1 pin) | 4.54 | 8.14 | - | - | pass |
| dsp | trx_b | reset synchronizer `g_port[1].u_port.u_rx_fifo` (reset handshake, 7 pins) | 7.73 | 8.14 | - | - | pass |
| dsp | trx_b | reset synchronizer `g_port[1].u_port.u_tx_fifo` (reset handshake, 5 pins) | 7.89 | 8.14 | - | - | pass |
| dsp | trx_b | reset synchronizer `u_resets.g_port[1].u_trx` (reset, 1 pin) | 4.54 | 8.14 | - | - | pass |
| dsp | trx_b | synchronizer `g_port[1].u_port.u_held` (level or toggle, 1 pin) | 1.79 | 8.14 | - | - | pass |
| dsp | trx_b | synchronizer `g_port[1].u_port.u_reset` (level or toggle, 1 pin) | 1.58 | 8.14 | - | - | pass |
| dsp | trx_b | synchronizer `g_port[1].u_port.u_toggle_fall` (level or toggle, 1 pin) | 2.18 | 8.14 | - | - | pass |
| dsp | trx_b | synchronizer `g_port[1].u_port.u_toggle_rise` (level or toggle, 1 pin) | 2.02 | 8.14 | - | - | pass |
| eth_rx0 | ctl | bridge `g_bridge_eth_rx[0].u_bridge` (acknowledge, 71 pins) | 4.65 | 8.00 | 3.46 | 25.00 | pass |
| eth_rx0 | ctl | bridge `g_bridge_eth_rx[0].u_bridge` (far reset flag, 1 pin) | 1.42 | 8.00 | - | - | pass |
| eth_rx0 | ctl | bridge `u_bridge_sdram` (acknowledge, 1 pin) | 1.52 | 8.00 | - | - | pass |
| eth_rx0 | ctl | async FIFO `g_fh[0].u_fh.g_requests.u_request_fifo` (pointer, 11 pins) | 1.32 | 8.00 | 0.42 | 25.00 | pass |
| eth_rx0 | ctl | Gray-coded counter `g_fh[0].u_fh.u_rxc_monitor.u_edges` (count, 16 pins) | 1.30 | 8.00 | 0.59 | 25.00 | pass |
| eth_rx0 | ctl | Gray-coded counter `u_resets.g_rx_check[0].u_check.u_count` (count, 16 pins) | 1.54 | 8.00 | 0.82 | 25.00 | pass |
| eth_rx0 | ctl | reset synchronizer `g_fh[0].u_fh.g_requests.u_request_fifo` (reset handshake, 6 pins) | 4.89 | 8.00 | - | - | pass |
| eth_rx0 | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 0.94 | 8.00 | - | - | pass |
| eth_rx1 | ctl | bridge `g_bridge_eth_rx[1].u_bridge` (acknowledge, 71 pins) | 4.87 | 8.00 | 3.75 | 25.00 | pass |
| eth_rx1 | ctl | bridge `g_bridge_eth_rx[1].u_bridge` (far reset flag, 1 pin) | 1.15 | 8.00 | - | - | pass |
| eth_rx1 | ctl | bridge `u_bridge_sdram` (acknowledge, 1 pin) | 1.46 | 8.00 | - | - | pass |
| eth_rx1 | ctl | Gray-coded counter `g_fh[1].u_fh.u_rxc_monitor.u_edges` (count, 16 pins) | 1.47 | 8.00 | 0.75 | 25.00 | pass |
| eth_rx1 | ctl | Gray-coded counter `u_resets.g_rx_check[1].u_check.u_count` (count, 16 pins) | 1.31 | 8.00 | 0.47 | 25.00 | pass |
| eth_rx1 | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 0.97 | 8.00 | - | - | pass |
| eth_tx | ctl | bridge `u_bridge_eth_tx` (acknowledge, 71 pins) | 4.43 | 8.00 | 3.48 | 25.00 | pass |
| eth_tx | ctl | bridge `u_bridge_eth_tx` (far reset flag, 1 pin) | 1.33 | 8.00 | - | - | pass |
| eth_tx | ctl | bridge `u_bridge_sdram` (acknowledge, 1 pin) | 1.78 | 8.00 | - | - | pass |
| eth_tx | ctl | async FIFO `g_fh[0].u_fh.g_gap_frames.u_length_fifo` (pointer, 3 pins) | 1.13 | 8.00 | 0.18 | 25.00 | pass |
| eth_tx | ctl | async FIFO `g_fh[0].u_fh.g_gap_frames.u_response_fifo` (pointer, 11 pins) | 1.56 | 8.00 | 0.85 | 25.00 | pass |
| eth_tx | ctl | reset synchronizer `g_fh[0].u_fh.g_gap_frames.u_length_fifo` (reset handshake, 6 pins) | 2.57 | 8.00 | - | - | pass |
| eth_tx | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 1.12 | 8.00 | - | - | pass |
| eth_tx | dsp | async FIFO `g_fh[0].u_fh.u_header_fifo` (pointer, 3 pins) | 1.12 | 8.00 | 0.26 | 8.14 | pass |
| eth_tx | dsp | async FIFO `g_fh[0].u_fh.u_payload_fifo` (pointer, 11 pins) | 1.40 | 8.00 | 0.56 | 8.14 | pass |
| eth_tx | dsp | async FIFO `g_fh[1].u_fh.u_header_fifo` (pointer, 3 pins) | 1.32 | 8.00 | 0.61 | 8.14 | pass |
| eth_tx | dsp | async FIFO `g_fh[1].u_fh.u_payload_fifo` (pointer, 11 pins) | 2.14 | 8.00 | 1.28 | 8.14 | pass |
| eth_tx | dsp | reset synchronizer `g_fh[0].u_fh.u_header_fifo` (reset handshake, 6 pins) | 4.55 | 8.00 | - | - | pass |
| eth_tx | dsp | reset synchronizer `g_fh[1].u_fh.u_header_fifo` (reset handshake, 6 pins) | 4.03 | 8.00 | - | - | pass |
| pins | ctl | pin input `u_control.u_global.u_interrupt` (synchronizer, 2 pins) | 3.64 | 25.00 | - | - | pass |
| pins | ctl | pin input `u_control.u_serial.g_spi[0].u_spi` (register without synchronizer, 1 pin) | 4.76 | 25.00 | - | - | pass |
| pins | ctl | pin input `u_control.u_serial.g_spi[1].u_spi` (register without synchronizer, 1 pin) | 7.99 | 25.00 | - | - | pass |
| pins | ctl | pin input `u_control.u_serial.u_mdio.u_mdio` (synchronizer, 1 pin) | 1.78 | 25.00 | - | - | pass |
| pins | ctl | pin input `u_timebase.u_master.u_pps_sync` (synchronizer, 1 pin) | 2.49 | 25.00 | - | - | pass |
| sdram | ctl | bridge `u_bridge_sdram` (acknowledge, 6 pins) | 4.43 | 10.00 | 2.37 | 25.00 | pass |
| sdram | ctl | bridge `u_bridge_sdram` (far reset flag, 1 pin) | 0.98 | 10.00 | - | - | pass |
| sdram | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 1.36 | 10.00 | - | - | pass |
| trx_a | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 0.95 | 16.28 | - | - | pass |
| trx_a | dsp | async FIFO `g_port[0].u_port.u_rx_fifo` (pointer, 5 pins) | 1.19 | 8.14 | 0.33 | 8.14 | pass |
| trx_a | dsp | async FIFO `g_port[0].u_port.u_tx_fifo` (pointer, 5 pins) | 1.17 | 8.14 | 0.46 | 8.14 | pass |
| trx_a | dsp | reset synchronizer `g_port[0].u_port.u_rx_fifo` (reset handshake, 3 pins) | 6.80 | 8.14 | - | - | pass |
| trx_a | dsp | reset synchronizer `g_port[0].u_port.u_tx_fifo` (reset handshake, 5 pins) | 6.80 | 8.14 | - | - | pass |
| trx_a | dsp | synchronizer `g_port[0].u_port.u_release` (level or toggle, 1 pin) | 1.66 | 8.14 | - | - | pass |
| trx_b | ctl | synchronizer `u_resets.u_back` (level or toggle, 1 pin) | 0.95 | 16.28 | - | - | pass |
| trx_b | dsp | async FIFO `g_port[1].u_port.u_rx_fifo` (pointer, 5 pins) | 1.41 | 8.14 | 0.56 | 8.14 | pass |
| trx_b | dsp | async FIFO `g_port[1].u_port.u_tx_fifo` (pointer, 5 pins) | 1.30 | 8.14 | 0.46 | 8.14 | pass |
| trx_b | dsp | reset synchronizer `g_port[1].u_port.u_rx_fifo` (reset handshake, 3 pins) | 6.75 | 8.14 | - | - | pass |
| trx_b | dsp | reset synchronizer `g_port[1].u_port.u_tx_fifo` (reset handshake, 5 pins) | 6.75 | 8.14 | - | - | pass |
| trx_b | dsp | synchronizer `g_port[1].u_port.u_release` (level or toggle, 1 pin) | 1.35 | 8.14 | - | - | pass |

Worst path of each clock pair, from nextpnr's cross-domain report:

| From | To | Worst path (ns) | Bound (ns) | Start | End | Result |
|---|---|---|---|---|---|---|
| ctl | dsp | 4.09 | 8.14 | `u_resets.ctl_path_rst_TRELLIS_FF_Q` | `u_bridge_dsp.u_far_hold.chain_TRELLIS_FF_Q.LSR` | pass |
| ctl | eth_rx0 | 8.26 | 8.00 | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2.LSR` | FAIL: delay |
| ctl | eth_rx1 | 5.54 | 8.00 | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[1].u_fh.u_rxc_monitor.u_rxc_rst.chain_TRELLIS_FF_Q.LSR` | pass |
| ctl | eth_tx | 9.11 | 8.00 | `u_resets.power_on_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_gap_frames.u_length_fifo.u_read_seen.chain_TRELLIS_FF_Q_2.LSR` | FAIL: delay |
| ctl | sdram | 3.47 | 10.00 | `u_resets.ctl_path_rst_TRELLIS_FF_Q` | `u_bridge_sdram.u_far_hold.chain_TRELLIS_FF_Q.LSR` | pass |
| ctl | trx_a | 1.51 | 16.28 | `u_resets.g_port[0].u_trx.rst_in_LUT4_Z_C_TRELLIS_FF_Q` | `u_resets.g_port[0].u_trx.chain_TRELLIS_FF_Q.LSR` | pass |
| ctl | trx_b | 2.21 | 16.28 | `u_resets.g_port[1].u_trx.rst_in_LUT4_Z_C_TRELLIS_FF_Q` | `u_resets.g_port[1].u_trx.chain_TRELLIS_FF_Q.LSR` | pass |
| dsp | ctl | 4.47 | 8.14 | `u_bridge_dsp.u_acknowledge.stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | `u_control.u_global.access_LUT4_Z_C_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_14_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.CE` | pass |
| dsp | eth_rx0 | 1.90 | 8.00 | `g_fh[0].u_fh.u_jitter_buffer.u_view.source_gray_TRELLIS_FF_Q_12` | `g_fh[0].u_fh.u_jitter_buffer.u_view.u_sync.stage_TRELLIS_FF_Q_17.M` | pass |
| dsp | eth_rx1 | 1.31 | 8.00 | `g_fh[1].u_fh.u_jitter_buffer.u_view.source_gray_TRELLIS_FF_Q_6` | `g_fh[1].u_fh.u_jitter_buffer.u_view.u_sync.stage_TRELLIS_FF_Q_16.M` | pass |
| dsp | eth_tx | 2.44 | 8.00 | `g_fh[0].u_fh.u_header_fifo.u_read_hold.rst_in_LUT4_Z_D_TRELLIS_FF_Q` | `g_fh[0].u_fh.u_header_fifo.u_read_hold.chain_TRELLIS_FF_Q.LSR` | pass |
| dsp | trx_a | 6.34 | 8.14 | `g_port[0].u_port.rst_TRELLIS_FF_Q` | `g_port[0].u_port.u_tx_fifo.u_read_seen.chain_TRELLIS_FF_Q.LSR` | pass |
| dsp | trx_b | 7.89 | 8.14 | `g_port[1].u_port.rst_TRELLIS_FF_Q` | `g_port[1].u_port.u_tx_fifo.u_read_seen.chain_TRELLIS_FF_Q_2.LSR` | pass |
| eth_rx0 | ctl | 4.89 | 8.00 | `g_bridge_eth_rx[0].u_bridge.far_rst_TRELLIS_FF_Q` | `g_fh[0].u_fh.g_requests.u_request_fifo.u_read_seen.chain_TRELLIS_FF_Q.LSR` | pass |
| eth_rx1 | ctl | 4.87 | 8.00 | `g_bridge_eth_rx[1].u_bridge.u_acknowledge.stage_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q` | `u_control.u_global.access_LUT4_Z_C_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_6_D_LUT4_Z_C_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q.CE` | pass |
| eth_tx | ctl | 4.43 | 8.00 | `u_bridge_eth_tx.u_acknowledge.stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | `u_control.u_global.access_LUT4_Z_C_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_C_LUT4_Z_C_LUT4_Z_B_TRELLIS_FF_Q_1.CE` | pass |
| eth_tx | dsp | 4.55 | 8.00 | `g_fh[0].u_fh.tx_rst_TRELLIS_FF_Q` | `g_fh[0].u_fh.u_header_fifo.u_read_hold.rst_in_LUT4_Z_D_TRELLIS_FF_Q.LSR` | pass |
| pins | ctl | 7.99 | 25.00 | `b_spi_miso$tr_io` | `u_control.u_serial.g_spi[1].u_spi.miso_pin_TRELLIS_FF_Q.M` | pass |
| sdram | ctl | 4.43 | 10.00 | `u_bridge_sdram.request_toggle_LUT4_A_C_TRELLIS_FF_Q_1` | `u_bridge_sdram.u_far_hold.rst_in_LUT4_Z_B_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_DI.CE` | pass |
| trx_a | ctl | 0.95 | 16.28 | `g_port[0].u_port.trx_in_reset_TRELLIS_FF_Q` | `u_resets.u_back.stage_TRELLIS_FF_Q_6.M` | pass |
| trx_a | dsp | 6.80 | 8.14 | `g_port[0].u_port.trx_rst_TRELLIS_FF_Q` | `g_port[0].u_port.u_tx_fifo.u_write_seen.chain_TRELLIS_FF_Q_2.LSR` | pass |
| trx_b | ctl | 0.95 | 16.28 | `g_port[1].u_port.trx_in_reset_TRELLIS_FF_Q` | `u_resets.u_back.stage_TRELLIS_FF_Q_5.M` | pass |
| trx_b | dsp | 6.76 | 8.14 | `g_port[1].u_port.trx_rst_TRELLIS_FF_Q` | `g_port[1].u_port.u_tx_fifo.u_write_seen.chain_TRELLIS_FF_Q_2.LSR` | pass |

32 paths into output pins (worst 9.07 ns) have no destination clock and are left to the I/O timing budgets.

Table entries with no timed path: eth_rx0 -> dsp (dual-clock RAM); eth_rx1 -> dsp (dual-clock RAM); dsp -> sdram (async FIFO); sdram -> eth_tx (async FIFO).

Failures:

- ctl -> eth_rx0 reset synchronizer g_fh[0].u_fh.g_requests.u_request_fifo (reset handshake): delay
- ctl -> eth_tx reset synchronizer g_fh[0].u_fh.g_gap_frames.u_length_fifo (reset handshake): delay
- worst ctl -> eth_rx0 path, 8.26 ns from u_resets.power_on_TRELLIS_FF_Q to g_fh[0].u_fh.g_requests.u_request_fifo.u_write_seen.chain_TRELLIS_FF_Q_2.LSR: delay
- worst ctl -> eth_tx path, 9.11 ns from u_resets.power_on_TRELLIS_FF_Q to g_fh[0].u_fh.g_gap_frames.u_length_fifo.u_read_seen.chain_TRELLIS_FF_Q_2.LSR: delay

Notes:

- 36 pad inputs into I/O cells are left to the I/O budgets of the specification
- 30 DELAYF control pins (LOADN, MOVE, DIRECTION) are left out, as the specification's section "RGMII receive delay control" allows
- 4 flip-flop pins fed from pins or PLL outputs have no timing in the report: u_resets.u_locks.stage_TRELLIS_FF_Q_4.M, u_resets.u_locks.stage_TRELLIS_FF_Q_1.M, u_resets.u_locks.stage_TRELLIS_FF_Q.M, u_clocks.mid_locked_meta_TRELLIS_FF_Q.M
- a pin into ctl is captured by u_control.u_serial.g_spi[0].u_spi without a synchronizer
- a pin into ctl is captured by u_control.u_serial.g_spi[1].u_spi without a synchronizer

## Placement

![Placement of seed 1](placement.png)

Each tile is coloured by the top-level instance that owns most of its cells. The dark line marks the centre of the device. I/O cells are left out.

| Instance | Colour | Cells |
|---|---|---|
| g_channel[0] | #1f77b4 | 20187 |
| g_channel[2] | #ff7f0e | 20041 |
| g_channel[3] | #2ca02c | 20034 |
| g_channel[1] | #d62728 | 20034 |
| g_fh[0] | #9467bd | 7598 |
| g_fh[1] | #8c564b | 5820 |
| (top level) | #e377c2 | 5568 |
| u_dsp_regs | #7f7f7f | 3770 |
| u_timebase | #bcbd22 | 3465 |
| g_port[0] | #17becf | 2314 |
| g_port[1] | #393b79 | 1938 |
| u_control | #ad494a | 1710 |
| u_port_pair | #637939 | 969 |
| u_resets | #8c6d31 | 938 |
| u_bridge_sdram | #7b4173 | 934 |
| g_bridge_eth_rx[1] | #5254a3 | 342 |

Short excerpts of the logs are in log-excerpts.txt.

## What the run shows

This run measures the area work (commit c02e3b8): CFR and halfband delay lines in block and LUT RAM, datapath registers without reset, the pipelined register bus and per-channel reset copies. Against runs/2026-12-21-grade8-anchored the image packs into 65,965 TRELLIS_COMB (78.9 % against 81 %) and 49,826 flip-flops (59.6 % against 67.7 %), and router2 converged on all three seeds, where it had diverged on two of four before and on both seeds of runs/2026-12-21-grade8-diag-tree.

| Clock | Anchored, seeds 1 and 2 | This run, seeds 1, 2 and 3 |
|---|---|---|
| dsp (122.88) | 78.5, 64.8 | 87.5, 78.4, 84.3 |
| eth_tx (125) | 126.8, 118.6 | 141.1, 126.7, 128.2 |
| eth_rx1 (125) | 124.9, 117.1 | 145.3, 150.2, 127.8 |
| trx_a (61.44) | 56.6, 65.3 | 69.0, 74.4, 73.2 |
| trx_b (61.44) | 73.6, 53.7 | 58.7, 53.4, 50.6 |

eth_tx and both eth_rx clocks now meet 125 MHz on every seed, which the fronthaul enables and reset copies of 111f0b9 were aimed at. dsp still misses by far. Its worst paths on the three seeds are a 4.9 ns hop inside channel 0's receive IQ stage into its register slave (seed 1), the grid strobe of channel 1 through the AGC decision into a multiplier operand across 55 rows of the channel's full-height strip (seed 2), and the time base grid through the jitter buffer's strobe gating of downlink_valid into the transmit chain's input register, with a 4.9 ns net from column 102 to column 19 (seed 3). The channels' logic spreads over the whole height of their strips, because only their multipliers and block RAM are anchored and the multiplier rows are 24 rows apart. trx_b misses on a half-cycle path from the IDDRX1F into the receive FIFO's write enable, placed 24 columns from the pins.

The crossing check fails on the same two power-on reset handshakes as before (8.26 and 9.11 ns against 8.00 ns). Not checked: hold (this record predates the hold section) and the pins.
