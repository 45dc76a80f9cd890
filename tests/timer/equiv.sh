#!/usr/bin/env bash
# pulse_timer against its reference, proved by k-induction in SBY
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/timer_equiv
rm -rf "$out" "$out.log"
mkdir -p build

for tool in sby yosys yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  timer equivalence: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# SBY takes its [files] paths from the folder it is started in
( cd tests/timer/equiv && timeout 600 sby -f -d "../../../$out" timer_equiv.sby ) > "$out.log" 2>&1
code=$?
status=$(cat "$out/status" 2>/dev/null || echo "no status")

if [[ $code -eq 0 && $status == PASS* ]] && grep -q "successful proof by k-induction" "$out.log"; then
  echo "PASS  timer equivalence: every output equal in every cycle ($status)"
  echo "1 passed, 0 failed"
  exit 0
fi

grep -E "failed assertion|Assert failed|ERROR|error:" "$out.log" | head -10
echo "FAIL  timer equivalence: sby exit $code, status $status"
echo "0 passed, 1 failed"
exit 1
