# Per-unit growth against release 1.0

## Release 1.2 on the RTL of ad0a109

`make unit-stat` on main at f7b3169, whose RTL is that of ad0a109: the
RTL of e5480d2 with the bypass map's banks starting all zero and one flag
per lane that masks the tap of alignment command 3 until the lane is
parked. Same baseline and script as below. The report ends "12 within a
tenth, 0 over".

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture H | 431 | 307 | 0 | 0 |
| ADC capture V | 431 | 307 | 0 | 0 |
| ADC capture B | 431 | 307 | 0 | 0 |
| downconverters | 9,685 | 15,259 | 2 | 54 |
| burst fit and derotator | 4,666 | 2,741 | 1 | 6 |
| corner turn and SRAM controller | 1,043 | 954 | 2 | 0 |
| clutter filter and bypass map | 5,267 | 7,087 | 46 | 13 |
| moment estimator | 6,285 | 5,011 | 6 | 8 |
| MAC and framer | 7,462 | 5,710 | 12 | 0 |
| timing, register bus, supervision | 3,974 | 2,687 | 0 | 0 |
| clocks and resets | 19 | 39 | 0 | 0 |
| top level | 64 | 548 | 0 | 0 |

| Unit | LUT growth | FF growth | EBR growth | MULT growth | Result |
|---|---|---|---|---|---|
| ADC capture H | +6.4 % | +2.7 % | 0 | 0 | within |
| ADC capture V | +4.4 % | +2.7 % | 0 | 0 | within |
| ADC capture B | +4.4 % | +2.7 % | 0 | 0 | within |
| downconverters | +0.7 % | +0.2 % | +0.0 % | +0.0 % | within |
| burst fit and derotator | -0.4 % | -0.4 % | +0.0 % | +0.0 % | within |
| corner turn and SRAM controller | +4.7 % | +7.6 % | +0.0 % | 0 | within |
| clutter filter and bypass map | +9.3 % | +1.1 % | +7.0 % | +0.0 % | within |
| moment estimator | +6.9 % | +5.3 % | +0.0 % | +0.0 % | within |
| MAC and framer | +5.8 % | +7.3 % | +0.0 % | 0 | within |
| timing, register bus, supervision | +8.9 % | +7.0 % | 0 | 0 | within |
| clocks and resets | +0.0 % | +0.0 % | 0 | 0 | within |
| top level | +0.0 % | +4.8 % | 0 | 0 | within |

12 within a tenth, 0 over

The lane flags take each ADC capture unit from 411 or 406 to 431 LUTs and
from 299 to 307 flip-flops. Capture H is then 14 LUTs under its tenth.
Resetting the tap record itself with `cfg_rst`, as first written, took each
capture unit to 460 LUTs, over the tenth, because the eight 7-bit taps
moved from distributed RAM to flip-flops with a read mux. The map banks'
zero initial value maps to the block RAMs' INITVAL and adds no logic; the
clutter filter reads 5,267 LUTs against 5,266, one LUT of ABC's variation,
and is 31 LUTs under its tenth. The MAC and framer read 7,462 LUTs against
7,496 with no change to their RTL.

## Release 1.2 on the RTL of e5480d2

`make unit-stat` in the working tree on top of ab1badd, whose RTL is that
of e5480d2 (the checked table load, the derotator that follows the
downconverter's valid and `VERSION` from `rsp_top`'s `RELEASE`), against
the baseline of `runs/update/baseline_units.md` (release 1.0, 7c66995). The
report ends "12 within a tenth, 0 over".

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture H | 411 | 299 | 0 | 0 |
| ADC capture V | 406 | 299 | 0 | 0 |
| ADC capture B | 406 | 299 | 0 | 0 |
| downconverters | 9,685 | 15,259 | 2 | 54 |
| burst fit and derotator | 4,666 | 2,741 | 1 | 6 |
| corner turn and SRAM controller | 1,043 | 954 | 2 | 0 |
| clutter filter and bypass map | 5,266 | 7,087 | 46 | 13 |
| moment estimator | 6,285 | 5,011 | 6 | 8 |
| MAC and framer | 7,496 | 5,710 | 12 | 0 |
| timing, register bus, supervision | 3,974 | 2,687 | 0 | 0 |
| clocks and resets | 19 | 39 | 0 | 0 |
| top level | 64 | 548 | 0 | 0 |

