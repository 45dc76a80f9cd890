#!/usr/bin/env bash
# Flash controller and flash image checks
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${FLASH_BUILD:-build/flash/run}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

sources=(rtl/common/rsp_pkg.sv rtl/common/cdc_sync.sv rtl/flash/flash_spi.sv)
models=(sim/prim/USRMCLK.sv sim/tb/flash_model.sv tests/flash/flash_ctrl_tb.sv)

# Build and run the testbench on one copy of flash_ctrl. The result file
# keeps the simulation output for the caller to inspect.
simulate() {
  local name=$1 controller=$2
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module flash_ctrl_tb -Mdir "$out/$name" \
    "${sources[@]}" "$controller" "${models[@]}" >"$out/$name.build.txt" 2>&1 &&
    timeout 300 "$out/$name/Vflash_ctrl_tb" >"$out/$name.txt" 2>&1
}

if simulate real rtl/ctrl/flash_ctrl.sv && grep -q " 0 failed" "$out/real.txt"; then
  pass "flash controller testbench"
else
  fail "flash controller testbench"
  tail -20 "$out/real.txt" "$out/real.build.txt"
fi
grep "passed, " "$out/real.txt"

# DATA writes over 0.5 ms and flash waits with a bound, on a slow and a stuck flash
if verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module flash_wait_tb -Mdir "$out/wait" "${sources[@]}" rtl/ctrl/flash_ctrl.sv \
      sim/prim/USRMCLK.sv sim/tb/flash_model.sv tests/flash/flash_wait_tb.sv >"$out/wait.build.txt" 2>&1 &&
    timeout 900 "$out/wait/Vflash_wait_tb" >"$out/wait.txt" 2>&1 && grep -q " 0 failed" "$out/wait.txt"; then
  pass "flash wait testbench"
else
  fail "flash wait testbench"
  grep FAIL "$out/wait.txt"
  tail -5 "$out/wait.txt" "$out/wait.build.txt"
fi
grep "passed, " "$out/wait.txt"

# planted faults, each must be caught by the named check
mutant() {
  local name=$1 edit=$2 expect=$3
  sed -e "$edit" rtl/ctrl/flash_ctrl.sv >"$out/$name.sv"
  if cmp -s rtl/ctrl/flash_ctrl.sv "$out/$name.sv"; then
    fail "$name (edit did not apply)"
    return
  fi
  simulate "$name" "$out/$name.sv"
  if grep -q -- "FAIL $expect" "$out/$name.txt"; then
    pass "$name is caught"
  else
    fail "$name is not caught"
    tail -5 "$out/$name.txt"
  fi
}

mutant no_protection \
  's/return flash_address < PROTECT_LOW_END || flash_address >= JUMP_SECTOR;/return 1'"'"'b0;/' \
  "erase at 000000 refused"
mutant jump_sector_open \
  's/|| flash_address >= JUMP_SECTOR;/|| flash_address > JUMP_SECTOR;/' \
  "erase at ff0000 refused"
mutant no_pending_mark \
  's/if (factory_image \&\& update_valid \&\& !attempt_pending) begin/if (1'"'"'b0) begin/' \
  "attempt marked pending before the reboot"
mutant reboot_before_reply \
  's/end else if (reboot_wanted \&\& (reply_seen || reply_seen_now)) begin/end else if (reboot_wanted) begin/' \
  "no reboot before the reply has left"
mutant timeout_ignored \
  's/timer_expired <= 1'"'"'b1;/timer_expired <= 1'"'"'b0;/' \
  "unconfirmed update reboots at the timeout"
mutant factory_reenters \
  's/update_failed <= 1'"'"'b1;/begin update_failed <= 1'"'"'b1; reboot_wanted <= 1'"'"'b1; reply_seen <= 1'"'"'b1; end/' \
  "factory stays and reports the failed update"
mutant count_not_gated \
  's/assign boot_count = boot_count_valid ? full_count\[15:0\] : 16'"'"'d0;/assign boot_count = full_count[15:0];/' \
  "boot count reads zero until valid"
mutant roll_without_epoch \
  's/step <= 3'"'"'d0;/step <= 3'"'"'d1;/' \
  "full tally rolls into the next epoch"
