Interface
=========

The image connects two 2T2R transceivers (A and B) to two gigabit RGMII fronthaul ports. Transceiver A carries channels 0 and 1 and is served by fronthaul port 0. Transceiver B carries channels 2 and 3 and is served by port 1. A baseband unit at the far end of the fronthaul sends downlink I/Q, receives uplink I/Q and reaches every register through control frames on port 0. Snapshot captures are read out over port 0 as well.

From outside, the image is seen at its 174 pins, in the frames on its two ports and through the register map behind the control frames.

Pins
----

All clocks except the two Ethernet receive clocks are derived from the 40 MHz TCXO, so they are frequency-locked to each other with unrelated phases. The transceivers also run from the TCXO but their data clocks can stop while they recalibrate.

.. list-table:: Input clocks
   :header-rows: 1

   * - Pin
     - Frequency
     - Notes
   * - ``tcxo_clk``
     - 40 MHz
     - Becomes the ctl clock directly and feeds the PLLs through the GPLL input of bank 7
   * - ``a_data_clk``, ``b_data_clk``
     - 61.44 MHz
     - May stop for any time. The port is then marked lost and comes back in its kept slot without a reload, by the rules of the specification, section "Time, latency and skew", "Clock loss"
   * - ``eth0_rxc``, ``eth1_rxc``
     - 125 MHz ± 100 ppm
     - The port is out of service while its receive clock monitor reads it out of range (specification, section "RXC monitor")

Transceivers
~~~~~~~~~~~~

Each transceiver has a 12-bit DDR CMOS receive bus and transmit bus, both at 61.44 MHz. On both buses I is launched on the rising edge of the clock and Q on the falling edge. The two channels of a transceiver are interleaved and told apart by the frame strobe, which is high during the first channel's clock cycle and low during the second. The first channel is channel 0 on A and channel 2 on B. Each channel therefore runs at 30.72 Msps in each direction. In the table, x stands for a or b.

.. list-table:: Transceiver A (bank 6) and B (bank 3), LVCMOS18
   :header-rows: 1

   * - Signal
     - Function
     - Timing
     - After reset
   * - ``x_data_clk``
     - Receive data clock from the transceiver, on a PCLK pin
     - 61.44 MHz, 45 to 55% duty cycle
     - Input
   * - ``x_rx_frame``, ``x_rx_d[11:0]``
     - Receive frame strobe and samples, 12-bit two's complement
     - DDR against ``x_data_clk``. The transceiver launches each bit 4.5 ns after the clock edge with 0 to 1.2 ns clock-to-out, and the I/O cell captures it at the following edge
     - Input
   * - ``x_fb_clk``
     - Transmit clock forwarded to the transceiver, 61.44 MHz from ``x_data_clk``
     - Driven by an ODDRX1F in the same bank as the data, so it stops while ``x_data_clk`` is stopped
     - Running with ``x_data_clk``
   * - ``x_tx_frame``, ``x_tx_d[11:0]``
     - Transmit frame strobe and samples, 12-bit two's complement
     - DDR, launched by ODDRX1F. The transceiver needs 1.0 ns setup and 0 hold after its 4.5 ns programmed delay
     - Low while the port's trx domain is in reset
   * - ``x_spi_clk``, ``x_spi_cs_n``, ``x_spi_mosi``
     - Transceiver configuration port
     - Launched from ctl, SCLK at most 10 MHz. SCLK idles low and MOSI changes on the falling edge
     - ``cs_n`` high, ``clk`` and ``mosi`` low
   * - ``x_spi_miso``
     - Configuration read data, pull-up
     - Sampled in ctl 50 ns after the falling SCLK edge that launches it
     - Input
   * - ``x_reset_n``
     - Transceiver reset, active low
     - Static, from ``BOARD_OUT``
     - Low (transceiver held in reset)

The transmit bus carries the same arrangement as the receive bus: I of the first channel on the rising edge with the frame strobe high, then Q on the falling edge, then the second channel with the strobe low. The transceivers' enable and TX/RX control lines are not connected, so their state machines are driven over SPI.

When ``x_data_clk`` returns after a stop, the words of the first two clock cycles were set before the stop and leave late by the length of the stop. The transmit samples are then zero until the port's transmit side restarts, one port frame after its receive side. The specification gives the exact rule in section "Lost clocks".

SDRAM
~~~~~

.. list-table:: SDRAM (banks 0 and 1), LVCMOS33
   :header-rows: 1

   * - Signal
     - Function
     - Timing
     - After reset
   * - ``sdram_clk``
     - 100 MHz clock to a 256 Mbit SDR SDRAM (8 M × 32, 4 banks, 4,096 rows, 512 columns)
     - ``sdram`` inverted, forwarded by an ODDRX1F clocked by ``sdram``, so it rises 5.0 ns after each ``sdram`` edge
     - Running
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
     - Command, address and byte masks
     - SDR, launched from I/O-cell registers on ``sdram``
     - ``cke`` low, ``cs_n`` high, commands inactive, masks high
   * - ``sdram_dq[31:0]``
     - Data
     - SDR. Write data launched and read data captured in I/O-cell registers on ``sdram``, CAS latency 2
     - High impedance

The controller runs the power-up sequence itself, writes full rows in order with bank interleaving and refreshes on schedule. Nothing but the snapshot engine uses the SDRAM.

RGMII
~~~~~

N stands for the port number, 0 or 1.

.. list-table:: RGMII port 0 (bank 7) and port 1 (bank 2), LVCMOS33
   :header-rows: 1

   * - Signal
     - Function
     - Timing
     - After reset
   * - ``ethN_rxc``
     - Receive clock from the PHY, on a PCLK pin
     - 125 MHz
     - Input
   * - ``ethN_rx_ctl``, ``ethN_rxd[3:0]``
     - Receive data
     - DDR. Data bits 3:0 and RX_DV on the rising edge, bits 7:4 and RX_DV xor RX_ER on the falling edge. Each input passes a DELAYF set by ``RGMII_RX_DELAY`` (0 steps after reset) and is captured by the edge that launched it
     - Input
   * - ``ethN_txc``
     - Transmit clock to the PHY
     - 125 MHz, forwarded by an ODDRX1F clocked by ``eth_tx`` in the same bank as the data, so TXC leaves edge-aligned with TXD and TX_CTL. The PHY's transmit delay centres it in the data
     - Running
   * - ``ethN_tx_ctl``, ``ethN_txd[3:0]``
     - Transmit data
     - DDR, launched on ``eth_tx``, with the same bit order as receive
     - Low (idle)
   * - ``ethN_reset_n``
     - PHY reset, active low
     - Static, from ``BOARD_OUT``
     - Low for 2^19 ctl cycles (13.1 ms) after the power-up reset, then as set in ``BOARD_OUT``
   * - ``ethN_int_n``
     - PHY interrupt, active low, pull-up
     - Synchronized into ctl and readable in ``PHY_STATUS``
     - Input

Each PHY must run with its transmit delay on (RGMII with internal delay on the transmit side) and its receive delay off, set by strap or over MDIO before the port is used. The receive timing at the FPGA pins is not met by calculation in this mode (specification, section "I/O timing budgets", "RGMII receive"). Only 1000 Mb/s operation is supported. A PHY that falls back to 10 or 100 Mb/s gives a 2.5 or 25 MHz receive clock, and the port is then out of service.

Board
~~~~~

.. list-table:: Board and management signals, LVCMOS33
   :header-rows: 1

   * - Signal
     - Function
     - Timing
     - After reset
   * - ``tcxo_clk``
     - 40 MHz TCXO, the ctl clock
     - Clock input
     - Input
   * - ``pps``
     - GPS pulse per second, rising edge marks the second
     - Synchronized into ctl and timestamped in ctl cycles. The pulse must stay high for at least 100 ns
     - Input
   * - ``dac_sclk``, ``dac_cs_n``, ``dac_mosi``
     - SPI to the TCXO tuning DAC
     - Launched from ctl, SCLK at most 10 MHz, MOSI changes on the falling edge
     - ``cs_n`` high, others low
   * - ``mdc``, ``mdio``
     - Management bus shared by both PHYs, ``mdio`` with pull-up
     - ``mdc`` from ctl, 2.5 MHz after reset. ``mdio`` is launched from ctl and sampled through a two-flop synchronizer
     - ``mdc`` low, ``mdio`` released
   * - ``pa_en[3:0]``, ``lna_en[3:0]``
     - Power amplifier and low-noise amplifier enables, one per channel, active high
     - Static, from ``BOARD_OUT``
     - Low
   * - ``band_sel[3:0]``
     - Band select, one per channel
     - Static, from ``BOARD_OUT``
     - Low
   * - ``led[3:0]``
     - Status LEDs, active high
     - Static, from ``BOARD_OUT``
     - Low

Bank 8 holds only the configuration flash and no user signal.

Top-level ports
~~~~~~~~~~~~~~~

Every pin is listed below with its site, bank and I/O type as placed by the constraint file. The table is generated from that file by ``scripts/gen_port_table.py``, which takes each site's bank from the Trellis database of the LFE5U-85F and checks that no bank mixes I/O voltages and that every clock input sits on a clock-capable site. Run it with ``--check`` to confirm that the table is current. The Clock column names the clock that the signal is timed against. A clock pin names its own clock. "async" marks inputs that pass through a synchronizer or are sampled at a fixed delay in ctl (PPS, PHY interrupts and SPI read data). "none" marks static board outputs driven from a register. The 3.3 V outputs use DRIVE=8, and the 1.8 V outputs keep the default drive, because nextpnr ignores DRIVE on LVCMOS18. Transceiver, SDRAM and RGMII outputs use fast slew and the board outputs slow slew. The SPI MISO pins, the PHY interrupt pins and ``mdio`` have pull-ups.

