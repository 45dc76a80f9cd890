#!/usr/bin/env bash
# Gate-level smoke test of the synthesized rsp_top on Verilator
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/release/gate
mkdir -p "$out"

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }
finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
}

# netlist
# A synthesis in progress has no stamp yet, so the copy of the last finished
# one is used, and its stamp is printed so the record can name it.
if [[ -f build/synth/stamp && -f build/synth/rsp_top.json ]]; then
  cp build/synth/rsp_top.json "$out/rsp_top.json"
  cp build/synth/stamp "$out/synth_stamp"
elif [[ ! -f $out/rsp_top.json || ! -f $out/synth_stamp ]]; then
  fail "no synthesized netlist (make synth)"
  finish
fi
echo "netlist of synthesis stamp $(cat "$out/synth_stamp")"
if ! yosys -q -l "$out/netlist.log" -p "read_json $out/rsp_top.json; write_verilog -noattr $out/rsp_top_gate.v"; then
  fail "netlist export"
  finish
fi

# Two edits for the simulator, both outside the logic. The MULT18X18D model
# has no C-port register parameters, which Verilator treats as an internal
# error, and TRELLIS_IO is swapped for gate_io (see that file).
sed -e '/^ *\.REG_INPUTC_\(CE\|RST\)(/d' -e 's/^  TRELLIS_IO #(/  gate_io #(/' \
  "$out/rsp_top_gate.v" >"$out/gate_sim.v"
if grep -q "TRELLIS_IO\|REG_INPUTC_CE" "$out/gate_sim.v"; then
  fail "simulation copy of the netlist (edit did not apply)"
  finish
fi

# planted fault, sram_zz tied high
sed -e 's/^  assign sram_zz = 1.h0;/  assign sram_zz = 1'"'"'h1;/' "$out/gate_sim.v" >"$out/planted.v"
if cmp -s "$out/gate_sim.v" "$out/planted.v"; then
  fail "planted netlist (edit did not apply)"
  finish
fi

# Netlist for the chain run. tb_top reads four of its nets as structures, and
# tests/release/gate_probes.svh gives it the probes that the netlist lacks.
sed -e 's/^  wire \[[0-9]*:0\] \(fit\|gate_fit\);$/  wire rsp_pkg::fit_t \1;/' \
    -e 's/^  wire \[[0-9]*:0\] gate_tag;$/  wire rsp_pkg::gate_tag_t gate_tag;/' \
    -e 's/^  wire \[[0-9]*:0\] pulse_info;$/  wire rsp_pkg::pulse_info_t pulse_info;/' \
    -e 's/^endmodule$/`include "gate_probes.svh"\nendmodule/' "$out/gate_sim.v" >"$out/chain.v"
if [[ $(grep -c "^  wire rsp_pkg::" "$out/chain.v") -ne 4 || $(grep -c '^`include "gate_probes.svh"' "$out/chain.v") -ne 1 ]]; then
  fail "chain copy of the netlist (probe edits did not apply)"
  finish
fi

# planted chain fault, bit 5 of the H downconverter's input stuck at 0
# The crossing output that tb_top checks keeps its true value, so only the
# comparison of the frames with the chain model can catch this one.
sed -e 's/^    \.DI(\\downconverters\.h_channel\.adc_data \[5\]),$/    .DI(1'"'"'h0),/' "$out/chain.v" >"$out/chain_planted.v"
if [[ $(diff "$out/chain.v" "$out/chain_planted.v" | grep -c "^>") -ne 1 ]]; then
  fail "planted chain netlist (the stuck bit must replace exactly one flop input)"
  finish
fi

datdir=$(yosys-config --datdir) || { fail "yosys-config"; finish; }

# The Yosys ECP5 library declares DP16KD as an empty black box, so in
# Verilator every block RAM of the netlist reads a constant. This copy of the
# library leaves it out, and sim/prim/DP16KD.sv takes its place.
sed -e '/^(\* blackbox \*)$/d' -e '/^module DP16KD(/,/^endmodule/d' "$datdir/ecp5/cells_sim.v" >"$out/ecp5_cells.v"
if grep -q "blackbox\|DP16KD" "$out/ecp5_cells.v" || ! grep -q "common_sim.vh" "$out/ecp5_cells.v"; then
  fail "library copy without the DP16KD black box (edit did not apply)"
  finish
fi

flags=(--binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-ZERODLY
       -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4)
smoke_bench=(--top-module tb_gate sim/tb/rgmii_phy_model.sv sim/tb/tb_top_host.sv sim/tb/flash_model.sv
             tests/release/tb_gate.sv)