mutant count_poll_endless \
  's/end else if (job == JOB_COUNT \&\& polls\[COUNT_POLL_LOG2\]) begin/end else if (1'"'"'b0) begin/' \
  "count given up on a stuck flash"
mutant tally_open \
  's/PROTECT_LOW_END  = 24'"'"'h41_0000/PROTECT_LOW_END  = 24'"'"'h40_2000/' \
  "program at 402000 refused"

# a failed or absent update on a routine reboot
mutant update_tries_failed \
  's/end else if (read_word != MAGIC || flags\[FLAG_VALID\] || !flags\[FLAG_FAILED\]) begin/end else if (read_word != MAGIC || flags[FLAG_VALID]) begin/' \
  "attempt failed: update image reboots at once"
mutant magic_ignored \
  's/end else if (read_word != MAGIC || flags\[FLAG_VALID\] || !flags\[FLAG_FAILED\]) begin/end else if (flags[FLAG_VALID] || !flags[FLAG_FAILED]) begin/' \
  "rewrite cut before the magic: update image reboots at once"
mutant no_failed_mark \
  's/if (flags\[FLAG_CONFIRMED\] \&\& flags\[FLAG_FAILED\]) begin/if (1'"'"'b0) begin/' \
  "attempt marked failed before the first command is taken"
mutant failed_mark_repeated \
  's/if (flags\[FLAG_CONFIRMED\] \&\& flags\[FLAG_FAILED\]) begin/if (flags[FLAG_CONFIRMED]) begin/' \
  "failed mark not programmed again at the next start"
mutant confirmed_marked_failed \
  's/if (flags\[FLAG_CONFIRMED\] \&\& flags\[FLAG_FAILED\]) begin/if (flags[FLAG_FAILED]) begin/' \
  "factory stays with a pending confirmed record and marks nothing"
mutant handback_waits_for_reply \
  '/hands back at once/,/reply_seen/ s/reply_seen    <= 1'"'"'b1;/reply_seen    <= 1'"'"'b0;/' \
  "record not valid: update image reboots at once"
mutant handback_late \
  '/hands back at once/,/reply_seen/ s/reboot_wanted <= 1'"'"'b1;/timer_running <= 1'"'"'b1; timeout_seconds <= 16'"'"'d1;/' \
  "attempt failed: commands refused as busy until the pulse"
mutant handback_starts_timer \
  '/hands back at once/,/reply_seen/ s/reply_seen    <= 1'"'"'b1;/reply_seen    <= 1'"'"'b1; timer_running <= 1'"'"'b1;/' \
  "attempt failed: no confirm timer"
mutant handback_rewrites \
  '/hands back at once/,/reply_seen/ s/reply_seen    <= 1'"'"'b1;/reply_seen    <= 1'"'"'b1; new_flags <= flags | 8'"'"'h02; job <= JOB_REWRITE;/' \
  "attempt failed: [0-9]* frames between the count and the pulse"
mutant armed_accepts_commands \
  's/assign idle_now = state == IDLE \&\& job == JOB_NONE \&\& !reboot_wanted;/assign idle_now = state == IDLE \&\& job == JOB_NONE;/' \
  "attempt failed: commands refused as busy while the reboot is armed"
mutant reboot_remarks \
  's/if (factory_image \&\& update_valid \&\& !attempt_pending) begin/if (factory_image \&\& update_valid) begin/' \
  "attempt failed: host reboot leaves the record alone"
mutant valid_keeps_failed \
  's/new_flags <= ~(8'"'"'d1 << FLAG_VALID);/new_flags <= flags \& ~(8'"'"'d1 << FLAG_VALID);/' \
  "COMMAND 4 clears the attempt-failed mark"
mutant short_pulse \
  's/parameter int          PULSE_CYCLES     = 48,/parameter int          PULSE_CYCLES     = 47,/' \
  "attempt failed: reboot pulse of 47 cycles"