.. begin port table, generated by scripts/gen_port_table.py

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 18 8 8 12 10 10

   * - Port
     - Pin
     - Bank
     - I/O type
     - Direction
     - Clock
   * - a_data_clk
     - H2
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_frame
     - G2
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[0]
     - F1
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[1]
     - G1
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[2]
     - J4
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[3]
     - J5
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[4]
     - J3
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[5]
     - K3
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[6]
     - K2
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[7]
     - J1
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[8]
     - H1
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[9]
     - K1
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[10]
     - K4
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_rx_d[11]
     - K5
     - 6
     - LVCMOS18
     - in
     - trx_a
   * - a_fb_clk
     - L4
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_frame
     - L5
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[0]
     - M5
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[1]
     - M4
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[2]
     - N5
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[3]
     - N4
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[4]
     - P5
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[5]
     - N3
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[6]
     - M3
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[7]
     - L3
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[8]
     - L2
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[9]
     - N2
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[10]
     - M1
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_tx_d[11]
     - L1
     - 6
     - LVCMOS18
     - out
     - trx_a
   * - a_spi_clk
     - N1
     - 6
     - LVCMOS18
     - out
     - ctl
   * - a_spi_cs_n
     - P1
     - 6
     - LVCMOS18
     - out
     - ctl
   * - a_spi_mosi
     - P2
     - 6
     - LVCMOS18
     - out
     - ctl
   * - a_spi_miso
     - P3
     - 6
     - LVCMOS18
     - in
     - async
   * - a_reset_n
     - P4
     - 6
     - LVCMOS18
     - out
     - none
   * - b_data_clk
     - L19
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_frame
     - L20
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[0]
     - M20
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[1]
     - M19
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[2]
     - L16
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[3]
     - L17
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[4]
     - L18
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[5]
     - M18
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[6]
     - N16
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[7]
     - M17
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[8]
     - N18
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[9]
     - P17
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[10]
     - N17
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_rx_d[11]
     - P16
     - 3
     - LVCMOS18
     - in
     - trx_b
   * - b_fb_clk
     - R16
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_frame
     - R17
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[0]
     - T16
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[1]
     - N19
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[2]
     - N20
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[3]
     - P19
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[4]
     - P18
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[5]
     - P20
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[6]
     - R20
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[7]
     - T20
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[8]
     - U20
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[9]
     - T19
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[10]
     - R18
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_tx_d[11]
     - U19
     - 3
     - LVCMOS18
     - out
     - trx_b
   * - b_spi_clk
     - T18
     - 3
     - LVCMOS18
     - out
     - ctl
   * - b_spi_cs_n
     - U18
     - 3
     - LVCMOS18
     - out
     - ctl
   * - b_spi_mosi
     - U17
     - 3
     - LVCMOS18
     - out
     - ctl
   * - b_spi_miso
     - U16
     - 3
     - LVCMOS18
     - in
     - async
   * - b_reset_n
     - T17
     - 3
     - LVCMOS18
     - out
     - none
   * - sdram_clk
     - A6
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_cke
     - B6
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_cs_n
     - E6
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_ras_n
     - D6
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_cas_n
     - E7
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_we_n
     - D7
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_ba[0]
     - C6
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_ba[1]
     - C7
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[0]
     - E8
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[1]
     - D8
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[2]
     - C8
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[3]
     - B8
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[4]
     - A7
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[5]
     - A8
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[6]
     - D9
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[7]
     - E9
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[8]
     - C9
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[9]
     - D10
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[10]
     - E10
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[11]
     - B9
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_a[12]
     - C10
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_dqm[0]
     - A9
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_dqm[1]
     - B10
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_dqm[2]
     - A10
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_dqm[3]
     - A11
     - 0
     - LVCMOS33
     - out
     - sdram
   * - sdram_dq[0]
     - B11
     - 0
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[1]
     - C11
     - 0
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[2]
     - D11
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[3]
     - E11
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[4]
     - B12
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[5]
     - C12
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[6]
     - D12
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[7]
     - E12
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[8]
     - A12
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[9]
     - A13
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[10]
     - B13
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[11]
     - C13
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[12]
     - D13
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[13]
     - E13
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[14]
     - A14
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[15]
     - C14
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[16]
     - D14
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[17]
     - E14
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[18]
     - A15
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[19]
     - B15
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[20]
     - C15
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[21]
     - D15
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[22]
     - E15
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[23]
     - A16
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[24]
     - B16
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[25]
     - C16
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[26]
     - D16
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[27]
     - B17
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[28]
     - C17
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[29]
     - A17
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[30]
     - B18
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - sdram_dq[31]
     - A18
     - 1
     - LVCMOS33
     - inout
     - sdram
   * - eth0_rxc
     - F2
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - tcxo_clk
     - A4
     - 7
     - LVCMOS33
     - in
     - ctl
   * - eth0_rx_ctl
     - E2
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - eth0_rxd[0]
     - F3
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - eth0_rxd[1]
     - G3
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - eth0_rxd[2]
     - H3
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - eth0_rxd[3]
     - H5
     - 7
     - LVCMOS33
     - in
     - eth_rx0
   * - eth0_txc
     - G5
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_tx_ctl
     - H4
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_txd[0]
     - E1
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_txd[1]
     - D2
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_txd[2]
     - D1
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_txd[3]
     - C1
     - 7
     - LVCMOS33
     - out
     - eth_tx
   * - eth0_reset_n
     - C2
     - 7
     - LVCMOS33
     - out
     - none
   * - eth0_int_n
     - B2
     - 7
     - LVCMOS33
     - in
     - async
   * - mdc
     - B1
     - 7
     - LVCMOS33
     - out
     - ctl
   * - mdio
     - A2
     - 7
     - LVCMOS33
     - inout
     - ctl
   * - pps
     - F5
     - 7
     - LVCMOS33
     - in
     - async
   * - dac_sclk
     - E5
     - 7
     - LVCMOS33
     - out
     - ctl
   * - dac_cs_n
     - E3
     - 7
     - LVCMOS33
     - out
     - ctl
   * - dac_mosi
     - F4
     - 7
     - LVCMOS33
     - out
     - ctl
   * - eth1_rxc
     - J20
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_rx_ctl
     - K20
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_rxd[0]
     - K19
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_rxd[1]
     - J19
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_rxd[2]
     - K18
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_rxd[3]
     - J18
     - 2
     - LVCMOS33
     - in
     - eth_rx1
   * - eth1_txc
     - H20
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_tx_ctl
     - G19
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_txd[0]
     - G20
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_txd[1]
     - F20
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_txd[2]
     - F19
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_txd[3]
     - E20
     - 2
     - LVCMOS33
     - out
     - eth_tx
   * - eth1_reset_n
     - E19
     - 2
     - LVCMOS33
     - out
     - none
   * - eth1_int_n
     - D20
     - 2
     - LVCMOS33
     - in
     - async
   * - pa_en[0]
     - D19
     - 2
     - LVCMOS33
     - out
     - none
   * - pa_en[1]
     - C20
     - 2
     - LVCMOS33
     - out
     - none
   * - pa_en[2]
     - K17
     - 2
     - LVCMOS33
     - out
     - none
   * - pa_en[3]
     - K16
     - 2
     - LVCMOS33
     - out
     - none
   * - lna_en[0]
     - J16
     - 2
     - LVCMOS33
     - out
     - none
   * - lna_en[1]
     - J17
     - 2
     - LVCMOS33
     - out
     - none
   * - lna_en[2]
     - H17
     - 2
     - LVCMOS33
     - out
     - none
   * - lna_en[3]
     - H18
     - 2
     - LVCMOS33
     - out
     - none
   * - band_sel[0]
     - H16
     - 2
     - LVCMOS33
     - out
     - none
   * - band_sel[1]
     - G16
     - 2
     - LVCMOS33
     - out
     - none
   * - band_sel[2]
     - G18
     - 2
     - LVCMOS33
     - out
     - none
   * - band_sel[3]
     - F17
     - 2
     - LVCMOS33
     - out
     - none
   * - led[0]
     - F18
     - 2
     - LVCMOS33
     - out
     - none
   * - led[1]
     - E18
     - 2
     - LVCMOS33
     - out
     - none
   * - led[2]
     - E17
     - 2
     - LVCMOS33
     - out
     - none
   * - led[3]
     - D18
     - 2
     - LVCMOS33
     - out
     - none

.. end port table

Fronthaul frames
----------------

Port 0 carries channels 0 and 1 plus the control and snapshot frames. Port 1 carries channels 2 and 3. Every frame is Ethernet II with EtherType 0x88B5. Multi-byte fields are big-endian.

Ethernet framing
~~~~~~~~~~~~~~~~

A transmitted frame is made up as follows.

.. list-table:: Ethernet framing
   :header-rows: 1

   * - Part
     - Bytes
     - Content
   * - Preamble
     - 7
     - 0x55
   * - Start of frame delimiter
     - 1
     - 0xD5
   * - Destination address
     - 6
     - ``MAC_PEER`` of the port for uplink and snapshot frames. For a control response, the source address of the request it answers
   * - Source address
     - 6
     - ``MAC_SOURCE`` of the port
   * - EtherType
     - 2
     - 0x88B5
   * - Fronthaul header
     - 24
     - See below
   * - Payload
     - 0 to 1,440
     - Depends on the frame type
   * - Padding
     - 0 to 22
     - Zero bytes, only where the frame would otherwise be shorter than 64 bytes from destination address to FCS
   * - FCS
     - 4
     - CRC-32 over destination address to padding
   * - Inter-frame gap
     - 12 or more
     - Idle

The receive MAC ignores the destination address. It accepts a frame whatever its destination, so the network must deliver to each radio head only its own frames. The payload length field in the header gives the real length, so you can always tell padding from payload.

Frame header
~~~~~~~~~~~~

Every frame carries the same 24-byte header right after the EtherType.

