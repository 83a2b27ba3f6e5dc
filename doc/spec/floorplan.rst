Floorplan
=========

Each channel is placed in its own half of the device, beside its ADC, with its own block
RAM and multipliers: channel A in the left half, whose bank takes ADC A's LVDS pairs, and
channel B in the right half. Inside each half, capture and its record buffers are held
against the ADC pins, and the engine front beside them over the multipliers it uses.
Host and control are not held in a region. The place-and-route flow applies the floorplan
with ``flow/floorplan.py`` (see the flow document).

Regions
-------

Logic cells (LUTs, flip-flops and distributed RAM) are held in rectangles:

======================  ===================  ===========  ===============================================
Region                  Columns, rows        Logic cells  Holds
======================  ===================  ===========  ===============================================
channel A half          0 to 71, 0 to 95     47,600       channel A outside its capture and front
channel B half          56 to 126, 0 to 95   46,920       channel B outside its capture and front
capture A box           0 to 30, 40 to 95    11,600       capture A, its record buffers, the target side
                                                          of its register bridge, and every trigger
                                                          handshake register clocked by ``cap_a``
capture B box           96 to 126, 40 to 95  11,600       the same for channel B and ``cap_b``
front A box             0 to 41, 28 to 79    15,360       the engine front of channel A
front B box             82 to 126, 28 to 79  16,512       the engine front of channel B
======================  ===================  ===========  ===============================================

Block RAM and multiplier sites are not shared. Each site belongs to exactly one group,
and a group's blocks are held on its own sites:

===========  =============================================  ====  ============================  ==========
Group        EBR sites                                      EBR   Multiplier sites              Multiplier
===========  =============================================  ====  ============================  ==========
channel A    the others up to column 64                     76    columns up to 63, except the  66
                                                                  front's
capture A    rows 70 and 82, columns up to 30               24    none                          0
front A      channel A's                                    --    row 58, columns 4 to 41       18
channel B    the others from column 69, and rows 70 and     76    columns from 69, except the   54
             82 of columns 60 to 64                               front's
capture B    rows 70 and 82, columns from 96                24    none                          0
front B      channel B's                                    --    row 58, columns 82 to 119     18
host and     row 22 of columns 58 to 71, row 46 of          8     none                          0
control      columns 62 and 64
===========  =============================================  ====  ============================  ==========

Every group must fit its sites. With the netlist of commit d8ffd22 a channel uses 71 EBR
(2 of them in its front) and 57 multipliers (9 in its front), each capture 24 EBR, and
host and control 6 EBR, so each channel keeps 5 EBR for the mask-test upgrade. A group
with more blocks than sites stops ``flow/floorplan.py`` before placement, with the group
named, and the region check of the flow (flow document, section Regions) counts every site
type of every region before placement.

Reasons
-------

Logic tiles lie in columns 2 to 124 and in 85 of the rows 2 to 93, with eight logic cells
each. Rows 22, 46, 70 and 82 hold block RAM and rows 10, 34 and 58 multipliers. The block
columns are not mirror images of each other: 28 EBR and 28 multiplier columns lie up to
column 64, and 24 of each from column 69, and the outermost multiplier pair is columns 4
and 5 on the left but 118 and 119 on the right.

The halves share the 16 columns 56 to 71, where the placer balances the two channels. The
capture boxes lie against the ADC pins (rows 53 to 89 of each edge), and capture, buffers
and bridge take about a third of their logic. The record buffers use exactly the 24 EBR
sites of rows 70 and 82 in each box.

Each engine front sits in a box beside its capture, over the rows of the multipliers it
uses (row 58) and of the record buffers it reads (rows 70 and 82 lie next to it). The box
spans the nine multiplier pairs nearest the device edge, so the right box is three
columns wider than the left. Without the boxes the fronts took shapes of their own: in
runs 18 and 19 channel B's front lay in narrow strips against the right edge (its edge
finder within 4 to 6 columns of spread, against 10 to 18 for channel A's) and its crossing
assignment 20 to 30 rows away from its loop, while channel A's lay in one block. With the
boxes both fronts take the same shape (full-size run 21, commit 3267496).

The front and capture boxes of a channel overlap, and the static placer's final
legalisation must find a legal site for every cell of both inside them. The front boxes
began at row 40, where the two boxes together held 80 % of their logic sites on channel
A. Every seed of run 22 stopped in that legalisation, and the boxes were moved to row 28,
where they hold 67 % and 61 % (commit 24317f5, run 26) and 56 % and 52 % at f1148ba.
The cause of run 22's stop was a LUT5 pair split between the capture boxes, and with the
partition mended its netlist passes the legalisation at 80 % (full-size run 37).
``flow/floorplan.py`` prints the figure before every placement. Without front boxes the
design of run 23 legalised but did not finish routing on either seed tried.

The placement of the release (full-size run 26, commit 24317f5, seed 1) shows the
final regions, each group in its own colour as ``scripts/placement_png.py`` draws it:

.. image:: ../../runs/pnr_full/placement_run26.png
   :alt: placement of full-size run 26, seed 1

No two groups share a block site, because the simulated-annealing refinement of nextpnr
0.11 swaps a cell with the cell on the site it picks without checking the second cell's
region. Where regions overlap, a block RAM or multiplier can be pushed out of its region
that way, and when no site of its type and region lies within the refinement's search
window (one tile around the nearest point of its region, late in the refinement), the
refinement searches for ever. This stopped seeds 2 and 4 of run 19: a record-buffer EBR
of capture A was left at column 31, next to the capture box, whose only neighbouring EBR
column is 31. Logic cells can still be pushed out of their region by such a swap, but
they always have sites within reach, and in a trial run of the boxes between 15 and 21 of them per seed
were placed just outside their box.

The trigger handshakes between the captures (``u_trigger_to_a``, ``u_trigger_to_b``) are
placed by clock: the source side of each handshake with the sending capture, the
destination side with the receiving one. Synthesis merges the two handshakes' reset
synchronizers that share a clock and an input, so the one clocked by ``cap_a`` lies in
capture A's box and the one clocked by ``cap_b`` in capture B's, and no capture path
crosses the device. The held trigger time is read across the device by the receiving
capture, within the 7 ns of its crossing bound.

Partition
---------

A cell belongs to the unit whose instance path starts its name, and the first matching
prefix of ``flow/partition.py`` names its group. Synthesis names some cells after a net
of another unit, and the packer splits carry cells into cells without a path, so a cell
whose name or source line does not place it takes the group of most of its neighbours.
Cells that the packer keeps together (a carry chain, the LUTs of a LUT5 or of a wider
mux, a flip-flop with the logic cell in its slice, a distributed RAM) go whole to one
group. The placers place a cluster whole, with each cell in its own region, so a cluster
split between two boxes with no common tile has no legal site, and the final
legalisation of the static placer searches for one without end (full-size run 36). The
partition finds the clusters by the inputs that the packer connects only inside one, as
the region check does. A
register copy of a reset (``reset_copy``) inside a unit is named after that unit's path
and follows it, as long as synthesis keeps each copy a register of its own.
