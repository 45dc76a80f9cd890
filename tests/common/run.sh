#!/usr/bin/env bash
# Clock-crossing cell tests in Verilator and Icarus, then the planted faults;
# "run.sh collide" runs only the frame FIFO cases with commit and discard
# in one cycle
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-all}
out=build/common
[[ $mode == collide ]] && out=build/common_collide
rm -rf "$out"
mkdir -p "$out/mutants" "$out/logs"

cells="rtl/common/rst_sync.sv rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv rtl/common/cdc_frame_fifo.sv"
passed=0
failed=0

build_one() {
  local name=$1 top=$2 sources=$3 flags=${4:-}
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O0 --top-module "$top" \
    -Mdir "$out/$name" -o tb $flags $sources tests/common/$top.sv > "$out/logs/$name.build" 2>&1
}

# builds in the background, at most four at a time
verilate() {
  while (( $(jobs -rp | wc -l) >= 4 )); do sleep 1; done
  build_one "$@" &
}

# A case passes only on the testbench's own closing PASS with zero errors.
case_passes() {
  local log=$1
  grep -q ", 0 errors$" "$log" && [[ "$(tail -n 20 "$log" | grep -c '^PASS$')" == 1 ]]
}

report() {
  local name=$1 ok=$2
  if [[ $ok == 1 ]]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
  fi
}

run() {
  local name=$1 binary=$2
  shift 2
  local log="$out/logs/$name.log"
  if command -v "$binary" > /dev/null; then
    timeout 600 "$binary" "$@" > "$log" 2>&1
  else
    echo "no binary $binary" > "$log"
  fi
  case_passes "$log" && report "$name" 1 || { report "$name" 0; grep -m 5 "ERROR\|no binary" "$log"; }
}

# commit and discard in the same cycle: the discard wins
if [[ $mode == collide ]]; then
  verilate fifo4 tb_frame_fifo "$cells" "-GDEPTH_LOG2=4"
  verilate fifo2 tb_frame_fifo "$cells" "-GDEPTH_LOG2=2"
  wait
  run fifo_d16_96_to_125_collide "$out/fifo4/tb" +seed=13 +wr_half=5208 +rd_half=4000 +collide=15
  run fifo_d16_125_to_48_collide "$out/fifo4/tb" +seed=14 +wr_half=4000 +rd_half=10416 +collide=15
  run fifo_d4_48_to_125_collide "$out/fifo2/tb" +seed=15 +wr_half=10416 +rd_half=4000 +collide=30
  echo "$passed passed, $failed failed"
  [[ $failed == 0 ]]
  exit
fi

# Planted faults, one per copy of a cell. A copy whose edit does not apply
# counts as a failure, so a renamed line cannot hide a fault. A second edit
# of the same fault works on the copy.
plant() {
  local name=$1 cell=$2 before=$3 after=$4
  mkdir -p "$out/mutants/$name"
  python3 - "$cell" "$out/mutants/$name/$(basename "$cell")" "$before" "$after" <<'EOF'
import os
import sys
source, target, before, after = sys.argv[1:5]
text = open(target if os.path.exists(target) else source).read()
if text.count(before) != 1:
    sys.exit(f"{source}: the line to change is not there exactly once")
open(target, "w").write(text.replace(before, after))
EOF
}

mutant_sources() {
  local name=$1 cell=$2 list=""
  for source in $cells; do
    if [[ $(basename "$source") == "$cell" ]]; then
      list+=" $out/mutants/$name/$cell"
    else
      list+=" $source"
    fi
  done
  echo "$list"
}

plant fifo_jump rtl/common/cdc_frame_fifo.sv \
  "        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= to_gray(publish_ptr + 1'b1);" \
  "        publish_ptr  <= commit_ptr;
        publish_gray <= to_gray(commit_ptr);"
plant fifo_ungated rtl/common/cdc_frame_fifo.sv \
  "      else if (write)
        wr_ptr <= wr_ptr_step;" \
  "      else if (wr_valid)
        wr_ptr <= wr_ptr_step;"
plant fifo_ungated rtl/common/cdc_frame_fifo.sv \
  "    end else if (write) begin
      wr_free  <= wr_ptr_full + ~wr_ptr;" \
  "    end else if (wr_valid) begin
      wr_free  <= wr_ptr_full + ~wr_ptr;"