.. list-table:: Frame header
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - Version, 0x01
   * - 1
     - 1
     - Type: 0x01 uplink I/Q, 0x02 downlink I/Q, 0x03 control request, 0x04 control response, 0x05 snapshot data
   * - 2
     - 1
     - Channel pair: 0 for channels 0 and 1, 1 for channels 2 and 3 (0 for control and snapshot frames)
   * - 3
     - 1
     - Flags, by type as given below
   * - 4
     - 4
     - Sequence number
   * - 8
     - 4
     - Time, in 15.36 Msps periods. This is bits [32:1] of the 30.72 Msps sample time
   * - 12
     - 2
     - AGC gain code of the first channel of the pair
   * - 14
     - 2
     - AGC gain code of the second channel
   * - 16
     - 2
     - Slip count of the pair's sample port, wrapping
   * - 18
     - 2
     - Payload length in bytes, excluding this header and any padding
   * - 20
     - 4
     - Session number (control frames) or word offset (snapshot frames), 0 otherwise

Fields that a type does not use are sent as 0 and ignored on receive.

The sample time counts 30.72 Msps periods from the epoch of the master time (see `Time (0x01)`_). A frame boundary is every sample time that is a multiple of 480, which is 240 samples per channel at 15.36 Msps. The 32-bit time field wraps every 279.6 s.

Samples on the fronthaul are 12-bit two's complement at 15.36 Msps. Each sample takes three bytes.

.. list-table:: Sample packing
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - I[11:4]
   * - 1
     - I[3:0] in bits 7:4, Q[11:8] in bits 3:0
   * - 2
     - Q[7:0]

Uplink I/Q
~~~~~~~~~~

The radio head sends one uplink frame per port in every frame period (15.625 µs) while the port's uplink is enabled in ``STREAM``. Each frame carries the 240 samples of each channel that belong to one frame period.

.. list-table:: Uplink header fields
   :header-rows: 1

   * - Field
     - Value
   * - Type
     - 0x01
   * - Channel pair
     - Port number
   * - Flags
     - Bit 0: first channel valid. Bit 1: second channel valid. Bit 2: the port slipped at this frame's first sample. Bit 3: slip direction (1 repeat, 0 drop). Bit 4: time locked. Bit 5: holdover. Bits 7:6 are 0
   * - Sequence number
     - Counts uplink frames of this port, from 0 after the global or datapath reset, wrapping
   * - Time
     - Stamp of the first sample, the time at which it crossed the sample port less ``RX_DELAY``. Always a multiple of 240
   * - Gain codes
     - AGC gain code in effect for the whole frame on each channel, as in ``RX_GAIN``
   * - Slip count
     - ``SLIP_COUNT`` of the sample port after any slip at this frame
   * - Payload length
     - 1,440

While ``RX_DELAY`` is unchanged, consecutive uplink frames of a port carry times exactly 240 apart. Both ports use the one ``RX_DELAY`` and place their samples on one grid, so they send the same time in the same frame period. The AGC changes its gain only at frame boundaries, so one code per channel describes the whole frame, and the baseband unit must undo it before beamforming. A load that changes ``RX_DELAY`` by other than a multiple of 240 moves the frame boundary. The frame in progress is then dropped if it ends short, or sent with its first 240 samples if it runs long, and its gain code carries over into the first frame on the new boundary (specification, section "AGC frames"). A dropped frame keeps its sequence number, so you see it as a gap. Every frame that is sent carries a time that is a multiple of 240, taken with the ``RX_DELAY`` that placed its first sample, but across a load the step between times can differ from 240. A change by a multiple of 240 leaves the boundary in place and moves the times by the change, so a raise repeats times already sent and a reduction skips times.

Every frame that contains a stamp at which its sample port was lost, the frame in progress included, has both valid flags clear and all samples zero. The uplink cadence and the sequence numbers continue while a port is lost. After recovery the port restarts at a port frame boundary, and the first frame with its valid flags set starts there. A common slip made while the other port is down moves that port's kept slot and is counted in its slip count, but is not flagged. A sample's stamp is the time at its filters' centre taps, so the last valid frame before a loss and the first after the restart can hold samples near their edge that carry the filters' transient (specification, section "Lost samples").

An eth_tx reset does not restart the sequence numbers. The framer numbers each frame when it opens it, so the frames lost to the reset keep their numbers and you see the loss as a gap. They are the frame on the wire when the reset starts, which ends with an invalid FCS, and every frame whose frame period overlaps the reset, which is counted in ``UL_DROPPED``. A reset of t µs therefore skips at most t / 15.625 (rounded down) + 3 sequence numbers.

.. list-table:: Uplink and downlink payload
   :header-rows: 1

   * - Offset
     - Bytes
     - Content
   * - 6n
     - 3
     - Sample n of the first channel (n = 0 to 239)
   * - 6n + 3
     - 3
     - Sample n of the second channel

Downlink I/Q
~~~~~~~~~~~~

The baseband unit sends downlink frames with the same payload layout. The time field gives the stamp T of the first sample, and sample n is stamped T + n. The sample stamped T leaves in the port slot at grid time 2(T + D), where D is ``DL_DELAY``. The fronthaul-to-antenna latency is therefore exactly D, whatever the pipeline depth, the arrival jitter or any reset that leaves the time base running. The port sample that carries a slot leaves the pins by the port's lead (``LEAD``, within about one sample) before the slot's grid time. Frames need not arrive in order and need not start on a multiple of 240. A frame with the same time as one already in the buffer overwrites it.

.. list-table:: Downlink header fields
   :header-rows: 1

   * - Field
     - Value
   * - Type
     - 0x02
   * - Channel pair
     - Must equal the port number
   * - Time
     - Stamp of the first sample
   * - Payload length
     - Must be 1,440
   * - Flags, sequence number, gain codes, slip count, bytes 20 to 23
     - Ignored

Each sample is written into the port's jitter buffer at the address given by its stamp, and the transmit chains read and clear each word in its slot. A word that holds no sample for its slot plays as zero and is counted in ``UNDERRUN_0`` or ``UNDERRUN_1``, so a stopped link plays zeros and counts every sample. A frame is written, and counted in ``ACCEPTED``, only when its first stamp lies inside the arrival window ahead of the read position. Otherwise it is dropped and counted in ``LATE`` or ``EARLY``. The buffer, the arrival window and the range of ``DL_DELAY`` that suits a given transport delay are given in the specification, section "Time, latency and skew", "Jitter buffer" and "Latency".

Control request
~~~~~~~~~~~~~~~

A control request carries a list of register accesses for the control unit. Control requests are accepted on port 0 only.

.. list-table:: Control request header fields
   :header-rows: 1

   * - Field
     - Value
   * - Type
     - 0x03
   * - Channel pair
     - Must be 0
   * - Flags
     - 0, ignored
   * - Sequence number
     - The baseband unit's request number
   * - Time
     - Ignored
   * - Payload length
     - 8 × number of entries
   * - Session number (bytes 20 to 23)
     - The baseband unit's session number

The payload is a list of 8-byte entries, executed in order.

.. list-table:: Control entry
   :header-rows: 1

   * - Offset
     - Bytes
     - Request
     - Response
   * - 0
     - 1
     - Operation: 0x01 read, 0x02 write
     - Operation, copied
   * - 1
     - 1
     - Status, must be 0
     - Status: 0 ok, 1 no effect because the domain is in reset or its clock is lost, 2 outcome unknown after a bridge time-out, 3 bad address
   * - 2
     - 2
     - Register word address
     - Address, copied
   * - 4
     - 4
     - Write data, ignored for a read
     - Read data, or the value written. Read data is 0 when the status is not 0

A request may hold 0 to 48 entries. A request with no entries executes nothing and gets an empty response, which is a convenient way to open a session. The 48-entry limit comes from the 431-byte limit on frames sent in the gap after an uplink frame. A 48-entry response is 14 + 24 + 384 + 4 = 426 bytes from MAC header to FCS, and a 49th entry would make it 434. A request whose payload length runs past the frame is dropped by the receive checks (see `Receive checks`_) and gets no response. A request that passes them is rejected, and nothing in it is executed, when it has more than 48 entries, a payload length that is not a multiple of 8, an operation other than 0x01 or 0x02, or a non-zero status byte.

Each entry runs to completion before the next one starts, whatever the status of the entries before it.

Control response
~~~~~~~~~~~~~~~~

Every control request that reaches the control unit gets one response, sent in the next gap after an uplink frame on port 0. There are two exceptions. The response to a request that commands a ctl reset may be lost (see `Control protocol`_). A response that falls while eth_tx is in reset is not sent, because the transmit MAC cannot send it. It is kept in the replay store, so a repeat of the request after eth_tx leaves reset gets it. A request that resets eth_tx, eth_rx0 or port 0's PHY gets its response first, because the reset waits until the response has been sent (specification, section "Resets").

.. list-table:: Control response header fields
   :header-rows: 1

   * - Field
     - Value
   * - Type
     - 0x04
   * - Channel pair
     - 0
   * - Flags
     - Bit 0: rejected, nothing executed. Bit 1: replayed from the stored copy. Bit 2: stale, not executed. Bits 7:3 are 0
   * - Sequence number
     - Copied from the request
   * - Time
     - Time at which the response was made
   * - Payload length
     - 8 × number of entries. 0 for a rejected or stale response
   * - Session number
     - Copied from the request

An executed request gets its entries back with status and data filled in. A rejected or stale response has no entries. A replayed response is the stored response of the original execution with bit 1 of the flags set. Its time field is the time of the original execution.

Snapshot
~~~~~~~~

A snapshot read-out sends the SDRAM contents over port 0, up to 96 words per frame, one frame per frame period. Control responses go first when both are waiting.

