#!/usr/bin/env bash
# Top-level testbench cases: ./tests/top/run.sh [ci|full|rates] [case ...]
set -uo pipefail

cd "$(dirname "$0")/../.."
list=${1:-ci}
shift || true
out=${TOP_OUT:-build/top/run}
mkdir -p "$out"
build_jobs=${TOP_BUILD_JOBS:-4}
case_jobs=${TOP_JOBS:-4}

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# Every step writes its result line to a file, so that the small checks can
# run while the testbench builds and the cases can run side by side.
results=$out/results
rm -rf "$results"
mkdir -p "$results"

# SRAM pin model against a minimal controller. The first four must pass, and
# each of the next three breaks one rule of the SRAM budget and must fail.
# The last two run the model without its traces, as the rates build does, and
# its read timing at the FPGA must still pass and fail as with them.
zbt_check() {
  local name=$1 expect=$2
  shift 2
  local dir=$out/zbt_$name result=$results/zbt_$name
  rm -rf "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module tb_top_zbt -Mdir "$dir" -o sim "$@" \
      sim/tb/tb_top_zbt.sv sim/tb/zbt_model.sv >"$dir.build.log" 2>&1; then
    echo "FAIL zbt_$name (build)" >"$result"
    return
  fi
  "$dir/sim" >"$dir.log" 2>&1
  local status=$?
  if [[ $expect == pass && $status -eq 0 ]] && grep -q "0 model errors" "$dir.log"; then
    echo "PASS zbt_$name" >"$result"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q "zbt_model: " "$dir.log"; then
    echo "PASS zbt_$name (fails as it must: $(grep -m1 'zbt_model: ' "$dir.log" | sed 's/.*zbt_model: //'))" >"$result"
  else
    { echo "FAIL zbt_$name"; tail -5 "$dir.log"; } >"$result"
  fi
}

small_names="zbt_phase255_setup zbt_phase255_hold zbt_phase200_setup zbt_phase310_hold zbt_phase190_read_hold
  zbt_phase320_command_hold zbt_no_turnaround zbt_no_traces_phase255 zbt_no_traces_read_hold icarus_smoke"

small_checks() {
  zbt_check phase255_setup pass -GPHASE_DEG=255.0 -GCORNER=0
  zbt_check phase255_hold pass -GPHASE_DEG=255.0 -GCORNER=1
  zbt_check phase200_setup pass -GPHASE_DEG=200.0 -GCORNER=0
  zbt_check phase310_hold pass -GPHASE_DEG=310.0 -GCORNER=1
  zbt_check phase190_read_hold fail -GPHASE_DEG=190.0 -GCORNER=0
  zbt_check phase320_command_hold fail -GPHASE_DEG=320.0 -GCORNER=1
  zbt_check no_turnaround fail -GIDLE_TURN=0
  zbt_check no_traces_phase255 pass -GPHASE_DEG=255.0 -GCORNER=0 -GPIN_TIMING=0
  zbt_check no_traces_read_hold fail -GPHASE_DEG=190.0 -GCORNER=0 -GPIN_TIMING=0

  # four-state smoke test
  if tests/top/icarus_smoke.sh >"$out/icarus.log" 2>&1; then
    echo "PASS icarus_smoke" >"$results/icarus_smoke"
  else
    { echo "FAIL icarus_smoke"; tail -5 "$out/icarus.log"; } >"$results/icarus_smoke"
  fi
}

# With TOP_COVERAGE set, every build counts line coverage and every case
# writes its own coverage file into that folder. The small checks leave the
# RTL's coverage untouched and are not run then.
small=0
[[ ($list == ci || $list == full) && -z ${TOP_COVERAGE:-} ]] && small=1
coverage=()
[[ -n ${TOP_COVERAGE:-} ]] && coverage=(--coverage-line +define+LINE_COVERAGE)

if [[ $small -eq 1 ]]; then
  small_checks &
fi

# The testbench on the whole design. The rates list adds the rate module,
# whose references into the design would slow every other case, and the
# CI list leaves out the cases it does not run; each builds in a folder of
# its own. The rates build also leaves them out and runs with fixed clock
# periods, the SRAM without its traces and the data clocks, lanes and
# zero-tap DELAYF cells without scheduled delays (runs/testbench_speed.md).
build=$out/obj
extra=()
if [[ $list == rates ]]; then
  build=$out/obj_rates
  extra=(sim/tb/tb_top_rates.sv +define+TB_TOP_CI_CASES +define+TB_TOP_RATES +define+DELAYF_ZERO_TAP_DIRECT)
elif [[ $list == ci ]]; then
  build=$out/obj_ci
  extra=(+define+TB_TOP_CI_CASES)
fi
start=$SECONDS

