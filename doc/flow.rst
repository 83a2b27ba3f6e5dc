Build flow
==========

The image is built from the RTL in ``flow/rtl_files.f`` with yosys (``read_slang`` and
``synth_ecp5``), nextpnr-ecp5 0.11 for the LFE5U-85F, speed grade 8, CABGA554, and
ecppack. Every step is a make target of the top-level Makefile, which calls the scripts
in ``flow/`` and the checks in ``scripts/``. Products go to ``build/<stage>/`` and are
never committed.

A stage runs again only when the content of its inputs or its command line has changed.
``scripts/stage.py`` hashes the inputs (a ``.f`` file list together with every file it
names and the ``.svh`` and ``.vh`` files of each ``+incdir+`` folder) and keeps the hash in
a ``stamp`` file beside the products, so a fresh checkout or a touched file alone does not
rebuild anything. ``scripts/stage_selftest.py``, run by ``make flow-selftest``, changes a
listed source, an include file and the list in turn and fails unless each redoes the
stage. Before the include files were hashed, a change to ``resampler_coefficients.svh``
alone left synthesis in a kept build folder up to date, and the self-test run against that
version of ``stage.py`` failed on its include case (5 passed, 1 failed).

Sources
-------

``flow/rtl_files.f`` lists the synthesizable RTL in compilation order, packages first.
``flow/sim_files.f`` lists the behavioural models under ``rtl/sim/`` that only simulation
uses. Both lists are read by yosys (``read_slang -f``), Verilator (``-f``) and Icarus
(``-c``), with paths relative to the top of the tree. Lint fails when a committed ``.sv``
file under ``rtl/`` is in neither list. The ECP5 primitives are read from the yosys cell
library (``cells_bb.v``) as a library file, so their parameters are known to slang.

``synth_ecp5`` maps products to MULT18X18D but never moves fabric registers into the
block's own input, pipeline and output registers. Products that need them are therefore
written with ``rtl/engine/registered_product.sv``, which instantiates the block with all
three registers, and simulation uses the model in ``rtl/sim/MULT18X18D.sv``.

Make targets
------------

======================  ==============================================================
Target                  Action
======================  ==============================================================
``ci``                  the CI stages below, each timed, ending in ``N passed, N failed``
``regmap-check``        register map sources are up to date with their generator
``pinplan-check``       ``constraints/pins.lpf`` and the pin plan match the Trellis database
``lint``                Verilator ``--lint-only -Wall``, slang elaboration and Icarus
                        elaboration of ``sda_top``
``model-test``          ``make -C model test``
``tb``                  the top-level testbench, ``tests/tb/run.py`` (``TB_COMMAND``)
``synth``               synthesis of ``sda_top`` to ``build/synth/sda_top.json``
``area``                hierarchical synthesis of ``sda_top`` and its per-unit logic
                        table, in ``build/area/units.rst`` (outside CI)
``pack``                nextpnr packing for the device, then the pin, constraint,
                        utilization, I/O cell and region checks
``regions``             the region check alone, which ``pnr`` and ``release`` also run
                        before placement
``pnr``                 place and route of ``SEED`` (default the committed seed), then
                        the report checks
``bit``                 ``pnr`` and the bitstream of the committed seed
``release``             the committed seed and seeds 15, 16 and 17 side by side, every
                        check, the bitstream of the committed seed
``golden``              the bitstream of release 1.0 from a worktree of commit 24317f5
                        and that commit's own ``make bit``, in ``build/golden/``
``flash-image``         ``bit`` and ``golden``, the update bitstream packed for its
                        slot, the 16 MB flash image and its check, in ``build/flash/``
``ooc``                 out-of-context place and route of ``UNIT`` at ``FREQ`` MHz, seed
                        ``SEED`` (default the committed seed), in
                        ``build/ooc/<unit>/seed<n>/``
``pin-probe``           the pin plan and the report checks on a stand-in top level
``flow-selftest``       every report check shown failing on spoiled reports
``faults``              the planted faults of ``tests/faults/faults.csv``
``model``               ``make -C formal model`` (Murphi, outside CI)
``unit-<unit>``         the unit testbench of capture, engine-front, engine-back, host or
                        transport, as their owners run it, and ``unit-loop-equivalence``,
                        the loop tracker against that of release 1.0
======================  ==============================================================

Settings
--------

=================  ================================================================
Stage              Settings
=================  ================================================================
synthesis          ``setparam -unset DEL_VALUE`` on DELAYG cells whose DEL_VALUE is 0,
                   ``synth_ecp5 -top sda_top`` with ``SYNTH_OPTIONS`` (empty, so wide LUTs)
per-unit logic     ``read_slang --keep-hierarchy``, ``synth_ecp5 -top sda_top -noflatten``
                   with ``SYNTH_OPTIONS``
packing            ``--85k --package CABGA554 --speed 8 --pack-only``, ``--write`` of the
                   packed design for the I/O cell check
place and route    ``--placer static --router router2 --tmg-ripup --seed N``, ``--report``, ``--sdf``,
                   ``--textcfg``, ``flow/floorplan.py`` before placement,
                   ``flow/export_placement.py`` after placement (drawn as ``placement.png``
                   by ``scripts/placement_png.py``) and ``flow/export_nets.py`` after routing
out of context     ``--out-of-context --freq FREQ --placer static --seed SEED``, ``--report``, ``--sdf``
bitstream          ``ecppack --compress``
update slot        ``ecppack --compress --spimode fast-read --freq 38.8`` of the committed
                   seed's configuration
=================  ================================================================