mapfile -t packages < <(sed -e 's/#.*//' rtl/files.f | grep "_pkg\.sv$")
chain_bench=(--top-module tb_top -DGATE_NETLIST -Itests/release "${packages[@]}" tests/release/gate_probe.sv sim/tb/reset_probe.sv sim/tb/clock_source.sv
             sim/tb/zbt_model.sv sim/tb/adc_model.sv sim/tb/encoder_model.sv sim/tb/flash_model.sv
             sim/tb/rgmii_phy_model.sv sim/tb/tb_top_host.sv sim/tb/tb_top.sv)
# The flat netlist compiles to a few very large C++ files, which take far
# longer to optimise than the runs take unoptimised.
cells=(-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -DNO_INCLUDES "-I$datdir/ecp5" "$out/ecp5_cells.v" -v "$datdir/simcells.v" tests/release/gate_io.sv
       sim/prim/EHXPLLL.sv sim/prim/DCCA.sv sim/prim/DELAYF.sv sim/prim/DELAYG.sv sim/prim/IDDRX1F.sv sim/prim/ODDRX1F.sv
       sim/prim/USRMCLK.sv sim/prim/MULT18X18D.sv sim/prim/DP16KD.sv)

# One build at a time, each with four compile jobs. Every run starts in the
# background as soon as its build is done and leaves its exit status and
# wall time in a .status file.
build() {
  local name=$1 start=$SECONDS
  shift
  rm -f "$out/$name.status" "$out/$name.log"
  if verilator "${flags[@]}" -Mdir "$out/${name}_obj" -o sim "$@" >"$out/${name}_build.log" 2>&1; then
    echo "build $name: $((SECONDS - start)) s"
  else
    echo "build $((SECONDS - start))" >"$out/$name.status"
    return 1
  fi
}

launch() {
  local name=$1 limit=$2
  shift 2
  (
    start=$SECONDS
    timeout "$limit" "$out/${name}_obj/sim" "$@" >"$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$out/$name.status"
  ) &
}

# chain scenario, the same stimulus for both netlists
# Every register and memory cell of the netlist has its power-up value, so
# the run starts the models from zero as the RTL runs do. With random values
# the ODDRX1F model, which has no power-up value, sends a frame of no bytes
# that the host counts as an error.
chain_run=(+case=basic "+stim=$out/chain_stim" +limit_ms=20)
rm -rf "$out/chain_stim"
if python3 tests/top/stimulus.py tests/cases/top_gate.txt "$out/chain_stim" >"$out/chain_stim.log" 2>&1; then
  build chain "${cells[@]}" "$out/chain.v" "${chain_bench[@]}" \
    && launch chain 14400 "${chain_run[@]}" "+record=$out/chain_record.txt" "+expected=$out/chain_expected.txt"
  build chain_planted "${cells[@]}" "$out/chain_planted.v" "${chain_bench[@]}" \
    && launch chain_planted 14400 "${chain_run[@]}" "+record=$out/chain_planted_record.txt" \
                                 "+expected=$out/chain_planted_expected.txt"
else
  echo "stimulus 0" >"$out/chain.status"
  echo "stimulus 0" >"$out/chain_planted.status"
fi

# block RAM model
# Memories written like the RTL's, which synth_ecp5 maps to every DP16KD
# width, run against their own RTL. The library's black box in place of the
# model must fail, or the comparison proves nothing.
bram_flags=(--binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD
            --timescale 1ns/1ps --top-module bram_tb -DNO_INCLUDES "-I$datdir/ecp5" -j 4)
bram_bench=("$out/bram_gate.v" tests/release/bram_cases.sv tests/release/bram_tb.sv)
bram_widths=0
if yosys -q -l "$out/bram_synth.log" -p "read_slang --unroll-limit 20000 tests/release/bram_cases.sv --top bram_cases; \
    synth_ecp5 -nowidelut -top bram_cases; rename bram_cases bram_cases_gate; write_verilog -noattr $out/bram_gate.v"; then
  for width in 1 2 4 9 18 36; do
    grep -q "DATA_WIDTH_A(32'd$width)" "$out/bram_gate.v" && bram_widths=$((bram_widths + 1))
  done
fi
if [[ $bram_widths -ne 6 ]]; then
  fail "block RAM cases (synthesis gave $bram_widths of the 6 port widths)"
