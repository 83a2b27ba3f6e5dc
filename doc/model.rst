Bit-exact model
===============

The model computes the engine arithmetic of the specification integer for
integer: edge finder, loop and UI assignment, instants, resampler, FFE, DFE,
slicer, eye binning, the eye memories with their sweep into the readout store,
timestamps, the record log entry with its two CRCs, settings generations and
the carried ν, the mask check and the coding of the failing-UI store. It also models the capture word alignment and time base. The
RTL must give the same integers. The model is C++17 with no floating point in
the bit-exact path, and it is built with ``g++ -O2 -std=c++17 -Wall -Wextra``.

=======================  ==============================================================
Path                     Contents
=======================  ==============================================================
``model/include``        ``sda_model.h`` (library interface), ``sda_regs.h`` (register
                         map, generated from the register table)
``model/src``            the library, and ``resampler_coefficients.inc`` (generated)
``model/dpi``            the DPI-C layer for the top-level testbench
``model/tools``          driver, signal generator, case and coefficient generators,
                         loop and eye comparisons
``model/tests``          unit tests and the test runner
``tests/cases``          committed short cases and their expected driver results
=======================  ==============================================================

Building
--------

Every target builds under ``build/model`` (``O=`` selects another folder).

=================================  ==============================================================
Target                             Result
=================================  ==============================================================
``make -C model lib``              ``libsda_model.a``, the library with the DPI-C layer
``make -C model driver``           ``sda_run``
``make -C model test``             unit tests, generator tests and the committed cases, each run a
                                   second time with its expected values corrupted, where it must
                                   fail; ends with ``N passed, N failed``
``make -C model loop-compare``     ``loop_compare``, the jitter-transfer comparison
``make -C model loop-run``         the full loop and eye comparison, outside CI (about 2 minutes)
``make -C model planted``          errors planted in a copy of the model, each of which named unit
                                   tests must catch, outside CI (about 2 minutes)
=================================  ==============================================================

The tests need Python 3 with NumPy. A full 24,576-sample record of one channel
at 250 Mb/s takes about 2 ms in the driver.

Case files
----------

A case file is text. Tokens are separated by white space, and ``#`` starts a
comment that runs to the end of the line. Numbers are decimal, or hexadecimal
with ``0x``. Each command names its channel, ``a`` or ``b``.

============================  ===================================================================
Command                       Meaning
============================  ===================================================================
``write CH OFFSET VALUE``     write a channel register (offset as in the register map) into the
                              staging set (COMMIT, 0x140, with bit 0 set commits it)
``commit CH``                 the same as ``write CH 0x140 1``
``commit_take CH``            a COMMIT decoded in the take cycle of the channel's next record
``idle CH CHUNKS``            engine time without records, long enough for CHUNKS sweep chunks
``record CH NUMBER LENGTH``   a record of LENGTH samples (a multiple of 8, at most 24,576),
                              followed by its LENGTH samples as two's complement codes
``invalid CH NUMBER``         a record handed back invalid or aborted
============================  ===================================================================

Records are processed in file order. The record number sets the eye rotation
(m is the record number modulo 64).

The driver runs each channel's records with an idealized timing. A commit
makes a pending generation, and a commit while one is pending replaces its
settings and keeps its number. The pending generation takes effect at the first
record after its closing sweep, or one record later when ``commit_take`` puts a
COMMIT in that record's take cycle, and the record in between is not binned
(``take_rule``, as in the Eyes section of the specification). A fixed number of sweep chunks runs between two
records (``--chunks-per-gap``, 3 by default, from 384 idle cycles at 128
cycles a chunk). The host frees a full store a set number of records after it
fills (``--release-delay``, 0 by default). The closing sweep, the binned and
unbinned records and the chunk exposures then follow the Eyes section of the
specification. At the end of the file a final sweep is run with the host ready.
Because a commit before the first record still needs its closing sweep, cases
follow the first commit with ``idle CH 32``.

Driver output
-------------

``sda_run [options] CASE`` writes one line per item.