plant fifo_one_side_reset rtl/common/cdc_frame_fifo.sv \
  "rst_sync rd_reset (.clk(rd_clk), .rst_in(both_rst)" \
  "rst_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst)"
plant fifo_output_moves rtl/common/cdc_frame_fifo.sv \
  "if (move) rd_data <= stage_data;" \
  "if (stage_valid) rd_data <= stage_data;"
plant fifo_slow_walk rtl/common/cdc_frame_fifo.sv \
  "  logic write;" \
  "  logic write;
  logic walk_phase = 1'b0;
  always_ff @(posedge wr_clk) walk_phase <= !walk_phase;"
plant fifo_slow_walk rtl/common/cdc_frame_fifo.sv \
  "      if (publish_ptr != commit_ptr) begin" \
  "      if (publish_ptr != commit_ptr && walk_phase) begin"
plant fifo_late_ready rtl/common/cdc_frame_fifo.sv \
  "rst_sync wr_reset (" \
  "rst_sync #(.STAGES(40)) wr_reset ("
plant fifo_no_commit rtl/common/cdc_frame_fifo.sv \
  "      if (wr_commit && !wr_discard)
        commit_ptr <= write ? wr_ptr_step : wr_ptr;" \
  "      commit_ptr <= wr_discard ? commit_ptr : write ? wr_ptr_step : wr_ptr;"
plant handshake_no_hold rtl/common/cdc_handshake.sv \
  "if (src_valid && src_ready) data_hold <= src_data;" \
  "data_hold <= src_data;"
plant handshake_no_abort rtl/common/cdc_handshake.sv \
  "src_abort <= in_flight && !pending;" \
  "src_abort <= 1'b0;"
plant handshake_ready_while_busy rtl/common/cdc_handshake.sv \
  "assign src_ready = dst_alive_sync && !busy && !src_side_rst;" \
  "assign src_ready = dst_alive_sync && !src_side_rst;"
plant handshake_done_repeats rtl/common/cdc_handshake.sv \
  "        req      <= 1'b0;
        src_done <= 1'b1;" \
  "        src_done <= 1'b1;"
plant rst_sync_short rtl/common/rst_sync.sv \
  "assign rst_out = chain[STAGES-1];" \
  "assign rst_out = chain[STAGES-2];"
plant rst_sync_sync_assert rtl/common/rst_sync.sv \
  "always_ff @(posedge clk or posedge rst_in)" \
  "always_ff @(posedge clk)"
plant cdc_sync_one_flop rtl/common/cdc_sync.sv \
  "else     {q, meta} <= {meta, d};" \
  "else     {q, meta} <= {d, d};"

# builds, side by side
verilate fifo4 tb_frame_fifo "$cells" "-GDEPTH_LOG2=4"
verilate fifo2 tb_frame_fifo "$cells" "-GDEPTH_LOG2=2"
verilate fifo9 tb_frame_fifo "$cells" "-GDEPTH_LOG2=9"
verilate handshake tb_handshake "$cells"
verilate sync tb_sync "$cells"
verilate fifo4_skew tb_frame_fifo "rtl/common/rst_sync.sv tests/common/cdc_sync_skew.sv rtl/common/cdc_frame_fifo.sv" \
  "-GDEPTH_LOG2=4"
fifo_mutants="fifo_jump fifo_ungated fifo_one_side_reset fifo_output_moves fifo_slow_walk fifo_late_ready fifo_no_commit"
for mutant in $fifo_mutants; do
  verilate "m_$mutant" tb_frame_fifo "$(mutant_sources $mutant cdc_frame_fifo.sv)" "-GDEPTH_LOG2=4"
done
handshake_mutants="handshake_no_hold handshake_no_abort handshake_ready_while_busy handshake_done_repeats"
for mutant in $handshake_mutants; do
  verilate "m_$mutant" tb_handshake "$(mutant_sources $mutant cdc_handshake.sv)"
done
for mutant in rst_sync_short rst_sync_sync_assert cdc_sync_one_flop; do
  cell=cdc_sync.sv
  [[ $mutant == rst_sync_* ]] && cell=rst_sync.sv
  verilate "m_$mutant" tb_sync "$(mutant_sources $mutant $cell)"
