#!/usr/bin/env bash
# Build and run the moment estimator's testbench for a dropped last gate
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/moments/cut}
mkdir -p "$out"
sources="rtl/common/rsp_pkg.sv sim/prim/MULT18X18D.sv rtl/common/dsp_mult.sv $(ls rtl/moments/*.sv)"
# MOMENTS_RTL swaps in another copy of moments.sv, for planted faults
if [[ -n ${MOMENTS_RTL:-} ]]; then
  sources=${sources/rtl\/moments\/moments.sv/$MOMENTS_RTL}
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 -Itests/common \
  --top-module tb_moments_cut -Mdir "$out/obj" -o tb $sources tests/moments/tb_moments_cut.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$out/obj/tb"