The whole design is synthesized with wide LUTs (PFUMX and L6MUX21), because five- and
six-input functions then stay inside a slice. With ``-nowidelut`` the same design at
commit 29dfd10 did not route on any of four seeds, and with wide LUTs it routed on
seed 1 (see the full-size run record). The whole design is routed with router2, because
router1 does not finish at its density. Its timing-driven rip-up (``--tmg-ripup``) is on,
because in run 23 the failing paths of every clock took detours of 3 to 7 ns between
tiles one to nine columns apart, where the router had settled congestion without regard
to the paths' slack. The rip-up gave the first seed that met every clock (run 24), but on
a seed with many nets failing timing it tears up routes faster than the congestion
clears, and such a seed is stopped at the time limit (two of four seeds in runs 24 and
25).

read_slang gives every DELAYG instance all the parameters of the library's
declaration, so DEL_VALUE arrives as 0 where the RTL sets only DEL_MODE, and nextpnr
takes a DEL_VALUE in place of the taps of DEL_MODE. Synthesis therefore removes a
DEL_VALUE of 0 from DELAYG cells, which leaves the taps to DEL_MODE as in the vendor
library. Without that step the stand-in top level, with the delays of commit adff7a8,
packed every input delay at 0 taps. The I/O cell check fails on such a pack.

The out-of-context runs keep the default router, so that their figures compare with the
run records of the units. Because an out-of-context run has no I/O pads, which IDDRX2F
and DELAYG need, it turns the DELAYG, IDDRX2F, ECLKSYNCB and CLKDIVF cells into ports
before synthesis, so a capture or channel run times its capture clock from the divider
output port and leaves the input gearing to the whole design.

``FLOORPLAN=1``, the default, adds ``flow/floorplan.py`` before placement. It sorts
every packed cell with ``flow/partition.py`` into channel A, capture A, channel B,
capture B, the trigger handshakes or the rest, and holds each group in the region of the
floorplan in the specification (section Floorplan). With the floorplan, ``make pnr`` and
``make release`` run the region check (section Regions) before any seed is placed. ``FLOORPLAN_BAND`` (default 8) is
the number of columns by which each half reaches over the middle of the device.
``flow/export_placement.py`` writes every placed cell's tile and group after placement,
and ``scripts/placement_png.py`` draws them as ``placement.png`` in the colours of the
groups. ``FLOORPLAN=`` places the design without regions. No
run uses ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. A place-and-route run
that misses timing exits non-zero but still writes its reports, which the checks then
judge. The committed seed is 9, the default of every make target. It was taken
from the results of run 44 on the netlist of 322afae (seeds 1 to 10, and 15, 16
and 17), of which seed 9 alone met every clock. The three other seeds of a
release, 15, 16 and 17, were fixed before any of them was run, so they are not
chosen from results. A release
needs the committed seed and at least one of the three others to meet every
clock, and all four are reported.

``make release`` routes the four seeds side by side and then runs the report checks once
on all of them, the committed seed first. The timing check reads the report and log of
every seed and closes with one row per seed, so a seed that did not finish is a failed
row and never a missing one. Its cause is taken from ``nextpnr.rc`` (124 when the run
was stopped at its time limit) and the stage it stopped in from ``stage``, both written
by ``flow/pnr.sh``. The crossing check reads every seed as well, while the utilization
check and the hard-path table read the committed seed only. ``make checks`` runs the
same checks on ``SEED`` alone.

Every seed runs under ``timeout`` with the limit ``PNR_TIME_LIMIT`` (default ``50m``, in
the units of ``timeout``). Synthesis takes about 4 minutes and the checks of four seeds
a few more, so a release with the default limit ends within an hour. Seeds that
finished took 25 to 34 minutes each in runs 23 to 25, four side by side with other
work on a 15-core machine. A seed still
running at the limit is stopped, and it is reported as failed, never left out. Each seed
writes these files into its folder ``build/pnr/seed<n>/``:

===================  ============================================================================
File                 Contents
===================  ============================================================================
``nextpnr.log``      the nextpnr log
``nextpnr.rc``       nextpnr's exit status as one decimal number: 0 met every constraint, 1 an
                     error such as failed timing, 124 stopped at the time limit, 137 killed one
                     minute after the limit because it had not stopped
``stage``            one word, the last stage that the log reached: ``packing`` (from the start),
                     ``placement`` (``Running Static placer``, the global placement and both
                     legalisations), ``refinement`` (``Running simulated annealing placer for
                     refinement``), ``routing`` (``Routing globals``), ``finished`` (``Program
                     finished normally``); ``none`` when there is no log
``report.json``,     the report, bitstream configuration and delays, present only when nextpnr
``sda_top.config``,  finished
``sda_top.sdf``
``placement.csv``,   every placed cell's tile and group, and its picture, present once placement
``placement.png``    has ended
``nets.json``        the routed nets for the crossing check, present only after routing
===================  ============================================================================

A stage is named by the first line of it in the log, so a seed stopped during the
refinement reads ``refinement`` although its placement is already legal.

Constraints
-----------

``constraints/pins.lpf`` is generated by ``scripts/pinplan.py`` together with the pin
plan of the interface description. ``constraints/clocks.lpf`` holds one FREQUENCY per
clock of the Clocks section of the specification. Each FREQUENCY line sits below a comment
that is exactly the name of its clock in that section, and the timing and crossing checks
read these labels, so no other comments may appear in that file.

The clock inputs are constrained as ports. The PLL and CLKDIVF outputs are constrained as
nets and must exist under these names in ``sda_top``:

=================  =============================  =========
Clock              Constraint                     Frequency
=================  =============================  =========
``clk_ref``        port ``clk_ref``               25 MHz
``eclk_a/b``       ports ``adc_a_dclk``,          250 MHz
                   ``adc_b_dclk``
