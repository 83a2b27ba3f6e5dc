Numerics
========

The engine formats of the Engine section follow from the loop's transfer
function, the supported bit rates of 10 to 250 Mb/s (UI of 4 to 100 samples,
with margin down to 2) and the 8-bit samples. This section derives them, gives
the loop gains for a wanted bandwidth and peaking, and states the resampler's
interpolation error.

Loop transfer
-------------

Per UI the loop is

* ``e(k) = t(k) - τ(k)``,
* ``τ(k+1) = τ(k) + T + λ(k) + K1·e(k)``, with ``K1 = Kp + Ki``,
* ``ν(k+1) = ν(k) + Ki·e(k)``,
* ``λ(k) = ν(2·floor(k/2) - 4)``.

The phase takes the integral step of the same UI at once through K1, and the
accumulated correction ν four or five UIs late. Without the lag
(``λ(k) = ν(k)``) this is the second-order, type-2 loop

.. math::

   H_0(z) = \frac{K_1 z - K_p}{z^2 - (2 - K_1) z + 1 - K_p},

with z the UI-rate delay. For small gains it approaches the continuous loop
with ``ωn·UI = √Ki`` and ``ζ = K1 / (2√Ki)``. The gains act only on UIs with a
crossing, so every bandwidth in this section is that of a pattern with a
crossing in every UI (1010). With PRBS data, where half the UIs have a
crossing, the effective gains and the bandwidth are about halved.

The lag repeats every pair, so the transfer is solved at the pair rate. For
an input of 1 at UI a and w at UI b, with ``w = exp(j2πf)`` at f cycles per
UI, the state (τ, ν) at the start of a pair and the edge τb of UI b satisfy

* ``τb = τ + w^-4·ν + K1·(1 - τ)``,
* ``w²·τ = τb + w^-4·ν + K1·(w - τb)``,
* ``(w² - 1)·ν = Ki·(1 - τ + w - τb)``,

and the edges follow the input through ``H(f) = (τ + τb / w) / 2``. The edges
also carry an image at 1/2 - f, which is small in the loop band and which a
fit at f rejects. In the loop band H is close to the loop with a delay of 4.5
UIs in the ν path,

.. math::

   H(z) \approx \frac{K_1 (z - 1) + K_i z^{-4.5}}{(z - 1)^2 + K_1 (z - 1) + K_i z^{-4.5}},

within 0.04 dB up to 0.1 cycle per UI at the 1/20 setting. With the delay set
to 0 the same expression is exactly H0.

The lag narrows the bandwidth and raises the peaking for given gains, and the
effect grows with the integral gain:

==============  ===================  ===========================  ===========================
Setting         KP, KI               Without the lag (H0)         With the lag (H)
==============  ===================  ===========================  ===========================
1/1667, 0.1 dB  0x1E7, 0x0F000319    1/1665.6, 0.100 dB           1/1666.0, 0.100 dB
1/100, 1 dB     0x1A6D, 0x0A0103BD   1/100.0, 1.000 dB            1/103.9, 1.070 dB
1/100, 1 dB     0x1BBF, 0x0A0107A7   1/96.2, 0.937 dB             1/100.0, 1.000 dB
1/20, 2 dB      0x6479, 0x050115C1   1/20.0, 2.000 dB             1/29.6, 3.307 dB
1/20, 2 dB      0xA465, 0x0501961D   1/12.7, 1.303 dB             1/20.0, 2.000 dB
==============  ===================  ===========================  ===========================

The first gains of each of the two upper settings are solved on H0, the
second on H.

Gains from bandwidth and peaking
--------------------------------

For a -3 dB bandwidth ``B`` (a fraction of the bit rate) and a peaking ``P``
in dB:

1. ζ is the damping whose peaking equals P, with
   ``u = (√(1 + 8ζ²) - 1) / (4ζ²)`` and
   ``P = 10·log10((1 + 4ζ²u) / ((1 - u)² + 4ζ²u))`` (monotonic in ζ, solved by
   bisection),
2. ``ωn·UI = 2πB / √(1 + 2ζ² + √((1 + 2ζ²)² + 1))``,
3. ``Ki = (ωn·UI)²`` and ``Kp = 2ζ·ωn·UI - Ki``,
4. the gains are refined on the transfer H of the lagged loop: ωn is scaled by
   the ratio of wanted to actual bandwidth and ζ by ``10^((P_actual - P) / 8)``,
   and step 3 is repeated until both match,
5. ``kp = round(2^17·Kp)``, ``ki_exp`` is the largest value from 0 to 15 for
   which ``round(2^(17 + ki_exp)·Ki) < 2^17``, and
   ``ki_mant = round(2^(17 + ki_exp)·Ki)``.

