# Release 1.0 per-unit resources, the baseline of the update

The staggered-PRT update may grow no unit by more than a tenth of its
release 1.0 figure. These figures are that baseline. They come from
`flow/unit_stat.sh` run on a fresh clone of commit 7c66995 (release 1.0),
with the script and `scripts/unit_stat.py` copied in, since that commit
predates them. Yosys 0.69 read the RTL with `read_slang
--best-effort-hierarchy` and ran `synth_ecp5 -nowidelut -noflatten`, so
every unit keeps its own hierarchy. The script maps each top-level
instance to its unit and sums the cells below it. The figures are not
measured again on another netlist. The update's own figures are taken with
the same script and compared with this table by `make unit-stat`, which
fails when any column of any unit grows by more than a tenth.

LUT counts logic cells as LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, since a
carry cell takes two LUTs of a slice and a 16 x 4 distributed RAM takes
four. FF is TRELLIS_FF, EBR is DP16KD and MULT is MULT18X18D.

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture H | 405 | 299 | 0 | 0 |
| ADC capture V | 413 | 299 | 0 | 0 |
| ADC capture B | 413 | 299 | 0 | 0 |
| downconverters | 9,616 | 15,233 | 2 | 54 |
| burst fit and derotator | 4,686 | 2,753 | 1 | 6 |
| corner turn and SRAM controller | 996 | 887 | 2 | 0 |
| clutter filter and bypass map | 4,817 | 7,007 | 43 | 13 |
| moment estimator | 5,881 | 4,759 | 6 | 8 |
| MAC and framer | 7,051 | 5,322 | 12 | 0 |
| timing, register bus, supervision | 3,649 | 2,511 | 0 | 0 |
| clocks and resets | 19 | 39 | 0 | 0 |
| top level | 64 | 523 | 0 | 0 |

The design totals of this run are 25,494 LUT4, 5,654 CCU2C, 302
TRELLIS_DPR16X4, 39,931 TRELLIS_FF, 66 DP16KD and 81 MULT18X18D. The
hierarchy costs some optimisation across unit boundaries, so the totals
differ from the flattened synthesis of `make synth` (23,906 LUT4 and 39,196
flip-flops on the same commit), which is why the update's growth is taken
from the same hierarchical flow and never from the flattened one. The
three captures are listed apart, and the timer, register bus, bridge,
system registers, supervisor, ADC control, flash controller and azimuth
encoder form one unit, as in the requirements' unit table.

The check was seen to fail once on a bad input: with the clutter filter's
baseline LUTs lowered to 4,300 in a copy of the table, the same report
printed "11 within a tenth, 1 over" and exited 1. An empty report exits 1
with "no module statistics".
