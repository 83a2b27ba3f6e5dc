Planted fault on a simulation check
===================================

Row F08 of the planted-fault table was drawn at ``rtl/engine/mask_check.sv`` line 157,
the condition of a ``$error`` in the ``ifndef SYNTHESIS`` block that compares each tau
entry with the simulation-only ``owners`` table. Its fault (``m1_index[s][1]`` for
``m1_index[s][0]``) changes no logic of the mask check, and synthesis drops the line.
``tb-mask`` failed on it only because the check itself fired on correct RTL, since the
pool of the draw left out nothing but comments.

The pool now leaves out every branch that synthesis does not take, assertions, and
``if`` statements whose only action is a severity task (Build flow, section Planted
faults). That removes 207 lines in 12 files of ``flow/rtl_files.f``. ``mask_check`` was
elaborated with ``read_slang`` with and without the fault and written as RTLIL after
``proc`` and after ``synth_ecp5``. Without their ``src`` attributes both pairs are equal
(sha256 ``d9ca9ec7`` and ``28314d69``), so F08 stays listed as equivalent and is no
longer run. F11 was drawn in its place from the mask unit, as F08 had been::

    $ scripts/faults.py draw --rtl 1 --pool rtl/engine/mask_
    faults: F11 rtl/engine/mask_counts.sv:72 constant_by_one
        - walking <= 1'b0;
        + walking <= 1'b1;

``make faults`` was run at 9608aed under ``taskset -c 0-3`` with other jobs on the
machine, after ``make synth`` and ``make tb-mask`` in the tree had filled the netlist
and the compiler cache. It ended with::

    faults: F09 caught by tb-mask (2) at rtl/engine/mask_store.sv:201 (155 s)
    faults: F10 caught by tb-mask (2) at rtl/engine/mask_store.sv:206 (259 s)
    faults: F11 caught by tb-mask (2) at rtl/engine/mask_counts.sv:72 (122 s)
    8 passed, 0 failed

==============  =====================================  =====================================
                694a50a (CI)                           9608aed (``make faults``, 4 cores)
==============  =====================================  =====================================
active rows     F01, F02, F04, F05, F07, F08 to F10    F01, F02, F04, F05, F07, F09 to F11
mask unit rows  F08, F09 and F10 caught by tb-mask     F09, F10 and F11 caught by tb-mask
result          8 passed, 0 failed                     8 passed, 0 failed in 556 s
==============  =====================================  =====================================

F11 holds ``walking`` set through a reset, so a write-back walk starts while the counts
are cleared. Each of the three mask tests stops at 43,849 ns on the assertion of
``mask_counts`` (write-back during a clear). Run again on the copy of F11 with
``+verilator+error+limit+1000000``, so that the assertion does not stop the simulation,
the three tests pass against the model with 18 assertion failures each. F11 is
therefore caught by the unit's own check of the walk and not by the comparison with
the model. Whether it changes anything at the ports was not worked out.

Not run: ``make ci``. F08 was not run again.