``cap_a/b``        nets ``cap_a_clk``,            125 MHz
                   ``cap_b_clk``
``clk_engine``     net ``clk_engine``             90 MHz
``clk_eth_tx``     net ``clk_eth_tx``             125 MHz
``clk_eth_tx90``   net ``clk_eth_tx90``           125 MHz
``clk_eth_rx``     port ``rgmii_rxc``             125 MHz
``clk_control``    net ``clk_control``            50 MHz
=================  =============================  =========

nextpnr ignores a FREQUENCY on a net that does not exist with only a warning, and gives an
unconstrained clock 12 MHz, so the checks below require every constraint to be applied.
``set_false_path`` has no effect in nextpnr, so crossings are not excluded from timing.
They are found and judged by ``scripts/check_crossings.py`` instead.

Checks
------

Each check prints its figures, ends with PASS or FAIL and exits non-zero on FAIL. A
missing file, a missing report section, a line it cannot parse and a crash are failures.

===========================  =====================  ====================================================
Check                        Input                  Fails on
===========================  =====================  ====================================================
``check_pins.py``            netlist, pins.lpf,     a port without LOCATE or IO_TYPE, an LPF entry for a
                             Trellis database       missing port, two ports on a pin, an IO_TYPE nextpnr
                                                    does not know, a standard other than the interface's,
                                                    a voltage other than the bank's VCCIO, mixed VCCIO in
                                                    a bank, LVDS on a complement pin or off the left and
                                                    right banks, a used complement pin, DRIVE on a 2.5 V pin
``check_timing.py --pack``   clocks.lpf, pack log   a clock of the specification without its FREQUENCY or
                                                    with another value, a constraint nextpnr did not apply
``check_timing.py``          report, log and net    per run: a run without its report or stopped at the
                             export of each seed    time limit, a constraint not applied, a clock missing
                                                    from the report, a constraint that differs from the
                                                    specification, Fmax below the constraint, a clock in
                                                    the report that the specification lacks, any hold
                                                    violation, an ERROR line, a log that does not end
                                                    normally; overall: the committed seed failing, or
                                                    every other seed failing
``check_utilization.py``     report                 a resource above the device, a resource missing from
                                                    the report, more than 16 global clocks
``check_regions.py``         netlist packed by      a cluster of the packer split between two regions, a
                             nextpnr, floorplan,    set of regions holding more cells of a site type than
                             partition              it has sites, flip-flops that need more tiles by clock,
                                                    reset and enable than the regions have, a carry chain
                                                    longer than its region's longest row of tiles, a
                                                    floorplan that stops on its own block count, no
                                                    verdict from the run inside nextpnr
``check_crossings.py``       SDF, net export,       a path between two clock domains that neither ends in
                             netlist, crossing      a listed synchronizer nor starts at a listed
                             list                   held-data register, or whose delay exceeds the bound
``hard_paths.py``            SDF, net export,       a hard place whose worst path misses its clock (setup
                             placement, netlist,    or hold), a place that matches no cell of the run or
                             clocks.lpf, floorplan  the netlist, a multiplier outside its channel's half,
                                                    a placement list out of the net export's order
``check_io_cells.py``        packed design, or net  a port that is in no row of the I/O cell table of the
                             export and SDF, I/O    specification or in two, a row that names no port, an
                             cell table             unparsed entry, a pad that does not go straight into
                                                    or out of the cell of its row, a cell in another mode
                                                    or on another clock, an input delay other than the
                                                    table's (packed), a path between a pad and its
                                                    registers over its bound (routed)
``check_flash_image.py``     flash image, update    an image other than 16 MB, a slot without its
                             and golden bitstreams  preamble, an unknown command, an IDCODE other than
                                                    the LFE5U-85F's, a frame count other than 13,294, a
                                                    bad CRC, a bitstream that runs past its region, a
                                                    byte other than 0xFF around the bitstreams, a slot
                                                    unequal to its bitstream, a jump command that is
                                                    missing, names another address or another read
                                                    opcode than 0x03, a failed ``ecpunpack`` of a slot
===========================  =====================  ====================================================

``eclk_a``, ``eclk_b`` and ``clk_eth_tx90`` reach only IDDRX2F, CLKDIVF and ODDRX1F
cells, whose paths nextpnr does not time. They pass the timing check without an Fmax
when their constraint has been applied. Any other clock without a timed path fails.

The utilization check prints every resource against the device and against the
estimates of the requirements (48,500 LUTs, 140 EBR and 88 multipliers for the whole
image), but fails only on the device. The plan already needs 182 EBR, more than the
estimate.

The I/O cell check reads the I/O cell table of the specification (I/O timing, section
I/O cells). On the packed design, which ``make pack`` writes with ``--write``, it checks
each pad's cell, its clock and its input delay taps. On a routed run it checks the cells
and clocks again from the net export and takes the delay of every path between a pad
and its fabric registers from the SDF, which the packed design does not have. The pad
buffers are in neither, and the budgets add them. The check took 15 s on seed 1 of the
full-size run 19 and 23 s for the whole ``make pack`` stage with its other checks.

Regions
-------

The static placer's final legalisation places the clusters of the packer whole, largest
first, with each cell on a site of its own region, and retries a cluster without limit
until it finds such a place. A cluster whose cells lie in regions with no common tile
therefore keeps the placer in that step until the time limit, with no message (full-size
runs 22 and 36), and a region with fewer sites than cells cannot be legalised either.
``scripts/check_regions.py`` finds these cases on the packed netlist before placement.
It runs nextpnr with itself as the script before placement, applies
``flow/floorplan.py`` to a context that records the regions and the cells held in them,
checks, and ends nextpnr there. On the whole design it takes about 80 s, most of
it packing, and its log is ``build/regions/nextpnr.log``.

