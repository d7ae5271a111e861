===============================
Remote radio head specification
===============================

Design
======

The image joins two 2T2R RF transceivers (A and B) to two gigabit RGMII
fronthaul ports on one LFE5U-85F. Every channel runs at 30.72 Msps at the
transceiver and at 15.36 Msps on the fronthaul. Each transceiver is served by
one port, and the design is split along the device's clock spine in the same
way.

.. list-table:: Channel map
   :header-rows: 1

   * - Transceiver
     - Bank
     - Channels
     - Fronthaul port
     - Device half
   * - A
     - 6
     - 0 and 1
     - 0 (also control frames and snapshot read-out)
     - left
   * - B
     - 3
     - 2 and 3
     - 1
     - right

On the receive side, samples pass from the sample port through the receive
chain to the uplink framer and leave through the port's transmit MAC. On the
transmit side, the receive MAC hands downlink frames to the deframer, which
writes them into the jitter buffer by time. The transmit chain reads the buffer
and feeds crest-factor reduction (CFR), which feeds the sample port. The
snapshot engine copies four 15.36 Msps streams into the SDRAM and reads them
out over port 0 later. The time base labels every sample with its time and
disciplines the TCXO from the GPS PPS.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock domains
     - Contents
   * - Sample port
     - ``rrh_sample_port``
     - 2
     - trx_a or trx_b, dsp
     - DDR capture and launch, channel split, sample FIFOs, clock monitor,
       phase measurement, slot and slip
   * - Receive chain
     - ``rrh_rx_chain``
     - 4
     - dsp
     - DC removal, IQ correction and estimator, halfband decimator, channel
       filter, AGC
   * - Transmit chain
     - ``rrh_tx_chain``
     - 4
     - dsp
     - digital gain, channel filter, halfband interpolator, IQ and LO-leakage
       precorrection
   * - CFR
     - ``rrh_cfr``
     - 4
     - dsp
     - two peak-cancellation stages between interpolator and precorrection
   * - Fronthaul port
     - ``rrh_fh_port``
     - 2
     - eth_tx, eth_rx0 or eth_rx1, dsp, ctl
     - RGMII, MACs, uplink framer, deframer, jitter buffer, control and
       snapshot frames on port 0
   * - Snapshot engine
     - ``rrh_snapshot``
     - 1
     - dsp, sdram, eth_tx
     - capture FIFO, SDRAM controller, read-out FIFO
   * - Time base
     - ``rrh_timebase``
     - 1
     - ctl, dsp
     - master time, PPS capture, discipline loop, TCXO DAC SPI, sample grid
   * - Control
     - ``rrh_control``
     - 1
     - ctl
     - control frame handling, register bus, bridges, SPI and MDIO masters,
       board outputs

Samples are 12-bit two's complement at the pins and on the fronthaul and 16-bit
inside the chains, with 18-bit coefficients. A fronthaul frame holds 240
samples per channel, which is 15.625 µs or 480 periods of the 30.72 Msps grid,
so each port carries 64,000 frames per second in each direction. Every dsp unit
sees the time base's grid (``grid_t`` in ``rrh_pkg``), whose strobe marks the
first dsp cycle of each 30.72 Msps sample.


Clocks
======

All clocks except the two Ethernet receive clocks come from the 40 MHz TCXO.
They are frequency-locked, but their phases are unrelated after each PLL lock,
so signals pass between them only as section "Clock domain crossings" allows.
The two RXC clocks follow the link partner and are within 100 ppm of 125 MHz.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency (MHz)
     - Use
   * - ctl
     - pin tcxo_clk
     - 40
     - control, register bus, SPI and MDIO, master time, RXC monitors
   * - pll_mid
     - PLL 1 CLKOP
     - 128
     - reference of PLL 2 only
   * - dsp
     - PLL 2 CLKOP
     - 122.88
     - sample grid, all DSP units, uplink framers, jitter buffer read side
   * - eth_tx
     - PLL 3 CLKOP
     - 125
     - both transmit MACs, RGMII transmit data and TXC
   * - sdram
     - PLL 3 CLKOS2
     - 100
     - SDRAM controller, SDRAM command, address and data registers, SDRAM
       clock pin (inverted)
   * - trx_a
     - pin a_data_clk
     - 61.44
     - transceiver A capture and launch, FB_CLK
   * - trx_b
     - pin b_data_clk
     - 61.44
     - transceiver B capture and launch, FB_CLK
   * - eth_rx0
     - pin eth0_rxc
     - 125
     - port 0 receive MAC, deframer, jitter buffer write
   * - eth_rx1
     - pin eth1_rxc
     - 125
     - port 1 receive MAC, deframer, jitter buffer write

In the grade 7 image dsp runs at 92.16 MHz. No other clock changes.

PLL settings
------------

The dsp clock is 40 MHz times 384/125. A single EHXPLLL would need CLKI_DIV =
125 and a PFD of 0.32 MHz, below the 3.125 MHz minimum, so PLL 1 makes 128 MHz
and PLL 2 multiplies that by 24/25 (18/25 at grade 7). All three PLLs feed back
from CLKOP. The limits in the table are those of the ECP5 and ECP5-5G Family
Data Sheet, section "sysCLOCK PLL Timing". Every divider is within 1 to 128.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - PLL 1
     - PLL 2, grade 8
     - PLL 2, grade 7
     - PLL 3
     - Limit
   * - Input (MHz)
     - 40
     - 128
     - 128
     - 40
     - 8 to 400
   * - CLKI_DIV
     - 5
     - 25
     - 25
     - 8
     -
   * - PFD (MHz)
     - 8
     - 5.12
     - 5.12
     - 5
     - at least 3.125
   * - CLKFB_DIV
     - 16
     - 24
     - 18
     - 25
     -
   * - CLKOP_DIV
     - 5
     - 5
     - 7
     - 4
     -
   * - VCO (MHz)
     - 640
     - 614.4
     - 645.12
     - 500
     - 400 to 800
   * - Outputs (MHz)
     - CLKOP 128
     - CLKOP 122.88
     - CLKOP 92.16
     - CLKOP 125, CLKOS2 100 (CLKOS2_DIV 5), CLKOS and CLKOS3 off
     - 3.125 to 400
   * - Phase
     - zero
     - zero
     - zero
     - no setting (CPHASE 2 and FPHASE 0 on both outputs)
     - steps of one VCO cycle (CPHASE) and an eighth of one (FPHASE)

No interface has a phase-shifted clock. TXC leaves the FPGA edge-aligned
with its data and the PHY adds the delay, and the SDRAM clock is sdram
inverted in its output cell, which puts its rising edge exactly half a period
(5.0 ns) after each sdram edge. Both are derived in section "I/O timing
budgets". The RGMII receive budget of that section is not met on the primary
clock, and a phase-shifted receive clock is one of the ways it assesses.

Global clocks
-------------

Eight clocks run on the global network, and every one of them is routed on
one of globals 0 to 7. pll_mid goes from PLL 1 to PLL 2 without a global.

.. list-table:: Global clocks
   :header-rows: 1

   * - Clock
     - Loads other than slice clock pins and I/O cells
   * - ctl
     - EBR (control), PLL 1 and PLL 3 inputs
   * - dsp
     - EBR, MULT18X18D
   * - eth_tx
     - EBR (uplink and read-out FIFOs)
   * - eth_rx0, eth_rx1
     - EBR (jitter buffer write ports)
   * - sdram
     - EBR (capture and read-out FIFOs)
   * - trx_a, trx_b
     - none

Eight is all that nextpnr-ecp5 0.11.1 routes in practice. Its global router
takes the promoted clocks in the reverse of their promotion order, and the
promotion orders them by their number of clock-pin loads, so the largest
clock (dsp) comes last. A clock whose loads are all clock pins of slices (CLK,
WCK) or of I/O logic takes the lowest free global, which is one of globals 0
to 7 while any of them is free. A clock with any other load (block RAM,
multiplier, PLL input) can take only globals 0 to 7. When none of those is
left it is skipped without an error and has no route at all.

The eight clocks above use the whole budget. A new clock domain would need a
ninth global and cannot have one, so new logic must run on one of these
clocks, and a clock that only an output needs, such as a shifted copy, must
be made in the I/O cells as TXC and the SDRAM clock are. ``make pack`` fails
when the pack log shows more than eight promoted clocks, and the record of
every full place and route lists the global of each clock.

The fold
--------

The fold is the number of dsp cycles in one 30.72 Msps sample: 4 at 122.88 MHz
(grade 8) and 3 at 92.16 MHz (grade 7). Every dsp unit takes it as the FOLD
parameter. The fold may change how a unit shares its multipliers within a
sample, the number of dsp cycles between its pipeline registers and its
resource counts. It must not change any output bit, any latency counted in
30.72 Msps samples, or the sample on which any decision or setting takes
effect. Decisions are therefore taken in the trx clock (sample port phase and
clock loss), in the ctl clock (PPS, master time, RXC monitors, bridge
time-outs) or on the 30.72 Msps grid and the tags that travel with the samples
(register loads, AGC, slips, snapshot triggers). A count of dsp cycles may only
sequence work inside one sample. Every unit's latency is a whole number of
30.72 Msps samples, so the grade 7 image gives the same outputs as the grade 8
image on the same stimulus.