The continuous formulas of steps 1 to 3 are exact only for small gains, and
they leave out the lag. Refined on H0 instead of H, they give the lagged loop
a bandwidth narrower by less than 1 % and a peaking higher by less than
0.06 dB up to 1/500 of the bit rate. At 1/100 with 2 dB the errors are 5.4 %
and 0.27 dB, and at the 1/20 setting 32 % and 1.3 dB, so a host must refine
on H. At 1/20 with 2 dB the refinement raises Kp by a factor of 1.64 and Ki by
1.46 over the gains solved on H0, and at 1/100 with 1 dB by 1.050 and 1.015.
``loop_compare --gains B P`` prints the register values and fails when the
refinement does not converge.

==========================  =======  ==========  ==========================  ========
Setting                     KP       KI          -3 dB bandwidth, on H       Peaking
==========================  =======  ==========  ==========================  ========
reset value                 0x1EE    0x0F0002D1  1/1645 of the bit rate      0.09 dB
1/1667, 0.1 dB              0x1E7    0x0F000319  1/1666                      0.10 dB
1/100, 1 dB                 0x1BBF   0x0A0107A7  1/100                       1.00 dB
1/20, 2 dB                  0xA465   0x0501961D  1/20                        2.00 dB
==========================  =======  ==========  ==========================  ========

The reset value is the 1/1667 loop of common jitter measurements to within
1.4 % in bandwidth, with 0.09 dB peaking (ζ = 4.6).

Supported bandwidth range
-------------------------

The upper end is 1/20 of the bit rate with up to 2 dB peaking. The
refinement converges there and up to about 1/18 at 2 dB. It fails at 1/15
with 2 dB and at 1/20 with 3 dB. The coefficient words need ``K1 < 1`` for
A = K1 - K1² and A1 = K1 to be non-negative 18-bit words, and at 1/20 with
2 dB K1 is 0.35. The assignment window predicts crossings from the state 8
pairs earlier, so a loop that moves the edge by a large part of a UI within
16 UIs can assign a crossing to the wrong UI. At 1/20 with sinusoidal jitter
of 0.05 UI no crossing left its window. Gains above the upper end (K1 above
0.35 or Ki above 0.025) are not supported. The engine's results still follow the arithmetic of the Engine
section at every gain and ν limit, also where the loop steps an edge instant
back (see Engine, Instants).

The lower end is set by the gain resolution. Kp steps by 2^-17, so the
relative bandwidth step is about ``1 / kp``. A step of 1 % or finer needs
``kp >= 100``, which is a bandwidth of about 1/8,000 of the bit rate. Ki has a
10-bit mantissa at the 1/1667 setting. At 1/8,000 with 0.1 dB peaking it has
5 bits (a mantissa of about 30), which moves the peaking by a few thousandths
of a dB only, because peaking depends on ``√Ki``. Below 1/8,000 the loop still
works but its bandwidth can only be set in coarser steps. Note that the loop's
time constant must also be short against a record: at 1/1667 it is about 265
UIs, against 614 UIs in a record at 25 Mb/s.

The ν limit bounds the frequency offset that the loop can follow to
``nu_limit / (2^16·T)``. The reset value 0x800 (1/32 sample per UI) is
0.78 % at 250 Mb/s, 780 ppm at 25 Mb/s and 310 ppm at 10 Mb/s. Sinusoidal
jitter that the loop tracks needs ``ν`` up to ``2π·A·f·T / fbit`` for an
amplitude A in UI at a frequency f, so at low bit rates the host should raise
NU_LIMIT, for example to 1 % of T. A lightly damped loop overshoots the
frequency offset in ν before it settles, by about 60 % at ζ = 0.28 with the
lag (40 % without it), and the limit must leave room for that overshoot.

Word widths
-----------

=====================  =======  ================================================================
Quantity               Format   Derivation
=====================  =======  ================================================================
sample x               s8.0     ADC resolution
crossing time t        u15.8    L <= 24,576 < 2^15 samples. 1/256 sample (3.9 ps) is 4 times
                                coarser than e, and its rms error (1.1e-3 sample) is below the
                                error of interpolating an edge linearly between two samples
reciprocal R           u0.16    ``n·R >> 8`` gives f to 1/256 for n <= 255, so the fraction
                                needs no divider
edge threshold         s8.0     same scale as x; ``thr ± h`` needs 10 signed bits
UI period T            u8.16    up to 100 samples (7 integer bits) plus margin. 2^-16 sample is
                                3.8 ppm of a 4-sample UI, and ν absorbs the rest
Kp, Ki mantissa        u0.17    18-bit signed multiplier operands. Kp steps of 2^-17 are 0.2 %
                                at the 1/1667 setting
Ki exponent            0..15    Ki down to 2^-32 without losing mantissa bits. The 1/1667
                                setting needs Ki = 1.8e-7, a 10-bit mantissa at exponent 15
phase τ                u16.16   the record plus the window reach past its end stay below 2^16
                                samples. 16 fraction bits put the loop's rounding (the shifted
                                products, one unit each) 64 times below the error LSB, and
                                bits 15:10 give the resampler phase