The clusters are found from the packed netlist of nextpnr 0.11, in which some inputs are
connected only inside a cluster: the carry input ``FCI``, the LUT5 input ``F1`` and the
wide mux inputs ``FXA`` and ``FXB`` of ``TRELLIS_COMB``, the data input ``DI`` of a
flip-flop paired with the logic cell in its slice, and the write ports ``WAD0`` to
``WAD3`` and ``WD`` of distributed RAM. The parts of a carry cell and of a distributed
RAM also share its name before the suffixes ``$CCU2_COMB``, ``$RAMW_SLICE``,
``$RAMW_BLOCK`` and ``$DPRAM_COMB``. A cluster fails when its cells are held in two
different regions, even where they overlap, because the partition gives every cluster
to one group, and the message gives the tiles that the regions have in common (none for
two boxes apart). A cluster with free cells and cells of one region is counted in the
summary line only.

For every site type, each set of regions is checked against the cells held in its
regions, which is the condition for every cell to find a site of its own. The table
gives each region and the fullest set of more than one. Flip-flops are also counted in
tiles: the eight of a tile share their clock and reset and the two of a slice their
enable, so each clock and reset needs its own tiles. A carry chain runs along a row,
four slices a tile, and needs that many neighbouring tiles of its region in one row.
The check does not model the DSP blocks' shared clock, enable and reset inputs or the
positions that a wide mux takes in its slice.

On the netlist of f1148ba the check passes with the partition of commit 6eb2cfb:

.. code-block:: text

   check_regions: 20465 clusters of the packer, 0 split between regions, 0 with cells of a
                  region and free cells, longest carry chain 28 slices
   check_regions: PASS

There the capture boxes hold 29 % and 27 % of their logic sites, the front boxes 46 %
and 43 %, the halves 42 %, every region together 72 %, and the captures' block RAMs
fill their 24 sites each.

Clock crossings
---------------

The crossing check builds the timing graph of the routed design from nextpnr's SDF. A
path starts at a register output, a block RAM output or the read port of a distributed
RAM, whose data belongs to its write clock. It ends at a data, enable or reset pin with a
timing check. The clock of each register is traced back through the global and edge clock
buffers to its source net, and the source nets are named after the labels of
``constraints/clocks.lpf``. Every path whose two ends belong to different clocks is a
crossing. Its delay is the clock-to-output delay, the cell delays and the routed net
delays of the SDF, worst case.

A crossing is accepted when an entry of the crossing list matches it in one of two ways:

* the entry is a synchronizer instance (``*.*.notice_channel.request_sync``) and the
  path ends at a register inside it,
* the entry is a register whose value is held while the other domain reads it
  (``*.*.notice_channel.hold``), and the path starts there.

A register is identified by the RTL names of the net it drives (those that synthesis
keeps with an ``hdlname`` attribute) that are assigned in the always block which its
``src`` attribute points to. The other names of that net are ports of the instances that
it feeds, and would otherwise make a register that feeds a synchronizer look like a part
of it. Cell names are not used, because synthesis derives them from any net the cell
touches. nextpnr renames a DDR cell after its pin, so its instance name is taken from the
netlist by the pin. A register whose name synthesis has dropped cannot be matched, and
its crossings fail until the name is kept (``(* keep *)`` on the register).

The crossing list is every table of the specification whose header has a
``Synchronizer`` and a ``Bound`` column. Every name written as a literal in a Synchronizer
cell gets the bound of its row, a name without a dot is a sibling of the name before it
in the cell, and a row that continues on the next line keeps its bound. A row with
several bounds holds its paths to the smallest, and a row bounded by ``--`` (a pin or an
ordering rule) is not a crossing between clocks. ``*`` stands for any part of one level of
the hierarchy, and a path that matches several entries is judged by the longest.
Synchronizers are found by their instance names from the top level, so no register needs
a special name. A synchronizer of ``rtl/lib`` takes its input in bit 0 of its ``chain``,
and the held data of ``sync_handshake`` (``hold``) counts as part of an instance entry.

Failing paths
-------------

nextpnr reports one critical path per clock, so a run that misses timing names one path
of each clock. ``scripts/timing_paths.py`` times every endpoint of a routed run from its
SDF with the timing graph of the hard-place script below, keeps those whose setup slack is
below ``--margin`` (0 ns by default), and groups them by the RTL signal where the worst
path of each starts and ends. Each group gives its worst slack, its count of endpoints,
the logic and routing delay, the LUT levels, the cell positions and the RTL line of the
start and end cell, and with ``--pins`` every pin of the path. It is a report, not a
check, and exits non-zero only when it cannot read the run.

A route with ``--tmg-ripup`` does not end while nets fail timing, so a design far from
closure stops at the time limit without a report. ``PNR_TMG_RIPUP=0 flow/pnr.sh``
routes without the rip-up, which ends once no wire is overused and writes every report.
Such a diagnostic route is not a release run. On run 31 seed 3 (commit 80e8939) it gave
the same clock figures as the route by hand of the run record, and the tool listed 187
failing ``clk_engine`` endpoints, 11 of ``cap_a`` and 6 of ``cap_b``.

Hard places
-----------

``scripts/hard_paths.py`` times the places of the engine where the requirements expect
timing closure to be hard, on the routed design of the committed seed, and writes its
table to ``hard_paths.txt`` in the run folder. It builds the timing graph from the SDF
with the reader of the crossing check and keeps the paths whose two ends are clocked by
the place's clock, with the period of ``constraints/clocks.lpf``. A setup path takes the
slowest delay of every arc and a hold path the fastest, against the largest setup or hold
time of its check. The global clock network adds no delay, as in nextpnr's own analysis.
Besides the table the script prints the worst path of each clock over every endpoint,
reset pins included, which is nextpnr's critical path of that clock. On run 19 seed 1
(commit d8ffd22) both give 12.60 ns for ``clk_engine``, from ``rst_engine`` to a lane of
channel B with 11.92 ns of routing, and the two also agree to 0.01 ns for ``cap_a``,
``cap_b``, ``clk_control``, ``clk_eth_tx`` and ``clk_ref``.