Clock domain crossings
======================

Five library cells carry every crossing: an asynchronous FIFO with Gray
pointers (``rrh_async_fifo``), a dual-clock block RAM (``rrh_dual_ram``), a
two-flop synchronizer for levels and toggles (``rrh_sync``, ``rrh_pulse_sync``,
``rrh_gray_sync``), the request and acknowledge register bridge, and a
held-data crossing (``rrh_hold_sync``). A multi-bit value never crosses
through plain synchronizers unless it is Gray coded. The ``make test`` step
``sync bits`` elaborates the design and fails on any multi-bit ``rrh_sync``
whose input bits share a register, in their launching register or one
stage behind it, unless the table below lists the crossing as a Gray-coded
counter or an async FIFO and the Gray code comes straight from a register.

The held-data crossing loads a source register and flips a toggle on the same
edge, and holds the register until the next load. The target synchronizes the
toggle and reads the register only from the cycle in which it sees the flip,
at least two target cycles after the load, until the next load. The loads
must therefore be further apart than the toggle's synchronizer delay plus the
target's reads, and every path from the held register must arrive within two
target periods less the clock skew. The routed bound below is tighter.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Data
     - Cell
   * - trx_a, trx_b
     - dsp
     - receive samples of two channels with their grid toggle tag and phase
       readings
     - async FIFO in LUT RAM
   * - dsp
     - trx_a, trx_b
     - transmit samples of two channels
     - async FIFO in LUT RAM
   * - trx_a, trx_b
     - dsp
     - clean-clock and anomaly levels of the clock monitor
     - synchronizer
   * - dsp
     - trx_a, trx_b
     - grid toggle for the phase readings, on both DATA_CLK edges
     - synchronizer
   * - dsp
     - trx_a, trx_b
     - grid index of the phase readings
     - Gray-coded counter
   * - dsp
     - trx_a, trx_b
     - port lost level, which resets the trx side of the port
     - reset synchronizer (asynchronous assertion)
   * - eth_rx0, eth_rx1
     - dsp
     - downlink samples with time tags
     - dual-clock RAM (jitter buffer)
   * - dsp
     - eth_rx0, eth_rx1
     - read position for the arrival window
     - Gray-coded counter
   * - dsp
     - eth_tx
     - uplink frames, one FIFO per port
     - async FIFO
   * - dsp
     - eth_tx
     - datapath running level, which starts the uplink FIFO flush after a
       dsp reset
     - synchronizer
   * - dsp
     - eth_rx0, eth_rx1
     - jitter buffer read side running level
     - synchronizer
   * - ctl
     - eth_rx0, eth_rx1
     - RXC in-service level of the frequency monitor
     - synchronizer
   * - dsp
     - sdram
     - capture words, with a start mark that carries ``SNAP_FIRST_TIME``
       ahead of a capture's first word and an end mark after its last
     - async FIFO
   * - sdram
     - eth_tx
     - read-out words, each read-out led by a mark with its first offset and
       a mark with ``SNAP_FIRST_TIME``, which eth_tx holds as
       ``readout_time`` from the read-out's first word to the next
       read-out's first word
     - async FIFO
   * - sdram
     - dsp
     - SDRAM ready level, from a register
     - synchronizer
   * - dsp
     - sdram
     - capture running level, low while the datapath reset is asserted
     - synchronizer
   * - eth_rx0
     - ctl
     - control requests
     - async FIFO
   * - ctl
     - eth_tx
     - control responses
     - async FIFO
   * - eth_tx
     - ctl
     - port 0 response toggle, which flips once for every control response
       that the transmit MAC has sent, cut or dropped
     - synchronizer
   * - ctl
     - dsp, eth_tx, eth_rx0, eth_rx1, sdram
     - register accesses
     - bridge
   * - ctl
     - dsp
     - the tick's sample time, every 3.125 µs (section "Time, latency and
       skew", "Sample grid")
     - six 8-bit Gray-coded counters
   * - ctl
     - dsp
     - tick toggle with the tick's epoch and seed flags and the header status
       (``STREAM`` enables, locked and holdover), held from one tick to the
       next
     - held-data crossing
   * - eth_rx0, eth_rx1
     - ctl
     - RXC edge count for the frequency monitor
     - Gray-coded counter
   * - every domain
     - ctl
     - reset state and clock-lost flags
     - synchronizer
   * - ctl, PLL lock
     - every domain
     - reset requests
     - reset synchronizer (asynchronous assertion)
   * - pins
     - ctl
     - PPS, MDIO, PHY interrupts
     - synchronizer
   * - pins
     - ctl
     - SPI MISO, launched by the far device on the SCLK edge that the master
       makes, and sampled by the master half an SCLK period later (at least
       two ctl cycles)
     - sampling register in the SPI master

SDRAM read data
---------------

The SDRAM read path is not a crossing. The SDRAM clock pin is driven by an
ODDRX1F on sdram, and the read data come back into IDDRX1F cells on sdram, of
which only the rising-edge sample is used. The path from the falling sdram
edge that makes an SDRAM clock edge, through the SDRAM's access time and the
board, to the rising sdram edge that captures the data therefore lies inside
one clock and is 1.5 periods (15.0 ns) long. The next SDRAM output change,
launched by the following SDRAM clock edge, must arrive after the capturing
edge, which comes only 5.0 ns after that launch. With the I/O-cell setup and
hold, 0.10 ns of clock skew between I/O cells (A2) and 0.20 ns of PLL jitter
and duty-cycle error (A5), the round-trip delay D from the sdram edge to the
input cell must stay within these bounds:

* D through the access time (tAC) at most 14.40 ns at grade 8 and 14.35 ns
  at grade 7,
* D through the output hold time (tOH) at least 5.50 ns at grade 8 and
  5.52 ns at grade 7.

nextpnr does not time pins, so this multicycle path is proven by the SDRAM
budget, which meets both bounds with at least 1.14 ns to spare. The
architecture ("Remote radio head architecture", section "Clocks") forwarded
the SDRAM clock from a shifted PLL output and captured the read data on that
clock. The inverted forward gives a fixed half-period lead without a clock of
its own, and the whole interface uses one global (section "Global clocks").

RGMII receive delay control
---------------------------

The LOADN, MOVE and DIRECTION inputs of the RGMII receive DELAYF cells are
driven straight from eth_tx flip-flops. They are not a crossing, because the
DELAYF has no clock and only sets the delay in front of the IDDRX1F. nextpnr
times them as inputs of an IOLOGIC clocked by RXC, so its report shows eth_tx
to eth_rx0 and eth_rx1 paths that end on them. Those paths carry no data into
eth_rx and need no bound. A step can move an RXD or RX_CTL edge across the
sampling edge, so a frame received during a step can fail its FCS.

DATA_CLK edges
--------------

