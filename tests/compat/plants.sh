#!/usr/bin/env bash
# Planted differences that the comparison must catch: tests/compat/plants.sh [--out DIR] [--git-dir DIR] [--main REV]
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/compat_plants
options=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --git-dir|--main) options+=("$1" "$2"); shift 2 ;;
    *) echo "FAIL plants: unknown argument $1"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done
mkdir -p "$out"

passed=0
failed=0

# One planted run: name, the line its comparison must print, then the tool's
# own arguments. It must fail on that line, with both trees' cases passing.
plant() {
  local name=$1 expected=$2
  shift 2
  bash tests/compat/run.sh --out "$out/$name" "${options[@]}" --plant "$name" "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -q -- "$expected" "$out/$name.log" && ! grep -q "does not pass in" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS plant $name (fails as it must: $(grep -m1 -- "$expected" "$out/$name.log" | sed 's/^ *//' | cut -c1-150))"
  else
    failed=$((failed + 1))
    echo "FAIL plant $name (status $status)"
    grep "^  \|^FAIL\|passed," "$out/$name.log" | head -8
  fi
}

plant moment "ci: moments frame of epoch 1, radial 0, frame 0 differs at byte" ci
plant pll "ci: record epoch 2: offset lines differ" --pll-model main ci
plant version "listed read VERSION (0004): expected 0x00010002, read 0x00010003" registers
plant access "ci: 73 host frames in release 1.0, 74 in release 1.2" ci

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