.. list-table:: Snapshot header fields
   :header-rows: 1

   * - Field
     - Value
   * - Type
     - 0x05
   * - Channel pair
     - 0
   * - Flags
     - 0
   * - Sequence number
     - Counts snapshot frames, from 0 after the eth_tx reset, wrapping
   * - Time
     - ``SNAP_FIRST_TIME``, the time of the first captured sample
   * - Payload length
     - 4 × number of words, at most 384
   * - Word offset (bytes 20 to 23)
     - SDRAM word offset of the first payload word

The payload is a run of 32-bit words, big-endian, in address order. The last frame of a read-out holds the remaining words, so it can be shorter.

A capture stores the four channels of each 15.36 Msps period as four 24-bit samples, channel 0 first, each packed as in the sample packing table. The resulting 96 bits form three consecutive words, most significant byte first. Word 3k therefore holds channel 0 of period k in bits 31:8 and the upper byte of channel 1 in bits 7:0. A capture always starts at word 0. Period k has the grid time ``SNAP_FIRST_TIME`` + k, because a capture takes every period. A channel that gave no sample in a period is zero there, and ``SNAP_GAPS`` counts such periods.

Rates and sizes
~~~~~~~~~~~~~~~

.. list-table:: Fronthaul figures
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Samples per channel per frame
     - 
     - 240
   * - I/Q payload
     - 240 × 2 channels × 3 bytes
     - 1,440 bytes
   * - Frame rate per port, each way
     - 15.36 Msps / 240
     - 64,000 per second
   * - Frame period
     - 1 / 64,000
     - 15.625 µs, 1,953.125 byte times at 125 MHz
   * - Wire bytes per I/Q frame
     - 8 preamble + 14 MAC header + 24 header + 1,440 payload + 4 FCS + 12 gap
     - 1,502
   * - Line rate per port, each way
     - 1,502 × 8 × 64,000
     - 769.0 Mb/s
   * - Byte times left after an uplink frame
     - 1,953 − 1,502 (the shorter of the two period lengths)
     - 451
   * - Largest gap frame, MAC header to FCS
     - 451 − 8 preamble − 12 gap
     - 431 bytes
   * - Largest gap frame payload
     - 431 − 14 − 24 − 4
     - 389 bytes
   * - Control entries per frame
     - 389 / 8, rounded down
     - 48
   * - Snapshot words per frame
     - 384 bytes / 4
     - 96
   * - Snapshot read-out rate
     - 96 × 32 × 64,000
     - 196.6 Mb/s, so a full 256 Mbit memory takes 1.37 s

The transmit MAC of each port starts an uplink frame as soon as the framer has completed it, once per frame period. On port 0 it starts a gap frame (a control response or a snapshot frame) only if that frame, its preamble and its gap end within 1,953 byte times of the last uplink start, so at most one gap frame follows each uplink frame. A control response goes before a snapshot frame. An uplink start can move by a few byte times against the cadence but never accumulates delay. While the uplink is disabled the MAC keeps the same schedule, as if the uplink frames were sent.

Receive checks
~~~~~~~~~~~~~~

The receive MAC checks the preamble and delimiter, the FCS and the length of every frame, then the header. The first rule in the table that matches decides, and every frame is counted in exactly one of ``RX_FCS_ERR``, ``RX_WRONG_TYPE``, ``RX_MALFORMED`` and ``RX_GOOD``.

.. list-table:: Receive checks
   :header-rows: 1

   * - Condition
     - Action
     - Counters
   * - RX_ER during the frame, FCS mismatch, or shorter than 64 bytes
     - Dropped
     - ``RX_FCS_ERR``
   * - EtherType other than 0x88B5 (VLAN-tagged frames included)
     - Dropped
     - ``RX_WRONG_TYPE``
   * - Version other than 0x01, a type the port does not accept, a channel pair other than the port number (0 for control), a payload length that runs past the frame, a downlink payload length other than 1,440, or longer than 1,518 bytes
     - Dropped
     - ``RX_MALFORMED``
   * - Downlink frame, late or early
     - Dropped
     - ``RX_GOOD``, and ``LATE`` or ``EARLY``
   * - Downlink frame inside the arrival window
     - Written to the jitter buffer
     - ``RX_GOOD`` and ``ACCEPTED``
   * - Control request while ctl is in reset or the request FIFO is full
     - Dropped, no response
     - ``RX_GOOD`` and ``RX_CTL_DROP``
   * - Other control request
     - Queued for the control unit
     - ``RX_GOOD``

Port 0 accepts types 0x02 and 0x03. Port 1 accepts type 0x02 only. Bytes after the payload are padding and are ignored. A frame with an FCS error leaves nothing in the jitter buffer, because the deframer commits a frame only after its FCS has been checked. A control request that passes these checks but fails the request checks is not dropped. It reaches the control unit and gets a rejected response.

Control protocol
----------------

The control unit in ctl is the only register master. Requests cross into ctl through the request FIFO and are executed one at a time in arrival order, entry by entry. The link can lose, repeat, delay and reorder frames in both directions, so every request carries a session number and a sequence number, and the control unit keeps the session, the sequence number and the whole response (up to 408 bytes) of the last request that it executed or rejected. An arriving request is handled as follows.

.. list-table:: Replay rule
   :header-rows: 1

   * - Arriving request
     - Action
     - Response flags
   * - Nothing stored (after power-up)
     - Execute, store
     - 0, or bit 0 if rejected
   * - Session newer than the stored one
     - Execute, store
     - 0, or bit 0 if rejected
   * - Same session, sequence number newer than the stored one
     - Execute, store
     - 0, or bit 0 if rejected
   * - Same session and sequence number as stored
     - Send the stored response again, execute nothing
     - Stored flags with bit 1 set
   * - Older session, or same session with an older sequence number
     - Send an empty response, execute nothing, keep the store
     - Bit 2

A number a is newer than b when (a − b) mod 2^32 lies between 1 and 2^31 − 1, for both the session and the sequence number, so either may wrap. A number exactly 2^31 away counts as older. A rejected request is stored like an executed one, so its repeat gets the same response with bits 0 and 1 set. The rule cannot tell a delayed copy from a new request once 2^31 newer requests of its session have overtaken it.

Exactly-once execution holds only if the baseband unit follows these rules:

* Keep at most one request outstanding, and send the next one only after the response to the current one has arrived.
* Without a response within the retry time-out, send the same frame again (same session, sequence number and entries) until a response arrives. A 48-entry request takes at most 48 bridge time-outs (307 µs) plus one frame period for the gap, so 1 ms avoids needless repeats.
* Take as the answer only a response whose session and sequence number equal those of the outstanding request, and drop every other one.
* Give each new request the next sequence number.
* At every start, take a session number newer than every one used before. The first request of a session may be empty.
* After a stale response to the outstanding request, take a newer session number and send the request again.
* Start a new session when the radio head has restarted (its uplink frames stop and ``UL_FRAMES`` starts again from 0), because a power-up clears the store.

A request that was still on the link when the baseband unit restarted may execute, but only before the first request of the new session executes, never after it.

The store survives a commanded ctl reset (``RESET_CMD``) and is cleared only at power-up. The request that commands the reset is executed and stored before the reset starts (specification, section "Commanded ctl reset"). Its response may be lost in the reset, and the repeat then gets the stored copy without a second reset. Requests that arrive during the reset are dropped at the port and counted in ``RX_CTL_DROP``, and requests still queued when the reset starts are lost with the FIFO contents. Their repeats after the reset are new and execute once.

An entry takes a few ctl cycles. An access to a domain that is in reset or whose clock is marked lost completes at once with status 1 and changes nothing. An access that gets no acknowledge within the bridge time-out, or during which the domain enters reset, completes with status 2. The time-out and the bridge are described in the specification, section "Register bridge". After a time-out, and whenever the far domain enters reset, the bridge resets both its ends, so an access still waiting at the far end is discarded. Until the far end has left reset again, every access to that domain completes at once with status 1. A write with status 2 has therefore either taken place before the reset or never will, and you learn which by reading the register back once accesses to the domain return status 0. The model check of the replay rule and of the bridge, with its counterexamples, is described in the specification, section "Model check".

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. The upper byte of the address selects a block and the lower byte a register in it. Addresses in blocks 0x10 to 0xFF, and unlisted addresses in blocks 0x00 to 0x0F, return status 3 (bad address) and have no effect.

.. list-table:: Register blocks
   :header-rows: 1

   * - Block
     - Name
     - Offsets and domains
     - Registers reset by
   * - 0x00
     - Global
     - ctl
     - Power-up
   * - 0x01
     - Time
     - 0x00 to 0x7F ctl, 0x80 to 0xFF dsp
     - Power-up (ctl), global reset (dsp)
   * - 0x02, 0x03
     - Sample ports A and B
     - dsp
     - Power-up
   * - 0x04 to 0x07
     - Receive chains 0 to 3
     - dsp
     - Global reset, datapath reset
   * - 0x08 to 0x0B
     - Transmit chains and CFR 0 to 3
     - dsp
     - Global reset, datapath reset
   * - 0x0C, 0x0D
     - Fronthaul ports 0 and 1
     - 0x00 to 0x7F dsp, 0x80 to 0xBF eth_rx0 or eth_rx1, 0xC0 to 0xFF eth_tx
     - Global reset, plus the datapath reset (dsp), the port's eth_rx reset (eth_rx) or the eth_tx reset (eth_tx)
   * - 0x0E
     - Snapshot
     - 0x00 to 0x7F dsp, 0x80 to 0xFF sdram
     - Global reset, plus the datapath reset (dsp) or the sdram reset (sdram)
   * - 0x0F
     - Serial masters
     - ctl
     - Power-up