Inside trx every fabric path starts and ends on the rising edge of DATA_CLK.
The IDDRX1F hands over both samples of a DATA_CLK period at the rising edge,
and the ODDRX1F takes both words of a period at the rising edge, so the
half-cycle steps stay inside the I/O cells. The one exception is the
falling-edge synchronizer of the grid toggle (section "Time, latency and
skew", "Phase reading"). Its second flip-flop feeds one rising-edge flip-flop
with no logic in between, and that path must arrive within the shortest low
phase of DATA_CLK (7.32 ns at 45 % duty cycle) less 0.10 ns of clock skew, so
within 7.22 ns from the falling edge. Its flip-flops have no reset, because
the monitor reset is released on the rising edge and would add a path from
that edge to the falling one.

Bounding the routed crossings
-----------------------------

nextpnr does not honour false paths, so the crossing paths are bounded after
routing from the detailed timing report. Every net that leaves a crossing
cell's source register for its destination clock must meet two limits:

* the datapath delay stays below the faster of the two clock periods (8.0 ns
  for eth_tx and eth_rx, 8.14 ns for dsp at grade 8 and 10.85 ns at grade 7,
  10.0 ns for sdram, 16.28 ns for trx, 25.0 ns for ctl),
* the skew among the bits of one Gray-coded pointer or counter, between a
  bridge's held data and its request or acknowledge toggle, and between a
  held-data crossing's data and its toggle, stays below one destination
  period.

A crossing that is not in the table, or a net that misses either limit, fails
the check.


Resets
======

Each domain has its own reset, asserted asynchronously and released
synchronously in that domain. A reset comes from power-up, from the loss of a
PLL lock, from a register in the global block (ctl) or from the loss of the
domain's clock. The table below says what happens when you reset one domain
alone. While a unit is in reset its ports hold ready and valid low, so no port
accepts or presents a transfer while the logic behind it is in reset, and the
register bridge answers accesses to it at once (see below).

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Reset by
     - What the reset does
     - What keeps running
   * - ctl
     - power-up, register (commanded reset)
     - the control path and both ends of every bridge, as listed in section
       "Fronthaul", "Commanded ctl reset"
     - as listed there
   * - dsp
     - PLL lock (global reset), register (datapath reset)
     - The datapath reset resets every DSP unit, the framers, the jitter
       buffer read side and the dsp side of both sample ports. The crossing
       handshakes hold the FIFO ends in trx_a, trx_b, eth_tx and sdram. The
       global reset also resets the dsp side of the time base and the
       register decoder, and the grid is re-seeded from the master time at
       the first 3.125 µs tick after the release.
     - ctl and the master time, both MACs and the receive ends of the ports.
       Through a datapath reset the time base, the grid and the sample port
       slot registers keep running, so the grid keeps its phase. Downlink
       words written during the reset are cleared by the read side's first
       lap after it and never play.
   * - trx_a, trx_b
     - register, clock loss, dsp reset (handshake)
     - resets the capture and launch logic and the trx ends of its two FIFOs.
       The port's two receive channels send zeros flagged invalid, its
       transmit FIFO is drained and discarded, and TX data and TX_FRAME are
       held low while FB_CLK keeps running.
     - its clock monitor, the kept slot, the other transceiver, all other
       domains
   * - eth_tx
     - PLL lock (global reset), register
     - resets both transmit MACs and the eth_tx ends of the uplink, read-out
       and response FIFOs. Uplink frames made meanwhile are dropped and
       counted.
     - uplink framers on their cadence, receive MACs, dsp, ctl
   * - eth_rx0, eth_rx1
     - register, RXC monitor out of range
     - resets the port's receive MAC, deframer and jitter buffer write side
       (and on port 0 the control request FIFO write side)
     - the jitter buffer read side, which keeps clearing each word as it
       reads it, the port's transmit side, the other port, dsp
   * - sdram
     - PLL lock (global reset), register
     - resets the SDRAM controller and its FIFO ends. A capture or read-out in
       progress ends with status aborted, and the memory contents are lost.
     - the capture source and framers in dsp, eth_tx, ctl

Every control request arrives through eth_rx0 and port 0's PHY, and every
response leaves through eth_tx, so a register reset of eth_tx or eth_rx0 and
the port 0 PHY reset are pulses and not holds. The Interface document gives
their lengths (``RESET_CTRL``, ``BOARD_OUT``). A pulse waits until its
request has finished and every response stored in the response FIFO, its own
included, has been sent. A response counts as sent once port 0's transmit MAC
has handed the last byte of its FCS to the RGMII output cells, or has cut or
dropped it. The eth_tx and eth_rx0 resets then assert within 8 ctl cycles
(200 ns). ``eth0_reset_n`` falls 64 to 72 ctl cycles (1.6 to 1.8 µs) after
that last byte, which gives the PHY time to put the frame on the wire.

If the responses have not all been sent 4,096 ctl cycles (102.4 µs) after
the request finished, the pulses start anyway. The MAC sends one gap frame per
frame period (section "Transmit cadence"), and at most three responses can be
stored ahead of the request's own, because the response length FIFO holds four
entries. The gap in progress may already carry a snapshot frame or an earlier
response, so the own response leaves within five frame periods. That is
78.1 µs on the uplink cadence and 81.9 µs when the MAC runs free with a
2,048-byte period, and the rest of the bound covers the crossings. A response
made while eth_tx is in reset for another cause is not stored, so its pulse
starts at once. A response that is still waiting when the bound expires can
be lost in the pulse, and its repeat is then answered from the stored copy.

A reset of the dsp domain, of a sample port or of a fronthaul port leaves the
master time and the grid seeding rule unchanged, so the fronthaul-to-antenna
latency is the same after the reset as before it.

Power-up and PLL lock
---------------------

1. When configuration ends, ctl runs from the TCXO pin. Its power-up reset is
   held for 16 ctl cycles. The master time, the clock monitors and the bridge
   tag counters start here and are never reset again.
2. Each PLL lock output is synchronized into ctl. The global reset holds
   every domain but ctl until all three PLLs have shown lock without a break
   for 1,024 ctl cycles (25.6 µs). PLL 2 is held in reset until PLL 1 has
   locked.
3. The dsp grid starts at the first master time tick after the release.
4. trx_a and trx_b are released after dsp and after their clock monitors have
   counted 256 clean port samples (512 DATA_CLK cycles), and each port starts
   at a frame boundary after 1,024 clean cycles. eth_rx0 and eth_rx1 are
   released after dsp and after two consecutive RXC monitor windows in range
   (640 µs).
5. The SDRAM controller waits, precharges all banks, issues auto-refresh
   commands and loads the mode register (A12 in section "I/O timing budgets")
   before it accepts a capture.

A later loss of lock of any PLL starts the global reset again, and step 2 is
repeated.

FIFO crossing reset
-------------------

A reset on either side of a FIFO or dual-clock RAM is passed to the other side
as a level through a synchronizer, and each side answers with its own level.
Both sides stay in reset until each has seen the other's reset, and are
released only after the slower side has run for at least four of its cycles
since then. A side whose clock has stopped cannot answer, so the running side
stays in reset with ready and valid low until that clock returns.

The asynchronous FIFO cell (``rrh_async_fifo``) first takes the reset of each
side into a reset synchronizer of its own in that side's clock, and passes
that copy on. The crossing then starts at a register placed with the FIFO,
which keeps it within the bound of section "Bounding the routed crossings". A
reset source that serves much of the die, such as the power-up reset, is too
far from most FIFOs to meet it. The copy adds two cycles of its side's clock
to the release.

Clock monitors
--------------

The sample port clock monitors (grid toggle synchronizers, readings and their
windows, clean count) and the RXC monitors are reset only at power-up. They are
exempt from the crossing reset rule, because they must keep counting while the
domain they watch is held in reset.

Lost clocks
-----------

.. list-table:: Lost clocks
   :header-rows: 1

   * - Clock
     - Loss seen by
     - While lost
     - Back
   * - a_data_clk, b_data_clk
     - samples missing from their slots, decided in the trx clock (section
       "Time, latency and skew", "Clock loss")
     - port and its FIFOs in reset, its two receive channels send zeros
       flagged invalid
     - after the clean count of the port's monitor, in the kept slot
   * - eth0_rxc, eth1_rxc
     - RXC monitor window out of range (section "Fronthaul", "RXC monitor")
     - eth_rx domain in reset, no downlink frame written, bridge accesses end
       with "no effect"
     - after two windows in range
   * - PLL outputs
     - lock output synchronized into ctl
     - every domain but ctl in reset (global reset)
     - when the lock has held as long as after power-up
   * - tcxo_clk
     - nothing in the image
     - every clock but the RXC clocks stops
     - not handled, the image is reloaded

The trx side sees a stop of DATA_CLK only through the grid index
synchronizer, at the third rising edge after the clock returns. The words for
the first two DATA_CLK cycles after the return were set before the stop, and
they leave as they are, late by the length of the stop:

* after a stop at the start of a port sample, the whole port sample that was
  due at the stop,
* after a stop inside a port sample, the rest of that port sample and the
  first cycle of the next, with TX_FRAME high.

From the third cycle on, TX data are zero until the transmit side restarts at
the first slot of the frame after the receive restart (section "Kept slot and
restart"). A clock that returns after the port has been marked lost finds its
trx domain held in reset, so nothing set before the stop leaves.

Bridge time-out and reset
-------------------------

The ctl end of a bridge is never held by the far domain's reset. A bridge
time-out, a reset of the far domain and a commanded ctl reset each reset both
ends of the bridge, the far end asynchronously, and the bridge answers every
access with "no effect" until both ends have been released through the
crossing reset handshake. The time-out, the status codes and the model check
of this rule are given in section "Fronthaul", "Register bridge".


.. include:: parts/datapath.rst

.. include:: parts/cfr.rst

.. include:: parts/time.rst


Fronthaul
=========

The two fronthaul ports are the same unit. Both carry I/Q frames, and port 0
also carries control requests and responses and snapshot read-out frames. Frame
formats are in the Interface document, section "Fronthaul frames". The jitter
buffer and the arrival window are part of section "Time, latency and skew".

MAC
---

The MACs run RGMII at 1000 Mb/s only. A transmitted frame starts with seven
preamble bytes and the start-of-frame delimiter, ends with the IEEE 802.3
CRC-32 frame check sequence (FCS) and is followed by at least 12 bytes of
inter-frame gap. Frames shorter than 64 bytes with the FCS are padded. The
receive MAC checks the preamble and delimiter, the FCS and the length, and
drops and counts any frame that fails before the deframer commits it.

Transmit cadence
----------------

Each port sends one uplink frame per frame period and at most one gap frame
(a control response or a snapshot frame) after it. The byte budget of a frame
period, the 431-byte limit on gap frames that follows from it and the transmit
MAC's schedule are given in the Interface document, section "Rates and
sizes".

Uplink framer and deframer
--------------------------

The uplink framer starts a frame on every stamp that is a multiple of 240
(section "Time, latency and skew", "Frame cadence and timestamps"), so its
frames follow the time base exactly. It fills the header with the time of the
first sample, the AGC gain of each channel, the slip state and count of its
sample port and the channel valid flags.

A frame is judged lost by the stamps it carries. With T its first stamp and R
the receive delay (``RX_DELAY``), its samples have their filters' centre taps
on port slots 2(T + R) to 2(T + R) + 479. If the sample port was lost at any
of these slots, both channels are flagged invalid and the payload is sent as
zeros, the frame in progress included. Section "Lost samples" explains why the
chain's own mark is not used and what the frames next to a loss carry.

A load of R that moves the boundary opens the next frame at the first sample
that matches the new R. The frame in progress is then closed short, or runs
on past 240 samples and is sent with its first 240. The header time of every
frame is taken with the R that placed its boundary, so it is a multiple of 240
even when the load lands on the frame start.

The payload FIFO holds a frame's words back from the transmit MAC until the
frame closes. At each boundary the framer writes the header entry of the
closing frame and commits its words only if the frame holds 240 samples, its
payload FIFO never filled or reset, and the header FIFO has room for the
entry. Any other frame, ended short by a load, cut by a full payload FIFO or
closed while the header FIFO is full, is counted as dropped and its words are
taken back, so the MAC never sees them and the next frame's words follow the
last sent frame's. A frame is therefore sent only with its own header entry,
however many boundaries fall within one MAC busy period. The entry of a
period without a sent frame carries send clear and only marks the cadence
(section "Transmit cadence"). If the header FIFO is full, the mark is lost
and the MAC's schedule runs on from the entry before it.

The committed words reach the MAC one per dsp cycle, because the FIFO's Gray
pointer may move by one step per write clock only. The MAC takes the first
word at least 46 eth_tx cycles after it takes the header, for the preamble
and headers, and then one word every other cycle, so at fold 3 (92.16 MHz)
the pointer keeps ahead of the reads from the first word on. If a word were
still missing, the MAC would cut the frame with an inverted FCS and drop the
rest of its words, one every other eth_tx cycle outside an uplink payload.

The deframer accepts a downlink frame only if it passes the receive checks
(Interface document, section "Receive checks") and its time is inside the
arrival window. It writes each sample at the jitter buffer address given by
its time. Every rejected frame is counted by reason.

RXC monitor
-----------

A port is usable only when its RXC is 125 MHz within 200 ppm. A PHY that has
fallen back to 100 Mb/s or 10 Mb/s gives 25 MHz or 2.5 MHz, and a PHY in reset
gives no clock. Each RXC drives a 16-bit Gray-coded edge counter, which ctl
samples through synchronizers at the start and end of a fixed window. A
sample taken as an edge arrives can read one count either way, and a window
need not hold a whole number of RXC cycles, so a reading can be two counts
away from the window length times the clock frequency. To accept every clock
within the 100 ppm that the PHY guarantees and reject every clock beyond
200 ppm, 100 ppm of the window must be at least four counts, which takes
40,000 RXC cycles.

.. list-table:: RXC monitor
   :header-rows: 1

   * - Figure
     - Value
   * - Window
     - 12,800 ctl cycles (320 µs), 40,000 RXC cycles at 125 MHz
   * - In range
     - 39,994 to 40,006 counts
   * - Always accepted
     - within 100 ppm of 125 MHz
   * - Always rejected
     - beyond 200 ppm, stopped (0 counts), 25 MHz (8,000) and 2.5 MHz (800)
   * - Out of service
     - at the end of the first window out of range
   * - Back in service
     - after two consecutive windows in range (640 µs)

A shorter window cannot resolve 200 ppm, because at 40 µs one count is already
200 ppm. The TCXO's own error of a few ppm is negligible here. While a port is
out of service its eth_rx domain is held in reset. The count of the last
window is readable in ``RXC0_COUNT`` and ``RXC1_COUNT`` (Interface document,
section "Global (0x00)").

Register answer time
--------------------

The event counters of each register bank of a port sit in LUT RAM and are
updated by one engine that visits the bank's counters in turn, three cycles
each. A counter read first waits one full visit (3N + 1 cycles for a bank of
N counters), so that it includes every event counted before the request. It
then takes the memory port in a cycle without an update, which can cost two
more cycles, and the value passes four registers on its way to the master.
Every other register answers in the cycle after the request.

Cycles are counted in the bank's clock. The first is the clock edge at which
the port takes the request, which for a request held through a reset of the
domain is the first edge after the release. The last is the edge at which the
master takes the answer. The port delays the release of its eth_tx reset by
one cycle, so a request held through an eth_tx reset takes one cycle more than
the table gives.

.. list-table:: Register answer time
   :header-rows: 1

   * - Bank
     - Counters (N)
     - Counter read, at most (3N + 7)
     - Other registers
   * - dsp, offsets 0x00 to 0x7F
     - 5
     - 22 cycles
     - 2 cycles
   * - eth_rx, offsets 0x80 to 0xBF
     - 8
     - 31 cycles
     - 2 cycles
   * - eth_tx, offsets 0xC0 to 0xFF
     - 4
     - 19 cycles
     - 2 cycles

Each is far below the register bridge's time-out of 256 ctl cycles.

Control frames
--------------

.. include:: parts/control.rst

Snapshot read-out frames
------------------------

A snapshot frame carries up to 96 words and, in its header, the memory offset
of its first word (Interface document, section "Snapshot"). One goes out in
every frame period not taken by a control response. The full 389-byte gap
payload would hold 97 words, but 96 keep whole groups of three words.

A frame closes with its 96th word or with the last word of a read-out. A
read-out that is stopped or aborted has no last word, and the port then closes
a part-filled frame after 4,095 eth_tx cycles without a word (its idle limit),
which is 4,097 cycles after the last word it took. After such a read-out,
eth_tx holds the first word and the time of the next read-out back for 4,608
cycles, so that neither can enter the open frame. The hold starts at least one
cycle after the last word, and 4,096 cycles would therefore be enough. The
other 512 are margin. The hold is derived in the RTL from the idle limit
(``SNAPSHOT_IDLE_LIMIT``), which the port and the snapshot engine share.


Snapshot engine
===============

The capture source is the four receive streams or, selected by register, the
four transmit chain inputs, all at 15.36 Msps. Each 15.36 Msps instant gives
four 24-bit samples (I[11:0] and Q[11:0] of channels 0 to 3), which are packed
into three 32-bit words with channel 0 in the most significant bits of the
first word. That is 46.08 M words per second.

.. list-table:: SDRAM and capture
   :header-rows: 1

   * - Figure
     - Value
   * - Memory
     - 256 Mbit, 8 M x 32, 4 banks, 4,096 rows, 512 columns
   * - Word address
     - row (12 bits), bank (2 bits), column (9 bits), from most significant
   * - Capture load
     - 46.08 M of 100 M cycles, 46 %
   * - Read-out load
     - 6.14 M words per second, 6 %
   * - Efficiency the controller must sustain
     - 70 % of cycles as data cycles
   * - Refresh
     - one auto-refresh every 1,500 cycles (15.0 µs, against 15.6 µs for
       4,096 in 64 ms), 10 cycles each with the precharge (A12)
   * - Read latency
     - 5 sdram cycles from a READ on the controller's outputs to its word on
       ``sdram_dq_rise``: the output cell launches the READ one cycle later,
       the input cell captures the word three cycles after that (CAS latency
       2 and the half-period clock lead) and presents it one cycle later
   * - Capture length
     - 8,388,608 words / 46.08 M words per second = 182 ms

The controller serves two streams with one READ or WRITE per cycle: the
capture's writes, in address order from word 0, and the read-out's reads, in
address order from ``READ_OFFSET``. Each stream keeps its own row open. When
its column wraps, it opens the row of the next bank, after a PRECHARGE if that
bank holds another row, which costs three cycles, or five with the precharge.
The writes keep the bus for up to 128 words while reads wait, and the reads
for up to 32 words while writes wait. A stream with nothing to do gives way at
once. Refresh comes before both streams, as described in the subsection
below.

The efficiency was measured in a bench of the controller alone, kept outside
the repository, with its I/O cells and an SDRAM model that checks every figure
of the timing table below. The bench counts READ and WRITE commands over
300,000 cycles after the power-up sequence.

.. list-table:: Measured SDRAM efficiency
   :header-rows: 1

   * - Load
     - Data cycles
     - Writes
     - Reads
   * - writes always waiting
     - 98.6 %
     - 98.6 %
     - 0
   * - writes and reads always waiting
     - 95.6 %
     - 76.2 %
     - 19.5 %
   * - writes at the capture rate, reads always waiting
     - 92.7 %
     - 46.1 %
     - 46.6 %

All three meet the required 70 % (2.24 Gb/s). The unit testbench (tb/snapshot,
test efficiency, run in every CI) measures the same figure from the SDRAM
model's command log with a capture running and a read-out kept behind it with
its sink always ready, and reports 87.4 % data cycles against 70 %. The
capture FIFO holds 1,024
entries in two block RAMs against a worst-case fill of about 35, because the
writes wait at most about 70 cycles (a refresh, a read batch with the row
changes of both streams and the read-to-write turnaround, and a row change of
their own), in which 32 words arrive. The bench saw at most 26 words waiting.
A period finds the capture FIFO full when fewer than 12 entries are free. The
read-out FIFO also holds 1,024 entries. Reads stop when the words in it
and in flight would leave fewer than 16 entries free, and start again when 128
are free, so they come in runs.

A capture is armed by register and starts on its trigger, which is the arm
itself, the grid's sample time reaching a programmed time (compared on the
15.36 Msps grid), or a second register write. It records the time of its
first sample and stops after its programmed length or by register. The
longest length, 2,796,202 periods, fills the memory but for its last two
words, so a capture never wraps. A capture that finds the capture FIFO full
ends at once with status overflow and is counted, and no later sample of it
is written. A read-out starts by register at a given word offset and sends
the memory over port 0 in snapshot frames.

Capture and read-out can run at the same time. The read-out never passes the
capture. It sends only words that are already written and waits when it has
caught up. Starting a capture while a read-out runs ends the read-out with
status aborted, because the capture overwrites the memory from word 0. An
sdram reset ends either with status aborted.

The capture takes one period at every even grid strobe. The period with grid
time T (bits 32:1 of the sample time) holds, for each channel, the last sample
that arrived after the even strobe of grid time 2T − 2 and up to and including
the even strobe of 2T, which is where the receive chains and the jitter
buffers present their outputs. A channel that gave no sample in that window is
stored as zero and the period is counted in ``SNAP_GAPS``, so period k of a
capture always has grid time ``SNAP_FIRST_TIME`` + k. Such gaps come from the
receive source. The receive chains of a lost sample port stop their valid
strobes while the port is held in reset, whereas the jitter buffers give a
zero sample at every strobe while a fronthaul port is lost. The window that
holds an accepted arm counts only if every channel gave a sample after the
arm, because the arm can change the source. ``SNAP_START_TIME`` and
``SNAP_FIRST_TIME`` are grid times in 15.36 Msps periods. For the receive
source, the samples of the period with grid time T carry the uplink stamp
T − P_rx/2 − R (section "Frame cadence and timestamps"). For the transmit
source they are transmit chain input sample T, stamped T + P/2 − 1 − D. A dsp register access
can wait two extra cycles, because the capture takes no access in the two
cycles before it acts on a period.

The capture control in dsp sends its words to sdram through the capture FIFO.
A start mark, which carries ``SNAP_FIRST_TIME``, goes ahead of the first word
of a capture and an end mark follows its last word. sdram takes the marks in
order with the words. The start mark sets the write address and
``CAPTURE_WORDS`` to 0 and ends a running read-out with status aborted, just
before the first word of the new capture is written. Until the end mark, a word
is read only when its address is below the write address, and
``READ_STATUS.waiting`` is set while the read-out has caught up. The capture
reports done a few cycles before its last words reach the SDRAM, and the
interlock covers that gap because it ends only with the end mark.

The read-out FIFO carries two marks ahead of the words of each read-out: its
first offset and ``SNAP_FIRST_TIME``. eth_tx numbers the words from the
offset. It changes ``readout_time`` one cycle before it offers the first word
of the new read-out, in a cycle in which the fronthaul port is ready for a
word. The last frame of the read-out before has closed by then, with its last
word or within the hold of section "Snapshot read-out frames". Every frame
header therefore has the time of its own capture, and ``readout_time`` holds
that time on every word of the read-out. The last word of a read-out that
reaches its length is marked last.

An sdram reset also clears the read-out's status. A copy of the busy level in
a flip-flop without reset keeps the fact that a read-out was running, and
``READ_STATUS.aborted`` shows it from the release until the next accepted
start. Configuration clears the copy, and a datapath reset cannot change it,
because it follows only the starts and ends of read-outs in sdram. An eth_tx
reset empties the read-out FIFO and ends a running read-out with status
aborted. A datapath reset ends a capture without an end mark. sdram then sees
the capture's running level fall and stops holding the read-out back, and
because the words still in the FIFO are lost, ``CAPTURE_WORDS`` can end inside
a period.


SDRAM controller
----------------

The memory is a 256 Mbit SDR SDRAM organised as 8 M x 32 in four banks, run
at 100 MHz (sdram) with CAS latency 2 and a burst length of one. Every column
access is its own READ or WRITE command, so the controller can issue one data
command per cycle and change the row, bank or direction at any command. The
command figures are those of a 100 MHz part of this class and are assumed
(A9, A12 and A13 in section "I/O timing budgets"). The controller counts them
in whole sdram cycles, rounded up.

.. list-table:: SDRAM command timing in sdram cycles
   :header-rows: 1

   * - Figure
     - Meaning
     - ns
     - Cycles
   * - CL
     - READ to data
     - 
     - 2
   * - tRCD
     - ACTIVE to READ or WRITE, same bank
     - 20
     - 2
   * - tRP
     - PRECHARGE to ACTIVE or AUTO REFRESH
     - 20
     - 2
   * - tRAS
     - ACTIVE to PRECHARGE, same bank
     - 45 to 100,000
     - 5 to 10,000
   * - tRC
     - ACTIVE to ACTIVE, same bank
     - 65
     - 7
   * - tWR
     - last WRITE to PRECHARGE, same bank
     - 15
     - 2
   * - tRRD
     - ACTIVE to ACTIVE, other bank
     - 15
     - 2
   * - tMRD
     - LOAD MODE REGISTER to any command
     - 
     - 2
   * - tRFC
     - AUTO REFRESH to any command
     - 70
     - 7
   * - Refresh interval
     - 4,096 AUTO REFRESH commands in 64 ms, one every 15.625 µs at most
     - 15,000
     - 1,500
   * - Power-up wait
     - stable clock with CKE high and NOP before the first PRECHARGE
     - 200,000
     - 20,000

After the sdram reset the controller drives CKE high with NOP for the
power-up wait, then issues PRECHARGE ALL, eight AUTO REFRESH commands, each
tRFC apart, and LOAD MODE REGISTER with A[12:0] = 0x020 (burst length 1,
sequential, CAS latency 2, burst writes as programmed). It reports ready
(``READ_STATUS.ready``) tMRD after that, about 201 µs after the release.

Refresh comes before both streams and is never postponed. When the
1,500-cycle timer runs out, no new READ or WRITE starts, PRECHARGE ALL follows
as soon as tRAS and tWR allow, and AUTO REFRESH follows tRP after that. Two
AUTO REFRESH commands are therefore at most 1,515 cycles (15.15 µs) apart
under any load. The longest gap is the first one after the power-up sequence,
and later gaps are at most 1,504 cycles. Refresh closes every bank with PRECHARGE ALL, which also bounds the
time a row stays open to one refresh interval, far below tRAS maximum. A WRITE that
follows a READ waits at least four cycles after it, because the SDRAM holds
the read data until tHZ after the clock edge two cycles after the READ, and
the controller drives DQ from its output cells half a period ahead of the
WRITE's clock edge. A READ can follow a WRITE in the next cycle. DQM stays
low for every access except during the power-up sequence.

Resources
=========

The table gives the resources of each unit in the whole image, from
synthesis of commit ffb5264 with ``make resources``, counted by instance path
in the flattened netlist (scripts/synth_units.py). A CCU2C counts as two LUT4
and a TRELLIS_DPR16X4 as four, as nextpnr packs them. Fold 3 is the grade 7
image, synthesized for its counts. The estimates are those of the
requirements, and the design is neither padded nor cut to meet them. The top
level holds the resets, the register bridges, the pipelined dsp register bus
with its 36 slices and the logic beside the I/O cells, for which the estimate
has no row of its own.

.. list-table:: Resources per unit, whole image
   :header-rows: 1

   * - Unit
     - Count
     - LUT4, estimate
     - LUT4, fold 4
     - FF, fold 4
     - EBR, estimate
     - EBR
     - MULT18X18D, estimate
     - MULT18X18D, fold 4
     - LUT4, fold 3
     - MULT18X18D, fold 3
   * - Sample port
     - 2
     - 1,200
     - 3,011
     - 1,788
     - 0
     - 0
     - 0
     - 0
     - 3,018
     - 0
   * - Receive chain
     - 4
     - 11,200
     - 19,319
     - 14,412
     - 8
     - 8
     - 40
     - 32
     - 20,590
     - 40
   * - Transmit chain
     - 4
     - 10,000
     - 10,536
     - 10,263
     - 8
     - 8
     - 36
     - 32
     - 11,701
     - 44
   * - CFR
     - 4
     - 12,000
     - 13,788
     - 10,980
     - 16
     - 16
     - 24
     - 24
     - 15,096
     - 32
   * - Fronthaul port
     - 2
     - 6,000
     - 7,288
     - 6,734
     - 68
     - 71
     - 0
     - 0
     - 7,315
     - 0
   * - Snapshot engine, SDRAM controller
     - 1
     - 2,500
     - 1,868
     - 1,425
     - 6
     - 4
     - 0
     - 0
     - 1,904
     - 0
   * - Time base
     - 1
     - 1,200
     - 2,842
     - 1,588
     - 0
     - 0
     - 2
     - 0
     - 2,832
     - 0
   * - Control unit
     - 1
     - 2,000
     - 877
     - 710
     - 4
     - 1
     - 0
     - 0
     - 770
     - 0
   * - Top level (resets, bridges, register bus, I/O)
     - 1
     - -
     - 3,556
     - 4,676
     - -
     - 0
     - -
     - 0
     - 3,647
     - 0
   * - Total
     - -
     - 46,100
     - 63,085
     - 52,576
     - 110
     - 108
     - 102
     - 88
     - 66,873
     - 116
   * - LFE5U-85F
     - -
     - -
     - 83,640
     - 83,640
     - -
     - 208
     - -
     - 156
     - 83,640
     - 156

The image uses 63,085 LUT4 at fold 4 and 66,873 at fold 3, 37 % and 45 % over
the estimate of 46,100, and it fits the device at both folds (75 % and 80 %
of the LUT4). The largest overruns are the receive chain, whose halfband
adder trees are registered at every level, and the top level. The
multipliers stay below the estimate of 102, because the time base forms its
two products in shift-add multipliers in ctl (section "GPS discipline loop").
The fold 3 count leaves out the transmit fractional-delay trim, which is not
written yet. Taken as a four-tap complex filter at 30.72 Msps with eight real
products per sample, it needs two multipliers per channel at fold 4 and three
at fold 3.

The multiplier counts of the receive chain, the transmit chain and the CFR
match the model's operation counts, given per stage and fold in sections
"Chain resources" and "Crest-factor reduction". Per channel the receive chain
takes 8 multipliers at fold 4 and 10 at fold 3, the transmit chain 8 and 11
and the CFR 6 and 8. Each chain keeps its halfband delay line in two block
RAM, and the CFR uses 4 per channel, a pulse and reciprocal square root ROM
and a delay line for each of its two stages. A channel, made of its receive
chain, transmit chain and CFR, takes 22 multipliers at fold 4 and 29 at fold
3, plus the trim.

.. list-table:: Multipliers per half
   :header-rows: 1

   * - Half
     - Contents
     - Available
     - Fold 4
     - Fold 3
     - Fold 4 with trim
     - Fold 3 with trim
     - Limit
   * - Left
     - channels 0 and 1 with their CFRs
     - 84
     - 44
     - 58
     - 48
     - 64
     - 84
   * - Right
     - channels 2 and 3 with their CFRs
     - 72
     - 44
     - 58
     - 48
     - 64
     - 68 (four spare)

Both halves fit at both folds with the trim. At fold 3 with the trim the
right half uses 64 of its 72 multipliers, which leaves eight spare against the
four that it must keep. These totals come from the counts above and hold until
a full place and route reports the real use of each half. The device as a
whole uses 3 of 4 PLLs, the eight global clocks that nextpnr routes (section
"Global clocks") and 174 of 205 pins.


Pins and banks
==============

The transceiver buses sit on the left and right sides at 1.8 V, and the
Ethernet, SDRAM and board signals are in 3.3 V banks. You find the pin-by-pin
list in the Interface document, section "Top-level ports". The sites and I/O
types are in ``constraints/rrh.lpf``, taken from the Project Trellis database
for the LFE5U-85F in CABGA381.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO (V)
     - Signals
   * - 6
     - left
     - 1.8
     - transceiver A: DATA_CLK (PCLK pin), RX_FRAME, RX D[11:0], FB_CLK,
       TX_FRAME, TX D[11:0], SPI (4), RESETB (33 of 33 pins)
   * - 3
     - right
     - 1.8
     - transceiver B, as bank 6 (33 of 33 pins)
   * - 0
     - top
     - 3.3
     - SDRAM clock, CKE, CS, RAS, CAS, WE, BA[1:0], A[12:0], DQM[3:0],
       DQ[1:0] (27 of 27 pins)
   * - 1
     - top
     - 3.3
     - SDRAM DQ[31:2] (30 of 33 pins)
   * - 7
     - left
     - 3.3
     - RGMII port 0 (RXC on a PCLK pin), MDC, MDIO, TCXO clock on the GPLL
       input, PPS, TCXO DAC SPI (3), PHY 0 reset and interrupt (21 of 32 pins)
   * - 2
     - right
     - 3.3
     - RGMII port 1 (RXC on a PCLK pin), PHY 1 reset and interrupt, PA and LNA
       enables, band selects, LEDs (30 of 34 pins)
   * - 8
     - bottom
     - 3.3
     - configuration flash only

Banks 0 and 1 together hold the SDRAM's 57 signals in 60 pins. The transceivers'
enable and TX/RX control lines are not pinned, so their state machines are
driven over SPI.

The floorplan follows the banks. Transceiver A, channels 0 and 1 and port 0
are placed in the left half of the device, transceiver B, channels 2 and 3 and
port 1 in the right half, and the time base and control on the left, next to
bank 7. ``constraints/floorplan.py`` sets it up. nextpnr runs the script after
packing (``--pre-place`` in the full place and route), and the script
constrains the multipliers and block RAM of each top-level instance below to
a rectangle of tiles. nextpnr's static placer legalises multipliers and block
RAM early and then holds them, so the logic that uses them gathers in their
region without a constraint of its own. Every other cell is left to the
placer.

The placer ignores regions until it legalises, so constraining every cell
does not work. The run of commit 48be7e6 constrained 114,271 cells, had
69,095 of them left to legalise at the end of global placement and had not
finished on any of four seeds after 30 minutes, and HeAP stopped on a carry
chain that it could not place at 84 % LUT fill.

The rectangles are given in tile columns and rows, both ends included. The
centre clock columns are 67 and 68, so the channel regions split the
multipliers at the centre as table "Multipliers per half" assumes. Multipliers
lie in rows 10, 34 and 58 and block RAM in rows 22, 46, 70 and 82, so every
channel region, at full height, reaches all of them, and the fronthaul
regions (rows 12 to 75) reach the block RAM rows 22, 46 and 70. A banded
floorplan, with each channel in a band 24 rows high around one multiplier
row, shortened the placer's dsp paths but did not route
(runs/2026-12-21-grade8-diag-bands), so the channels keep strips of the full
height.

.. list-table:: Floorplan regions
   :header-rows: 1

   * - Instance
     - Region
     - Columns
     - Rows
     - Cells constrained
   * - ``g_channel[0]``
     - channel0
     - 0 to 37
     - 0 to 95
     - 22 multipliers and 8 block RAM of channel 0
   * - ``g_channel[1]``
     - channel1
     - 31 to 67
     - 0 to 95
     - the same for channel 1
   * - ``g_channel[2]``
     - channel2
     - 68 to 99
     - 0 to 95
     - the same for channel 2
   * - ``g_channel[3]``
     - channel3
     - 94 to 126
     - 0 to 95
     - the same for channel 3
   * - ``g_fh[0]``
     - fronthaul0
     - 0 to 45
     - 12 to 75
     - 37 block RAM of fronthaul port 0 (jitter buffer, control and snapshot
       frames)
   * - ``g_fh[1]``
     - fronthaul1
     - 81 to 126
     - 12 to 75
     - 34 block RAM of fronthaul port 1
   * - ``u_control``
     - control
     - 0 to 45
     - 0 to 60
     - the control unit's block RAM
   * - ``g_port[0]`` trx domain
     - trx_a
     - 0 to 16
     - 44 to 95
     - every flip-flop and LUT RAM clocked by a_data_clk (259 flip-flops
       and 72 RAM cells in c02e3b8)
   * - ``g_port[1]`` trx domain
     - trx_b
     - 110 to 126
     - 44 to 95
     - the same for b_data_clk

The trx regions lie at the left and right edges beside the sample-bus pins
(X 0 and X 126, rows 47 to 92), because the trx misses of earlier runs came
from sample port logic placed far from its pins. They select cells by the
name of their clock net rather than by instance.

Neighbouring channel regions overlap in columns 31 to 37 and 94 to 99, and
the fronthaul, control and trx regions lie over the channel regions. The
script stops the run when a region receives no cells, which means that the instance
names have changed, or when its cells need more sites of a kind than the
region holds, and it prints each region's use against its sites.


I/O timing budgets
==================

nextpnr does not time pins. Its timing model puts 0.25 ns between a clock pad
and its global buffer and no delay at all on the global network (seen in the
SDF that it writes for a small I/O build). Every interface is therefore
budgeted by hand. At the pins, the window that the far
device guarantees is compared with the window the ECP5 needs. The ECP5 window
is the I/O-cell register's setup and hold, moved by the difference between the
clock's and the data's delay from their pins to the cell. Board skew is taken
off both sides. A margin is what is left on each side, and every margin must be
positive. When a data sheet figure replaces an assumed one, you recompute the
margins from the tables below.

The I/O-cell figures come from the Project Trellis timing database for speed
grades 8 and 7, which nextpnr uses, and the pad-to-cell routing from the
nextpnr SDF. The ECP5 and ECP5-5G High-Speed I/O Interface technical note
(section "Receive Aligned Interface") sets out the same formulation, with a
negative setup time for an edge-aligned input, and refers to the ECP5 and
ECP5-5G Family Data Sheet (section "External Switching Characteristics") for
the device's figures. The data sheet's figures for inputs clocked from a PCLK
pin through the primary network, for clock-to-out through ODDRX1F at the pin,
for the skew between a forwarded clock and its data (the technical note's
section "Transmit Aligned Interfaces" refers to them) and for the delay-cell step
were not found, so those figures are assumed below.

.. list-table:: Cited figures
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - Source
   * - Transceiver data launch after DATA_CLK edge
     - 4.5 ns programmed delay plus 0 to 1.2 ns clock-to-out
     -
     - Ettus Research USRP E31x timing constraints, section "Timing
       Constraints for E310 daughter board signals"
   * - DATA_CLK duty cycle, taken as jitter
     - 45 to 55 % of 16.276 ns
     -
     - as above
   * - Transceiver transmit input
     - 1.0 ns setup, 0 hold, after 4.5 ns programmed delay
     -
     - as above
   * - Trace delay
     - 170 ps per inch
     -
     - Ettus Research USRP X410 timing constraints, section "SPLL SYSREF
       Capture"
   * - RGMII data to clock skew at the transmitter (TskewT), for a receiver
       that adds the clock delay
     - -0.50 to +0.50 ns
     -
     - Reduced Gigabit Media Independent Interface (RGMII), Version 2.0,
       section "Timing Specifics"
   * - IDDRX1F setup, hold at the cell
     - 0.305, 0.197 ns
     - 0.353, 0.215 ns
     - Project Trellis timing database
   * - Input register (IREG) setup, hold
     - 0.317, 0.258 ns
     - 0.378, 0.285 ns
     - as above
   * - ODDRX1F, output register (OREG) clock to output
     - 0.739 to 0.743, 1.018 ns
     - 0.861 to 0.865, 1.109 ns
     - as above
   * - LVCMOS18 pad to cell, cell to pad
     - 1.145 to 1.237, 1.441 to 1.734 ns
     - 1.228 to 1.352, 1.520 to 1.794 ns
     - as above
   * - LVCMOS33 pad to cell, cell to pad
     - 0.921 to 0.970, 1.819 to 2.193 ns
     - 0.956 to 1.055, 1.903 to 2.433 ns
     - as above
   * - Pad to I/O cell, I/O cell to pad routing
     - 0.05, 0.10 ns
     - 0.05, 0.10 ns
     - nextpnr SDF

.. list-table:: Assumed figures
   :header-rows: 1

   * - Name
     - Figure
     - Value
   * - A1
     - insertion delay from a PCLK pin through the primary clock network to an
       I/O cell
     - 2.0 to 3.0 ns (grade 8), 2.2 to 3.3 ns (grade 7)
   * - A2
     - clock skew between I/O cells on one clock network
     - 0.10 ns
   * - A3
     - length mismatch between a clock trace and any trace of its bus
     - 1.0 inch, 0.17 ns
   * - A4
     - DELAYG and DELAYF step, variation
     - 25 ps per step, 128 steps, plus or minus 20 % over process, voltage and
       temperature
   * - A5
     - PLL output jitter, duty cycle
     - 0.10 ns, 49 to 51 %
   * - A6
     - pin-to-pin skew in one bank, same I/O type and I/O-cell register
     - 0.15 ns
   * - A7
     - RGMII PHY, receive delay off: data to clock skew at its outputs, RXC
       duty cycle
     - 0.5 ns, 45 to 55 %
   * - A8
     - RGMII PHY with receive delay on: setup and hold at the FPGA pins
     - 1.0 ns, 1.0 ns
   * - A9
     - 32-bit SDR SDRAM at 100 MHz, CAS latency 2: tAC, tOH, setup, hold
     - 6.0 ns maximum, 2.5 ns minimum, 1.5 ns, 0.8 ns
   * - A10
     - SDRAM trace length, each way
     - 1.5 to 2.5 inch, 0.255 to 0.425 ns
   * - A11
     - SPI devices: setup and hold, clock to output
     - 5 ns, 20 ns maximum
   * - A12
     - SDRAM refresh and start-up: refreshes per 64 ms, tRP, tRFC, wait and
       auto-refreshes before the mode register is loaded
     - 4,096, 20 ns, 70 ns, 200 µs and 8
   * - A13
     - SDRAM command timing: tRCD, tRAS minimum and maximum, tRC, tWR, tRRD,
       tMRD, tHZ
     - 20 ns, 45 ns and 100 µs, 65 ns, 15 ns, 15 ns, 2 cycles, 6.0 ns

An input clocked from a PCLK pin through the primary network sees its clock
reach the I/O cell A1 after the pin edge, and its data reach the cell after
the data pin's own input buffer (pad to cell, for the data's I/O type) and
0.05 ns of routing. The clock's lead over the data at the cell is the
difference. Its smallest value takes the smallest A1 and the slowest input
buffer, its largest value the largest A1 and the fastest buffer, and A2 and A6
widen the range by 0.25 ns at each end. A delay cell on the data takes its own
delay off both ends. The ECP5 then needs the data from (cell setup minus the
smallest lead) before the pin clock edge to (cell hold plus the largest lead)
after it. Every input budget below follows this rule.

