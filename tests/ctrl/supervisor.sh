#!/usr/bin/env bash
# Build and run the supervisor testbench (radial accounting, restart number, test resets in a restart)
# SUPERVISOR_OUT names another output folder
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${SUPERVISOR_OUT:-build/ctrl/supervisor}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -Itests/common \
  --top-module tb_supervisor -Mdir "$out/obj" -o tb_supervisor \
  rtl/common/rsp_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv \
  rtl/common/rst_sync.sv rtl/ctrl/sys_regs.sv rtl/ctrl/supervisor.sv \
  tests/ctrl/tb_supervisor.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$out/obj/tb_supervisor"