Each place is defined once for both channels by patterns of the cell names, which follow
the instance hierarchy below ``u_channel_a`` and ``u_channel_b``. Reset pins (``LSR`` and
the ``RST`` inputs of block RAM and multipliers) are left out of the places, because a
reset net would otherwise hide a place's logic. They remain in the clock's own worst
path.

=================  ===================================================================
Place              Paths
=================  ===================================================================
loop               starting or ending in the phase tracker (``u_engine.u_front.u_loop``)
                   or the crossing assignment (``u_engine.u_front.u_crossings``)
dfe                ending in ``u_engine.u_back.u_equalizer``, neither starting at nor
                   passing a multiplier: the FFE sums, the slicer compare, the
                   look-ahead decisions and the feedback subtraction
record reads       from the record buffers (``u_buffers``), the front's block slots
                   (``u_engine.u_front.block_*``) or the back's window
                   (``u_engine.u_back.u_window``) to any of these or to a resampler lane
                   (``u_engine.u_back.g_lane[n].u_lane``)
window to lanes    from the window to the lanes, the wide read of the eight lanes alone
multipliers        starting at, ending at or passing a MULT18X18D of ``u_engine``
record select      starting in ``u_buffers``: the block RAM outputs and their select
eye adder          ending at a data input of an eye bank's block RAM
                   (``u_engine.u_back.g_eye[n].u_eye.g_bank[n].u_bank.cells``), the
                   read-modify-write adder
mask check         starting or ending in the mask check, its count write-back or its
                   failing-UI store (``u_engine.u_back.u_mask_check``,
                   ``u_mask_counts``, ``u_mask_store``)
mask sets          starting or ending in the mask sets (``u_engine.u_mask_sets``), the
                   block RAM read address with its read-through choice
=================  ===================================================================

==========  ====================================================================
Column      Content
==========  ====================================================================
setup ns    slack of the worst setup path at the clock's period
logic       clock-to-output, cell delays and setup time of that path, in ns
route       routed net delays of that path, in ns
levels      cells that the path passes, a carry chain counted once
hold ns     slack of the worst hold path
status      ``met`` or ``FAILED``
==========  ====================================================================

Below the table every worst path is named by the RTL signals of its start and end, with
their placed tiles (x, y). A cell is named after the signal of its output that synthesis
named it after, and a block RAM or multiplier keeps its cell name. ``placement.csv``
lists the placed cells without their names in the order of the net export, so its rows
are matched to the export's cells and every row's cell type must agree. The last lines
give the x range of each channel's multipliers against its half of the floorplan, read
from ``flow/floorplan.py`` with ``FLOORPLAN_BAND``.

The check fails when a place misses its clock in setup or hold, when a pattern matches
no cell of the run or of the netlist (a renamed instance), when a multiplier lies outside
its channel's half, and when an input is missing or has a line it cannot parse.
``--pins`` lists every pin of each worst setup path, ``--names-only`` checks the patterns
against a netlist alone, and ``--place NAME:CLOCK:KIND:FROM:TO`` replaces the table, as
the self-test does on the stand-in top level. Every pattern matched the netlist of
commit e2f61f4.

On run 19 seed 1 (commit d8ffd22, script of commit 8aad15c) the table took 42 s and
1.5 GB and gave the setup slacks below. The hold slack of every place is 0.32 ns or
more.

=================  ==========  ==========  ==============================================
Place              A (ns)      B (ns)      Worst path of channel A
=================  ==========  ==========  ==============================================
loop               -0.66       0.23        ``u_loop.term_b`` to ``u_loop.nu_scaled``,
                                           2.66 ns logic, 9.11 ns routing
dfe                0.29        2.26        ``sigma2`` to ``out_w``, 9.01 ns routing
record reads       0.42        0.94        as record select
window to lanes    5.60        6.50        ``window`` to ``g_lane[0].u_lane.group``
multipliers        1.22        0.44        ``u_loop.lambda_tree`` to ``multiplier[1]``
record select      0.42        0.94        buffer RAM output (15,46) through its select
                                           at (15,80) to the block slots at (15,47)
eye adder          1.80        3.10        ``prior`` to the bank RAM's data input
=================  ==========  ==========  ==============================================

The multipliers of channel A lie at x 4 to 69 (half x 0 to 71) and those of channel B at
x 58 to 119 (half x 56 to 126). The table fails on the loop of channel A.

Per-unit logic
--------------

``make area`` runs ``scripts/unit_area.py``, which synthesizes ``sda_top`` with the
hierarchy kept and reads the per-module cell counts of ``stat -json``. Each cell is
given to the innermost unit of the Logic table of the Budgets section that contains it,
found by its module name, and the cells outside every unit form the other row. The table
is written in the form of the specification's, headed by the ``git describe --dirty``
of the tree. ``--stat`` tabulates a kept ``stat.json`` again, with the tree read from
``tree.txt`` beside it.

The generator fails when a unit's module is missing or has another number of
instances than its copies, a module lies outside the hierarchy of ``sda_top``, a cell
count is not an integer or the types of a module do not sum to its cell count, a cell
type is neither counted nor listed as an I/O, clock or configuration cell, or the units
and the other row do not add up to the whole design of yosys for every cell type. It
also fails when yosys is missing, exits with an error or runs for more than an hour, when
``git describe`` fails, and when the tree changes during the run. The runs at commits
0454faa and 2a046c7 took 173 s and 183 s in yosys on one core and gave the same table.

