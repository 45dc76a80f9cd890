#!/usr/bin/env bash
# Equivalence of the frame FIFO against its earlier cell, and of HB5 with and
# without its look-ahead line controls, each also run on a planted fault
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/equiv
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# One Yosys run: gold and gate are read apart, flattened, memories mapped to
# flops and asynchronous resets made synchronous, then equiv_induct must
# prove every $equiv cell.
prove() {
  local name=$1 gold_top=$2 gold_files=$3 gate_top=$4 gate_files=$5 params=$6
  cat > "$out/$name.ys" <<YOSYS
read_slang -D SYNTHESIS $params --top $gold_top $gold_files
hierarchy -top $gold_top
proc; flatten; memory -nomap; memory_map; opt_clean; async2sync
rename $gold_top gold
design -stash gold
read_slang -D SYNTHESIS ${params//LOOKAHEAD=0/LOOKAHEAD=1} --top $gate_top $gate_files
hierarchy -top $gate_top
proc; flatten; memory -nomap; memory_map; opt_clean; async2sync
rename $gate_top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YOSYS
  timeout 900 yosys -q -l "$out/$name.log" "$out/$name.ys" >/dev/null 2>&1
}

expect_proof() {
  if prove "$@" && grep -q "Equivalence successfully proven" "$out/$1.log"; then
    pass "$1: $(grep -o '[0-9]* are proven' "$out/$1.log" | tail -1)"
  else
    fail "$1: $(grep -o '[0-9]* are unproven' "$out/$1.log" | tail -1)"
  fi
}

expect_failure() {
  if prove "$@"; then
    fail "$1 (planted fault proven equal)"
  elif grep -q "are unproven" "$out/$1.log"; then
    pass "$1 (planted fault caught, $(grep -o '[0-9]* are unproven' "$out/$1.log" | tail -1))"
  else
    fail "$1 (run failed without a result)"
  fi
}

common="rtl/common/cdc_sync.sv rtl/common/rst_sync.sv"
fifo="$common rtl/common/cdc_frame_fifo.sv"
fifo_reference="$common tests/equiv/cdc_frame_fifo_reference.sv"

# frame FIFO at the queue sizes of the design
for depth in 2 4 11; do
  expect_proof "fifo_depth$depth" cdc_frame_fifo_reference "$fifo_reference" cdc_frame_fifo "$fifo" \
    "-G WIDTH=3 -G DEPTH_LOG2=$depth"
done

sed 's/      wr_ready <= wr_ptr_step != wr_ptr_full;/      wr_ready <= wr_ptr != wr_ptr_full;/' \
  rtl/common/cdc_frame_fifo.sv > "$out/fifo_planted.sv"
if cmp -s rtl/common/cdc_frame_fifo.sv "$out/fifo_planted.sv"; then
  fail "fifo_planted (edit did not apply)"
else
  expect_failure fifo_planted cdc_frame_fifo_reference "$fifo_reference" cdc_frame_fifo \
    "$common $out/fifo_planted.sv" "-G WIDTH=3 -G DEPTH_LOG2=2"
fi

# HB5 with LOOKAHEAD against the direct compare, behind a one-cycle lead
halfband="rtl/common/rsp_pkg.sv rtl/ddc/ddc_pkg.sv rtl/ddc/ddc_coef_pkg.sv tests/equiv/dsp_mult_model.sv"
expect_proof hb5_lookahead hb5_lead "$halfband rtl/ddc/ddc_halfband.sv tests/equiv/hb5_lead.sv" \
  hb5_lead "$halfband rtl/ddc/ddc_halfband.sv tests/equiv/hb5_lead.sv" "-G LOOKAHEAD=0"

sed 's/    wire running_next = aligned || (running \&\& !last_step);/    wire running_next = aligned || running;/' \
  rtl/ddc/ddc_halfband.sv > "$out/halfband_planted.sv"
if cmp -s rtl/ddc/ddc_halfband.sv "$out/halfband_planted.sv"; then
  fail "hb5_planted (edit did not apply)"
else
  expect_failure hb5_planted hb5_lead "$halfband rtl/ddc/ddc_halfband.sv tests/equiv/hb5_lead.sv" \
    hb5_lead "$halfband $out/halfband_planted.sv tests/equiv/hb5_lead.sv" "-G LOOKAHEAD=0"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
