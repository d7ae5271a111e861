# Full-length rate run

Command: `make rates BUILD=/var/cache/oriole-rrh/so-b-build JOBS=2 RUNS=runs` on commit ffb526474a22, Verilator 5.046 2026-02-28 rev conda-forge build 0. Simulated time 21.642 ms, wall time 7.4 min.

The bench (tb/rates) runs rrh_top with both transceiver models and both PHY models and streams all four channels both ways. The first millisecond replays the stream_all_channels scenario with its own checks, and the downlink then goes on at one frame per port and frame period. The stream is measured over 1,280 frame periods. A capture of 30,720 periods of the four receive streams is taken during the stream and read out over port 0 from about 0.2 ms after the arm, so a long capture is read while it is still being written. Frames, bytes and gaps are counted at the RGMII pins, port samples at the transceiver's FB_CLK sampling point and WRITE commands at the SDRAM pins. The tolerance scale was 1.

## Tolerances

A count of periodic events over a window is at most one event off, because an event on either edge can fall inside or outside it. Each rate therefore carries one event per window (one frame, one frame's payload or wire bytes, one port sample or one snapshot frame) and 10 ppm for the clocks. ACCEPTED is read in two requests whose reads take a few microseconds each, so it carries two frames. WRITE commands can wait in the capture FIFO, whose fill the specification bounds at about 35 words, and a period adds 3 words, so the write rate carries 38 words. The read-out time carries two frame periods, because the request lands anywhere in a period and its own response takes the first gap. Counts, register values and fault tallies are exact. The stated figures are the documents' derivations taken exactly, for example 769.024 Mb/s for the 769.0 Mb/s line rate and 1.47456 Gb/s for the 1.47 Gb/s of I/Q.

## Rates

| Figure | Measured | Stated | Tolerance | Result |
|---|---|---|---|---|
| Uplink frames per second, port 0 | 64,000.2 /s | 64,000.0 /s | ± 50.6 /s | PASS |
| Uplink I/Q payload, port 0 | 737.282 Mb/s | 737.280 Mb/s | ± 0.583 Mb/s | PASS |
| Uplink line rate with headers, port 0 | 769.026 Mb/s | 769.024 Mb/s | ± 0.608 Mb/s | PASS |
| Uplink frames with a short gap, a wrong length or a skipped time, port 0 | 0 frames | 0 frames | exact | PASS |
| Downlink frames per second, port 0 | 64,000.2 /s | 64,000.0 /s | ± 50.6 /s | PASS |
| Downlink I/Q payload, port 0 | 737.282 Mb/s | 737.280 Mb/s | ± 0.583 Mb/s | PASS |
| Downlink line rate with headers, port 0 | 769.026 Mb/s | 769.024 Mb/s | ± 0.608 Mb/s | PASS |
| Uplink frames per second, port 1 | 64,000.2 /s | 64,000.0 /s | ± 50.6 /s | PASS |
| Uplink I/Q payload, port 1 | 737.282 Mb/s | 737.280 Mb/s | ± 0.583 Mb/s | PASS |
| Uplink line rate with headers, port 1 | 769.026 Mb/s | 769.024 Mb/s | ± 0.608 Mb/s | PASS |
| Uplink frames with a short gap, a wrong length or a skipped time, port 1 | 0 frames | 0 frames | exact | PASS |
| Downlink frames per second, port 1 | 64,000.2 /s | 64,000.0 /s | ± 50.6 /s | PASS |
| Downlink I/Q payload, port 1 | 737.282 Mb/s | 737.280 Mb/s | ± 0.583 Mb/s | PASS |
| Downlink line rate with headers, port 1 | 769.026 Mb/s | 769.024 Mb/s | ± 0.608 Mb/s | PASS |
| Uplink I/Q payload, both ports | 1.47456 Gb/s | 1.47456 Gb/s | ± 0.00117 Gb/s | PASS |
| Downlink I/Q payload, both ports | 1.47456 Gb/s | 1.47456 Gb/s | ± 0.00117 Gb/s | PASS |
| Transmit pin samples per second, channels 0 and 1 each | 30.7201 M/s | 30.7200 M/s | ± 0.0004 M/s | PASS |
| Transmit pin samples per second, channels 2 and 3 each | 30.7201 M/s | 30.7200 M/s | ± 0.0004 M/s | PASS |
| Downlink frames accepted per second (ACCEPTED), port 0 | 64,000.2 /s | 64,000.0 /s | ± 99.9 /s | PASS |
| LATE, EARLY, UNDERRUN_0, UNDERRUN_1 and TX_UNDERRUN counts, port 0 | 0 | 0 | exact | PASS |
| Downlink frames accepted per second (ACCEPTED), port 1 | 64,000.2 /s | 64,000.0 /s | ± 99.9 /s | PASS |
| LATE, EARLY, UNDERRUN_0, UNDERRUN_1 and TX_UNDERRUN counts, port 1 | 0 | 0 | exact | PASS |
| SDRAM WRITE commands per second during a capture | 46.0821 M/s | 46.0800 M/s | ± 0.0385 M/s | PASS |
| WRITE commands over the whole capture | 92,160 words | 92,160 words | exact | PASS |
| CAPTURE_WORDS after the capture | 92,160 words | 92,160 words | exact | PASS |
| SNAP_CAPTURED after the capture | 30,720 periods | 30,720 periods | exact | PASS |
| SNAP_STATUS after the capture (3, done) | 3 | 3 | exact | PASS |
| Words in snapshot frames | 92,160 words | 92,160 words | exact | PASS |
| Snapshot frames out of order or of a wrong length | 0 frames | 0 frames | exact | PASS |
| Snapshot frames per second on port 0 | 64,000.2 /s | 64,000.0 /s | ± 134.0 /s | PASS |
| Snapshot read-out words per second on port 0 | 6.1440 M/s | 6.1440 M/s | ± 0.0129 M/s | PASS |
| Snapshot read-out rate on port 0 | 196.609 Mb/s | 196.608 Mb/s | ± 0.412 Mb/s | PASS |
| Time to read a capture of 92,160 words | 15.0097 ms | 15.0000 ms | ± 0.0312 ms | PASS |
| READ_STATUS after the read-out (ready only) | 8 | 8 | exact | PASS |
| Failures reported by the PHY, transceiver and control checks | 0 | 0 | exact | PASS |
| Timing and protocol errors of the SDRAM model | 0 | 0 | exact | PASS |

## Result

The run passed with 36 figures within their tolerance and 0 outside it.

Lines from the log:

```
tb_rates: 19.0 ms, uplink frames 1170 and 1170, downlink frames 1176 and 1173, WRITE commands 92160, snapshot words 92160, 0 failures
tb_rates: 20.0 ms, uplink frames 1234 and 1234, downlink frames 1240 and 1237, WRITE commands 92160, snapshot words 92160, 0 failures
tb_rates: 21.0 ms, uplink frames 1298 and 1298, downlink frames 1304 and 1301, WRITE commands 92160, snapshot words 92160, 0 failures
TB rates: 36 passed, 0 failed
```