Reset loads
-----------

``scripts/control_sets.py NETLIST`` reads the JSON netlist of ``make synth`` and prints
the totals of flip-flops, LUT4, CCU2C and wide muxes, the control sets (distinct clock,
LSR and CE nets of the flip-flops), the flip-flops with and without a reset, per clock
the flip-flops with a reset, control sets and reset nets, and the reset nets with the
most loads. It stops with an error when the netlist is missing, holds no ``sda_top`` or
no flip-flop, or a clock, reset or enable pin has more than one bit. The Reset loads
table of the specification comes from it.

Flash image
-----------

``make flash-image`` builds the production image of the configuration flash (control
specification, section Configuration flash) in three stages, each redone only when the
content of its inputs changes. The update is this tree's committed seed from ``make
bit``, packed once more for its slot into ``build/flash/update/sda_top.bit``. The golden
image is rebuilt by ``make golden``: ``flow/golden.sh`` checks out commit 24317f5 as a
detached worktree in ``build/golden/tree``, keeps it while it is clean and at that
commit, and runs that commit's ``make bit`` in it with an empty environment, so that no
variable of this tree's make (``SEED``, ``FLOORPLAN``, ``SYNTH_OPTIONS``) reaches the
release's flow. The worktree keeps its own ``build`` folder, which ``make clean`` leaves
alone. Its stamp holds the commit, so the golden image is rebuilt only for another
commit or a changed ``flow/golden.sh``. ``make -j2 flash-image`` routes the two designs
side by side.

``scripts/flash_image.py`` then writes ``build/flash/image/flash.bin``: 16 MB of 0xFF,
the update ``.bit`` file at 0x000000 and the golden one at 0x800000, each byte for byte,
and the jump command at 0xFFFF00 in the layout of Trellis' ``Bitstream::generate_jump``
(preamble, a cleared control register 0, JUMP with the read opcode 0x03 and the address
0x800000). It refuses a file without a preamble in its first 1,024 bytes and one that
does not fit its region. ``ecpmulti`` is not used, for three reasons. It reads every
input back and writes it again with the multi-boot flag and a boot address, which drops
``--compress`` and ``--spimode`` and would leave the golden region unequal to the
released bitstream. It points the boot address of the update at the golden image, so
PROGRAMN would load the golden image after a good update. With ``--golden`` and no
``--address`` it stops with ``map::at`` (Trellis 1.4-12), and with ``--address`` it
requires a third image. The jump command that it writes was compared with the script's
and is the same 58 bytes.

``scripts/check_flash_image.py IMAGE --update U --golden G`` reads the image back. It
parses each slot command by command as Trellis' own reader does: the comment of a
``.bit`` file, the preamble, SPI mode, LSC_RESET_CRC, VERIFY_ID, control register 0,
the compression dictionary, the frames (compressed or not, 13,294 of 1,136 bits,
compressed ones decoded to find their ends), USERCODE, the block RAM data and
ISC_PROGRAM_DONE. It checks every CRC-16 (polynomial 0x8005) that the bitstream
carries, requires the rest of each region to be erased and each slot to equal its
bitstream, and parses the jump command. ``ecpunpack`` then reads each slot once more,
unless ``--no-unpack`` is given. It prints one row per slot and ends with PASS or FAIL.

The first run of ``make -j2 flash-image`` (tree at commit bd6c4f8 with the flow of
this section not yet committed, RTL equal to 24317f5) took 43 minutes beside other
jobs, both place-and-route runs included. Both seeds met every clock and
passed every report check. The golden bitstream rebuilt from 24317f5 equals the
bitstream of run 26 byte for byte, and the update's configuration equals the golden's,
since the RTL is the same. The check passed:

.. code-block:: text

   slot         start       end       bytes  IDCODE        frames   CRCs  form
   update         0x0  0x1c3e58   1,850,968  0x41113043     13294  13491  compressed, fast-read, MCLK 38.8 MHz
   golden    0x800000  0x9c3e54   1,850,964  0x41113043     13294  13491  compressed, MCLK 2.4 MHz
   jump at 0xFFFF00: read opcode 0x03, address 0x800000
   check_flash_image: PASS

The 13,491 CRCs of each slot are one per frame, one per block RAM (196) and the
USERCODE's. The check takes about 3 s per image and ``ecpunpack`` about 17 s per slot.
At commit 201766d ``make flash-image`` ran again and found every stage up to date
(synthesis, seed 1, golden, update and image) and the check passed. It took 7 minutes,
which are the report checks that ``make bit`` runs every time. At commit 226dd28,
which changed ``flow/golden.sh``, the golden stage ran again, kept its worktree, found
synthesis and seed 1 of the release up to date and packed the same bitstream, so the
image stage stayed up to date, and the check passed (6 minutes).

Shown failing
-------------

``make flow-selftest`` places the stand-in top level (``flow/pin_probe.sv``, which has
every port of ``sda_top``, both PLLs, both capture banks and two synchronized
crossings) and packs it once more for the I/O cell check, checks that every check passes
on its reports, then spoils one thing at a time and requires the check to fail with the
expected message. ``--build`` names a build folder other than ``build``. The result of the
last run is given with its commit in the README.

======================================  ===============================================
Check                                   Spoiled input
======================================  ===============================================
timing                                  Fmax of ``clk_control`` set to 49 MHz
timing                                  ``cap_a`` removed from the report
timing                                  an unknown clock added to the report
timing                                  fmax section removed
timing                                  a garbled Max frequency line in the log
timing                                  a hold violation line in the log
timing                                  the last line of the log removed
timing                                  ``clk_engine`` constrained to 89 MHz
timing                                  the ``cap_b`` constraint removed
timing                                  a constraint on a misspelt net
timing                                  a second seed stopped at the time limit in
                                        refinement (no report, ``nextpnr.rc`` 124)