.. list-table:: Clock lead over the data at the I/O cell, no data delay
   :header-rows: 1

   * - Data inputs
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - LVCMOS18 (sample ports)
     - 0.463 to 2.055
     - 0.548 to 2.272
   * - LVCMOS33 (RGMII)
     - 0.730 to 2.279
     - 0.845 to 2.544

The SDRAM and SPI read data are captured on the clock that also launches the
far device's clock, so A1 cancels there. Those budgets add the input buffer to
the round trip instead.

Sample port receive
-------------------

RX data and RX_FRAME are captured by IDDRX1F clocked from DATA_CLK through the
primary network. The transceiver launches each word 4.5 to 5.7 ns after a
DATA_CLK edge, and the shortest half period is 7.324 ns, so the word launched
on one edge is captured by the next. The I word, launched on the rising edge,
is captured on the falling edge, and the Q word on the following rising edge.
The sample port pairs the falling-edge output of one cycle with the
rising-edge output of the next. At the pins this leaves 8.138 - 0.814 - 5.7 =
1.624 ns of setup and 4.5 ns of hold.

Setup is the smaller side at both grades with no delay on the data, and a data
delay only moves margin from setup to hold. The data and frame inputs
therefore have no DELAYG (``INPUT_DELAY`` of ``rrh_top`` is 0, for which
``rrh_iddr`` places no delay cell). This also keeps out the insertion delay of
a DELAYG at 0 steps, for which no figure was found.

