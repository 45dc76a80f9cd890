#!/usr/bin/env bash
# Full place and route of rsp_top on one seed
# router2: router1 still had 193,634 of 197,191 arcs to route after 12 minutes
set -uo pipefail

# usage: [PLACER=static|heap] [FLOORPLAN=file] flow/pnr.sh [SEED [FOLDER]]
seed=${1:-1}
out=${2:-build/pnr/seed$seed}
mkdir -p "$out/heatmap"

# A failed run must not leave the results of an earlier one behind.
rm -f "$out/routed.json" "$out/routed.sdf" "$out/rsp_top.config" "$out/report.json" "$out/placed.json"

# FLOORPLAN= (empty) places without the floorplan's regions
placer=${PLACER:-static}
floorplan=${FLOORPLAN-flow/floorplan.py}
pre_place=(--pre-place flow/gate_place.py)
[[ -n $floorplan ]] && pre_place+=(--pre-place "$floorplan")

# placed netlist and router2 overuse per iteration, for the congestion report
export PNR_OUT=$out
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/rsp_top.json --lpf constraints/rsp.lpf \
  --placer "$placer" --router router2 --seed "$seed" \
  --pre-pack flow/gate_region.py "${pre_place[@]}" \
  --pre-route flow/placement_dump.py --router2-heatmap "$out/heatmap/iter" \
  --textcfg "$out/rsp_top.config" --write "$out/routed.json" \
  --report "$out/report.json" --detailed-timing-report \
  -l "$out/pnr.log" -q
status=$?

# A timing miss still leaves a routed design. Its SDF is written from the
# reloaded design, which holds the arc delays of nextpnr's own timer, so
# flow/pnr_checks.sh and scripts/io_budget.py can look at it; the miss is
# passed on all the same.
if [[ -f $out/routed.json ]]; then
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/routed.json" \
    --no-pack --no-place --no-route --sdf "$out/routed.sdf" -l "$out/routed.log" -q || status=1
fi
exit $status