==================================================================  ========================================================
Line                                                                Contents
==================================================================  ========================================================
``record CH N generation G binned B length L uis U crossings C``    one per processed record
``log W0 ... W15``                                                  the record log entry, 16 words in hexadecimal
``ui K TAU D``                                                      each emitted UI in order: k, τ(k) in hexadecimal (u16.16),
                                                                    decision
``crossing K T R E``                                                each processed UI with a crossing: k, t (u15.8 as an
                                                                    integer), 1 for rising, e(k) (s8.10 as an integer)
``invalid CH N``                                                    an invalid record
``sweep CH S after N``                                              sweep S of the channel, completed after record N
``chunk C FIRST LAST COUNT STATUS``                                 the 32 chunk headers of the sweep (STATUS is word 3)
``bin EYE Q A VALUE``                                               every non-zero store entry of the sweep
==================================================================  ========================================================

Options ``--no-ui``, ``--no-crossings`` and ``--no-eyes`` leave out the
corresponding lines, ``-o FILE`` writes to a file, and ``--time`` prints the
processing time to standard error.

Signal generator
----------------

``model/tools/gen_signal.py`` makes the samples of NRZ data: PRBS7
(x^7 + x^6 + 1), PRBS15 (x^15 + x^14 + 1) or 1010, at 10 to 250 Mb/s, with a
bit-rate offset in ppm, sinusoidal jitter (peak UI and frequency), a UI-spaced
channel (``--taps``), a channel pole and an ADC pole (400 MHz by default),
Gaussian noise and 8-bit quantization. Each record's noise depends only on the
seed, the channel and the record number, so a case can be made again exactly.
Record r starts at time-base value ``r × interval``.

``--case FILE`` writes a case file. It writes UI_PERIOD for the nominal bit
rate and EDGE (threshold at the signal offset, hysteresis 4), any ``--kp``,
``--ki`` and ``--write OFFSET=VALUE`` registers, and the commit, for each
channel.

``--stream FILE`` writes the raw offset-binary codes that one ADC sends, for
``$readmemh``: ``--lead`` samples of signal, the alignment ramp 0x00 to 0xFF
(time base 0 to 255), then the signal from time 256 to the end of the last
record. The second comment line gives the entry of time base 0.

A testbench can call the generator at run time. For example
``gen_signal.py --rate 25e6 --records 4 --length 2048 --channels a --case
build/tb/low_rate.case`` gives four short 25 Mb/s records.

``model/tools/make_cases.py`` writes the committed cases in ``tests/cases``
and their expected results (``--check`` compares instead). These are short
records for comparisons against the RTL.

DPI-C layer
-----------

``model/dpi/sda_dpi.h`` declares the functions with C linkage and plain C
types. A handle is a ``chandle`` on the SystemVerilog side, and the library is
linked into the simulation as ``libsda_model.a`` with ``-lstdc++``.

Each handle is one channel. ``sda_model_write`` takes channel register
offsets. Writes to UI_PERIOD through TS_SELECT, MASK_CTRL and the MASK region
go to the staging set, and a write to COMMIT with bit 0 set makes the staging
set generation g + 1, where g is the generation of the previous commit (0 at
reset). ``sda_model_commit(m, 1)`` is the COMMIT that the design decodes while
it holds a pending generation: the staging set replaces the settings of that
generation, which keeps its number, as the engine does. The caller knows when a
generation is pending (for example with the takes held), and the model stops
with a message when the generation to replace has already been given to a
record. ``sda_model_commit(m, 0)`` equals the write of COMMIT.
``sda_model_take_rule(running, done, commit)`` returns the outcome of a take
from the state that the testbench sees there: bit 0 binned, bit 1 the pending
generation takes effect. Its inputs are a closing sweep running, a completed
closing sweep with its generation pending, and a COMMIT decoded in the take
cycle.

``sda_model_end_record`` processes the pushed samples with the settings of
the given generation, and that generation must have been committed. It
applies the carry rule for ν itself. ``sda_model_bin_range`` returns the
readout value of one bin over the binned records in a range: the sum of the
even and odd UIs' hits, or 0x7FFFF when either sum reaches 2^18 - 1, as the
sweep stores it.