else
  verilator "${bram_flags[@]}" -Mdir "$out/bram_obj" -o sim "$out/ecp5_cells.v" sim/prim/DP16KD.sv "${bram_bench[@]}" \
    >"$out/bram_build.log" 2>&1 && timeout 600 "$out/bram_obj/sim" >"$out/bram.log" 2>&1
  if [[ $? -eq 0 ]] && grep -q " 0 failed" "$out/bram.log"; then
    pass "block RAM model ($(grep -E '^[0-9]+ passed' "$out/bram.log"))"
  else
    fail "block RAM model (see $out/bram.log)"
    grep "FAIL" "$out/bram.log" | head -5
  fi

  verilator "${bram_flags[@]}" -Mdir "$out/bram_blackbox_obj" -o sim "$datdir/ecp5/cells_sim.v" "${bram_bench[@]}" \
    >"$out/bram_blackbox_build.log" 2>&1 && timeout 600 "$out/bram_blackbox_obj/sim" >"$out/bram_blackbox.log" 2>&1
  if grep -q "FAIL FIFO" "$out/bram_blackbox.log" && ! grep -q " 0 failed" "$out/bram_blackbox.log"; then
    pass "library black box in place of the block RAM model fails"
  else
    fail "library black box in place of the block RAM model was not caught"
  fi
fi

# idle smoke test, whose RTL run shows that the expected levels are those of
# the design
# The RTL run leaves out the case assertions. Its flops start from random
# values and proc_clk never runs, so the moment estimator's one-hot copy of
# its step keeps a random value with several bits set, which the operand
# case flags at time 0; in the device GSR loads the reset value, and every
# run that leaves reset keeps the check.
smoke_run=(+link +verilator+rand+reset+2)
build rtl --no-assert-case -Isim/prim -y sim/prim -f rtl/files.f "${smoke_bench[@]}" && launch rtl 3600 "${smoke_run[@]}"
build gate -DGATE "$out/gate_sim.v" "${cells[@]}" "${smoke_bench[@]}" && launch gate 3600 "${smoke_run[@]}"
build planted -DGATE "$out/planted.v" "${cells[@]}" "${smoke_bench[@]}" && launch planted 3600 "${smoke_run[@]}"

wait

# results
result() {
  local name=$1
  status=build seconds=0
  [[ -f $out/$name.status ]] && read -r status seconds <"$out/$name.status"
}

result rtl
if [[ $status == 0 ]] && grep -q " 0 failed" "$out/rtl.log"; then
  pass "RTL reference ($(grep -E '^[0-9]+ passed' "$out/rtl.log"))"
else
  fail "RTL reference (status $status, see $out/rtl.log)"
  grep "FAIL" "$out/rtl.log" 2>/dev/null | head -5
fi

result gate
if [[ $status == 0 ]] && grep -q " 0 failed" "$out/gate.log"; then
  pass "gate-level netlist ($(grep -E '^[0-9]+ passed' "$out/gate.log"))"
else
  fail "gate-level netlist (status $status, see $out/gate.log)"
  grep "FAIL\|%Error" "$out/gate.log" 2>/dev/null | head -5
fi

# The planted netlist must fail on sram_zz, which the real one must not.
result planted
if [[ $status =~ ^[0-9]+$ && $status -ne 0 && $status -ne 124 ]] && grep -q "FAIL sram_zz" "$out/planted.log" \
    && ! grep -q "FAIL sram_zz" "$out/gate.log"; then
  pass "planted netlist with sram_zz tied high fails"
else
  fail "planted netlist with sram_zz tied high was not caught (status $status)"
fi

# chain scenario on the netlist
result chain
chain_status=$status
if [[ $status == 0 ]] && grep -q "^case basic: PASS" "$out/chain.log" && grep -q "^compare: " "$out/chain.log"; then
  pass "chain on the netlist, $seconds s ($(grep -m1 '^compare: ' "$out/chain.log"); R11 fit margin not checked)"
else
  fail "chain on the netlist (status $status after $seconds s, see $out/chain.log)"
  grep "FAIL\|%Error\|compare:" "$out/chain.log" 2>/dev/null | head -8 | cut -c1-200
fi
grep -h "crossing latency\|^pulses " "$out/chain.log" 2>/dev/null | head -4

# The stuck bit must fail on the frame comparison alone, and the real
# netlist must not.
result chain_planted
if [[ $status =~ ^[0-9]+$ && $status -ne 0 && $status -ne 124 ]] \
    && grep -q "differs from the model" "$out/chain_planted.log" \
    && ! grep -q "crossing gives\|crossing samples differ" "$out/chain_planted.log" \
    && [[ $chain_status == 0 ]] && ! grep -q "differs from the model" "$out/chain.log"; then
  pass "planted chain netlist with a stuck downconverter input bit fails ($(grep -m1 '^compare: ' "$out/chain_planted.log"))"
else
  fail "planted chain netlist with a stuck downconverter input bit was not caught (status $status after $seconds s)"
fi

finish
