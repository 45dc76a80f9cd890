Floorplan
=========

The processing domain is laid out along the device's hard blocks. The
LFE5U-85F has its multipliers in three rows (tile rows Y10, Y34 and Y58, 52
MULT18X18D each) and its block RAMs in four (Y22, Y46, Y70 and Y82, 52 DP16KD
each). Slice tiles fill the rest of X2 to X124 and Y2 to Y93, with eight LUTs
and eight flip-flops to a tile. Coordinates here are nextpnr tile
coordinates, with Y0 at the top edge (banks 0 and 1, the SRAM) and X0 at the
left edge (banks 6 and 7). The ADC pins land at these tiles:

=======  ====  =====  ==============
ADC      Bank  Edge   Tiles
=======  ====  =====  ==============
V        7     left   X0, Y35 to Y44
H        6     left   X0, Y47 to Y56
B        2     right  X126, Y29 to Y44
=======  ====  =====  ==============

The RGMII pins are at X126, Y47 to Y56, and the SRAM address and control pins
along the top edge at X54 to X85.

Regions
-------

Each region is a rectangle of tiles. A cell belongs to the region whose
hierarchy prefix matches the longest part of its name, so the three
downconverter channels go to their own regions and the rest of
``downconverters`` (the NCO, the FIR5 table and ring, the register port) to
the region around both left channels. A region holds its unit's multipliers
and block RAMs, and the unit's logic follows them (see below). The fill
columns count the unit's own cells, with those of the regions drawn inside
it, against the region's sites. They are the script's figures for the
netlist of the fourteenth run, and those of later netlists were not
recorded.

=========  ======  =====  =========================================  =====  =====  =====
Region     X       Y      Hierarchy prefixes                         LUT %  EBR    MULT
=========  ======  =====  =========================================  =====  =====  =====
ddc        2-57    23-69  ``downconverters.``                        37     1/24   40/48
ddc_v      2-57    23-45  ``downconverters.v_channel., v_narrow.``   31     0/0    20/24
ddc_h      2-57    47-69  ``downconverters.h_channel., h_narrow.``   32     0/0    20/24
ddc_b      88-124  22-45  ``downconverters.b_channel., b_table.``    35     1/15   14/15
burst      88-124  2-22   ``burst.``                                 57     1/15   2/15
derotator  58-87   23-45  ``derotation.``                            27     0/0    4/13
moments    2-87    2-22   ``estimator.``                             44     6/37   8/37
clutter    58-92   46-93  ``clutter.``                               28     6/45   13/16
map        2-57    70-93  ``clutter.u_map.``                         16     37/48  0/0
gate       2-7     43-50  ``clocks.gate_`` (flow/gate_region.py)     0      0/0    0/0
=========  ======  =====  =========================================  =====  =====  =====

The flip-flop fill of the left block (ddc with ddc_v and ddc_h) is the
highest at 63 %, because the halfband delay lines make the downconverters
flop-heavy (14,950 flip-flops against about 9,500 LUTs). The corner turn,
pulse timer, framer, Ethernet unit and control plane have no region.

Why each region is where it is:

* The V and H channels each take 20 multipliers (HB1 to HB5 and FIR5), ten
  of the twelve multiplier pairs on the left of one row. V sits on row Y34
  beside its pins and H on row Y58 beside its own, so each channel's samples
  come in from its own edge and the two channels never share a row. The NCO
  and the FIR5 logic sit between them, because both channels read the same
  sine table and coefficient ring.
* The B channel takes 14 multipliers on the right of row Y34, beside its
  pins, and the burst fit sits above it on row Y10, because it takes every
  12 MS/s burst sample from B.
* The derotator lies between the left channels, the burst fit and the corner
  turn at the top edge. It needs four multipliers.
* The bypass map's 37 block RAMs take the two rows that are closest together,
  Y70 and Y82, in the lower-left corner. Each lookup reads all 37 banks and
  every bank's 36-bit word crosses to the merge, so the map must be compact
  and kept apart from other dense logic. Left to itself the placer strings
  the 37 blocks along one row across the die, under the SRAM pins, or mixes
  them into the moment estimator, and on those seeds router2 does not finish
  (runs/pnr/14_floorplan.md).
