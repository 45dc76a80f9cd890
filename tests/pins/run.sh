#!/usr/bin/env bash
# Pin plan, I/O ring and primitive model checks
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/pins/run
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# netlist of the top level, from the whole-design synthesis
if make -s synth >"$out/synth.log" 2>&1 && cp build/synth/rsp_top.json "$out/rsp_top.json"; then
  pass "synthesis of rsp_top"
else
  fail "synthesis of rsp_top"
fi

check() {
  python3 scripts/check_pins.py --lpf "$1" --doc "$2" --netlist "$3" >"$4" 2>&1
}

# real files
if check constraints/rsp.lpf doc/pinout.rst "$out/rsp_top.json" "$out/real.txt"; then
  pass "pin check on the committed files"
else
  fail "pin check on the committed files"
  cat "$out/real.txt"
fi

# Each planted case copies the files, applies one edit with sed, makes sure
# the edit took, and expects the check to fail with the given message.
planted() {
  local name=$1 target=$2 edit=$3 expect=$4
  local dir=$out/$name
  mkdir -p "$dir"
  cp constraints/rsp.lpf "$dir/rsp.lpf"
  cp doc/pinout.rst "$dir/pinout.rst"
  cp "$out/rsp_top.json" "$dir/rsp_top.json"
  local file original
  for file in $target; do
    sed -i -e "$edit" "$dir/$file"
    original=constraints/rsp.lpf
    [[ $file == pinout.rst ]] && original=doc/pinout.rst
    [[ $file == rsp_top.json ]] && original=$out/rsp_top.json
    if cmp -s "$original" "$dir/$file"; then
      fail "$name (edit of $file did not apply)"
      return
    fi
  done
  if check "$dir/rsp.lpf" "$dir/pinout.rst" "$dir/rsp_top.json" "$dir/result.txt"; then
    fail "$name (check passed)"
  elif grep -q -- "$expect" "$dir/result.txt"; then
    pass "$name"
  else
    fail "$name (failed without: $expect)"
    cat "$dir/result.txt"
  fi
}

planted wrong_bank rsp.lpf 's/"adc_h_data\[0\]" SITE "H2"/"adc_h_data[0]" SITE "B5"/' \
  "adc_h_data\[0\]: pin B5 is on bank 7"
planted complement_pin rsp.lpf 's/"adc_v_data\[0\]" SITE "F2"/"adc_v_data[0]" SITE "E2"/' \
  "adc_v_data\[0\]: E2 is not the true pin"
planted no_io_type rsp.lpf '/IOBUF PORT "sram_a\[3\]"/d' \
  "sram_a\[3\]: no IO_TYPE"
planted no_pin rsp.lpf '/LOCATE COMP "led\[2\]"/d' \
  "led\[2\]: no LOCATE"
planted complement_taken rsp.lpf 's/"led\[0\]" SITE "P1"/"led[0]" SITE "F1"/' \
  "complement pin F1 is used by led\[0\]"
planted clock_not_pclk rsp.lpf 's/"osc_48m" SITE "L19"/"osc_48m" SITE "P19"/' \
  "osc_48m: P19 is neither a PCLK"
planted vccio_mismatch rsp.lpf 's/"trig_out" IO_TYPE=LVCMOS25/"trig_out" IO_TYPE=LVCMOS33/' \
  "bank 2: LVCMOS33 needs VCCIO 3.3"
planted unparsed_line rsp.lpf '1a BANK 6 VCCIO 2.5 V;' \
  "cannot parse statement"
planted wrong_frequency rsp.lpf 's/FREQUENCY PORT "rgmii_rxc" 125 MHZ/FREQUENCY PORT "rgmii_rxc" 25 MHZ/' \
  "rgmii_rxc: 25.0 MHz in the constraints"
planted doc_count pinout.rst 's/^Total                        151   205/Total                        150   205/' \
  "total 151 of 205"
planted lane_off_bank "rsp.lpf pinout.rst" \
  's/"adc_h_data\[0\]" SITE "H2"/"adc_h_data[0]" SITE "B5"/; s/^adc_h_data\[0\]  H2\/G1    6 /adc_h_data[0]  B5\/C5    7 /' \
  "adc_h_data\[0\]: bank 7, its clock adc_h_dco is on bank 6"