# Flash image: real bitstreams of a small design, packed for both slots. An
# uncompressed bitstream has the same size for any design on the device.
img=$out/image
mkdir -p "$img"
if yosys -q -p "read_slang --top image_top tests/flash/image_top.sv; \
      synth_ecp5 -top image_top -json $img/image_top.json" >"$img/synth.txt" 2>&1 &&
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$img/image_top.json" \
      --textcfg "$img/image_top.config" -q >"$img/pnr.txt" 2>&1 &&
    ecppack --bootaddr 0x800000 "$img/image_top.config" "$img/factory.bit" >/dev/null 2>&1 &&
    ecppack --bootaddr 0 "$img/image_top.config" "$img/update.bit" >/dev/null 2>&1 &&
    ecppack --bootaddr 0 "$img/image_top.config" "$img/factory_to_self.bit" >/dev/null 2>&1 &&
    ecppack --bootaddr 0x800000 "$img/image_top.config" "$img/update_to_self.bit" >/dev/null 2>&1 &&
    ecppack "$img/image_top.config" "$img/no_multiboot.bit" >/dev/null 2>&1; then
  pass "bitstreams for the image test"
else
  fail "bitstreams for the image test"
fi

image_check() {
  python3 scripts/flash_image.py check "$1" --rtl "${2:-rtl/ctrl/flash_ctrl.sv}" \
    --cache "$img/cache" >"$1.txt" 2>&1
}

if python3 scripts/flash_image.py build --factory "$img/factory.bit" --update "$img/update.bit" \
      --output "$img/good.bin" --cache "$img/cache" >"$img/build.txt" 2>&1 &&
    image_check "$img/good.bin"; then
  pass "flash image builds and checks"
else
  fail "flash image builds and checks"
  cat "$img/build.txt" "$img/good.bin.txt"
fi

# Each planted image is the good one with one region overwritten.
splice() {
  python3 - "$img/good.bin" "$1" "$2" "$3" <<'PY'
import sys
good, bad, offset, source = sys.argv[1], sys.argv[2], int(sys.argv[3], 0), sys.argv[4]
image = bytearray(open(good, "rb").read())
data = open(source, "rb").read() if source.startswith("/") or "." in source else bytes.fromhex(source)
image[offset:offset + len(data)] = data
open(bad, "wb").write(image)
PY
}

planted_image() {
  local name=$1 offset=$2 source=$3 expect=$4 rtl=${5:-}
  splice "$img/$name.bin" "$offset" "$source"
  if image_check "$img/$name.bin" "$rtl"; then
    fail "$name image passes"
  elif grep -q -- "$expect" "$img/$name.bin.txt"; then
    pass "$name image is caught"
  else
    fail "$name image fails without: $expect"
    cat "$img/$name.bin.txt"
  fi
}

planted_image factory_bootaddr 0x100 "$img/factory_to_self.bit" "factory BOOTADDR is 0x000000"
planted_image update_bootaddr 0x800100 "$img/update_to_self.bit" "update BOOTADDR is 0x800000"
planted_image update_no_multiboot 0x800100 "$img/no_multiboot.bit" "update bitstream has control register 0"
planted_image jump_address 0xFFFF25 "80" "jump record"
planted_image record_overrun 0x400100 "deadbeef" "boot record sector holds data"
planted_image jump_sector_data 0xFF1000 "00" "data in the jump-table sector"
planted_image tally_gap 0x402040 "00" "tally area at 0x402000 is not a run of programmed bits"
planted_image count_sector_data 0x402200 "00" "outside the record and the boot count"
sed 's/PROTECT_LOW_END  = 24'"'"'h41_0000/PROTECT_LOW_END  = 24'"'"'h40_0000/' rtl/ctrl/flash_ctrl.sv \
  >"$img/flash_ctrl_open_record.sv"
planted_image rtl_ranges 0 "ff" "the protected low range" "$img/flash_ctrl_open_record.sv"

# the layout itself, and a copy with the update slot moved onto the factory image
layout() {
  python3 -c "import sys; sys.path.insert(0, 'scripts'); import flash_image as f; $1
print(*f.layout_errors(), sep='\\n')"
}
if [[ -z $(layout "") ]] &&
    layout "f.REGIONS = (('factory image', 0, 0x400000), ('update slot', 0x3F0000, 0x7F0000))" |
      grep -q "factory image overlaps the update slot"; then
  pass "flash layout check, and an overlap is caught"
else
  fail "flash layout check, and an overlap is caught"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