* The rest of the clutter filter (both channels, the unit's 13 multipliers
  and the basis and threshold tables) sits beside the map on row Y58.
* The moment estimator is the densest unit after the downconverters (5,742
  LUTs in that netlist). It takes the top band, with row Y10 for its eight
  multipliers and row Y22 for its six block RAMs, at 44 % fill.
* The three proc_clk gate flops keep the eleventh run's region beside the
  gate DCCA (X3/Y46), so that the gate enable reaches the DCCA within CLKOP's
  low phase. They are the only logic that a region holds, and
  ``flow/gate_region.py`` sets that region at packing, with or without the
  rest of the floorplan. ``flow/gate_place.py`` then binds the three flops to
  the free flip-flop sites nearest X3/Y46 before placement. Without that
  binding the static placer's legaliser searched for their sites at random
  around their solved positions, and on three of four seeds of the release
  1.1 netlist it never finished (runs/pnr/22_release_rtl.md).

How it is applied
-----------------

``flow/pnr.sh`` runs ``flow/floorplan.py`` with ``--pre-place``, after
packing and before placement. The script creates the regions and holds every
multiplier and block RAM to the region of its prefix. It
then binds each region's blocks, in name order, to the free sites nearest the
region's centre, with a weak binding. nextpnr's static placer keeps bound
cells fixed while it solves, so each unit's logic is drawn to its blocks from
the first iteration, and the refinement that follows may still move a block
within its region. The script prints one line per region with its cells,
blocks and fill. It stops the run when a region matches no cell (a renamed
unit), when a unit's cells exceed 80 % of its region's LUT or flip-flop sites
or any of its block RAM or multiplier sites, or when a block finds no site.
Because it matches prefixes and not cell names, it survives changes inside
the units. ``FLOORPLAN=`` (empty) places without it.

The logic itself is not held to its region, because the static placer solves
without regions and only legalises into them. With every cell of a unit
held, a cell that the solver left far from its region is found a site by a
random search whose radius grows one tile at a time, and the legaliser ran
for over an hour on seed 1. A BEL attribute on a block would fix it for good
but stops the static placer (runs/pnr/10_gate_clock.md).

Result
------

In the fourteenth run every seed routes with the floorplan, in 46 to 71
router2 iterations, and the proc_clk gate enable meets the clock plan's rule
on all four. Seeds 1, 2 and 3 meet every clock (proc_clk 101.7, 106.6 and
100.7 MHz). Seed 4 misses proc_clk at 92.9 MHz on a path from the framer into
the time-series frame FIFO, whose cells no region holds, and its paths from
the clutter filter to the moment estimator keep only 0.28 ns, because the
estimator sits in the top band far from the clutter filter. Without the
floorplan seeds 3 and 4 never finish routing. The run record has the
figures (runs/pnr/14_floorplan.md).

In the nineteenth run, on the release RTL with the trigger look-ahead, every
seed routes with the floorplan in 39 to 73 router2 iterations, every clock
pair stays within its routed-delay bound and the gate enable meets its
window on all four. Seeds 2 and 4 meet every clock (proc_clk 102.99 and
103.92 MHz), and seed 2 is the committed one. Seed 1 misses proc_clk at
88.07 MHz on the framer's time-series write port into its frame FIFO, and
seed 3 at 95.17 MHz on the corner turn's synchronized fault level. Neither
path lies in cells that a region holds (runs/pnr/19_trigger_lookahead.md).

Release 1.1 keeps the regions. In its twenty-sixth run seed 1 missed
proc_clk on a long route from the SRAM controller to the enable flops beside
the SRAM pins, and seed 2 on the framer's fill logic and on the same kind of
route: the corner turn, which has no region, is kept off the
top edge by the moment estimator, whose region covers the SRAM pins' side
of the top band. With a stage-1 write flag per group of four pins and a
stage-2 flag per pin, the twenty-eighth run passes every check on all four
seeds, and seed 2 is the committed one (runs/pnr/28_grouped_enables.md). A
region for the SRAM controller along the top edge has not been tried.

.. figure:: ../runs/pnr/14_floorplan.png

   Placement of seed 1 with the floorplan, fourteenth run: downconverters in
   orange, clutter filter green, moment estimator purple, burst fit red,
   derotator blue, Ethernet cyan, corner turn yellow, framer magenta.