.. list-table:: Sample port receive, no data delay
   :header-rows: 1

   * - Item
     - Setup, grade 8
     - Hold, grade 8
     - Setup, grade 7
     - Hold, grade 7
   * - Transceiver window at the pins
     - 1.624
     - 4.500
     - 1.624
     - 4.500
   * - ECP5 need at the pins
     - -0.158
     - 2.252
     - -0.195
     - 2.487
   * - Board skew (A3)
     - 0.170
     - 0.170
     - 0.170
     - 0.170
   * - Margin (ns)
     - 1.612
     - 2.078
     - 1.649
     - 1.843

Sample port transmit
--------------------

TX data and TX_FRAME leave through ODDRX1F clocked by the trx clock, and
FB_CLK is forwarded by an ODDRX1F in the same bank with D0 low and D1 high.
Data and FB_CLK therefore leave the pins together, and an FB_CLK rising edge
comes half a period after each I word is launched and samples it. The
transceiver needs the data from 5.5 ns to 4.5 ns before its sampling edge. The
shortest half period gives 7.324 - 5.5 = 1.824 ns of setup, and the hold is
the full 4.5 ns. Data and clock take the same path, so only A2 and A6 (0.25 ns)
and A3 count against the margins, at both grades.

.. list-table:: Sample port transmit
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Window at the pins
     - 1.824
     - 4.500
   * - ECP5 data to FB_CLK skew (A2, A6)
     - 0.250
     - 0.250
   * - Board skew (A3)
     - 0.170
     - 0.170
   * - Margin (ns)
     - 1.404
     - 4.080

