#!/usr/bin/env bash
# Whole-design synthesis with the unit hierarchy kept, for the per-unit
# figures only; place and route takes the flattened netlist of make synth.
# usage: flow/unit_stat.sh [BASELINE_TABLE]
set -euo pipefail

out=build/units
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "read_slang --best-effort-hierarchy -v $cells -v flow/ecp5_io_cells.sv -f rtl/files.f --top rsp_top; synth_ecp5 -nowidelut -noflatten -top rsp_top; tee -q -o $out/stat.txt stat"

python3 scripts/unit_stat.py "$out/stat.txt" ${1:+--baseline "$1"} | tee "$out/units.md"
