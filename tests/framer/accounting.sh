#!/usr/bin/env bash
# Build and run a directed framer testbench, tb_framer_accounting unless
# named, with an optional plusarg (FRAMER_RTL swaps in another framer.sv,
# FRAMER_OUT another output folder)
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:-tb_framer_accounting}
rtl=${FRAMER_RTL:-rtl/framer/framer.sv}
option=${2:-}
out=${FRAMER_OUT:-build/framer}/$top${option:+_${option#+}}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -Itests/common -Itests/framer \
  --top-module "$top" -Mdir "$out/obj" -o tb \
  rtl/common/rsp_pkg.sv "$rtl" "tests/framer/$top.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$out/obj/tb" ${option:+"$option"}