The global reset follows power-up and the lock of all three PLLs. The datapath reset is ``RESET_CTRL`` bit 0. It resets the receive and transmit chains, the CFR, the framers, the jitter buffer read sides, the snapshot capture and the dsp side of both sample ports. The dsp time base and the sample port slot registers keep running. An eth_rx domain is also reset while its receive clock is out of range. A sample port's trx domain and dsp side are reset while its clock is lost.

The commanded ctl reset (``RESET_CMD``) restarts the control path and both ends of every register bridge. A transfer running on a serial master is cut short, but register values, board outputs and the replay store are kept. The specification lists what it resets and what it keeps in section "Commanded ctl reset".

Conventions
~~~~~~~~~~~

.. list-table:: Access types
   :header-rows: 1

   * - Access
     - Meaning
   * - RW
     - Read and write. A read returns the last value written (the shadow value for a load register)
   * - RO
     - Read only. A write has no effect and returns status 0
   * - W1
     - Command. Writing 1 to a bit starts its action once. Writing 0 does nothing. Reads return 0

Unlisted bits read as 0 and ignore writes. Reset values apply after the resets named in the block table.

The Effect column says when a written value takes effect.

.. list-table:: Effect
   :header-rows: 1

   * - Effect
     - Meaning
   * - now
     - In the clock cycle in which the write reaches the register's domain
   * - load
     - Datapath setting. The write goes to a shadow register and takes effect at the next load (see below)
   * - arm
     - Read when a command in the same block is given, so a write between commands has no effect on a running operation

Accesses to a domain other than ctl cross a register bridge, whose status codes are given in `Control protocol`_. A domain in reset returns status 1 for every offset in its range, listed or not. The receive chain, transmit chain and CFR blocks and the dsp ranges of the fronthaul and snapshot blocks also return status 1 while the datapath reset is asserted.

Loads
~~~~~

The receive chain, transmit chain and CFR settings, ``DL_DELAY`` and ``RX_DELAY`` are load registers. A write changes only the shadow copy. The shadow copies of every channel are copied into the active settings together, at one sample of the 30.72 Msps grid, when you give a load command in ``LOAD_CMD``.

* Bit 0 loads at the next frame boundary after the command reaches the dsp domain.
* Bit 1 loads at the sample time 2 × ``LOAD_TIME``. A programmed time that is not between 1 and 2^31 − 1 periods ahead when the command arrives is refused and flagged late.

A new setting applies to every sample that enters its stage at or after the load sample, so it lands on the same sample at every fold. Stages that work on whole frames (the IQ estimator and the AGC) use the settings in force when the first sample of their next frame enters them. The IQ estimator's frames start at the grid frame boundaries, so a load at a frame boundary acts on that IQ frame. The AGC's frames are the uplink frames, so its settings act from the first uplink frame whose first sample reaches the AGC at or after the load. The time of the last load is readable in ``LOAD_DONE_TIME``. Because every entry of a request completes before the next one starts, all writes placed before the load command in a request take part in that load.

Counters
~~~~~~~~

Counters are 32 bits and wrap unless the register says otherwise. A read never clears a counter. Every counter has a bit in its block's clear command, and a reset of its domain also clears it. A read samples the whole counter at one clock edge of its domain, so the value is never torn.

Global (0x00)
~~~~~~~~~~~~~

All global registers are in ctl.

.. csv-table:: Global registers
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0000, ID, 31:0, id, RO, 0x52524801, , Identification
   0x0001, BUILD, 3:0, fold, RO, image, , "dsp cycles per 30.72 Msps sample (4 at grade 8, 3 at grade 7)"
   , , 7:4, grade, RO, image, , Speed grade (8 or 7)
   , , 8, trim, RO, image, , Transmit fractional-delay trim present
   0x0002, SCRATCH, 31:0, value, RW, 0, now, Free for software
   0x0003, RESET_CTRL, 6:0, hold, RW, 0, now, "Bit 0 dsp datapath, 1 eth_tx, 2 sdram, 3 trx_a, 4 trx_b, 5 eth_rx0, 6 eth_rx1. Bits 0, 2, 3, 4 and 6 hold their domain in reset while they are 1. Writing 1 to bit 1 or 5 resets that domain for 1,024 ctl cycles (25.6 µs), starting once the response of the writing request has been sent or a time limit has passed (specification, section ""Resets""), and the bit reads 1 from the write until the reset ends. Writing 0 to bit 1 or 5 has no effect"
   0x0004, RESET_CMD, 0, ctl, W1, , now, "Commanded ctl reset, started once the current request's response is stored"
   0x0005, RESET_STATUS, 6:0, in_reset, RO, 0x7F, , "Domain in reset for any cause, bit order as RESET_CTRL"
   0x0006, CLOCK_STATUS, 6:0, clock_ok, RO, 0, , "Clock present and usable, bit order as RESET_CTRL. trx bits follow the sample port monitors, eth_rx bits the receive clock monitors, the others PLL lock"
   , , 10:8, pll_locked, RO, 0, , "PLL 1, 2 and 3 locked"
   0x0007, PLL_LOSS, 23:0, count, RO, 0, , "Loss of lock events of PLL 1 (bits 7:0), 2 (15:8) and 3 (23:16), each saturating at 255"
   0x0008, RXC0_COUNT, 15:0, count, RO, 0, , "eth0_rxc cycles in the last window of the receive clock monitor"
   0x0009, RXC1_COUNT, 15:0, count, RO, 0, , Same for eth1_rxc
   0x000A, RXC_LOSS, 15:0, port0, RO, 0, , "Times port 0 went out of service, wrapping"
   , , 31:16, port1, RO, 0, , Same for port 1
   0x000B, BOARD_OUT, 3:0, pa_en, RW, 0, now, Drives pa_en[3:0]
   , , 7:4, lna_en, RW, 0, now, Drives lna_en[3:0]
   , , 11:8, band_sel, RW, 0, now, Drives band_sel[3:0]
   , , 15:12, led, RW, 0, now, Drives led[3:0]
   , , 17:16, trx_reset, RW, 0x3, now, "1 drives a_reset_n (bit 16) or b_reset_n (bit 17) low"
   , , 18, phy0_reset, RW, 0, now, "Writing 1 drives eth0_reset_n low for 2^19 ctl cycles (13.1 ms), starting 64 ctl cycles after the response of the writing request has been sent, or after the time limit of the specification's section ""Resets"", and the bit reads 1 from the write until the pulse ends. Writing 0 does nothing. Port 0's PHY carries every control request and response, so this bit never holds it in reset"
   , , 19, phy1_reset, RW, 0, now, "1 drives eth1_reset_n low. Both pins stay low for the first 2^19 ctl cycles whatever this field holds"
   0x000C, PHY_STATUS, 1:0, interrupt, RO, 0, , "1 while eth0_int_n (bit 0) or eth1_int_n (bit 1) is low"
   0x000D, GLOBAL_CLEAR, 0, pll_loss, W1, , now, Clears PLL_LOSS
   , , 1, rxc_loss, W1, , now, Clears RXC_LOSS

The monitor's window, the counts that are in range and the rule for taking a port out of service and back are given in the specification, section "RXC monitor". While a port is out of service its eth_rx domain is held in reset.

Time (0x01)
~~~~~~~~~~~

The master time counts seconds and ctl cycles (25 ns) within the second. It lives in ctl and is reset only at power-up. The dsp sample grid is seeded from it after every global reset and every time step, and a frame boundary falls on every whole second. The PPS edge is timestamped in ctl cycles and drives the discipline loop, which sets the TCXO DAC code, locks the time, holds the frequency in holdover and pulls the phase back in after a long holdover. The time is never stepped while streaming. The sample time, the loop and its rules are given in the specification, section "Time, latency and skew".

.. csv-table:: Time registers, ctl
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0100, LOOP_CTRL, 0, loop, RW, 1, now, "1 the discipline loop drives the TCXO DAC, 0 the DAC takes DAC_MANUAL. A change sends the selected code at once"
   0x0101, TIME_CMD, 0, capture, W1, , now, Copies the master time into TIME_SECONDS and TIME_CYCLES
   , , 1, step, W1, , now, "Arms a step. The seconds become TIME_SET_SECONDS and the cycle count is set so that the next PPS edge falls on cycle 0. Refused while STREAM is not 0"
   , , 2, cancel, W1, , now, Disarms a pending step
   0x0102, TIME_SECONDS, 31:0, seconds, RO, 0, , Seconds at the last capture
   0x0103, TIME_CYCLES, 25:0, cycles, RO, 0, , "ctl cycles within that second, 0 to 39,999,999"
   0x0104, TIME_SET_SECONDS, 31:0, seconds, RW, 0, arm, Seconds value loaded by a step
   0x0105, TIME_STATUS, 2:0, state, RO, 0, , "0 free running, 1 locking, 2 locked, 3 holdover, 4 pulling in"
   , , 3, aligned, RO, 0, , The time has been stepped to a PPS edge since power-up
   , , 4, step_armed, RO, 0, , A step waits for the next PPS edge
   , , 5, step_refused, RO, 0, , "The last step was refused, or cancelled because STREAM became non-zero. Cleared by the next accepted arm"
   , , 11:8, agreeing, RO, 0, , Consecutive out-of-window edges that agree so far
   0x0106, PPS_ERROR, 31:0, error, RO, 0, , "Phase error of the last PPS edge, signed, in ctl cycles, positive when the master time is ahead"
   0x0107, PPS_COUNT, 31:0, count, RO, 0, , PPS edges seen
   0x0108, LOOP_KP, 15:0, gain, RW, 13422, now, "Proportional gain K_P, used from the next PPS edge"
   0x0109, LOOP_KI, 15:0, gain, RW, 67, now, "Integral gain K_I, used from the next PPS edge"
   0x010A, DAC_CODE, 15:0, code, RO, 0x8000, , Code of the last transfer to the TCXO DAC
   0x010B, DAC_MANUAL, 15:0, code, RW, 0x8000, now, "DAC code used while LOOP_CTRL.loop is 0, sent at once when written in that state"
   0x010C, HOLDOVER_SECONDS, 15:0, seconds, RO, 0, , "Seconds since the last PPS edge that drove the loop, saturating"
   0x010D, PPS_WINDOW, 15:0, cycles, RW, 8, now, "Largest abs(e), in ctl cycles, of an edge that is in the window"
   0x010E, LOOP_SLEW, 15:0, codes, RW, 328, now, DAC code offset from the holdover code while pulling in
   0x010F, STREAM, 0, uplink0, RW, 0, now, "Port 0 uplink enable. Frames start with the first frame whose first sample reaches the framer after the enable reaches dsp, and stop after the frame in progress"
   , , 1, uplink1, RW, 0, now, Port 1 uplink enable
   0x0110, TIME_CLEAR, 0, pps_count, W1, , now, Clears PPS_COUNT
   0x0111, LOOP_FREQ_GAIN, 15:0, gain, RW, 23967, now, "DAC codes per cycle of drift over seven seconds, times 2^10, for the frequency correction at re-acquisition"