# The rates build is compiled with the profile of a stagger_ci run in an
# instrumented copy of itself, which makes it about a quarter faster. The
# profile changes only the machine code, not what is simulated. gcc finds
# each profile beside its object file, and a build that finds none still
# links, so that build fails here (tests/top/profile_check.py). An object
# that the link leaves out of the binary, such as a package's unused
# string functions, writes no profile in the training run, and gcc's
# warning about it is expected.
profile=()
if [[ $list == rates ]]; then
  training=$out/rates_training
  rm -rf "$build" "$build.profile" "$training"
  if verilator --binary --timing -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
      --timescale 1ns/1ps -Isim/prim -y sim/prim -f rtl/files.f -f sim/tb/files.f "${extra[@]}" \
      -CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate \
      --top-module tb_top -Mdir "$build.profile" -o tb_top -j "$build_jobs" >"$build.profile.log" 2>&1 &&
    python3 tests/top/stimulus.py tests/cases/top_stagger_ci.txt "$training" >"$training.stimulus.log" 2>&1 &&
    "$build.profile/tb_top" +case=script +stim="$training" +limit_ms=60 +record="$training/record.txt" \
      +expected="$training/expected.txt" +rates +equal_adc_timing >"$training.log" 2>&1 &&
    grep -q "^case script: PASS" "$training.log"; then
    mkdir -p "$build"
    cp "$build.profile"/*.gcda "$build"/
    profile=(-CFLAGS -fprofile-use -CFLAGS -fprofile-partial-training -CFLAGS -Wmissing-profile -LDFLAGS -fprofile-use)
  else
    fail "rates profile run"
  fi
fi

if ! verilator --binary --timing -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
    --timescale 1ns/1ps -Isim/prim -y sim/prim -f rtl/files.f -f sim/tb/files.f "${extra[@]}" "${coverage[@]}" \
    "${profile[@]}" --top-module tb_top -Mdir "$build" -o tb_top -j "$build_jobs" >"$build.log" 2>&1; then
  fail "tb_top build"
  grep -m5 "%Error" "$build.log"
  build=
elif [[ ${#profile[@]} -gt 0 ]] && ! python3 tests/top/profile_check.py "$build.profile" "$build.log" >"$build.profile_check.log" 2>&1; then
  fail "tb_top build without its profile"
  tail -3 "$build.profile_check.log"
else
  echo "tb_top built in $((SECONDS - start)) s"
fi

# The same testbench from random state, built when a case of the list asks
# for it with +verilator+rand+reset in its plusargs. Every flop and memory
# without a reset or initial value then starts at the value that the case's
# +verilator+seed gives, where the build above starts it at zero.
random_build=
while read -r name scenario case limit where options; do
  [[ -n $build && $options == *+verilator+rand+reset+* && ($where == "$list" || ($list == full && $where == ci)) ]] \
    || continue
  [[ $# -eq 0 || " $* " == *" $name "* ]] || continue
  random_build=${build}_random
done < tests/top/cases.txt
if [[ -n $random_build ]]; then
  start=$SECONDS
  if ! verilator --binary --timing -O3 --x-assign fast --x-initial unique -CFLAGS -O2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
      --timescale 1ns/1ps -Isim/prim -y sim/prim -f rtl/files.f -f sim/tb/files.f "${extra[@]}" "${coverage[@]}" \
      --top-module tb_top -Mdir "$random_build" -o tb_top -j "$build_jobs" >"$random_build.log" 2>&1; then
    fail "tb_top build from random state"
    grep -m5 "%Error" "$random_build.log"
    random_build=
  else
    echo "tb_top from random state built in $((SECONDS - start)) s"
  fi
fi

# Field-update testbench, with the factory and the update image on one flash,
# built when a case of the list needs it
flash_build=
while read -r name scenario case limit where options; do
  [[ $case == flash && ($where == "$list" || ($list == full && $where == ci)) ]] || continue
  [[ $# -eq 0 || " $* " == *" $name "* ]] || continue
  flash_build=$out/flash_obj
done < tests/top/cases.txt
if [[ -n $flash_build ]] && ! verilator --binary --timing -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
    --timescale 1ns/1ps -Isim/prim -y sim/prim -f rtl/files.f \
    sim/tb/clock_source.sv sim/tb/flash_model.sv sim/tb/rgmii_phy_model.sv sim/tb/tb_top_host.sv \
    sim/tb/tb_top_flash.sv "${coverage[@]}" --top-module tb_top_flash -Mdir "$flash_build" -o tb_top_flash \
    -j "$build_jobs" >"$out/flash_build.log" 2>&1; then
  fail "tb_top_flash build"
  grep -m5 "%Error" "$out/flash_build.log"
  flash_build=
fi

# The field-update case runs release 1.0's RTL in the factory role, taken
# from its commit and renamed with r10_ so that both releases fit in one model.
# A copy of the tree without git history names the checkout in FIELD_GIT_DIR.
field_build=
while read -r name scenario case limit where options; do
  [[ $case == field && ($where == "$list" || ($list == full && $where == ci)) ]] || continue
  [[ $# -eq 0 || " $* " == *" $name "* ]] || continue
  field_build=$out/field_obj
done < tests/top/cases.txt
if [[ -n $field_build ]]; then
  field_git=()
  [[ -n ${FIELD_GIT_DIR:-} ]] && field_git=(--git-dir "$FIELD_GIT_DIR")
  if ! python3 tests/field/release_rtl.py "${field_git[@]}" "$out/release_1_0" >"$out/field_build.log" 2>&1; then
    fail "release 1.0 RTL for tb_top_field"
    tail -3 "$out/field_build.log"
    field_build=
  elif ! verilator --binary --timing -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-ZERODLY \
      --timescale 1ns/1ps -Isim/prim -y sim/prim -f rtl/files.f -f "$out/release_1_0/files.f" \
      sim/tb/clock_source.sv sim/tb/flash_model.sv sim/tb/rgmii_phy_model.sv sim/tb/tb_top_host.sv \
      sim/tb/tb_top_field_board.sv sim/tb/tb_top_flash.sv +define+TB_TOP_FIELD "${coverage[@]}" \
      --top-module tb_top_flash -Mdir "$field_build" -o tb_top_field -j "$build_jobs" >>"$out/field_build.log" 2>&1; then
    fail "tb_top_field build"
    grep -m5 "%Error" "$out/field_build.log"
    field_build=
  fi
fi

# One case: name, scenario, testbench case, time limit in ms, plusargs. The
# field-update cases have their own testbenches and no stimulus.
run_case() {
  local name=$1 scenario=$2 case=$3 limit=$4 options=$5
  local dir=$out/$name result=$results/case_$name start=$SECONDS status
  local record_coverage=()
  rm -rf "$dir"
  [[ -n ${TOP_COVERAGE:-} ]] && record_coverage=(+verilator+coverage+file+"$TOP_COVERAGE/$name.dat")
  if [[ $case == flash ]]; then
    if [[ -z $flash_build ]]; then
      echo "FAIL $name (no testbench)" >"$result"
      return
    fi
    "$flash_build/tb_top_flash" +limit_ms="$limit" "${record_coverage[@]}" >"$dir.log" 2>&1
    status=$?
  elif [[ $case == field ]]; then
    if [[ -z $field_build ]]; then
      echo "FAIL $name (no testbench)" >"$result"
      return
    fi
    # shellcheck disable=SC2086
    "$field_build/tb_top_field" +limit_ms="$limit" $options "${record_coverage[@]}" >"$dir.log" 2>&1
    status=$?
  else
    if ! python3 tests/top/stimulus.py "tests/cases/$scenario.txt" "$dir" >"$dir.stimulus.log" 2>&1; then
      echo "FAIL $name (stimulus)" >"$result"
      return
    fi
    # A case from random state starts with the assertions off, and the
    # testbench turns them on at the first release of proc_rst.
    local binary=$build/tb_top random_options=()
    if [[ $options == *+verilator+rand+reset+* ]]; then
      if [[ -z $random_build ]]; then
        echo "FAIL $name (no testbench from random state)" >"$result"
        return
      fi
      binary=$random_build/tb_top
      random_options=(+verilator+noassert)
    fi
    # shellcheck disable=SC2086
    "$binary" +case="$case" +stim="$dir" +limit_ms="$limit" +record="$dir/record.txt" \
      +expected="$dir/expected.txt" $options "${random_options[@]}" "${record_coverage[@]}" >"$dir.log" 2>&1
    status=$?
  fi
  # the rate report is printed as the simulation ends, and a run without it fails
  if [[ $options == *+rates* ]] && ! grep -q "^rates: 0 errors" "$dir.log"; then
    status=1
  fi
  if [[ $status -eq 0 ]] && grep -q "^case $case: PASS" "$dir.log"; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$result"
  else
    { echo "FAIL $name ($((SECONDS - start)) s)"; grep -m8 "FAIL\|compare:\|^rates: [0-9]* errors" "$dir.log" | cut -c1-200; } >"$result"
  fi
}

# The full list takes the CI cases too.
while read -r name scenario case limit where options; do
  [[ -z $name || $name == \#* ]] && continue
  [[ $where == "$list" || ($list == full && $where == ci) ]] || continue
  if [[ $# -gt 0 && " $* " != *" $name "* ]]; then continue; fi
  if [[ -z $build && $case != flash && $case != field ]]; then
    echo "FAIL $name (no testbench)" >"$results/case_$name"
    continue
  fi
  while (( $(jobs -rp | wc -l) >= case_jobs )); do sleep 2; done
  run_case "$name" "$scenario" "$case" "$limit" "$options" &
done < tests/top/cases.txt
wait

# A step that left no result line failed.
cases_run=$(ls "$results" | grep -c "^case_")
for result in "$results"/*; do
  [[ -e $result ]] || continue
  cat "$result"
  if head -1 "$result" | grep -q "^PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
if [[ $small -eq 1 ]]; then
  for name in $small_names; do
    [[ -e $results/$name ]] || fail "$name (no result)"
  done
fi
(( cases_run > 0 )) || fail "no case of list $list ran"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