| Unit | LUT growth | FF growth | EBR growth | MULT growth | Result |
|---|---|---|---|---|---|
| ADC capture H | +1.5 % | +0.0 % | 0 | 0 | within |
| ADC capture V | -1.7 % | +0.0 % | 0 | 0 | within |
| ADC capture B | -1.7 % | +0.0 % | 0 | 0 | within |
| downconverters | +0.7 % | +0.2 % | +0.0 % | +0.0 % | within |
| burst fit and derotator | -0.4 % | -0.4 % | +0.0 % | +0.0 % | within |
| corner turn and SRAM controller | +4.7 % | +7.6 % | +0.0 % | 0 | within |
| clutter filter and bypass map | +9.3 % | +1.1 % | +7.0 % | +0.0 % | within |
| moment estimator | +6.9 % | +5.3 % | +0.0 % | +0.0 % | within |
| MAC and framer | +6.3 % | +7.3 % | +0.0 % | 0 | within |
| timing, register bus, supervision | +8.9 % | +7.0 % | 0 | 0 | within |
| clocks and resets | +0.0 % | +0.0 % | 0 | 0 | within |
| top level | +0.0 % | +4.8 % | 0 | 0 | within |

12 within a tenth, 0 over

The checked load takes the clutter filter from 4,933 to 5,266 LUTs, +9.3 %
of its release 1.0 figure and 32 LUTs under the tenth (5,298), with 198
more flip-flops and no block RAM. The derotator lost its settle counter
(26 LUTs and 12 flip-flops fewer). The other units differ from release 1.1
by at most 18 LUTs on unchanged RTL. A further change to the clutter
filter needs savings in the same unit, since the snapshots of release 1.1
moved single units by up to about 50 LUTs.

## Release 1.1 on the RTL of 87ad107

`make unit-stat` on the clone of the twenty-eighth place and route, whose
RTL is that of commit 87ad107 (runs/pnr/28_grouped_enables.md), against the
baseline of `runs/update/baseline_units.md` (release 1.0, 7c66995). The same
flow and script made both tables. The report ends "12 within a tenth, 0
over".

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture H | 411 | 299 | 0 | 0 |
| ADC capture V | 406 | 299 | 0 | 0 |
| ADC capture B | 406 | 299 | 0 | 0 |
| downconverters | 9,685 | 15,259 | 2 | 54 |
| burst fit and derotator | 4,692 | 2,753 | 1 | 6 |
| corner turn and SRAM controller | 1,041 | 954 | 2 | 0 |
| clutter filter and bypass map | 4,933 | 6,889 | 46 | 13 |
| moment estimator | 6,275 | 5,011 | 6 | 8 |
| MAC and framer | 7,478 | 5,710 | 12 | 0 |
| timing, register bus, supervision | 3,974 | 2,687 | 0 | 0 |
| clocks and resets | 19 | 39 | 0 | 0 |
| top level | 64 | 548 | 0 | 0 |

| Unit | LUT growth | FF growth | EBR growth | MULT growth | Result |
|---|---|---|---|---|---|
| ADC capture H | +1.5 % | +0.0 % | 0 | 0 | within |
| ADC capture V | -1.7 % | +0.0 % | 0 | 0 | within |
| ADC capture B | -1.7 % | +0.0 % | 0 | 0 | within |
| downconverters | +0.7 % | +0.2 % | +0.0 % | +0.0 % | within |
| burst fit and derotator | +0.1 % | +0.0 % | +0.0 % | +0.0 % | within |
| corner turn and SRAM controller | +4.5 % | +7.6 % | +0.0 % | 0 | within |
| clutter filter and bypass map | +2.4 % | -1.7 % | +7.0 % | +0.0 % | within |
| moment estimator | +6.7 % | +5.3 % | +0.0 % | +0.0 % | within |
| MAC and framer | +6.1 % | +7.3 % | +0.0 % | 0 | within |
| timing, register bus, supervision | +8.9 % | +7.0 % | 0 | 0 | within |
| clocks and resets | +0.0 % | +0.0 % | 0 | 0 | within |
| top level | +0.0 % | +4.8 % | 0 | 0 | within |