The first PPS edge after power-up steps the time in the same way as an armed step, with seconds 0, because ``STREAM`` is 0 after power-up. A step, or a PLL relock, changes every sample time. Downlink frames stamped before it then fall outside the arrival window and are dropped.

The dsp half of the block holds the settings shared by both fronthaul ports and the loads of every datapath setting. ``DL_DELAY`` and ``RX_DELAY`` apply to all four channels, so all of them share one latency.

.. csv-table:: Time registers, dsp
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0180, DL_DELAY, 13:0, stamps, RW, 1536, load, "D, fronthaul-to-antenna latency in 15.36 Msps periods (1,536 is 100 µs)"
   0x0181, RX_DELAY, 15:0, stamps, RW, 0, load, "R, the transceiver's receive delay, subtracted from uplink stamps, in 15.36 Msps periods"
   0x0182, LOAD_TIME, 31:0, time, RW, 0, arm, "Programmed load time, in 15.36 Msps periods as in the frame header"
   0x0183, LOAD_CMD, 0, boundary, W1, , now, Loads the shadow settings at the next frame boundary
   , , 1, timed, W1, , now, "Loads at grid sample 2 × LOAD_TIME. Replaces a pending timed load"
   , , 2, cancel, W1, , now, Cancels pending loads
   0x0184, LOAD_STATUS, 0, timed_pending, RO, 0, , A timed load waits for its time
   , , 1, late, RO, 0, , "The last timed load was refused because its time was not ahead. Cleared by the next boundary load command or accepted timed load"
   , , 2, boundary_pending, RO, 0, , A boundary load waits for the next frame boundary
   0x0185, LOAD_DONE_TIME, 31:0, time, RO, 0, , "Time of the last load, in 15.36 Msps periods"
   0x0186, TX_PIPELINE, 15:0, stamps, RO, image, , "P / 2, where P is the transmit path delay from the jitter buffer read to the port slot at the pins in 30.72 Msps samples. The same at every fold"
   0x0187, GRID_STATUS, 0, running, RO, 0, , "The grid runs, seeded from the master time. 0 after a global reset or a time step until the next seed"

Sample ports (0x02, 0x03)
~~~~~~~~~~~~~~~~~~~~~~~~~

Block 0x02 serves transceiver A with fronthaul port 0, and block 0x03 transceiver B with port 1. Each port reads the sample grid toggle on both edges of its DATA_CLK, so it measures its phase to a quarter sample. It keeps its lead L (in eighths of a sample) and tracked step T across its own resets, clock stops and PLL relocks. The two ports slip one sample pair at a time, together or alone, to hold the skew between them, and a slip takes effect at the first sample of an uplink frame, which is flagged. The slot, slip and loss rules are given in the specification, section "Time, latency and skew".

The slot registers and counters are in dsp and are reset only at power-up. They stay readable while the port is lost or in reset. The latency settings ``DL_DELAY`` and ``RX_DELAY`` are shared by both ports and sit in the time block.

.. csv-table:: Sample port registers, dsp
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0200, PORT_STATE, 0, running, RO, 0, , Port running
   , , 1, lost, RO, 0, , "Port lost, its trx domain held in reset"
   , , 2, kept, RO, 0, , A kept slot is present
   , , 3, chosen, RO, 0, , "Last restart chose a new slot (1) or kept the old one (0)"
   0x0201, PHASE, 1:0, step, RO, 0, , Tracked step T
   , , 7:4, mask, RO, 0, , Readings seen in the last window of 256 port samples
   0x0202, LEAD, 7:0, lead, RO, 0, , "Lead L, signed, in eighths of a sample"
   0x0203, SLIP_COUNT, 15:0, count, RO, 0, , "Slips, wrapping, as sent in uplink headers"
   0x0204, LOSS_COUNT, 15:0, count, RO, 0, , "Clock losses, wrapping"
   0x020F, PORT_CLEAR, 0, slips, W1, , now, Clears SLIP_COUNT
   , , 1, losses, W1, , now, Clears LOSS_COUNT

Port B uses the same offsets at 0x0300 to 0x030F.

Receive chains (0x04 to 0x07)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block 0x04 + n serves channel n. The chain removes DC with a leaky integrator, corrects IQ imbalance with coefficients from a blind estimator, decimates by two and applies the channel filter and the AGC. The IQ estimator and the AGC update once per frame, so their settings act at their own frame boundaries. Neither updates on a frame that holds a lost sample, so the gain after a clock loss equals the gain before it. The stage arithmetic is given in the specification, section "Receive chain".

.. csv-table:: Receive chain registers, channel 0, dsp
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0400, RX_CTRL, 0, dc_enable, RW, 1, load, "Runs the DC loop. 0 passes the input and holds the DC integrator"
   , , 1, iq_freeze, RW, 0, load, Holds the IQ coefficients
   , , 2, iq_override, RW, 0, load, Loads RX_IQ_A and RX_IQ_B into the estimator at every IQ frame boundary
   , , 3, agc_manual, RW, 0, load, Uses the index in RX_MANUAL_GAIN
   , , 4, agc_hold, RW, 0, load, Holds the AGC index
   , , 11:8, dc_shift, RW, 12, load, "K, DC loop time constant 2^K samples"
   , , 15:12, iq_step, RW, 8, load, "μ, estimator step 2^-μ"
   0x0401, RX_IQ_A, 17:0, a, RW, 0, load, "Override coefficient a, signed Q2.16"
   0x0402, RX_IQ_B, 17:0, b, RW, 65536, load, "Override coefficient b, signed Q2.16 (65,536 is 1.0)"
   0x0404, RX_AGC_TARGET, 9:0, target, RW, 399, load, "Wanted output frame power as 16 log2 of the sum of I² + Q² (399 is -15 dBFS)"
   0x0405, RX_AGC_STEP, 1:0, hysteresis, RW, 1, load, Index steps ignored by the AGC
   , , 10:8, step_up, RW, 2, load, Largest index rise per frame
   0x0406, RX_AGC_LIMITS, 5:0, min, RW, 0, load, Lowest index
   , , 21:16, max, RW, 55, load, "Highest index. Values above 55 act as 55"
   0x0407, RX_MANUAL_GAIN, 5:0, index, RW, 16, load, "Index used while agc_manual is 1. Values above 55 act as 55"
   0x0408, RX_DC, 15:0, dc_q, RO, 0, , "DC estimate of Q, signed, 16-bit sample LSBs"
   , , 31:16, dc_i, RO, 0, , DC estimate of I
   0x0409, RX_IQ_A_NOW, 17:0, a, RO, 0, , Coefficient a in effect
   0x040A, RX_IQ_B_NOW, 17:0, b, RO, 65536, , Coefficient b in effect
   0x040B, RX_AGC_LEVEL, 9:0, level, RO, 0, , "Power at the AGC input of the frame that ended at the last frame start, as 16 log2 of the sum of I² + Q² of its 16-bit samples"
   0x040C, RX_GAIN, 15:0, gain, RO, 2048, , "Gain code in effect, as sent in the uplink header (2,048 is 0 dB)"
   , , 21:16, index, RO, 16, , AGC index in effect
   0x040D, RX_CLIP, 31:0, count, RO, 0, , "Rails clipped by the AGC's 12-bit saturation, wrapping"
   0x040F, RX_CLEAR, 0, clip, W1, , now, Clears RX_CLIP

Channels 1 to 3 use the same offsets in blocks 0x05 to 0x07.

The gain code is g = round(2048 × 2^((G − 16) / 8)) for index G from 0 to 55, from 512 (−12.04 dB) to 60,097 (+29.35 dB) in steps of 0.75 dB. An uplink sample y corresponds to a pin-scale sample of y × 2048 / g.