RGMII receive
-------------

RXD and RX_CTL are captured by IDDRX1F clocked from RXC through the primary
network. With the PHY's receive delay on, the PHY guarantees only 1.0 ns either
side of each RXC edge (A8). That 2.0 ns window, less 0.50 ns of IDDRX1F window
and 0.34 ns of board skew, leaves 1.16 ns at grade 8, while the clock's lead at
the cell spans 1.55 ns. The best DELAYF setting leaves -0.49 ns on both sides
at grade 8 (58 steps) and -0.63 ns at grade 7 (65 steps), so that
configuration cannot close by calculation.

With the PHY's receive delay off, the data change within 0.5 ns of each RXC
edge and stay valid for the rest of the half period (A7). They are captured by
the edge that launched them, and the clock's lead at the cell sets the
sampling point in the eye. This specification therefore departs from the
architecture ("Remote radio head architecture", section "Interface timing"),
in which the PHY's receive delay was on. Each PHY runs with its receive delay
off and its transmit delay on (section "RGMII transmit"), set by strap or by
MDIO before a port is used. RXD and RX_CTL pass through a DELAYF, whose step
count is set in the port's ``RGMII_RX_DELAY`` register (Interface document,
section "Fronthaul ports (0x0C, 0x0D)") and is 0 after configuration and after
an eth_tx reset.

