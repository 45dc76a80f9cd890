#!/usr/bin/env bash
# Release 1.0's frames against main's: tests/compat/run.sh [--out DIR] [--git-dir DIR] [--main REV] [--plant NAME] [case|ci|full|rates ...]
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/compat
tree_options=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --git-dir|--main|--plant|--release|--pll-model) tree_options+=("$1" "$2"); shift 2 ;;
    --*) echo "FAIL compat: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *) break ;;
  esac
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
differences=$PWD/tests/compat/expected_differences.txt

if ! python3 tests/compat/trees.py --out "$out" "${tree_options[@]}" "$@"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Each tree runs its own testbench with its own runner, TOP_JOBS cases of a
# list at a time. The rates cases take about four hours each, so both trees
# start them first and the other lists run beside them at nice 10, as the
# release run gives every step but the rate cases.
export TOP_JOBS=${TOP_JOBS:-2} TOP_BUILD_JOBS=${TOP_BUILD_JOBS:-2}
run_list() {
  local tree=$1 list=$2 names
  names=$(awk -v list="$list" '$1 == list { printf "%s ", $2 }' "$out/selection.txt")
  [[ -z $names ]] && return
  rm -rf "$out/$tree.$list"
  # shellcheck disable=SC2086
  (cd "$out/$tree" && TOP_OUT="$out/$tree.$list" timeout 36000 "${@:3}" bash tests/top/run.sh $list $names \
    >"$out/$tree.$list.log" 2>&1)
  echo "$tree $list: $(tail -1 "$out/$tree.$list.log")"
}

for tree in release_1_0 main; do
  run_list $tree rates &
  ( run_list $tree ci nice -n 10; run_list $tree full nice -n 10 ) &
done
wait

python3 tests/compat/compare.py --out "$out" --differences "$differences" --selection "$out/selection.txt"