planted output_pull rsp.lpf 's/"trig_out" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE/"trig_out" IO_TYPE=LVCMOS25 SLEWRATE=SLOW/' \
  "trig_out: output without an explicit PULLMODE"
planted pll_site rsp_top.json 's#X124/Y94/EHXPLL_LR#X2/Y94/EHXPLL_LL#' \
  "osc_25m: on the LR PLL input but"

# nextpnr packs the design with every pin constrained; the full place and
# route is make pnr, outside this check
if timeout 900 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/rsp_top.json" \
    --lpf constraints/rsp.lpf --pack-only -l "$out/pnr.log" -q \
    >/dev/null 2>&1; then
  pass "nextpnr packs with every pin constrained"
else
  fail "nextpnr packs with every pin constrained"
  grep -m5 ERROR "$out/pnr.log"
fi

# primitive models in both simulators
prim_files=(tests/pins/prim_models_tb.sv sim/prim/*.sv)
if iverilog -g2012 -o "$out/prim.vvp" "${prim_files[@]}" >"$out/prim_icarus.txt" 2>&1 &&
    timeout 300 vvp -n "$out/prim.vvp" >>"$out/prim_icarus.txt" 2>&1 &&
    grep -q " 0 failed" "$out/prim_icarus.txt"; then
  pass "primitive models, Icarus"
else
  fail "primitive models, Icarus"
  tail -5 "$out/prim_icarus.txt"
fi

if verilator --binary --timing -Wall -Wno-fatal --top-module prim_models_tb -Mdir "$out/prim_obj" \
    "${prim_files[@]}" >"$out/prim_verilator.txt" 2>&1 &&
    timeout 300 "$out/prim_obj/Vprim_models_tb" >>"$out/prim_verilator.txt" 2>&1 &&
    grep -q " 0 failed" "$out/prim_verilator.txt"; then
  pass "primitive models, Verilator"
else
  fail "primitive models, Verilator"
  tail -5 "$out/prim_verilator.txt"
fi

# clock_gen: gate, PLL reset order and presence toggles, then the same
# testbench on a copy whose PLL reset ignores the gate, which must fail
clock_files=(tests/pins/clock_gen_tb.sv sim/prim/*.sv)
if iverilog -g2012 -o "$out/clock_gen.vvp" "${clock_files[@]}" rtl/top/clock_gen.sv \
    >"$out/clock_gen.txt" 2>&1 &&
    timeout 300 vvp -n "$out/clock_gen.vvp" >>"$out/clock_gen.txt" 2>&1 &&
    grep -q " 0 failed" "$out/clock_gen.txt"; then
  pass "clock_gen, Icarus"
else
  fail "clock_gen, Icarus"
  tail -5 "$out/clock_gen.txt"
fi

if verilator --binary --timing -Wall -Wno-fatal --top-module clock_gen_tb -Mdir "$out/clock_obj" \
    "${clock_files[@]}" rtl/top/clock_gen.sv >"$out/clock_verilator.txt" 2>&1 &&
    timeout 300 "$out/clock_obj/Vclock_gen_tb" >>"$out/clock_verilator.txt" 2>&1 &&
    grep -q " 0 failed" "$out/clock_verilator.txt"; then
  pass "clock_gen, Verilator"
else
  fail "clock_gen, Verilator"
  tail -5 "$out/clock_verilator.txt"
fi

sed 's/assign pll_proc_reset = pll_proc_rst && !gate_open;/assign pll_proc_reset = pll_proc_rst;/' \
  rtl/top/clock_gen.sv >"$out/clock_gen_bad.sv"
if cmp -s rtl/top/clock_gen.sv "$out/clock_gen_bad.sv"; then
  fail "clock_gen with an ungated PLL reset (edit did not apply)"
elif iverilog -g2012 -o "$out/clock_bad.vvp" "${clock_files[@]}" "$out/clock_gen_bad.sv" \
    >"$out/clock_bad.txt" 2>&1 &&
    { timeout 300 vvp -n "$out/clock_bad.vvp" >>"$out/clock_bad.txt" 2>&1; true; } &&
    grep -q "FAIL no runt proc_clk pulse" "$out/clock_bad.txt"; then
  pass "clock_gen with an ungated PLL reset fails"
else
  fail "clock_gen with an ungated PLL reset fails"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