The closest units are the timing, register bus and supervision unit at
+8.9 % of its LUTs and the corner turn, the MAC and framer at +7.6 % and
+7.3 % of their flip-flops. The clutter filter uses 46 block RAMs of the 47
that a tenth allows. The twenty-seventh run's version of the SRAM
controller, with a stage-1 write flag per pin, took the corner turn to
+10.6 % of its flip-flops and did not land.

## Earlier measurement on e8580bd

`make unit-stat` on a clean clone of commit e8580bd, the first commit with
every RTL change of the update and of the fixes, against the baseline of
`runs/update/baseline_units.md` (release 1.0, 7c66995). The same flow and
script made both tables. The report ends "12 within a tenth, 0 over".

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture H | 411 | 299 | 0 | 0 |
| ADC capture V | 406 | 299 | 0 | 0 |
| ADC capture B | 406 | 299 | 0 | 0 |
| downconverters | 9,685 | 15,259 | 2 | 54 |
| burst fit and derotator | 4,692 | 2,753 | 1 | 6 |
| corner turn and SRAM controller | 1,023 | 914 | 2 | 0 |
| clutter filter and bypass map | 4,851 | 6,818 | 46 | 13 |
| moment estimator | 6,303 | 5,011 | 6 | 8 |
| MAC and framer | 7,482 | 5,667 | 12 | 0 |
| timing, register bus, supervision | 3,974 | 2,687 | 0 | 0 |
| clocks and resets | 19 | 39 | 0 | 0 |
| top level | 64 | 547 | 0 | 0 |

| Unit | LUT growth | FF growth | EBR growth | MULT growth | Result |
|---|---|---|---|---|---|
| ADC capture H | +1.5 % | +0.0 % | 0 | 0 | within |
| ADC capture V | -1.7 % | +0.0 % | 0 | 0 | within |
| ADC capture B | -1.7 % | +0.0 % | 0 | 0 | within |
| downconverters | +0.7 % | +0.2 % | +0.0 % | +0.0 % | within |
| burst fit and derotator | +0.1 % | +0.0 % | +0.0 % | +0.0 % | within |
| corner turn and SRAM controller | +2.7 % | +3.0 % | +0.0 % | 0 | within |
| clutter filter and bypass map | +0.7 % | -2.7 % | +7.0 % | +0.0 % | within |
| moment estimator | +7.2 % | +5.3 % | +0.0 % | +0.0 % | within |
| MAC and framer | +6.1 % | +6.5 % | +0.0 % | 0 | within |
| timing, register bus, supervision | +8.9 % | +7.0 % | 0 | 0 | within |
| clocks and resets | +0.0 % | +0.0 % | 0 | 0 | within |
| top level | +0.0 % | +4.6 % | 0 | 0 | within |

12 within a tenth, 0 over

The closest are the timing, register bus and supervision unit (+8.9 % of
LUTs, from the committed PRT setting and the control-plane fixes), the
moment estimator (+7.2 %, the second lag sum, the unfolding divider and the
cut queue) and the clutter filter's block RAMs (43 to 46: one for the
basis table's 37 vectors and two for the coefficient stores, which moved
out of distributed RAM to keep its LUTs within the tenth). Runs of the same
RTL moved single units by up to about 50 LUTs between snapshots, so a unit
within a few percent of its limit can cross it with small changes. The
growth is checked again on the final netlist of the release.