period correction ν    s4.32    ``|ν| <= nu_limit < 1`` sample, with margin for the unclamped sum.
                                The fraction must hold ``Ki·e`` for the smallest error: at the
                                reset gains ``Ki·2^-10 = 1.6e-10`` sample is 0.7 LSB
ν limit                u0.16    up to one sample per UI
phase error e          s8.10    an assigned crossing lies within T/2 of the predicted grid,
                                and T/2 <= 50 samples < 128. 1/1024 sample is below the
                                crossing resolution. 18 bits is one multiplier operand
decision phase         u0.6     the 64 time bins of the eye
resampler coefficient  s2.10    the largest tap is 1.0 (phase 0), and the smallest tap is
                                -0.08. 2^-10 steps change the interpolation error in its
                                third digit
resampled value y      s11.5    ``Σ|h| <= 1.30``, so ``|y| <= 166`` codes. 1/32 code is far below
                                the ADC LSB. The integer part leaves room for an FFE gain of 8
FFE tap                s4.12    gains up to ±8 in steps of 2^-12
DFE tap, thresholds    s11.5    the scale of y and w, so no product is needed
=====================  =======  ================================================================

Rounding of the loop
--------------------

Every shift in the loop rounds toward minus infinity. Four effects remain
against the exact per-UI loop, and none of them grows with the record:

* e is truncated to 1/1024 sample, an error of up to 64 units of τ, scaled by
  the gain, so less than one unit at the 1/1667 setting,
* K1 uses ``ki_mant >> ki_exp`` and A drops the fraction of ``K1²``, which
  changes the gain by at most a few units of 2^-17,
* λ drops the 16 low bits of ν. The integral path absorbs this, so it leaves
  no phase offset, only a dither of λ by one unit of 2^-16 sample,
* the ν update ``(Pν << 5) >>> ki_exp`` drops up to one unit of 2^-32 per
  pair. At the reset gains this acts like a constant error of about
  ``2^-33 / (2·Ki) = 3.5e-4`` sample, which the loop holds as a fixed phase
  offset.

At the lowest bandwidth the phase error at jitter frequencies below a tenth of
the bandwidth is smaller than the error LSB, so the loop sees mostly rounding
there. The transfer then stays within a few hundredths of a dB of H(z), not
exactly on it.

Resampler
---------

Each of the 64 phases (``μ/64`` of a sample after ``x[n]``) is the
constrained least-squares interpolator from ``x[n-1]`` to ``x[n+2]`` for an
assumed input: random NRZ data at 250 Mb/s through a single-pole ADC front end
with an assumed -3 dB bandwidth of 400 MHz. The error is weighted by that
spectrum up to the bit rate (the main lobe), because no 4-tap filter at
1 GS/s follows the side lobes above it. Every design considered (cubic
convolution, least squares over the full band to 500 MHz, least squares over a
flat band) leaves 5.6 to 7.5 % rms error from the side lobes alone. The main
lobe design reaches 0.46 % in the main lobe, where the full-band design
reaches only 2.7 %.

The taps of every phase sum to exactly 1024, so the DC gain is 1 at every
phase and a flat input gives ``y = 32·x`` exactly. The integer taps are the
best vector within ±2 of the rounded design that meets the sum. Phase 0 is
``(0, 1024, 0, 0)``, and phase ``64 - μ`` is phase μ reversed, so the table is
symmetric about half a sample.

=====================================================  ===============
Interpolation error, worst phase                       Value
=====================================================  ===============
rms, relative to the signal, main lobe (0 to 250 MHz)  0.46 %
rms, relative to the signal, full band (0 to 500 MHz)  7.06 %
gain error of a 25 MHz sinusoid                        0.06 %
gain error of a 62.5 MHz sinusoid                      0.30 %
gain error of a 125 MHz sinusoid (1010 at 250 Mb/s)    0.45 %, 0.7 ps
gain error of a 250 MHz sinusoid                       8.3 %, 13.5 ps
=====================================================  ===============

The worst phase is 32 (half a sample). Rounding to 12-bit taps changes the
errors in the third digit. At 80 codes of signal the main-lobe error is
0.37 code rms. Near a fast edge the side-lobe error dominates: at 250 Mb/s
with the 400 MHz front end, the engine's eye is 5 time bins (0.3 sample)
narrower than the eye of the exact waveform at the exact crossings. The
resampler accounts for 4 to 5 of these bins and the linear crossing
interpolation for at most 1. At 25 Mb/s a UI holds 40 samples and the
interpolation error is negligible.

The resampler phase takes bits 15:10 of the instant, which truncates the
instant by up to 1/64 sample (1/128 on average). On the steepest edge of the
400 MHz front end this is up to 2.5 codes, so hits near the slicer level at
the eye edges can move by one amplitude bin.
