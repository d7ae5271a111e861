Receive chain
=============

Each of the four receive chains takes one channel from its sample port at
30.72 Msps and delivers it to the uplink framer at 15.36 Msps. The chain
removes DC, corrects IQ imbalance, decimates by two with a halfband filter,
selects the 10 MHz channel and applies a digital AGC whose gain changes only
at fronthaul frame boundaries. The bit-exact model in
``model/rrh_model/rx.py`` and ``model/rrh_model/agc.py`` defines every output
bit, and this section states each rule that the RTL must follow. Widths,
latencies and settings types are in ``rtl/pkg/rrh_dsp_pkg.sv``.

In this section round(v, s) is (v + 2^(s-1)) >> s with an arithmetic shift,
which rounds half up. For s ≤ 0 it is v << -s. satN clamps to the N-bit
two's complement range. A 12-bit pin sample enters as its value << 4.

.. list-table:: Receive stages
   :header-rows: 1

   * - Stage
     - Rate (Msps)
     - In (bits)
     - Out (bits)
     - Output rounding
     - Products per output
     - Latency (samples)
   * - DC removal
     - 30.72
     - 16
     - 16
     - sat16 of the difference
     - 0
     - 2
   * - IQ correction and estimator
     - 30.72
     - 16
     - 16
     - round 16, sat16 (Q only)
     - 2, plus 3 on every fourth sample
     - 6
   * - Halfband decimator
     - 30.72 in, 15.36 out
     - 16
     - 16
     - round 14, sat16
     - 0 (shift and add)
     - 4
   * - Channel filter
     - 15.36
     - 16
     - 16
     - round 17, sat16
     - 48 (24 per rail)
     - 8
   * - AGC
     - 15.36
     - 16
     - 12
     - round 15, sat12
     - 4
     - 6

Sample timing
-------------

Latencies are counted in 30.72 Msps grid samples from the strobe at which a
sample enters a stage to the strobe at which the stage's output for it leaves.
They are fixed and the same at fold 4 and fold 3. Chain input sample n enters
at grid sample n, and the grid sample at which the chain input starts is a
frame boundary. The stages therefore see chain input sample 0 at these grid
samples:

.. list-table:: Stage start times
   :header-rows: 1

   * - Stage
     - Input sample 0 arrives at
     - Package constant
   * - DC removal
     - 0
     -
   * - IQ correction
     - 2
     - ``RX_IQ_START``
   * - Halfband decimator
     - 8
     - ``RX_HALFBAND_START``
   * - Channel filter
     - 12
     - ``RX_CHANNEL_START``
   * - AGC
     - 20
     - ``RX_AGC_START``
   * - Framer (chain output)
     - 26
     - ``RX_LATENCY``

