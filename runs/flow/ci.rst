CI run from a clean clone
=========================

``.ci/run`` was run in a fresh clone of commit edb1266 with ``env -i PATH=... HOME=``,
so with an empty home and no standard input, on this machine while other jobs were
running (load above 15 on 15 cores). It ended with::

    == total 1176 s
    138 passed, 2 failed

=================  ======  ========  ==========================================
Stage              Result  Time (s)  Figures
=================  ======  ========  ==========================================
regmap-check       passed  0
pinplan-check      passed  1
lint               passed  16        Verilator -Wall, slang and Icarus elaboration
model-test         passed  24        74 passed, 0 failed
tb                 FAILED  196       25 passed, 1 failed (``slip``)
synth              passed  525       started with the first stage
pack               passed  29        70 ports, 10 clock constraints applied
flow-selftest      passed  27        26 passed, 0 failed
faults             passed  595       5 passed, 0 failed
=================  ======  ========  ==========================================

The failing test is ``slip`` of the top-level testbench ("one-sample SYNC slip between
the ADCs not flagged"), a fault of the design that the testbench reports, not of the
flow.

Two choices keep the run near 20 minutes. Synthesis needs nothing from the stages
before it, so it starts with the first stage, and the stage times above add up to
1,413 s against the 1,176 s that the run took. The planted-fault runner checks the
baseline targets and the fault copies four at a time. Its slowest part is the baseline
of the engine-back unit testbench (437 s beside the others), which every RTL fault of the
engine back needs. An earlier run of the same kind took 1,055 s, with fewer testbench
cases and a lighter load.

Unchecked here: place and route, the bitstream and the report checks on the whole
design, which belong to ``make release`` and have not yet produced a routed design.

Run at commit ec9dde7
---------------------

The same command on a fresh clone of commit ec9dde7, on another machine of the same
kind with place-and-route runs of the session beside it, ended with::

    == total 427 s
    142 passed, 0 failed

=================  ======  ========  ==========================================
Stage              Result  Time (s)  Figures
=================  ======  ========  ==========================================
regmap-check       passed  1
pinplan-check      passed  0
lint               passed  8         Verilator -Wall, slang and Icarus elaboration
model-test         passed  11        74 passed, 0 failed
tb                 passed  120       28 passed, 0 failed, known miss ``slip``
synth              passed  229       wide LUTs, started with the first stage
pack               passed  13
flow-selftest      passed  18        26 passed, 0 failed
faults             passed  167       5 passed, 0 failed
=================  ======  ========  ==========================================

The top-level testbench counts ``slip`` as a known miss (``tests/tb/known_misses.txt``),
so the stage passes while the test still fails. Two commits earlier the faults stage had
failed on the same kind of run, because the capture bench compiled the new
``registered_product`` module from ``rtl/lib`` without its multiplier model and its
baseline failed, which left fault F02 undecided. The module now sits in ``rtl/engine``.
Place and route stay outside CI (``runs/pnr_full``).

Testbench build and planted faults, commits 012a10a to 84e9285
--------------------------------------------------------------

With the mask unit, the Verilator build of the top-level testbench took about 25
minutes, and the planted faults built it four more times. Verilator wrote one C++
file of 15 MB, nearly all of it a single coroutine::

    15391410  Vtb___024root__0.cpp
    196317 lines  VlCoroutine Vtb___024root___eval_initial__TOP__Vtiming__5__1

That coroutine is the initial block whose case statement called every test. Verilator
inlines each task at its call, so all tests landed in one function, and a coroutine
cannot be split by ``--output-split-cfuncs``. Marking the tests ``no_inline_task`` is
refused (``IMPURE``), because they use variables of the top level. With one initial
block per test (150c07d) the largest file is 2.3 MB, the flash tests' coroutine of
23,484 lines. The build now stops after verilation when a C++ file exceeds 5 MB
(3e99661), compiles through ccache where it is installed (e58fea3), and the planted
faults share that cache, run beside their baseline checks and check eight copies at a
time (39d8bc9). The test runner starts the longest wall limits first (f4f49f3), and
``flow-selftest`` starts with synthesis (84e9285).

The testbench alone, built into an empty folder beside other jobs:

==========================================  ========  =========  ==============  ==========
Build                                       Commit    Wall (s)   CPU, user (s)   Load
==========================================  ========  =========  ==============  ==========
one case statement, 8 jobs                  012a10a   1,494      1,639           6 to 17
one initial block per test, 7 jobs          3e99661   129        466             7 to 19
through ccache, empty cache, 7 jobs         f4f49f3   122        495             18 to 19
same sources in another folder              f4f49f3   26         25              18 to 19
F09 planted, 24 of 25 compiles cached       f4f49f3   46         45              18 to 19
==========================================  ========  =========  ==============  ==========

Every row includes the model library (10 s on its own). The ccache rows were made with
``OBJCACHE=ccache`` on copies of the tree, as the Makefile of e58fea3 does.

``.ci/run`` was then run twice on fresh clones, with ``env -i PATH=... HOME= TMPDIR=/tmp``
and ``taskset -c 0-7``, so on 8 of the 15 cores with other jobs on the machine:

=================  ========  ==============  ==============  ===========================
Stage              Result    e58fea3 (s)     84e9285 (s)     Figures at 84e9285
=================  ========  ==============  ==============  ===========================
regmap-check       passed    0               0
pinplan-check      passed    0               1
lint               passed    16              17
model-test         passed    25              24              92 passed, 0 failed
tb                 passed    536             591             68 passed, known miss slip,
                                                             build 133 s
synth              passed    707             744             started with the first stage
pack               passed    45              33
flow-selftest      passed    54              777             started with the first stage
faults             passed    687             429             8 passed, 0 failed
total                        1,493           1,206           231 passed, 0 failed
=================  ========  ==============  ==============  ===========================

The load was 7 to 29 in the first run and 9 to 17 in the second. An early stage's time
counts from the start of the run, which is why ``flow-selftest`` shows 777 s. At
84e9285 the run ended with::

    faults: baseline unit-engine-back: passes (392 s)
    faults: F02 caught by unit-capture (2) at rtl/capture/capture.sv:300 (417 s)
    faults: F09 caught by tb-mask (2) at rtl/engine/mask_store.sv:162 (186 s)
    == faults passed in 429 s
    == total 1206 s
    231 passed, 0 failed

In the first run the rows had waited for the engine-back baseline (335 s, most of it the
Icarus smoke run of that bench), so the stage took the baseline plus the capture row.
The testbench builds of the fault copies took 45 s (unchanged copy) and 78 to 94 s (mask
faults, eight checks at a time on eight cores), against about 25 minutes each before.
Synthesis is now on the longest path, followed by ``pack`` and ``faults``, and ``tb``
ended about 110 s before it.

Not run: CI on an idle machine with all 15 cores, so the twenty-minute figure there is
not measured; a CI run at 012a10a (its 5,859 s were measured at c0c1a39 on a loaded
machine); the testbench C++ at ``-O1``, because the ``tb`` stage is no longer on the
longest path; the ``coverage``, ``full`` and ``gate`` builds, of which only the
coverage variant was verilated at 84e9285 (largest C++ file 2.1 MB, under the limit).