The model knows the start time of a record only for the failing-UI store and
never the capture flags. Log words 1 and 2 (bits 15:0) and flags 1 to 5, 9 and
10 of word 3 are 0 in the model and must be masked in a comparison. Every other log word is
modelled. An index out of range, an unknown generation or a sample outside
-128 to 127 stops the simulation with a message, so that a wrong call never
gives a value that could match.

Mask model
----------

A binned record is checked when MASK_CTRL bit 0 is set in its settings
generation. Every emitted UI with ``k >= settle_count`` is checked on the
equalized values of its four lanes, the eye lanes at q_j and the decision lane
at q_d, by the unclipped bin β and the region order of the specification. The
hits of a record go into one set per distinct time bin, so the decision lane
adds to the set of an equal eye bin. For each checked record the channel keeps
its number, generation and start time, the hit sets, the UIs checked, the
number of failing UIs and the first 512 failing UIs with k, τ(k) and the four
region codes. A store takes at most 509 UIs of one record, so this limit never
shortens a stream that the design can hold.

The model keeps every processed record as a take, in order, with its number,
generation and binned flag. ``sda_model_mask_exposure`` applies the rules of
the Exposures section to a run of takes that the caller names by its first take
and its length, which the testbench knows from the logs and the header's
checked and unchecked counts. A take is checked when it is binned, its mask is
on, its generation is the exposure's and no restart has been found before it in
the exposure. A take finds a restart when the exposure has a checked record and
its number is not above the last checked one (unsigned). The take after the
run closed the exposure, and a restart found there sets the restart bit as
well. The range queries then see only the checked records of that exposure,
so a record number that a capture reset has used twice selects the right
record. Without a selection they see every checked record of the channel.
This leaves out a record of another generation as the design does when it
counts such a record as unchecked. ``MaskStore`` adds
one failing UI at a time with its markers and refuses every UI after the first
that does not fit. An exposure stores into a bank of its own, which is empty
when it opens, so the selection also gives the failing UIs of its checked
records that fit into 512 entries and the entries they take, whatever the
exposure before it holds. The queue in front of the store is not modelled, so
the number of stored UIs must come from the design's header (word 13) when a
burst can end the prefix.

=================================================================  ==============================================
Function                                                           Result
=================================================================  ==============================================
``sda_model_record_start(m, time_lo, time_hi)``                    start time (bits 31:0 and 47:32) of the record
                                                                   whose ``sda_model_end_record`` comes next
``sda_model_mask_count(m, q, region, first, last, generation)``    hits of bin q and region (0 upper, 1 lower,
                                                                   2 inner), saturated at 0xFFFFFFFF
``sda_model_mask_total(m, which, word, first, last, generation)``  UIs checked (0), samples checked (1), failing
                                                                   UIs (2), saturated at 2^48 - 1, and records
                                                                   checked (3), saturated at 0xFFFFFFFF, word 0
                                                                   giving bits 31:0 and word 1 bits 47:32
``sda_model_mask_entries(m, first, last, generation, uis)``        builds the entry stream of the first ``uis``
                                                                   failing UIs and returns its length
``sda_model_mask_entry(m, i, word)``                               entry i of that stream, bits 31:0 (word 0) or
                                                                   35:32 (word 1)
``sda_model_mask_capacity_uis(m, first, last, generation, n)``     the failing UIs that fit into n entries
                                                                   (0 to 512) by the capacity rule alone
``sda_model_mask_takes(m)``                                        processed records given to the model
``sda_model_mask_exposure(m, first_take, takes, generation)``      selects the exposure of that run of takes and
                                                                   returns its checked records
``sda_model_mask_exposure_word(m, word)``                          header words 0 to 3 of the selection, 4 the
                                                                   restart bit (header bit 20), 5 whether the
                                                                   closing take has been given, 6 and 7 the
                                                                   failing UIs and entries that its own store
                                                                   bank takes by the capacity rule
=================================================================  ==============================================

