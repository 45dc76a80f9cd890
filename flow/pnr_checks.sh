#!/usr/bin/env bash
# Checks of one routed seed: placement picture, near-critical setup paths,
# hold, the proc_clk gate enable, the clock crossings and the ADC crossing's
# sampling window, which nextpnr checks none of
set -uo pipefail

# usage: flow/pnr_checks.sh [SEED [FOLDER]]
seed=${1:-1}
out=${2:-build/pnr/seed$seed}
status=0

python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
python3 scripts/timing_paths.py "$out" --sdf "$out/routed.sdf" --output "$out/paths.txt" \
  >"$out/paths.log" 2>&1 || status=1
python3 scripts/timing_paths.py "$out" --sdf "$out/routed.sdf" --hold --output "$out/hold.txt" \
  >"$out/hold.log" 2>&1 || status=1
python3 scripts/check_crossings.py "$out/pnr.log" >"$out/crossings.txt" 2>&1 || status=1
python3 scripts/adc_window.py "$out" --sdf "$out/routed.sdf" >"$out/adc_window.txt" 2>&1 || status=1
exit $status
