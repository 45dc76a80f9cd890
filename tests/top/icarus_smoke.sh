#!/usr/bin/env bash
# Four-state smoke test of rsp_top in Icarus
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/top/icarus
mkdir -p "$out"
start=$SECONDS

# Icarus cannot read the RTL itself, so Yosys elaborates it to plain Verilog
# first. Only proc runs, no synthesis, so every flop and reset is as written.
# The I/O register, pad and LUT cells come from the simulation models, the clock
# and DDR cells stay black boxes and are simulated from the same models.
datdir=$(yosys-config --datdir) || exit 1
yosys -q -l "$out/yosys.log" -p "read_slang -v $datdir/ecp5/cells_bb.v -v sim/prim/BB.sv \
  -v sim/prim/IFS1P3IX.sv -v sim/prim/OFS1P3DX.sv -v sim/prim/OFS1P3IX.sv -v sim/prim/OFS1P3JX.sv -v sim/prim/LUT4.sv -f rtl/files.f --top rsp_top; \
  hierarchy -top rsp_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rsp_top_rtl.v" \
  || { echo "FAIL elaboration"; exit 1; }

# Every output and inout port of rsp_top must be in the testbench's table.
ports=$(awk '/^module rsp_top\(/ { inside = 1 } inside && /^endmodule/ { exit }
  inside && $1 ~ /^(output|inout)$/ { sub(";", "", $NF); print $NF }' "$out/rsp_top_rtl.v")
if [[ -z $ports ]]; then
  echo "FAIL no output ports found in the elaborated rsp_top"
  exit 1
fi
for port in $ports; do
  if ! grep -q "\"$port\"" sim/tb/tb_top_smoke.sv; then
    echo "FAIL output $port of rsp_top is not watched by tb_top_smoke"
    exit 1
  fi
done

models="$(ls sim/prim/*.sv | grep -v -e /BB.sv -e /IFS1P3IX.sv -e /OFS1P3DX.sv -e /OFS1P3IX.sv -e /OFS1P3JX.sv -e /LUT4.sv)"

# Exit status 1 is the testbench's $fatal, 2 a failed build and 124 the time-out.
outcome() {
  case $1 in
    2) echo "build failed" ;;
    124) echo "time-out" ;;
    *) echo "exit $1" ;;
  esac
}

run() {
  local name=$1
  # shellcheck disable=SC2086
  iverilog -g2012 -o "$out/$name.vvp" -s tb_top_smoke "$out/$name.v" $models \
    sim/tb/adc_model.sv sim/tb/rgmii_phy_model.sv sim/tb/tb_top_smoke.sv >"$out/$name.log" 2>&1 || return 2
  timeout 900 nice -n 10 vvp -n "$out/$name.vvp" >>"$out/$name.log" 2>&1
}

# Each plant must change exactly one line of the elaborated RTL.
plant() {
  local name=$1 edit=$2
  sed -e "$edit" "$out/rsp_top_rtl.v" >"$out/$name.v"
  local changed
  changed=$(diff "$out/rsp_top_rtl.v" "$out/$name.v" | grep -c '^>')
  if [[ $changed -ne 1 ]]; then
    echo "FAIL planted copy $name ($changed lines changed)"
    return 1
  fi
}

# A planted copy must fail on its named output. The two reset plants must
# fail after proc_rst has fallen, because the pins behind them are held by
# their own resets until then.
caught() {
  local name=$1 status=$2 message=$3 after_release=$4
  local log=$out/$name.log
  if [[ $status -ne 1 ]] || ! grep -q "$message" "$log"; then
    echo "FAIL planted copy $name was not caught ($(outcome "$status"))"
    tail -3 "$log"
    return 1
  fi
  if [[ $after_release == yes ]] && ! sed -n '/proc_rst fell at/,$p' "$log" | grep -q "$message"; then
    echo "FAIL planted copy $name failed before proc_rst fell"
    return 1
  fi
  echo "planted copy $name fails as it must: $(grep -m1 "$message" "$log" | sed 's/^ *//')"
}

cp "$out/rsp_top_rtl.v" "$out/smoke.v"
plant sram_zz 's/assign sram_zz = .*/assign sram_zz = 1'"'"'bz;/' || exit 1
plant trigger 's/if (\([^)]*\)) \\timer\.trig_remaining  <= /if (1'"'"'b0) \\timer.trig_remaining  <= /' || exit 1
plant sram_queue 's/if (\([^)]*\)) \\corner\.queue_depth  <= /if (1'"'"'b0) \\corner.queue_depth  <= /' || exit 1

# The sram_zz copy fails within microseconds, then the three long runs go
# side by side.
run sram_zz
zz_status=$?
run smoke & smoke_job=$!
run trigger & trigger_job=$!
run sram_queue & queue_job=$!
wait $smoke_job; smoke_status=$?
wait $trigger_job; trigger_status=$?
wait $queue_job; queue_status=$?

failed=0
caught sram_zz $zz_status "sram_zz bit 0 is z" no || failed=1
caught trigger $trigger_status "trig_out bit 0 is x" yes || failed=1
caught sram_queue $queue_status "sram_ce_n bit 0 is x" yes || failed=1

log=$out/smoke.log
grep "tb_top_smoke: " "$log"
for checkpoint in "watching 29 outputs" "ADC reset 0 fell at" "ADC reset 1 fell at" \
    "ADC reset 2 fell at" "proc_rst fell at" "timer enabled" "first trigger at" "window from" \
    "0 of 29 outputs X or Z"; do
  if ! grep -q "tb_top_smoke: $checkpoint" "$log"; then
    echo "FAIL four-state smoke test: no \"$checkpoint\" in the log"
    failed=1
  fi
done
if [[ $smoke_status -ne 0 ]]; then
  echo "FAIL four-state smoke test ($(outcome "$smoke_status"))"
  tail -3 "$log"
  failed=1
fi

echo "four-state smoke test took $((SECONDS - start)) s"
if [[ $failed -ne 0 ]]; then
  echo "FAIL four-state smoke test"
  exit 1
fi
echo "PASS four-state smoke test"