timing                                  ``report.json`` removed
utilization                             209 EBR used
utilization                             PLL entry removed
crossings                               ``rx_sync`` left out of the list
crossings                               bound of ``rx_sync`` lowered to 0.1 ns
crossings                               a garbled IOPATH line in the SDF
crossings                               SDF removed
crossings                               a list without a crossing table
hard paths                              a place whose pattern matches no cell
hard paths                              ``clk_engine`` constrained to 900 MHz
hard paths                              a garbled IOPATH line in the SDF
hard paths                              net export removed
hard paths                              a flip-flop row of ``placement.csv`` made a
                                        logic cell
pins                                    LOCATE of ``led[2]`` removed
pins                                    IO_TYPE LVDS25 on an ADC pair
pins                                    LVCMOS33 in 2.5 V bank 1
pins                                    an ADC pair moved to its complement pin
pins                                    LOCATE of a port that does not exist
I/O cells                               a lookup table between ``adc_a_data[3]`` and its
                                        IDDRX2F in the packed design
I/O cells                               ``adc_a_data[3]`` clocked by the capture clock of
                                        channel B
I/O cells                               input delay of ``adc_b_data[5]`` set to 0 taps
I/O cells                               input delay of ``rgmii_rxd[2]`` set to 0 taps
I/O cells                               every route out of the ``spi_miso`` pad at 12 ns
                                        in the SDF
I/O cells                               ``synth_lock`` left out of the I/O cell table
I/O cells                               packed design missing
regions                                 a LUT5 pair of the stand-in named into capture A
                                        and capture B, under the cluster rule of
                                        ``flow/partition.py`` before commit 6eb2cfb
regions                                 capture A's box cut to one tile, capture A's
                                        logic of the stand-in in it
regions                                 a carry chain of six slices in a box of one
                                        column
regions                                 flip-flops that need four tiles by clock and
                                        reset in a box of three tiles
regions                                 netlist missing
flash image                             a bit flipped in an uncompressed golden frame
                                        (CRC error) and in the first literal byte of a
                                        compressed update frame in the middle of the slot
                                        (the frame keeps its length, CRC error)
flash image                             the jump command pointing at 0x810000
flash image                             the update padded with dummy bytes so that it
                                        ends 16 bytes into the golden region
flash image                             the first page of the update erased
flash image                             IDCODE 0x41112043 in the update
flash image                             LSC_INIT_ADDRESS changed to 0x47
flash image                             a byte other than 0xFF at 0xFFFEFF
flash image                             the update bitstream given as the golden one
flash image                             the image cut 256 bytes short
flash image                             image missing
======================================  ===============================================

The flash image of the self-test holds the stand-in's configuration packed for the
update slot (compressed, 284,449 bytes) and its uncompressed ``pin_probe.bit``
(1,927,725 bytes) as the golden image, so both frame forms are parsed. The spoiled
images are read without ``ecpunpack`` to save time. ``ecpunpack`` was seen failing
by hand on the golden frame bit, with the same CRCs as the script's
(``crc fail, calculated 0x1be8 but expecting 0xcf15``).

