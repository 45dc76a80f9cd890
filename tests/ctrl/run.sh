#!/usr/bin/env bash
# Build and run the control-plane testbenches with Verilator
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/ctrl
mkdir -p "$out/tb" "$out/bus"
rm -f "$out/tb/run.log" "$out/bus/run.log"
prim=${PRIM_MODELS:-$(ls sim/prim/*.sv 2>/dev/null || true)}
if [[ -z "$prim" ]]; then
  echo "no primitive models in sim/prim"
  echo "0 passed, 1 failed"
  exit 1
fi

common=(rtl/common/rsp_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv
        rtl/common/rst_sync.sv)

# whole control plane with the captures and ADC models
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_ctrl -Mdir "$out/tb/obj" -o tb_ctrl \
  "${common[@]}" $prim rtl/capture/adc_lanes.sv rtl/capture/adc_align.sv \
  rtl/capture/adc_cross.sv rtl/capture/adc_capture_core.sv rtl/capture/adc_capture.sv rtl/ctrl/regbus.sv rtl/ctrl/proc_bridge.sv \
  rtl/ctrl/sys_regs.sv rtl/ctrl/adc_spi.sv rtl/ctrl/adc_ctrl.sv rtl/ctrl/supervisor.sv \
  sim/tb/adc_model.sv tests/ctrl/tb_ctrl.sv > "$out/tb/build.log" 2>&1
if [[ $? -eq 0 ]]; then
  timeout 1800 "$out/tb/obj/tb_ctrl" 2>&1 | tee "$out/tb/run.log"
else
  tail -30 "$out/tb/build.log"
fi

# register bus and proc bridge alone, with a proc_clk that can stop
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -Itests/common \
  --top-module tb_bus -Mdir "$out/bus/obj" -o tb_bus \
  "${common[@]}" rtl/ctrl/regbus.sv rtl/ctrl/proc_bridge.sv tests/ctrl/tb_bus.sv > "$out/bus/build.log" 2>&1
if [[ $? -eq 0 ]]; then
  timeout 600 "$out/bus/obj/tb_bus" 2>&1 | tee "$out/bus/run.log"
else
  tail -30 "$out/bus/build.log"
fi

# A testbench that did not build or print its tally counts as one failure.
passed=0
failed=0
for log in "$out/tb/run.log" "$out/bus/run.log"; do
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" 2>/dev/null | tail -1)
  if [[ "$tally" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