Transmit chains and CFR (0x08 to 0x0B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block 0x08 + n serves channel n. Offsets 0x00 to 0x3F belong to the transmit chain and 0x40 to 0x7F to its CFR. The chain applies digital gain, the channel filter and the halfband interpolator, then the two CFR stages, then IQ and LO-leakage precorrection. The stage arithmetic is given in the specification, sections "Transmit chain" and "Crest-factor reduction".

Each CFR stage cancels the peaks above its threshold with band-limited pulses. It counts the peaks that it finds and the peaks that it must skip because every pulse generator is busy. You switch a stage off by setting its threshold to 0xFFFF. No sample can exceed that, so the stage then passes its input unchanged, only delayed.

.. csv-table:: Transmit chain and CFR registers, channel 0, dsp
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0800, TX_GAIN, 15:0, gain, RW, 16384, load, "Digital gain, unsigned (16,384 is 1.0, up to +12 dB)"
   0x0801, TX_M_II, 17:0, m_ii, RW, 65536, load, "Precorrection matrix, signed Q2.16"
   0x0802, TX_M_IQ, 17:0, m_iq, RW, 0, load, Precorrection matrix
   0x0803, TX_M_QI, 17:0, m_qi, RW, 0, load, Precorrection matrix
   0x0804, TX_M_QQ, 17:0, m_qq, RW, 65536, load, Precorrection matrix
   0x0805, TX_DC, 15:0, dc_q, RW, 0, load, "LO-leakage offset added to Q, signed, in 16-bit sample LSBs"
   , , 31:16, dc_i, RW, 0, load, LO-leakage offset added to I
   0x0806, TX_DELAY_TRIM, 7:0, trim, RW, 0, load, "Fractional delay, signed, in 1/256 sample. Images without the trim (BUILD.trim 0) return bad address"
   0x0809, TX_CLIP, 31:0, count, RO, 0, , "Rails clipped by the precorrection or the 12-bit pin rounding, wrapping"
   0x080A, TX_GAIN_CLIP, 31:0, count, RO, 0, , "Rails clipped after the digital gain, wrapping"
   0x083F, TX_CLEAR, 1, clip, W1, , now, Clears TX_CLIP
   , , 2, gain_clip, W1, , now, Clears TX_GAIN_CLIP
   0x0840, CFR_THRESHOLD, 15:0, stage1, RW, 13350, load, "Stage 1 amplitude threshold, unsigned, in 16-bit sample LSBs. 0xFFFF switches the stage off"
   , , 31:16, stage2, RW, 13350, load, Stage 2 amplitude threshold
   0x0841, CFR_PEAKS1, 31:0, count, RO, 0, , "Peaks found by stage 1, wrapping"
   0x0842, CFR_SKIPPED1, 31:0, count, RO, 0, , "Peaks of stage 1 that found all four generators busy, wrapping"
   0x0843, CFR_PEAKS2, 31:0, count, RO, 0, , "Peaks found by stage 2, wrapping"
   0x0844, CFR_SKIPPED2, 31:0, count, RO, 0, , "Peaks of stage 2 that found all four generators busy, wrapping"
   0x087F, CFR_CLEAR, 3:0, counters, W1, , now, "Bit k clears the register at 0x0841 + k"

Channels 1 to 3 use the same offsets in blocks 0x09 to 0x0B.

The transmit chain keeps no underrun count. A downlink sample that is missing when the chain reads it is counted by the jitter buffer read of the fronthaul port that serves the channel. You read the counts of channels 0 and 1 in ``UNDERRUN_0`` and ``UNDERRUN_1`` of block 0x0C (0x0C03 and 0x0C04), and those of channels 2 and 3 in the same registers of block 0x0D.

A datapath reset stops the transmit streams at once. The reset empties the sample ports' transmit FIFOs as it is asserted, and only the port sample already in a port's launch registers still leaves, so at most one sample of each channel reaches the transmit bus after the reset. The bus then carries zeros with its frame strobe running.

Fronthaul ports (0x0C, 0x0D)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block 0x0C serves port 0 and block 0x0D port 1. The receive clock monitor of each port is in the global block (``RXC0_COUNT``, ``RXC1_COUNT``, ``RXC_LOSS``), because it must stay readable while the port's receive domain is held in reset. The eth_rx registers return to their reset values when the port goes out of service.

A 48-bit MAC address is written as HI (first two bytes) and LO (last four bytes). The address in use changes when LO is written, so write HI first. A frame whose MAC header has already started keeps the old address.

.. csv-table:: Fronthaul port 0 registers
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0C00, UL_FRAMES, 31:0, count, RO, 0, , "Uplink frames built (dsp)"
   0x0C01, UL_DROPPED, 31:0, count, RO, 0, , "Uplink frames built but not sent, because the eth_tx domain was in reset, the uplink payload or header FIFO was full or an RX_DELAY load ended them short (dsp)"
   0x0C02, UL_INVALID, 31:0, count, RO, 0, , "Uplink frames with a channel marked invalid (dsp)"
   0x0C03, UNDERRUN_0, 31:0, count, RO, 0, , "Samples of the pair's first channel played as zero because the jitter buffer tag did not match (dsp)"
   0x0C04, UNDERRUN_1, 31:0, count, RO, 0, , "Same for the second channel (dsp)"
   0x0C7F, UL_CLEAR, 4:0, counters, W1, , now, "Bit k clears the register at 0x0C00 + k (dsp)"
   0x0C80, RX_GOOD, 31:0, count, RO, 0, , "Frames that passed the FCS and header checks (eth_rx0)"
   0x0C81, RX_FCS_ERR, 31:0, count, RO, 0, , "Frames with FCS or receive errors, or shorter than 64 bytes (eth_rx0)"
   0x0C82, RX_WRONG_TYPE, 31:0, count, RO, 0, , "Frames with another EtherType (eth_rx0)"
   0x0C83, RX_MALFORMED, 31:0, count, RO, 0, , "Frames failing the header checks (eth_rx0)"
   0x0C84, ACCEPTED, 31:0, count, RO, 0, , "Downlink frames written to the jitter buffer (eth_rx0)"
   0x0C85, LATE, 31:0, count, RO, 0, , "Downlink frames dropped as late (eth_rx0)"
   0x0C86, EARLY, 31:0, count, RO, 0, , "Downlink frames dropped as early (eth_rx0)"
   0x0C87, RX_CTL_DROP, 31:0, count, RO, 0, , "Control requests dropped while ctl was in reset or the request FIFO was full. Reads 0 on port 1 (eth_rx0)"
   0x0C88, JB_FILL, 12:0, lead, RO, 0, , "t0 − v of the last accepted downlink frame, in 15.36 Msps periods (eth_rx0)"
   0x0C89, JB_FILL_MIN, 12:0, lead, RO, 0x1FFF, , "Smallest t0 − v since the last clear (eth_rx0)"
   0x0C8A, JB_FILL_MAX, 12:0, lead, RO, 0, , "Largest t0 − v since the last clear (eth_rx0)"
   0x0CBF, RX_CLEAR, 10:0, counters, W1, , now, "Bit k clears the register at 0x0C80 + k. Bits 8 to 10 restart the fill statistics (eth_rx0)"
   0x0CC0, MAC_SOURCE_HI, 15:0, address, RW, 0x0252, now, "Source address bytes 0 and 1 (eth_tx)"
   0x0CC1, MAC_SOURCE_LO, 31:0, address, RW, 0x52480000, now, "Source address bytes 2 to 5. Port 1 resets to 0x52480001 (eth_tx)"
   0x0CC2, MAC_PEER_HI, 15:0, address, RW, 0xFFFF, now, "Destination address for uplink and snapshot frames, bytes 0 and 1 (eth_tx)"
   0x0CC3, MAC_PEER_LO, 31:0, address, RW, 0xFFFFFFFF, now, "Destination address bytes 2 to 5 (eth_tx)"
   0x0CC4, TX_UL_SENT, 31:0, count, RO, 0, , "Uplink frames sent (eth_tx)"
   0x0CC5, TX_RSP_SENT, 31:0, count, RO, 0, , "Control responses sent. Reads 0 on port 1 (eth_tx)"
   0x0CC6, TX_SNAP_SENT, 31:0, count, RO, 0, , "Snapshot frames sent. Reads 0 on port 1 (eth_tx)"
   0x0CC7, TX_UNDERRUN, 31:0, count, RO, 0, , "Frames cut short because their data was not ready in time, sent with an inverted FCS (eth_tx)"
   0x0CC8, RGMII_RX_DELAY, 6:0, steps, RW, 0, now, "DELAYF steps on the port's RXD and RX_CTL inputs, 25 ps each. Each step delays the data and so moves the sampling point earlier. The delay moves one step at a time, and frames received while it moves can fail their FCS (eth_tx)"
   0x0CFF, TX_CLEAR, 3:0, counters, W1, , now, "Bit k clears the register at 0x0CC4 + k (eth_tx)"

Port 1 uses the same offsets in block 0x0D, with eth_rx1 in place of eth_rx0. The default source addresses 02:52:52:48:00:00 and 02:52:52:48:00:01 are locally administered. After its own reset the jitter buffer read side plays zeros for one lap of the buffer while it clears it, and counts no underrun in that lap.

Snapshot (0x0E)
~~~~~~~~~~~~~~~

The snapshot engine copies the four receive streams, or the four transmit inputs, at 15.36 Msps into the SDRAM. Four 24-bit samples pack into three words, so a capture writes 46.08 M words per second and the 8 M words hold 2,796,202 periods (182 ms). Capture control is in dsp and read-out control in sdram. A capture and a read-out can run at the same time. The read-out never passes the capture: it sends only words that are already written and waits when it has caught up. Starting a capture ends a running read-out with status aborted, because the capture overwrites the memory from word 0. An sdram reset ends either with status aborted and loses the memory contents.

.. csv-table:: Snapshot registers
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0E00, SNAP_CTRL, 0, source, RW, 0, arm, "0 receive chain outputs, 1 transmit chain inputs (dsp)"
   , , 2:1, trigger, RW, 0, arm, "0 start at once, 1 start at SNAP_START_TIME, 2 start on a write of SNAP_CMD.trigger. An arm with 3 is refused (dsp)"
   0x0E01, SNAP_START_TIME, 31:0, time, RW, 0, arm, "Start time in 15.36 Msps periods of the grid, which are bits 32:1 of the sample time. An arm with trigger 1 is refused unless this time is 1 to 2^31 − 1 periods ahead (dsp)"
   0x0E02, SNAP_LENGTH, 21:0, periods, RW, 2796202, arm, "15.36 Msps periods to capture, 1 to 2,796,202. An arm with any other value is refused (dsp)"
   0x0E03, SNAP_CMD, 0, arm, W1, , now, "Arms a capture with the settings of SNAP_CTRL, SNAP_START_TIME and SNAP_LENGTH. Refused while a capture is waiting or running and while the SDRAM is not ready (dsp)"
   , , 1, stop, W1, , now, "Ends a waiting or running capture after the current period (dsp)"
   , , 2, trigger, W1, , now, "Starts a capture armed with trigger 2 at the next period. Ignored in every other state (dsp)"
   0x0E04, SNAP_STATUS, 2:0, state, RO, 0, , "0 idle, 1 armed and waiting for its trigger, 2 capturing, 3 done (length reached or stopped), 4 aborted by an sdram reset, 5 ended by an overflow (dsp)"
   , , 8, refused, RO, 0, , "Last arm refused for one of the reasons given at SNAP_CTRL, SNAP_START_TIME, SNAP_LENGTH and SNAP_CMD.arm. Cleared by the next accepted arm (dsp)"
   , , 9, overflow, RO, 0, , "The last capture ended early because the capture FIFO was full. Cleared by the next accepted arm (dsp)"
   , , 10, gap, RO, 0, , "A period of the last capture lacked a sample of at least one channel, which is stored as zero. Cleared by the next accepted arm (dsp)"
   0x0E05, SNAP_FIRST_TIME, 31:0, time, RO, 0, , "Grid time of the first captured period, in 15.36 Msps periods as SNAP_START_TIME (dsp)"
   0x0E06, SNAP_CAPTURED, 21:0, periods, RO, 0, , "Periods captured so far (dsp)"
   0x0E07, SNAP_OVERFLOWS, 15:0, count, RO, 0, , "Captures ended by an overflow of the capture FIFO, wrapping (dsp)"
   0x0E08, SNAP_GAPS, 15:0, periods, RO, 0, , "Periods of the last capture stored with a missing sample, saturating at 65,535. Cleared by the next accepted arm (dsp)"
   0x0E80, READ_OFFSET, 22:0, word, RW, 0, arm, "First word of the read-out (sdram)"
   0x0E81, READ_LENGTH, 23:0, words, RW, 0x800000, arm, "Words to read, 1 to 8,388,608. The address wraps at the end of the memory (sdram)"
   0x0E82, READ_CMD, 0, start, W1, , now, "Starts a read-out. Refused while a read-out runs, while the SDRAM is not ready and when READ_LENGTH is outside 1 to 8,388,608 (sdram)"
   , , 1, stop, W1, , now, "Stops a read-out after the word being read (sdram)"
   0x0E83, READ_STATUS, 0, busy, RO, 0, , "Read-out running (sdram)"
   , , 1, refused, RO, 0, , "Last start refused. Cleared by the next accepted start (sdram)"
   , , 2, aborted, RO, 0, , "Last read-out ended by the start of a capture, an sdram reset or an eth_tx reset. After an sdram reset that met a running read-out, the bit reads 1 from the release until the next accepted start, and a datapath reset does not clear it (sdram)"
   , , 3, ready, RO, 0, , "SDRAM power-up sequence done, about 200 µs after the sdram reset (sdram)"
   , , 4, waiting, RO, 0, , "The read-out has caught up with a running capture and waits for its next words (sdram)"
   0x0E84, READ_POSITION, 22:0, word, RO, 0, , "Offset of the next word to read (sdram)"
   0x0E85, CAPTURE_WORDS, 23:0, words, RO, 0, , "Words written by the last capture. A capture ended by a datapath reset can stop inside a period, so the count need not be a multiple of 3. Only the first CAPTURE_WORDS / 3 periods, rounded down, are whole (sdram)"

Serial masters (0x0F)
~~~~~~~~~~~~~~~~~~~~~

All serial masters are in ctl. SCLK and MDC run at 40 MHz / (2 × (divider + 1)), and a divider of 0 acts as 1, so SCLK is at most 10 MHz. A transfer starts on its command and runs in the background, so you start it in one request and read its status in a later one. SPI data is shifted MSB first with SCLK idle low. MOSI changes on the falling edge and MISO is sampled 50 ns after the falling edge that launches it.

.. csv-table:: Serial master registers, ctl
   :header: Address, Register, Bits, Field, Access, Reset, Effect, Description
   :widths: 8, 14, 6, 14, 6, 10, 6, 36

   0x0F00, SPI_A_CTRL, 7:0, divider, RW, 1, arm, SCLK divider (10 MHz after reset)
   , , 13:8, length, RW, 24, arm, "Transfer length in bits, 1 to 32 (0 means 32)"
   0x0F01, SPI_A_TX, 31:0, data, RW, 0, arm, "The low length bits are sent"
   0x0F02, SPI_A_RX, 31:0, data, RO, 0, , "Bits received in the last transfer, right-aligned"
   0x0F03, SPI_A_CMD, 0, start, W1, , now, Starts a transfer. Refused while busy
   0x0F04, SPI_A_STATUS, 0, busy, RO, 0, , Transfer running
   , , 1, refused, RO, 0, , "A start was refused. Cleared by the next accepted start"
   0x0F10, SPI_B_CTRL, , , , , , "Transceiver B, same as 0x0F00 to 0x0F04 at 0x0F10 to 0x0F14"
   0x0F20, DAC_CTRL, 7:0, divider, RW, 1, arm, SCLK divider (10 MHz after reset)
   , , 15:8, prefix, RW, 0, arm, Command bits sent ahead of the code
   , , 21:16, length, RW, 24, arm, "Frame length in bits. The frame is {prefix, code} and its low length bits are sent"
   0x0F21, DAC_STATUS, 0, busy, RO, 0, , Transfer running
   0x0F30, MDIO_CTRL, 7:0, divider, RW, 7, arm, MDC divider (2.5 MHz after reset)
   0x0F31, MDIO_ADDR, 4:0, register, RW, 0, arm, PHY register
   , , 12:8, phy, RW, 0, arm, PHY address
   0x0F32, MDIO_WDATA, 15:0, data, RW, 0, arm, Data for a write
   0x0F33, MDIO_CMD, 0, read, W1, , now, Starts a clause 22 read. Refused while busy
   , , 1, write, W1, , now, Starts a clause 22 write. Refused while busy
   0x0F34, MDIO_STATUS, 0, busy, RO, 0, , Transaction running
   , , 1, refused, RO, 0, , "A command was refused. Cleared by the next accepted command"
   , , 31:16, data, RO, 0, , Data of the last read

The DAC master sends a new code whenever the discipline loop produces one. A code produced while a transfer runs is sent when that transfer ends, and only the newest such code is sent. Right after power-up the master sends 0x8000 once, in the reset format of ``DAC_CTRL``, before the loop produces its first code.

Where requests meet
-------------------

.. list-table:: Outcomes of meeting requests
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one register in one request
     - Executed in entry order. The later value remains. A load register loads only the later value. Each write to a command register acts
   * - Two requests to one register
     - The control unit is the only register master. Requests execute one at a time in arrival order, and every entry of one request completes before the next request starts
   * - Load register write against the load
     - A write that completes in dsp before the load sample takes part in that load, and a later one waits for the next load. Writes placed before the load command in the same or an earlier request always take part. For a write issued after the load command, the order is free, and ``LOAD_DONE_TIME`` tells you which frame the load landed in
   * - Load command against a frame boundary
     - A boundary load happens at the first frame boundary after the command reaches dsp. A command that reaches dsp within a few cycles of a boundary can land at that boundary or the next, so ``LOAD_DONE_TIME`` is the reference. A timed load lands exactly at 2 × ``LOAD_TIME``
   * - Read of a counter against its increment
     - The read samples the counter at one clock edge of its domain and is never torn. An increment in that same cycle is not included. Relative to the request, the order is free
   * - Clear of a counter against its increment
     - An increment in the cycle of the clear is kept, so the counter reads 1 afterwards. No event after the clear is lost
   * - Snapshot capture against read-out of the same SDRAM region
     - A read-out that runs during a capture reads only words that the capture has already written, and waits when it catches up, so it never returns a word of the previous capture beyond the capture's write position. A capture start ends a running read-out with ``READ_STATUS.aborted``. Words already read are still sent and no later word is read
   * - Snapshot arm against a running capture
     - Refused, ``SNAP_STATUS.refused`` set, the running capture continues
   * - Jitter buffer write against the read-and-clear of the same word
     - Cannot happen, so no outcome is defined (specification, section "Jitter buffer", "Read and clear")
   * - Control request while ctl is in reset
     - The request FIFO is held in reset with ctl, so the frame is dropped and counted in ``RX_CTL_DROP`` and no response is sent. A repeat after the reset is new and executes once
   * - Commanded ctl reset against the rest of its request
     - Every entry of the request executes, the response is stored, and then the reset starts. The response may or may not leave the port. A repeat is answered from the stored copy
   * - Access to a domain in reset or with its clock lost
     - Completes at once with status 1 (no effect). Nothing is written and read data is 0
   * - Access during which its domain enters reset
     - Completes with status 2 (outcome unknown), as for a time-out
   * - Bridge time-out
     - The access completes with status 2 (outcome unknown). A write may or may not have taken place. Later entries still execute
   * - PPS edge against a time step request
     - The step is armed from the ctl cycle after the write. A PPS edge seen in the same cycle as the write does not apply the step, and the next edge does
   * - Time step against streaming
     - A step is refused while ``STREAM`` is not 0. Setting ``STREAM`` while a step is armed cancels the step and sets ``TIME_STATUS.step_refused``
   * - SPI or MDIO start while busy
     - Refused, the refused flag is set and the running transfer is not disturbed. A write to a data or control register while busy applies to the next transfer
   * - MAC address write against a frame in progress
     - The frame keeps the old address. The next frame uses the new one
   * - Domain reset against traffic
     - Frames being sent by a transmit MAC that enters reset are cut short and end with an invalid FCS. Frames being received when an eth_rx domain enters reset leave no sample in the jitter buffer