done
wait


# frame FIFO, Verilator (half periods in ps: 96 MHz 5208, 125 MHz 4000, 48 MHz 10416)
run fifo_d16_96_to_125_seed1 "$out/fifo4/tb" +seed=1 +wr_half=5208 +rd_half=4000
run fifo_d16_96_to_125_seed2 "$out/fifo4/tb" +seed=2 +wr_half=5208 +rd_half=4000
run fifo_d16_125_to_96 "$out/fifo4/tb" +seed=3 +wr_half=4000 +rd_half=5208
run fifo_d16_48_to_125 "$out/fifo4/tb" +seed=4 +wr_half=10416 +rd_half=4000
run fifo_d16_125_to_48 "$out/fifo4/tb" +seed=5 +wr_half=4000 +rd_half=10416
run fifo_d4_96_to_125 "$out/fifo2/tb" +seed=6 +wr_half=5208 +rd_half=4000
run fifo_d4_125_to_48 "$out/fifo2/tb" +seed=7 +wr_half=4000 +rd_half=10416
run fifo_d512_125_to_96 "$out/fifo9/tb" +seed=8 +wr_half=4000 +rd_half=5208 +frames=60

# frame FIFO with every synchronized pointer bit arriving up to 7.9 ns late,
# just inside the routed-delay bound of one 125 MHz period
run fifo_d16_96_to_125_skew "$out/fifo4_skew/tb" +seed=9 +wr_half=5208 +rd_half=4000 +skew=7900
run fifo_d16_48_to_125_skew "$out/fifo4_skew/tb" +seed=10 +wr_half=10416 +rd_half=4000 +skew=7900

# frame FIFO, Icarus
if iverilog -g2012 -o "$out/fifo4_icarus" -Ptb_frame_fifo.DEPTH_LOG2=4 $cells tests/common/tb_frame_fifo.sv \
     > "$out/logs/fifo4_icarus.build" 2>&1; then
  run fifo_d16_96_to_125_icarus vvp -n "$out/fifo4_icarus" +seed=11 +wr_half=5208 +rd_half=4000
  run fifo_d16_125_to_48_icarus vvp -n "$out/fifo4_icarus" +seed=12 +wr_half=4000 +rd_half=10416
else
  report fifo_icarus_build 0
fi

# handshake, random clock ratios per seed, then ctrl_clk to proc_clk and back
for seed in 1 2 3 4; do
  run "handshake_dst_reset_seed$seed" "$out/handshake/tb" +seed=$seed +case=dst_reset
done
run handshake_dst_reset_48_to_96 "$out/handshake/tb" +seed=8 +case=dst_reset +src_half=10416 +dst_half=5208
run handshake_dst_reset_96_to_48 "$out/handshake/tb" +seed=9 +case=dst_reset +src_half=5208 +dst_half=10416
run handshake_dst_reset_short "$out/handshake/tb" +seed=5 +case=dst_reset_short
run handshake_src_reset "$out/handshake/tb" +seed=6 +case=src_reset
run handshake_ready_in_reset "$out/handshake/tb" +seed=7 +case=dst_reset +strict_ready

# synchronizers
run sync "$out/sync/tb"

# planted faults: each must make its testbench fail
caught() {
  local name=$1 binary=$2
  shift 2
  local log="$out/logs/m_$name.log"
  if [[ -x $binary ]]; then
    timeout 600 "$binary" "$@" > "$log" 2>&1
    if case_passes "$log"; then report "planted $name" 0; else report "planted $name" 1; fi
  else
    echo "no binary $binary" > "$log"
    report "planted $name" 0
  fi
}

for mutant in $fifo_mutants; do
  caught $mutant "$out/m_$mutant/tb" +seed=1 +wr_half=5208 +rd_half=4000
done
for mutant in $handshake_mutants; do
  caught $mutant "$out/m_$mutant/tb" +seed=1 +case=dst_reset
done
caught rst_sync_short "$out/m_rst_sync_short/tb"
caught rst_sync_sync_assert "$out/m_rst_sync_sync_assert/tb"
caught cdc_sync_one_flop "$out/m_cdc_sync_one_flop/tb"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