.. list-table:: RGMII receive, PHY receive delay off, DELAYF 0 steps
   :header-rows: 1

   * - Item
     - Setup, grade 8
     - Hold, grade 8
     - Setup, grade 7
     - Hold, grade 7
   * - Data valid at the pins, from and to (ns after the launching edge)
     - 0.500
     - 3.100
     - 0.500
     - 3.100
   * - ECP5 need at the pins, from and to
     - 0.425
     - 2.476
     - 0.492
     - 2.759
   * - Board skew (A3)
     - 0.170
     - 0.170
     - 0.170
     - 0.170
   * - Margin (ns)
     - -0.245
     - 0.454
     - -0.178
     - 0.171

This budget is not met. Setup misses by 0.245 ns at grade 8 and by 0.178 ns at
grade 7, because the clock can reach the IDDRX1F only 0.73 ns (grade 8) after
data that become valid up to 0.5 ns after the pin edge. A DELAYF delays only
the data, which moves the sampling point earlier in the eye, so every step
costs setup margin and 0 steps is the best setting at both grades. No figure
was found for the delay of a DELAYF at 0 steps, and any such delay comes off
the setup side as well.

The two sides together hold 0.209 ns at grade 8 and -0.007 ns at grade 7. A
sampling point 0.35 ns later, with no uncertainty of its own, would leave
0.10 ns on each side at grade 8, and no fixed shift closes grade 7 while A1
spans 1.1 ns. Without any change the budget keeps 0.10 ns on each side if the
real insertion delay lies within 2.345 to 3.354 ns at grade 8 and 2.478 to
3.371 ns at grade 7, so the data sheet's figure for the primary clock is
needed first. The ways to move the sampling point later on this device are
assessed below. None of them is built.