Record numbers are compared unsigned, so a range may cross 2^31. The bits of a
marker that the specification leaves unused are 0. A skipped record drops a
start time given before it. The simulation stops with a message on an unknown
generation, a bin, region or capacity out of range, a request for more failing
UIs than the range holds, and a stored UI of a record without a start time.

The unit tests of the mask were each seen to fail on errors planted in a copy
of the model. ``make -C model planted`` at commit 0b1489a caught all 15,
with the take rule, the replacing COMMIT and the restart at commit 601de34 all
23, and with a store bank for each exposure at commit 3cf4b87 all 24. The
runner fails a plant whose text is not found, that does not build or that a
named test does not catch, and it was seen to fail on a plant that changes only
a comment and on one whose text is absent.

=================================================  ===================================================
Planted error                                      Failing tests
=================================================  ===================================================
inner region tested before the lower one           ``mask_regions``
upper hit on U itself (``>=``)                     ``mask_regions``, ``mask_unclipped_bins``,
                                                   ``mask_check_record``
bin clipped to 0 to 127                            ``mask_unclipped_bins``, ``mask_check_record``
UI at ``k = settle_count`` not checked             ``mask_check_record``, ``mask_dpi_layer``
decision lane in a set of its own                  ``mask_decision_bin_shared``
decision lane at the bin of j = 0                  ``mask_check_record``, ``mask_decision_bin_shared``
no group marker for a new record whose group       ``mask_markers``
equals that of the UI before
region codes one bit low in the UI entry           ``mask_markers``
capacity one entry short                           ``mask_capacity_rule``
store goes on after a UI that did not fit          ``mask_capacity_rule``
mask enable ignored                                ``mask_disabled``
A and B fields exchanged                           ``mask_settings``
staging mask written into the latest generation    ``mask_settings``
start time bits 47:32 one bit low                  ``mask_dpi_layer``
record numbers compared signed                     ``mask_dpi_layer``, ``mask_disabled``
record of a COMMIT in the take cycle binned        ``take_rule``, ``acquisition_commit_take``
switch also in the take cycle of a COMMIT          ``take_rule``, ``acquisition_commit_take``
COMMIT while pending numbers a new generation      ``commit_replaces_pending``,
                                                   ``acquisition_commit_take``
restart missed on a number equal to the last       ``mask_restart_exposure``
checked
restart compared signed                            ``mask_restart_exposure``
records after the restart still checked            ``mask_restart_exposure``, ``mask_restart_dpi``
restart at the closing take ignored                ``mask_restart_exposure``, ``mask_restart_dpi``
range queries not limited to the selected          ``mask_restart_exposure``, ``mask_restart_dpi``
exposure
one store bank for every exposure, still full at   ``mask_store_banks``
the next open
=================================================  ===================================================

The set of its own is caught by the number of sets only. The count query adds
every set of a bin, so such a model would still give the right counts. No unit
test reaches the saturation of a hit count or of a 48-bit total.

Loop and eye comparisons
------------------------

``loop_compare`` runs the bit-exact pair update against the per-UI loop in
double precision, with ν reaching the phase two pairs late in both, on long
sequences of crossings with sinusoidal jitter, at three loop settings, the
reset value and two bit rates. It checks the transfer, the -3 dB bandwidth
and the peaking, and it checks the float loop against the analytic transfer
of the lagged loop. ``loop_compare --gains B P`` prints KP and KI for a
bandwidth B (fraction of the bit rate) and a peaking P in dB, solved on the
lagged loop, and exits non-zero when the solution does not converge.

``model/tools/eye_compare.py`` builds the eyes of 64 full records (every m)
with the model from samples and with a floating-point reference. The
reference is the same algorithm without quantization: the edge finder on real
samples, the per-UI loop with the same lag in double precision, the resampler's least-squares
design at a fine phase step with real taps, the FFE and DFE on real values.
It compares eye height and width, the opening of every time bin, decisions
and the jitter transfer at the jitter frequency, and it checks a two-tap DFE
channel over all 64 rotations. Both comparisons exit non-zero on a miss.