The region cases give the check spoiled copies of ``flow/partition.py`` (prefixes that
name some of the stand-in's cells into a group, and the old cluster rule) and of
``flow/floorplan.py`` (capture A's box cut down from column 2, row 50), and each case
packs the stand-in again in about 10 s. ``make flow-selftest`` gave 60 passed, 0 failed
at commit a761163, 66 s with ``make pin-probe``.

The compressed-frame case first flipped a bit at the fixed offset 0x1000. Where that
bit lands depends on the placement of the stand-in: on a host whose placement differed,
CI at a6f3126 reported the case missed (the flip changed the length of a prefix code,
so the parse lost the frame boundaries and stopped with "runs past 0x7FFFFF" instead of
a CRC error). The same happened here with the stand-in placed on seeds 2, 4 and 5
(53 passed, 1 failed). The case now parses the good update, takes the first literal
byte (prefix ``11``) of the frames from the middle of the slot on and flips one of its
eight data bits, which keeps every frame's length: 54 passed, 0 failed on seeds 1 to 5.
With the CRC compare of ``check_flash_image.py`` disabled by hand, both flipped-bit
cases are reported missed (52 passed, 2 failed).

The per-unit logic generator is not part of ``make flow-selftest``, because it needs a
hierarchical synthesis of about three minutes. It was run by hand with the script of
commit 45870da on spoiled copies of the ``stat.json`` of the run at commit 0454faa, and
failed on each of them. The unchanged copy gave the committed table again.

=============================================  ==========================================
Spoiled input                                  Failure
=============================================  ==========================================
``engine_front`` renamed in every module name  ``module engine_front not found``
``capture`` of channel B renamed               ``module capture has 1 instances``
a module added that nothing instantiates       ``modules outside the hierarchy``
a LUT4 count of capture written as a string    ``'1890' is not a cell count``
``num_cells`` of capture raised by one         ``the cell types do not sum``
the file cut in half                           ``cannot read the statistics``
DP16KD renamed DP16KC (a FIFO and the total)   ``cell type DP16KC is neither counted``
LUT4 of the whole design lowered by one        ``units and other do not add up``
``tree.txt`` removed                           ``no tree beside``
``PATH`` without yosys                         ``yosys-config --datdir``
``SYNTH_OPTIONS=-nosuchoption``                ``yosys exited with 1`` (``make area``)
run outside a git checkout                     ``git describe failed``
a tracked file changed while yosys ran         ``the tree changed while yosys ran``
=============================================  ==========================================

Planted faults
--------------

``tests/faults/faults.csv`` lists faults planted in copies of the tree. Each row gives the
file and line at the draw, the operator, the original and planted text, the lines before
and after, the make targets that must catch it, a status and a note.

``scripts/faults.py draw --rtl N --settings M`` adds rows. It picks lines of the RTL of
``flow/rtl_files.f`` (generated files excepted) and of the constraints and flow scripts
with a fixed seed, and gives each line one of the operators that apply to it:

==================  ====================================================================
Operator            Fault
==================  ====================================================================
invert_condition    the condition of an ``if`` or ``while`` is negated
swap_plus_minus     a binary ``+`` becomes ``-`` or the reverse
constant_by_one     a literal is increased by one
stuck_at_zero       the right side of an assignment becomes ``'0``
swap_operands       the operands of ``-``, ``<``, ``>``, ``<=`` or ``>=`` change places
flip_logic          ``&&`` and ``||`` or ``==`` and ``!=`` are exchanged
change_frequency    a FREQUENCY is lowered by a tenth
remove_locate       a LOCATE is removed
change_io_type      LVCMOS25 and LVCMOS33 are exchanged, or LVDS becomes LVDS25E
drop_option         an option is removed from a tool command line
change_device       the device, speed grade or package is changed
==================  ====================================================================

Only lines of design logic are drawn. Comments are left out, and so are the RTL lines
that synthesis never sees or that only check the design:

* every line of a branch that is not taken when ``SYNTHESIS`` is defined, as
  ``read_slang`` defines it, with the branches nested in it (an ``ifndef SYNTHESIS``
  block, or the ``else`` of an ``ifdef SYNTHESIS`` block)
* assertions (``assert``, ``assume``, ``cover``) with their action blocks, and
  property and sequence declarations
* an ``if`` without ``else`` whose only action is ``$error``, ``$fatal``, ``$warning``
  or ``$info``, as in the elaboration checks of parameters

Each is left out over all of its lines. ``scripts/faults_selftest.py``, run by ``make
flow-selftest``, draws the pool of ``tests/cases/fault_pool.sv`` and fails unless it
holds every line marked ``// in`` and none marked ``// out``. Given the path of another
version of ``faults.py``, it checks that version's pool.

The targets of a row follow from its file. A constraint fault must be caught by
``pack`` (and a pin fault also by ``pinplan-check``), a fault in ``flow/synth.sh`` or
``flow/pack.sh`` by ``synth`` and ``pack``, and one in ``flow/pnr.sh`` by ``pin-probe``. An
RTL fault must be caught by the unit testbench of its unit (``rtl/lib``, ``rtl/capture``
and the time-base comparison by ``unit-capture``, the engine front and back by theirs,
the transport by ``unit-transport``, the rest of ``rtl/host`` and ``rtl/control`` by
``unit-host``) and otherwise by the top-level testbench. The unit testbenches took 81 s
(capture), 14 s (engine front), 185 s (engine back) and 101 s (host) on this machine.

The table is committed before any run, and ``make faults`` refuses a table with
uncommitted changes. A run copies the committed files to ``build/faults/<id>/``, reuses
the synthesized netlist of the tree where its inputs are unchanged, plants the fault and
runs the row's targets. The line is found again by its text, nearest to its old line
number. Failing that, the most similar line of the same file and then of the other files
of its pool is taken when the similarity of the line and its neighbours reaches 0.75, and
the operator is applied to that line as it now reads, so a renamed or moved line keeps
its fault. Every target is also run on an unchanged copy, and a target that fails there
cannot count as catching a fault. A fault is caught when at least one of its targets
fails. The run fails when a fault is missed, cannot be planted or cannot be judged. The
rows run beside the checks of the unchanged copy, eight checks at a time (``--jobs``),
and each row is judged once the checks of its targets on the unchanged copy have ended.
The judgement was seen on a scratch table (``--scratch``, commit 39d8bc9) whose rows
reuse faults F04 and F07 with other targets. ``regmap-check`` alone gave MISSED, a make
target that does not exist gave UNDECIDED, and beside ``pinplan-check`` the missing
target was left out of the verdict, which named ``pinplan-check`` only.

The copies compile the top-level testbench through the compiler cache of the tree
(``build/ccache``) where ccache is installed. In CI the ``tb`` stage has filled it, so
the unchanged copy compiles nothing and a copy recompiles only the files that its fault
changes (one of 25 with F09 planted).

Before its targets run, an RTL fault is elaborated with ``read_slang``, and one that
does not elaborate is reported as not building. A row leaves the set of faults that are
run only when its fault does not build or its logic has been deleted. It keeps its line
in the file with the status ``left`` and the reason in its note, so that its id is never
drawn again. A fault shown to be equivalent is marked ``equivalent`` with the reason in
its note, is no longer run, and another row is drawn. Later draws only add rows, and
only ``active`` rows are run.

Continuous integration
----------------------

``.ci/run`` installs what the flow needs, and ccache where it can, and runs ``make ci``.
The stages are ``regmap-check``, ``pinplan-check``, ``lint``, ``model-test``, ``tb``,
``synth``, ``pack``, ``flow-selftest`` and ``faults``. Synthesis and ``flow-selftest``
need nothing from the stages before them, so they start with the first stage and run
beside them. Every stage runs even after a failure, its time is printed, and the last
line sums the stages and the ``N passed, N failed`` lines that the tools print
themselves. A stage whose tool reports a failure fails even if it exits with zero. The
log of each stage is kept in ``build/ci/``.
