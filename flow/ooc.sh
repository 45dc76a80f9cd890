#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one unit
# usage: [SEED=n] [PLACER=static|heap|sa] flow/ooc.sh NAME TOP FREQ_MHZ FILE... [-- extra yosys read_slang args]
set -euo pipefail

name=$1 top=$2 freq=$3
shift 3
out=build/ooc/$name
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_slang --top $top $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"

seed=${SEED:-1}
placer=${PLACER:-static}
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$freq" --placer "$placer" --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" --detailed-timing-report -l "$out/pnr.log" -q

python3 - "$out" "$freq" <<'PY'
import json, sys
out, target = sys.argv[1], float(sys.argv[2])
report = json.load(open(f"{out}/report.json"))
util = report["utilization"]
for clock, figure in report["fmax"].items():
    print(f"{clock}: {figure['achieved']:.1f} MHz (target {target:.0f})")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    if cell in util:
        print(f"{cell}: {util[cell]['used']}")
PY