Decimator output m has chain input sample 2m as its newest input, so it
enters the channel filter at grid sample 2m + 12 and leaves the AGC at
2m + 26. The chain's latency is therefore 26 samples (846 ns). Both are even, so the 15.36 Msps stream sits on strobes with
``grid.even`` set. The IQ estimator works on frames of chain input samples
480k to 480k + 479. An uplink sample is stamped by the port slot at its
filters' centre taps (see section "Time, latency and skew"), and the sample
port hands slot k to the chain at grid sample k + 9. Output m therefore has
its centre taps on chain input 2m - 55, which is port slot 2m - 64, and it
carries stamp m - 32 - R. It reaches the framer at grid sample 2m + 26, which
is 2(stamp + R) + 90. The receive path's delay P_rx is therefore 90 grid
samples. The AGC works on the uplink frames themselves (section "AGC
frames").

Every filter starts from zero history after reset, so the RTL must clear its
delay lines at reset.

Lost samples
~~~~~~~~~~~~

The sample port marks every sample that it sends while it is not running, that
is while its clock is lost, while it is held in reset and until it restarts
(those samples are zero). The mark travels with the sample through the chain.
A decimator output is marked when either of its two newest inputs (2m - 1 and
2m) was. A marked sample is processed like any other, but it stops the DC
integrator for that sample, and it stops the IQ estimator and the AGC from
updating at the end of the frame that contains it.

This mark only holds the chain's adaptive stages. It follows the newest inputs
and so runs 55 port slots ahead of the stamps, which are set by the centre
taps. The uplink valid flags follow the stamps instead (section "Uplink
framer and deframer"), so that a frame is flagged exactly when a stamp it
carries was lost. The halfband and channel filters reach 55 port slots either
side of the centre tap. The last valid frame before a loss can therefore end
with up to 28 samples whose filters already take in the zeros of the loss, and
the first valid frame after a restart can begin with up to 28 samples whose
filters still take in zeros from before it. Those samples carry the filter
transient under valid flags.

DC removal
----------

Each rail has its own leaky integrator. The 33-bit accumulator A holds the DC
estimate with 15 fraction bits, and it resets to zero. For input x and shift
K (``dc_shift``):

#. d = round(A, 15)
#. e = x - d, 17 bits
#. y = sat16(e)
#. A = A + (e << (15 - K)), skipped for a lost sample

With ``dc_bypass`` set, y = x and A holds. Because A keeps 15 fraction bits
whatever K is, a change of K does not disturb the estimate. The loop is a
first-order highpass with a time constant of 2^K samples (133 µs and a
1.2 kHz corner at the reset value K = 12). Values of K from 0 to 15 are all
legal. The output saturates only when the input is near full scale and
opposite in sign to the estimate.

The status registers hold sat16(d) for each rail.

IQ correction
-------------

The stage leaves I unchanged and replaces Q by a combination of both rails:

   y_I = x_I

   y_Q = sat16(round(a x_I + b x_Q, 16))

a and b are 18-bit signed (Q2.16, 1.0 = 65,536). The two products are 34 bits
and their sum 35 bits. With a receiver that delivers I = cos t and
Q = g sin(t + φ), the correcting values are a = -tan φ and
b = 1 / (g cos φ). After reset a = 0 and b = 65,536, and they change only at
the IQ stage's frame boundaries, when sample 480k enters the stage.

Blind estimator
~~~~~~~~~~~~~~~

The estimator assumes that the wanted signal has equal power on I and Q and
no correlation between them, which holds for OFDM. Over each frame it sums,
on the 120 samples whose chain sample number n is a multiple of four,

   S_II = Σ y_I², S_QQ = Σ y_Q², S_IQ = Σ y_I y_Q

from the stage's own output. S_II and S_QQ fit 37 bits unsigned and S_IQ
38 bits signed. Sampling every fourth sample keeps the estimator at three
products per four samples, and second-order statistics at zero lag do not
depend on the sample rate.

At the end of frame k the stage sets the coefficients for frame k+1, using
the settings in force when sample 480(k+1) enters the stage:

#. With ``iq_override`` set, a = ``iq_a`` and b = ``iq_b``.
#. Otherwise, with ``iq_freeze`` set, with any lost sample in frame k, or
   with P = S_II + S_QQ = 0, a and b hold.
#. Otherwise, with E the position of the leading one of P (P's bit length
   minus one) and μ = ``iq_step``:

   a = sat18(a - round(S_IQ, E + μ - 17))

   b = sat18(b - round(S_QQ - S_II, E + μ - 16))

Near convergence S_IQ / P is about (a - a*) / 2 and (S_QQ - S_II) / P about
b - b*, so each update removes between 2^-μ and 2^(1-μ) of the remaining
error, depending on where P sits between powers of two. The loop is stable
for every μ from 1 to 15, and μ = 0 can oscillate. Because the override loads the estimator's own
state, adaptation resumes from the override values when it is released.

A model run over 1,500 frames of Gaussian noise flat to ±4.5 MHz, with
g = 1.06 and φ = 4°, gave the figures below. This run is not part of the test
suite.

.. list-table:: Estimator step
   :header-rows: 1

   * - ``iq_step``
     - Frames to 40 dB image rejection
     - Median image rejection after convergence (dB)
     - Worst frame (dB)
   * - 6
     - 68
     - 42.9
     - 34.5
   * - 7
     - 154
     - 45.5
     - 37.8
   * - 8 (reset)
     - 303
     - 48.7
     - 41.5
   * - 9
     - 652
     - 51.3
     - 48.1

The spread comes from estimating with 120 samples a frame. On a signal whose
I and Q statistics are exact over a few frames, the model test converges to
better than 60 dB with ``iq_step`` = 6 within 320 frames.

Halfband decimator
------------------

The decimator is a 19-tap halfband filter with fixed coefficients, built from
shifts and adds in the fabric. Output m is

   y[m] = sat16(round(Σ h[k] x[2m - k], 14)),  k = 0 .. 18

The centre tap h[9] = 8,192 (one half) multiplies the odd input x[2m - 9].
The other nonzero taps sit at even k and use even inputs only. The
accumulator fits 31 bits signed. The coefficients and their figures are in
"Chain filters" below.

Channel filter
--------------

The channel filter is a 47-tap symmetric FIR at 15.36 Msps with 18-bit
coefficients in ROM:

   y[m] = sat16(round(Σ c[k] x[m - k], 17)),  k = 0 .. 46

Symmetric pairs are pre-added to 17 bits, so each rail takes 24 products (23
pairs and the centre tap) and every product fits a MULT18X18D. The
accumulator fits 35 bits signed, because the coefficients' absolute sum is
2.12 × 2^17.

AGC
---

The AGC scales each 15.36 Msps sample by a gain taken from a published table
and rounds to the 12-bit fronthaul format. It measures the power of its input
over each uplink frame, and at the end of the frame picks the gain for the
next one. The gain therefore holds for exactly the 240 samples of a fronthaul
frame.

AGC frames
~~~~~~~~~~

An AGC frame holds the outputs stamped 240k to 240k + 239, so it is exactly
an uplink frame. Output m opens a frame when its stamp m - 32 - R is a
multiple of 240. It reaches the AGC at grid sample 2m + 20, which is the even
sample with index (42 + R) mod 240 after a grid frame boundary. The AGC takes
R as it was at grid sample 2m + 18. The framer sees the same output six grid
samples later and takes R through a matching delay, so a load of R moves the
AGC and framer boundaries at the same output.

After reset no AGC frame opens before the first grid frame boundary. The
outputs up to the first frame start keep index 16, and the partial frame
before that start makes no decision.

A load that changes R by other than a multiple of 240 moves the boundary.
The uplink frame in progress then ends short, and the framer drops it, or
runs long, and the framer sends its first 240 samples. In either case the AGC
keeps its index at the frame start that ends it, because the power it summed
is not that of one whole frame. The first frame on the new boundary therefore
carries the code of the frame before it, and every frame that is sent carries
one code on all 240 samples. A change of R by a multiple of 240 leaves the
boundaries where they are and does not hold the index.

Gain and output
~~~~~~~~~~~~~~~

For gain index G (0 to 55) the gain code is g = AGC_GAIN[G] (16 bits
unsigned, 1.0 = 2,048), and each rail becomes

   y = sat12(round(x g, 15))

With G = 16 (g = 2,048) the output is round(x, 4), the same scale as the pins.
The table is g = round(2048 × 2^((G - 16) / 8)), so one index step is 1/8 of
an octave in amplitude (0.75 dB), from -12.04 dB at index 0 to +29.35 dB at
index 55. It is generated into ``rtl/gen/rrh_agc_tables.svh``.

.. list-table:: AGC gain codes (index = row + column)
   :header-rows: 1

   * - Row
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 512
     - 558
     - 609
     - 664
     - 724
     - 790
     - 861
     - 939
   * - 8
     - 1,024
     - 1,117
     - 1,218
     - 1,328
     - 1,448
     - 1,579
     - 1,722
     - 1,878
   * - 16
     - 2,048
     - 2,233
     - 2,435
     - 2,656
     - 2,896
     - 3,158
     - 3,444
     - 3,756
   * - 24
     - 4,096
     - 4,467
     - 4,871
     - 5,312
     - 5,793
     - 6,317
     - 6,889
     - 7,512
   * - 32
     - 8,192
     - 8,933
     - 9,742
     - 10,624
     - 11,585
     - 12,634
     - 13,777
     - 15,024
   * - 40
     - 16,384
     - 17,867
     - 19,484
     - 21,247
     - 23,170
     - 25,268
     - 27,554
     - 30,048
   * - 48
     - 32,768
     - 35,734
     - 38,968
     - 42,495
     - 46,341
     - 50,535
     - 55,109
     - 60,097

The frame header carries the gain code g itself, not the index. At the far
end, a received sample y corresponds to a pin-scale sample of y × 2048 / g,
to within the rounding of half an output step. The code that goes with a frame
is the one applied to all 240 of its samples. The number of rails clipped by
sat12 is counted in the status.

Level measurement
~~~~~~~~~~~~~~~~~

Over frame k the AGC sums its input power P = Σ (x_I² + x_Q²), which fits
39 bits unsigned. The level L is an approximate 16 log2(P), 10 bits:

* L = 0 when P = 0.
* Otherwise, with E the position of P's leading one and f the four bits
  below it (P << 4 >> E, low four bits), L = 16 E + F[f], where
  F = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15 is
  round(16 log2(1 + f/16)).

Gain decision
~~~~~~~~~~~~~

At the end of frame k the AGC picks the index for frame k+1, with the
settings in force when the first sample of frame k+1 enters the AGC:

#. With ``agc_manual`` set, G = min(``agc_index``, 55). This applies at
   every frame start, the first after reset included.
#. Otherwise, G holds when ``agc_hold`` is set, when frame k holds a lost
   sample, or when frame k was not exactly 240 samples long (the partial
   frame after reset and a frame ended by a move of the boundary).
#. Otherwise:

   * wanted = 16 + ((``agc_target`` + 128 - L) >>> 2), an arithmetic shift
     that rounds down,
   * wanted is clamped to low = ``agc_min`` and high = min(``agc_max``, 55),
     with max taken before min,
   * with step = wanted - G: G holds when abs(step) ≤ ``agc_hysteresis``,
     rises by min(step, ``agc_step_up``) when step is positive, and drops
     to wanted when step is negative,
   * G is clamped to low and high again.

After reset G = 16. The target is the wanted output frame power in the same
units, 16 log2(Σ (y_I² + y_Q²)) over the frame's 12-bit outputs. Its reset
value 399 is a mean power of -15 dBFS against a full-scale constant
envelope (2,047² per sample), which leaves room for the 11 to 12 dB
peak-to-average ratio of an LTE signal. The decision rounds towards the lower
gain, and with the reset hysteresis of one step the output settles between
about 1.7 dB below and 0.8 dB above the target.

The gain falls to the wanted index in one frame and rises by at most
``agc_step_up`` indices per frame, so a burst after a quiet stretch is not
hit by the gain that the quiet stretch asked for. The hysteresis stops the
gain from toggling between neighbouring indices when the level sits on a
boundary. While the port is lost the AGC neither updates nor lets the lost
frames count, so the gain after a clock loss equals the gain before it.

Receive settings
----------------

Settings are written to shadow registers and take effect together at the
next frame boundary or at a programmed time (``grid.load``). A stage uses the
settings in force when a sample enters it, and the frame-based stages use
those in force when the first sample of the new frame enters them. A load at
grid sample t therefore acts on the samples that enter each stage at or after
t, on the first IQ frame that starts at or after t (frame k for a load at
480k), and on the first AGC frame whose first sample enters the AGC at or
after t. The fields below make up ``rx_settings_t``, first field in the top
bits.

.. list-table:: Receive settings
   :header-rows: 1

   * - Field
     - Bits
     - Format
     - Reset
     - Takes effect
   * - ``dc_bypass``
     - 1
     - 1 passes the input and holds the integrator
     - 0
     - every sample
   * - ``dc_shift``
     - 4
     - K, time constant 2^K samples
     - 12
     - every sample
   * - ``iq_freeze``
     - 1
     - 1 holds a and b
     - 0
     - IQ frame boundary
   * - ``iq_override``
     - 1
     - 1 loads ``iq_a`` and ``iq_b`` at every boundary
     - 0
     - IQ frame boundary
   * - ``iq_a``
     - 18
     - signed Q2.16
     - 0
     - IQ frame boundary
   * - ``iq_b``
     - 18
     - signed Q2.16
     - 65,536
     - IQ frame boundary
   * - ``iq_step``
     - 4
     - μ, update step 2^-μ
     - 8
     - IQ frame boundary
   * - ``agc_manual``
     - 1
     - 1 uses ``agc_index``
     - 0
     - uplink frame at the AGC
   * - ``agc_hold``
     - 1
     - 1 holds the index
     - 0
     - uplink frame at the AGC
   * - ``agc_index``
     - 6
     - manual index, above 55 reads as 55
     - 16
     - uplink frame at the AGC
   * - ``agc_min``
     - 6
     - lowest index
     - 0
     - uplink frame at the AGC
   * - ``agc_max``
     - 6
     - highest index, above 55 reads as 55
     - 55
     - uplink frame at the AGC
   * - ``agc_target``
     - 10
     - unsigned, 16 log2 of the output frame power
     - 399
     - uplink frame at the AGC
   * - ``agc_hysteresis``
     - 2
     - index steps
     - 1
     - uplink frame at the AGC
   * - ``agc_step_up``
     - 3
     - largest rise per frame, in index steps
     - 2
     - uplink frame at the AGC

.. list-table:: Receive status (``rx_status_t``)
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``dc_i``, ``dc_q``
     - 16 each
     - DC estimate sat16(d) of each rail
   * - ``iq_a``, ``iq_b``
     - 18 each
     - coefficients in effect
   * - ``agc_index``, ``agc_gain``
     - 6, 16
     - index and gain code in effect
   * - ``agc_level``
     - 10
     - level L of the frame that ended at the last frame start
   * - ``agc_clips``
     - 16
     - rails clipped by the AGC's sat12, wrapping, never cleared by a read


Transmit chain
==============

Each of the four transmit chains reads one channel from the jitter buffer at
15.36 Msps and delivers it to the sample port at 30.72 Msps. It applies the
digital gain, the channel filter and the halfband interpolator, passes the
result through the CFR (section "Crest-factor reduction") and ends with IQ
and LO-leakage precorrection. The model is ``model/rrh_model/tx.py``, where
``tx_front`` gives the CFR input and ``tx_chain`` the pin samples.

.. list-table:: Transmit stages
   :header-rows: 1

   * - Stage
     - Rate (Msps)
     - In (bits)
     - Out (bits)
     - Output rounding
     - Products per output
     - Latency (samples)
   * - Digital gain
     - 15.36
     - 16 (12 << 4)
     - 16
     - round 14, sat16
     - 2
     - 4
   * - Channel filter
     - 15.36
     - 16
     - 16
     - round 17, sat16
     - 48 (24 per rail)
     - 8
   * - Halfband interpolator
     - 15.36 in, 30.72 out
     - 16
     - 16
     - round 13, sat16
     - 0 (shift and add)
     - 4
   * - CFR
     - 30.72
     - 16
     - 16
     - see its section
     - see its section
     - 168
   * - Precorrection and pins
     - 30.72
     - 16
     - 12
     - round 16, sat16, then round 4, sat12
     - 4
     - 4

Input sample m enters the chain at grid sample 2m. It is the jitter buffer
read made at grid sample 2m − 2, stamped m + P/2 − 1 − D. Interpolator output n
(outputs 2m and 2m + 1 belong to input m) enters the CFR at grid sample
n + 16 (``TX_FRONT_LATENCY``), the precorrection at n + 184 and the pins at
n + 188. This total of 188 samples (6.12 µs) is the pipeline delay that the
jitter buffer read allows for.

Digital gain
------------

The gain register g is 16 bits unsigned with 1.0 = 16,384 (up to +12 dB):

   y = sat16(round(x g, 14))

Each input sample is scaled by the setting in force when it enters the
stage, so a load at grid sample 2m lands exactly on input sample m. Rails clipped by sat16 are counted in the status.

Channel filter
--------------

The transmit channel filter uses the receive chain's coefficients and
arithmetic (47 taps, round 17, sat16), so the same ROM image serves both.

Halfband interpolator
---------------------

The interpolator doubles the halfband taps, which makes the centre tap exactly
one. For input m it produces two outputs:

   y[2m] = sat16(round(Σ h[2j] x[m - j], 13)),  j = 0 .. 9

   y[2m + 1] = x[m - 4]

Output 2m uses the ten even-indexed taps (the side taps) and leaves first.
Output 2m + 1 is the input delayed, because round(8192 x, 13) = x. The
accumulator fits 30 bits signed.

Precorrection
-------------

The precorrection applies a 2 × 2 real matrix and a DC offset, all from
registers:

   p_I = sat16(round(m_ii x_I + m_iq x_Q + (dc_i << 16), 16))

   p_Q = sat16(round(m_qi x_I + m_qq x_Q + (dc_q << 16), 16))

and the pin samples are sat12(round(p, 4)). The matrix entries are 18-bit
signed Q2.16, the offsets are 16-bit signed in 16-bit sample units (1/16 of a
pin LSB), and the sums fit 35 bits signed. A rail counts as clipped when either
saturation acts on it.

Transmit settings
-----------------

The same loading rules as for the receive chain apply. The fields below make
up ``tx_settings_t``, first field in the top bits.

.. list-table:: Transmit settings
   :header-rows: 1

   * - Field
     - Bits
     - Format
     - Reset
     - Takes effect
   * - ``gain``
     - 16
     - unsigned, 1.0 = 16,384
     - 16,384
     - every 15.36 Msps input sample
   * - ``m_ii``, ``m_iq``, ``m_qi``, ``m_qq``
     - 18 each
     - signed Q2.16
     - 65,536, 0, 0, 65,536
     - every sample at the precorrection
   * - ``dc_i``, ``dc_q``
     - 16 each
     - signed, 16-bit sample LSBs
     - 0
     - every sample at the precorrection

The status (``tx_status_t``) holds two wrapping 16-bit counters,
``gain_clips`` and ``pin_clips``.


Chain filters
=============

Both chains use one halfband filter and one channel filter, designed in
``model/rrh_model/coefs.py`` and frozen there as integer tables. The
generator ``model/gen_chains.py`` writes them into
``rtl/gen/rrh_chain_coefs.svh`` as constant functions, with the signed
digits of each halfband tap.

Channel filter design
---------------------

The channel filter is a linear-phase minimax design with its passband to
4.5 MHz and its stopband from 5.25 MHz, weighted 3 to 1 in favour of the
stopband, rounded to 18 bits with 1.0 = 2^17. The stopband edge comes from
the adjacent channel selectivity case of the base-station radio
specification (3GPP TS 36.104, "Base Station (BS) radio transmission and
reception", section 7.5). It places a 5 MHz interferer centred 7.5 MHz from
a 10 MHz carrier, so between 5.25 and 9.75 MHz, at -52 dBm against a wanted
signal at the reference sensitivity plus 6 dB (-95.5 dBm). These figures are
taken from that document as assumptions of the design. The interferer is
therefore 43.5 dB above the wanted signal. The digital chain is given a
target of 50 dB of rejection for it, which leaves about 6 dB of margin for a
low-rate reference channel without counting the transceiver's analog
filter. The shortest filter that meets the target with less than 0.2 dB of
passband ripple has 47 taps.

.. list-table:: Channel filter taps 0 to 23 (tap 46 - k equals tap k, tap 23 is the centre)
   :header-rows: 1

   * - k
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
   * - 0
     - 250
     - -574
     - -596
     - 548
     - -77
     - -832
   * - 6
     - 849
     - 352
     - -1,497
     - 900
     - 1,199
     - -2,321
   * - 12
     - 526
     - 2,653
     - -3,186
     - -658
     - 5,079
     - -3,952
   * - 18
     - -3,666
     - 9,987
     - -4,479
     - -15,147
     - 38,139
     - 82,714

Halfband design
---------------

The halfband filter is a 19-tap minimax design with its passband to 4.5 MHz,
so its stopband starts at 10.86 MHz. That is the band that folds onto the
wanted 0 to 4.5 MHz when the receive chain decimates, and the band where the
transmit interpolator leaves its image. Each side tap was then chosen among
the values with at most four nonzero signed digits at 2^-14 resolution, by an
exhaustive search of the nearest candidates for the best stopband. The taps
take 16 signed digits in all.

.. list-table:: Halfband side taps (unity 2^14, centre 8,192)
   :header-rows: 1

   * - Offset from centre
     - Value
     - Signed digits
   * - ±1
     - 5,072
     - 2^12 + 2^10 - 2^6 + 2^4
   * - ±3
     - -1,346
     - -(2^10 + 2^8 + 2^6 + 2^1)
   * - ±5
     - 499
     - 2^9 - 2^4 + 2^2 - 2^0
   * - ±7
     - -159
     - -(2^7 + 2^5 - 2^0)
   * - ±9
     - 32
     - 2^5

Frequency response
------------------

The figures below are computed from the integer taps by ``coefs.py`` and
checked by the model tests. Rejection figures integrate a flat interferer
across its band through the halfband and the channel filter together, with
the channel filter taken at the frequency the band folds to, against a flat
wanted channel from 0 to 4.5 MHz.

.. list-table:: Filter figures
   :header-rows: 1

   * - Figure
     - Value
     - Model check
   * - Channel filter passband ripple, 0 to 4.5 MHz
     - 0.18 dB peak to peak (-0.09 dB at DC)
     - at most 0.2 dB
   * - Channel filter stopband, 5.25 to 7.68 MHz
     - 49.1 dB
     - at least 49 dB
   * - Halfband passband ripple, 0 to 4.5 MHz
     - 0.005 dB
     - at most 0.01 dB
   * - Halfband stopband, 10.86 to 15.36 MHz
     - 69.8 dB
     - at least 69 dB
   * - Rejection of the 5 MHz interferer at 7.5 MHz
     - 56.2 dB
     - at least 50 dB
   * - Rejection of an adjacent 10 MHz channel (5.5 to 14.5 MHz)
     - 59.4 dB
     - at least 55 dB
   * - Receive chain gain for tones from -4 to 4.4 MHz
     - within 0.1 dB of 0 dB
     - within 0.15 dB, and within 0.05 dB of the filters' response
   * - Receive chain tones at 5.6, 7.0 and 9.0 MHz, and at ±12 MHz
     - -52.7, -52.8 and -65.5 dB, and no output at ±12 MHz
     - below -48 dB
   * - Transmit interpolation image of a 3 MHz tone
     - -89.5 dB
     - below -69 dB

Tones at ±12 MHz fold onto 3.36 MHz, and they vanish in the model's receive
test because the quantized tone falls below half an output LSB after the
halfband. A transmit chain followed by a receive chain returns a 4.3 MHz wide
noise signal with 1.5% rms error, which is the two channel filters' ripple
and the 12-bit rounding.


Chain resources
===============

Multipliers are counted from the products above, time-shared within the
fold. A multiplier offers fold products per 30.72 Msps sample, and a
15.36 Msps stage has two samples for each of its outputs. Each count below
fills its slots as shown, and the counts at fold 3 are not the fold 4 counts
scaled. LUT counts are estimates before synthesis, and the synthesized counts
are in section "Resources".

.. list-table:: Receive chain resources
   :header-rows: 1

   * - Stage
     - Products per 30.72 Msps sample
     - MULT18X18D, fold 4
     - MULT18X18D, fold 3
     - EBR
     - LUT4 (estimate)
   * - DC removal
     - 0
     - 0
     - 0
     - 0
     - 250
   * - IQ correction and estimator
     - 2.75 (11 in 4 samples)
     - 1
     - 1
     - 0
     - 600
   * - Halfband decimator
     - 0
     - 0
     - 0
     - 2
     - 700
   * - Channel filter
     - 24
     - 6
     - 8
     - 0
     - 1,200
   * - AGC
     - 2
     - 1
     - 1
     - 0
     - 350
   * - Settings, status, marks
     - 0
     - 0
     - 0
     - 0
     - 300
   * - Receive chain
     - 28.75
     - 8
     - 10
     - 2
     - 3,400

.. list-table:: Transmit chain resources (CFR excluded)
   :header-rows: 1

   * - Stage
     - Products per 30.72 Msps sample
     - MULT18X18D, fold 4
     - MULT18X18D, fold 3
     - EBR
     - LUT4 (estimate)
   * - Digital gain
     - 1
     - 1
     - 1
     - 0
     - 100
   * - Channel filter
     - 24
     - 6
     - 8
     - 0
     - 1,200
   * - Halfband interpolator
     - 0
     - 0
     - 0
     - 2
     - 500
   * - Precorrection and pins
     - 4
     - 1
     - 2
     - 0
     - 250
   * - Transmit chain
     - 29
     - 8
     - 11
     - 2
     - 2,050

The channel filter's delay line is kept in registers (47 × 32 bits per
filter), because its multipliers read different taps in the same dsp cycle,
which one EBR cannot supply. The coefficients sit in small LUT ROMs, one per
multiplier, holding the taps that multiplier handles. Each halfband keeps its
delay line in a block RAM ring per rail, two EBR per chain, and forms its tap
pairs as it reads them.

The totals per channel and per half of the device, with the CFR and the
fractional-delay trim, are in section "Resources".

Verification
------------

``python3 model/run_tests.py`` runs the directed and end-to-end tests of
``model/tests/test_rx.py``, ``test_tx.py`` and ``test_agc.py``: impulse
responses against the coefficients, DC settling and freezing, estimator
convergence and freezing, AGC frame-boundary stepping, AGC frames on the
uplink stamps across loads of R, hold while lost,
limits, hysteresis and manual mode, saturation at full scale, settings loads
landing on the specified sample, the filter figures above, and the package's
structs and constants against the model. ``model/gen_chains.py`` writes the
vectors for the unit testbenches to ``tests/cases/rx``, ``tests/cases/tx``
and ``tests/cases/agc``, each with a README that gives its file formats.