.. list-table:: Ways to move the RGMII sampling point later
   :header-rows: 1

   * - Way
     - Facts
     - Assessment
   * - A PLL per receive clock with a phase-shifted output
     - The LFE5U-85F has four EHXPLLL sites (UL, UR, LL and LR in the
       nextpnr-ecp5 device database), and the image uses three. eth_tx and
       sdram already share PLL 3, and the dsp clock needs PLL 1 and PLL 2 in
       cascade (section "PLL settings"). In the Project Trellis I/O database
       eth0_rxc (F2) is PCLKT7_0 and eth1_rxc (J20) is PCLKT2_0, and neither
       is a dedicated PLL input (GPLL). FPHASE steps an eighth of a VCO cycle,
       0.167 ns at a 750 MHz VCO.
     - The one free PLL serves one port only. A PLL fed back through the
       global network would take most of A1 and its spread out of the budget,
       and its own phase error, for which no figure was found, would take
       their place. Whether nextpnr-ecp5 routes a PCLK pin to a PLL input
       without a ninth global was not tried. The PLL also loses lock whenever
       RXC stops, which adds its lock to the eth_rx reset.
   * - The DDRDLLA and DLLDELD clock delay
     - The DDRDLL is one of the building blocks of the ECP5 and ECP5-5G
       High-Speed I/O Interface technical note (section "High-Speed I/O
       Interface Building Blocks"). nextpnr-ecp5 0.11.1 knows the DDRDLLA and
       DLLDELD cells. The Project Trellis timing database has no figures for
       either.
     - The delay that a DLLDELD adds to a 125 MHz RXC and its tolerance were
       not found in the documents searched, so this way cannot be budgeted.
   * - An edge clock from the RXC pin
     - Edge clocks are among the same building blocks (technical note,
       section "Edge Clocks"). The Project Trellis timing database gives
       IDDRX2F figures against the edge clock (0.284 ns setup, 0.098 ns hold
       at grade 8) but no insertion delay, and IDDRX1F is timed on the
       primary clock only.
     - Without an insertion figure the shift cannot be budgeted, and even
       its direction is not known. Capture on an edge clock also means X2
       gearing (IDDRX2F and a divided fabric clock), which changes the
       receive MAC's input. Whether the RXC pins reach an edge clock was not
       checked in the device database.
   * - The PHY's receive clock skew
     - No PHY is named in the requirements, and A7 and A8 are assumed.
     - A PHY that can delay RXC by about 0.35 ns, to within 0.05 ns, would
       close grade 8 with no FPGA resource. Grade 7 stays about 4 ps short on
       each side even at the best shift.

The DELAYF cells of a port hold 0 steps from configuration. A step control
on eth_tx moves them toward ``RGMII_RX_DELAY`` one step every 16 eth_tx
cycles (128 ns), so a change of n steps is complete within (n + 1) x 128 ns.
DIRECTION is set four cycles before each MOVE pulse and held until eight
cycles after it. MOVE is high for four cycles, and the DELAYF takes the step
at its falling edge. An eth_tx reset returns the register to 0 and reloads
the cells with 0 steps at once through LOADN.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells clocked by eth_tx, and TXC through
an ODDRX1F on the same clock in the same bank with D0 high and D1 low, so TXC
leaves the pins edge-aligned with the data. The PHY runs with its transmit
delay on and moves TXC into the middle of the data itself. The budget is then
a skew between data and clock at the transmitter, which the RGMII
specification bounds at 0.50 ns either way for a transmitter that feeds a
receiver adding the delay (TskewT in table "Cited figures"). Data and clock
take the same kind of path from one clock, so the PLL's jitter and duty cycle
move them together and only A2 and A6 (0.25 ns) count at the pins. The board
mismatch (A3) adds to that at the PHY and is taken off as in the other
budgets.

.. list-table:: RGMII transmit
   :header-rows: 1

   * - Item
     - Data ahead of TXC
     - Data behind TXC
   * - Skew allowed at the transmitter (TskewT)
     - 0.500
     - 0.500
   * - ECP5 data to TXC skew (A2, A6)
     - 0.250
     - 0.250
   * - Board skew (A3)
     - 0.170
     - 0.170
   * - Margin (ns)
     - 0.080
     - 0.080

The margins are the same at grade 7, because data and clock take the same
kind of path. They are positive but small, and they rest on A2, A6 and A3. The
board must therefore hold TXC within one inch of TXD and TX_CTL, and the data
sheet's skew figure for a DDR output aligned to its forwarded clock replaces
A2 and A6 once it is found.

SDRAM
-----

Commands, addresses, DQM and write data leave from ODDRX1F cells clocked by
sdram, which carry the same bit on both halves and so act as output
registers, and the output enable of DQ is registered once per bit. The SDRAM
clock is forwarded by an ODDRX1F in bank 0 clocked by sdram with D0 low and D1
high. It is sdram inverted and rises 5.0 ns after each sdram edge, exactly
half the period, with no PLL phase setting. Read data are captured by IDDRX1F
cells on the rising edge of sdram (section "Clock domain crossings", "SDRAM
read data"). A command leaves its pin 5.0 ns before the SDRAM clock edge that
samples it, because the command and the clock leave through the same kind of
cell from one clock, and a READ issued on one sdram edge is captured on the
third edge after it. The SDRAM clock edge comes from the falling sdram edge,
so the skew for the outputs is A2, A3, A6 and the jitter and duty cycle of A5
(0.62 ns). DQ[31:2] sit in bank 1 and are taken with the same figures. The
read path uses the absolute pad delays, the SDRAM figures (A9) and the traces
(A10), with A2 and A5 (0.30 ns) at the capturing cell.

.. list-table:: SDRAM
   :header-rows: 1

   * - Path
     - Setup, grade 8
     - Hold, grade 8
     - Setup, grade 7
     - Hold, grade 7
   * - Command, address and write data at the SDRAM
     - 2.880
     - 3.580
     - 2.880
     - 3.580
   * - Read data at the IDDRX1F, round trip 6.64 to 10.91 ns (grade 8) and
       6.88 to 11.35 ns (grade 7)
     - 3.489
     - 1.142
     - 2.994
     - 1.365

Every margin is positive, and the smallest is the read hold at grade 8.

Slow interfaces
---------------

The SPI masters (transceivers at up to 10 MHz, TCXO DAC at up to 10 MHz) drive
SCLK and MOSI from I/O-cell registers in ctl and change MOSI on the falling
SCLK edge, which leaves about 44 ns of setup and hold at the device against
A11. MISO is sampled 50 ns after the falling edge that launches it, about 25 ns
more than the device's clock to output, the trace and the pad delays need. MDIO
runs at 2.5 MHz with the setup, hold and output delay of IEEE 802.3, clause
22, and has more than 90 ns of margin. The PPS and the PHY interrupts enter
through synchronizers. PA and LNA enables, band selects, LEDs and reset outputs
change only on register writes and have no timing relation to any clock at the
board.


Place and route
===============

.. list-table:: Place and route settings
   :header-rows: 1

   * - Setting
     - Value
   * - Device
     - LFE5U-85F
   * - Package
     - CABGA381
   * - Speed grade
     - 8
   * - Seeds
     - 1 (committed), 2, 3, 4
   * - Forbidden options
     - --timing-allow-fail, --lpf-allow-unconstrained

A release needs every clock met, hold included, on the committed seed and on
at least one of the other three, with all four reported. The forbidden options
never appear in those runs. Diagnostic runs, which report figures from a
design that misses timing, may use --timing-allow-fail and sign off nothing.

Before you route the full image, time each unit alone with --out-of-context
at 163.84 MHz, a third above the 122.88 MHz dsp clock, because the full device
takes that margin back through placement spread and routing congestion. At
grade 7 the same rule gives 122.88 MHz for a 92.16 MHz dsp clock.
