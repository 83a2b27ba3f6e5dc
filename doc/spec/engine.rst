Engine
======

Each channel has one engine in the engine clock domain (90 MHz). The engine takes
one full record buffer at a time, recovers the data clock from the stored samples,
resamples the waveform at the recovered instants, equalizes and slices it and
updates the raw and equalized eyes. The arithmetic below is exact: the bit-exact
model and the RTL compute the same integers, and any order of evaluation that
gives the same integers is allowed. Cycle timing, queue depths and stalls are
free as long as the results are unchanged.

Notation
--------

Fixed-point formats are written ``sI.F`` (two's complement, I integer bits
including the sign, F fraction bits) and ``uI.F`` (unsigned). ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``sat_n(x)`` limits
x to the range of an n-bit signed word. ``wrap_n(x)`` keeps the n low bits of x
and reads them as an n-bit signed word. Times inside a record are measured in
sample periods (1 ns) from the first sample of the record.

Settings and formats
--------------------

The engine settings come from the channel's shadow set (see Settings
generations). Register fields and their reset values are in the interface
description.

=====================  ===========  =====================================================
Quantity               Format       Meaning
=====================  ===========  =====================================================
sample x               s8.0         ADC code with the MSB inverted (offset binary to
                                    two's complement)
crossing time t        u15.8        position of a threshold crossing, 1/256 sample
edge threshold         s8.0         edge finder threshold, in codes
edge hysteresis h      u7.0         half width of the hysteresis band, in codes
UI period T            u8.16        nominal unit interval, 2 to 100 samples supported
proportional gain Kp   u0.17        ``kp`` field, value ``kp / 2^17``
integral gain Ki       u0.17, exp   ``ki_mant / 2^(17 + ki_exp)``, ``ki_exp`` 0 to 15
phase τ                u16.16       recovered edge instant of the current UI
period correction ν    s4.32        36-bit word, added to T every UI
ν limit                u0.16        magnitude limit of ν, ``nu_limit / 2^16`` samples
phase error e          s8.10        18-bit word, 1/1024 sample
decision phase         u0.6         decision instant in 1/64 UI, default 32
resampled value y      s11.5        16-bit word, 1/32 code
resampler coefficient  s2.10        12-bit word
FFE tap c              s4.12        16-bit word, ``c_pre``, ``c_main``, ``c_post``
DFE tap d              s11.5        16-bit word, same scale as y
slicer threshold       s11.5        16-bit word
amplitude offset       s11.5        16-bit word, lower edge of the eye window
amplitude shift        u4.0         log2 of the amplitude bin height in 1/32 code
=====================  ===========  =====================================================

Edge finder
-----------

The samples of a record are x[0] to x[L-1], where L is the record length
(a multiple of 8, at most 24,576). Block b holds x[8b] to x[8b+7].

The hysteresis state s[i] is 1 above the band and 0 below it:

* ``hi[i] = x[i] >= thr + h`` and ``lo[i] = x[i] <= thr - h``, evaluated on
  10-bit signed values,
* ``s[0] = (x[0] >= thr)``,
* ``s[i] = hi[i] | (s[i-1] & ~lo[i])`` for i >= 1.

A crossing is found at sample i (1 <= i <= L-1) wherever s[i] differs from
s[i-1]. It is rising when s[i] = 1. With d = x[i] - x[i-1] (nonzero at every
crossing, and of the crossing's sign) the crossing lies between samples i-1 and
i at the fraction

* ``n = thr - x[i-1]`` for a rising and ``n = x[i-1] - thr`` for a falling
  crossing,
* ``f = 0`` if n < 0, otherwise ``f = min(255, (n * R[|d|]) >> 8)``,
* ``R[a] = min(65535, floor((65536 + floor(a/2)) / a))`` for a = 1 to 255,

and the crossing time is ``t = 256 * (i - 1) + f`` (u15.8). R is the reciprocal
table. A crossing belongs to the block of sample i. At most four crossings per
block are kept, those with the lowest i. Any further crossings in the block are
dropped and counted in the record's ``extra_crossings`` count.

Loop and UI assignment
----------------------

The loop recovers one edge instant τ(k) per unit interval k = 0, 1, 2, ...
The instant τ(0) is the first crossing of the record, and UI k spans
[τ(k), τ(k+1)). Every loop quantity below is an integer in the unit of its
format: τ and T in 2^-16 sample, ν in 2^-32 sample, t in 2^-8 sample.

Gains. At each record start the coefficients are formed from the shadow gains,
all as integers in units of 2^-17:

* ``ki17 = ki_mant >> ki_exp``,
* ``K1 = min(2^17 - 1, kp + ki17)``,
* ``A = K1 - ((K1 * K1) >> 17)``,
* ``A1 = K1`` and ``B = K1``,
* ``C = (ki_mant * (2^17 - K1)) >> 17`` and ``D = ki_mant``.

A, A1 and B scale the phase error into τ, and C and D into ν. C and D share
the exponent ``ki_exp``. Each coefficient is a non-negative 18-bit signed word.

State. At the record start ``τ = 256 * t0``, where t0 is the first crossing
of the record, and ν is the carried period correction (see Record start and
carry-over). A record with no crossing produces no UI.

Assignment. UIs are handled in pairs, pair j holding UIs a = 2j and b = 2j+1.
The crossings of a UI are assigned against a predicted grid

* ``P(k) = τb + (k - kb) * (T + ν̃b)``, with ``ν̃ = ν >>> 16``,
* ``H = T >> 1`` and the window bound ``W(k) = P(k) - H``,

whose base (τb, ν̃b, kb) is the loop state at the start of pair j - 8, that
is τ(2j-16), ν̃(2j-16) and kb = 2j - 16, for j >= 8, and the record start state
(τ(0), ν̃(0), kb = 0) for j < 8. The lag of eight pairs leaves the RTL time to
form the bounds ahead of the loop. Crossings are taken in time order. UI k
takes every crossing not yet taken whose time satisfies ``256 * t < W(k+1)``,
both bounds of pair j being formed from the base of pair j. The first crossing
that UI k takes is its crossing t(k). Any others are dropped and counted in
``extra_crossings``. UI 0 takes the first crossing of the record and has zero
error. Pair j is processed only if ``W(2j+2) <= 2^16 * (L - 1)``, and the first
pair that fails this ends the record's loop.

Update. The period correction reaches the phase two pairs late. For pair j
with state (τ, ν) at its start, the state ν_(j-2) at the start of pair j - 2
(the record start state for j < 2), presence flags pa and pb (UI a or b has a
crossing) and crossings ta and tb:

* ``λ = ν_(j-2) >>> 16``,
* ``ea = wrap_18((256 * ta - τ) >>> 6)`` if pa, else 0,
* ``eb = wrap_18((256 * tb - τ - T - λ) >>> 6)`` if pb, else 0,
* ``Pτ = (Ca * ea) >>> 11 + (B * eb) >>> 11``, where Ca = A if pa and pb,
  Ca = A1 if pa only,
* ``Pν = (Cν * ea) << 5 + (D * eb) << 5``, where Cν = C if pa and pb, and
  Cν = D if pa only; the term of an absent UI is 0,
* ``τ' = τ + 2T + 2λ + Pτ`` (32 bits, modulo 2^32),
* ``ν' = clamp(ν + (Pν >>> ki_exp), -Nlim, +Nlim)``, with
  ``Nlim = nu_limit << 16``.

Each product is shifted on its own before the sum, so the sum of two products
is formed from two shifted terms. The shifts ``<< 5`` and ``>>> ki_exp`` are
applied to the sum Pν, in that order. The edge instant of UI b is

* ``τ(b) = τ + T + λ + (K1 * ea) >>> 11`` if pa, else ``τ + T + λ``,

and ``τ(a) = τ``. The error recorded in timestamps is
``e(k) = wrap_18((256 * t(k) - τ(k)) >>> 6)``.

Per UI, the update is the loop

* ``τ(k+1) = τ(k) + T + λ(k) + (Kp + Ki) * e(k)``,
* ``ν(k+1) = ν(k) + Ki * e(k)``,
* ``λ(k) = ν(2 * floor(k / 2) - 4)``,

rewritten two UIs at a time so that the phase recursion is one multiplier
level and one adder tree. The fresh integral step Ki·e(k) enters the next phase
at once through K1, and the accumulated correction ν enters through λ four to
five UIs late. The lag gives the ν update a cycle of its own after registered
products, because a ν that entered the same pair's second error would put the
subtraction, a multiplier, the accumulation, the limit and the exponent shift
into one cycle of the recursion. The floating-point reference loop of the
loop comparison has the same lag. The wrap of the error is safe because an
assigned crossing lies within half a UI of the predicted grid, and ``|t - τ|``
stays below 128 samples for every supported UI.

Lock. A UI with a crossing whose error satisfies ``|e(k)| > T >> 8`` (a
quarter UI in 2^-10 sample) is a wide error. A record is locked when its number
of wide errors, times 16, is at most its number of UIs with a crossing, and ν
was not limited in the record, that is ``|ν + step|`` exceeded the limit in no
update (the clamp never acted), with step = ``Pν >>> ki_exp``.

Record start and carry-over. ν at a record start is the ν at the end of the
previous record of the channel if that record was processed, was locked and used
the same settings generation. Otherwise it is 0. An invalid record (see Capture)
is not processed and clears the carried ν.

Instants
--------

Each UI yields four instants u = τs(k) + o, with offsets fixed per record:

* three eye instants with phase bins ``q_j = (21 * j + m) mod 64`` for
  j = 0, 1, 2, where m is the record number modulo 64,
* one decision instant with phase bin ``q_d`` (the decision phase setting),
* ``o = (q * T) >> 6``, in 2^-16 sample.

UI k is emitted to the resampler when ``τ(k) >= 2^16`` and
``τ(k) + T <= 2^16 * (L - 3)``, and the stream ends at the first UI that is not
emitted after an emitted one, even if the loop steps a later τ back into the
range. Emitted UIs form a stream in order of k with no gap in k. Every
eye bin is hit by each eye instant once in 64 records, and the three eye
instants of a UI lie at least 21 bins apart, in three different quarters of
the UI.

The loop can step τ back, so a UI of the stream may start before UIs ahead of
it. The instants of a UI start from

* ``τs(k) = max(τ(k), 2^19 * max(0, (M(k) >> 19) - 128))``, where M(k) is the
  largest τ of the stream UIs before UI k (0 for the first),

so no UI starts before the block 128 blocks (1,024 samples) before the block of
the largest τ of the stream so far. The limit bounds the samples that the engine
must keep. The errors are wrapped to 128 samples and K1 < 1, so one update
moves τ back by less than 257 samples. The limit acts only where τ keeps falling
over several updates. The loops of the verification cases step τ back by at
most 2.3 UI. The τ CRC, the
record log and the timestamps carry τ(k) itself.

Resampler
---------

For instant u (u16.16) the resampler forms ``n = u >> 16`` and the phase
``μ = (u >> 10) & 63`` and computes

* ``y = sat_16((Σ_{i=0..3} h[μ][i] * x[n - 1 + i] + 16) >>> 5)``.

The coefficient table h (64 phases by 4 taps, s2.10) is generated, together
with its derivation, by ``model/tools/gen_coefficients.py`` and committed as
``rtl/engine/resampler_coefficients.svh`` and
``model/src/resampler_coefficients.inc``.

Feed-forward equalizer, DFE and slicer
--------------------------------------

On the emitted UI stream, with y_j(k) the value of lane j (eye lanes j = 0 to 2
and the decision lane d) of UI k, and y of a UI outside the stream taken as 0:

* ``z_j(k) = sat_16((c_pre * y_j(k+1) + c_main * y_j(k) + c_post * y_j(k-1)
  + 2048) >>> 12)``,
* ``w_j(k) = sat_16(z_j(k) - σ(k-1) * d1 - σ(k-2) * d2)``, where σ = +1 for a
  decision 1 and -1 for a decision 0, and decisions before the first UI of the
  stream are 0 (σ = -1),
* the decision of UI k is 1 when ``w_d(k) >= slicer_threshold``.

Neighbors are neighbors in the stream. The DFE takes the decisions of the two
previous UIs of the stream and is applied to all four lanes.

Eye binning
-----------

Each eye instant of an emitted UI with ``k >= settle_count`` adds one hit to
both eyes of the channel: to the raw eye at (q_j, bin(y_j(k))) and to the
equalized eye at (q_j, bin(w_j(k))), where

* ``bin(v) = min(127, max(0, (v - amplitude_offset) >>> amplitude_shift))``,

computed on 17-bit values. The decision lane is not binned.
