#!/usr/bin/env bash
# Line coverage of rtl/ from the top-level testbench: coverage.sh [snapshot] [top] [report]
set -uo pipefail

cd "$(dirname "$0")/../.."
out=$PWD/build/release/coverage
stages=${*:-snapshot top report}

# The cases run on a copy of the tree, so their build folders stay apart
# from other runs and files edited meanwhile cannot change the run.
tree=$out/tree
if [[ " $stages " == *" snapshot "* ]]; then
  commit=$(git rev-parse HEAD) || { echo "FAIL no commit to name"; exit 1; }
  rm -rf "$tree"
  mkdir -p "$tree/build"
  tar --exclude=./build --exclude=./.git --exclude='__pycache__' -cf - . | tar -xf - -C "$tree" || exit 1
  {
    echo "commit $commit"
    echo "changed files $(git status --porcelain --untracked-files=no | wc -l)"
    echo "copied $(date -u +%Y-%m-%dT%H:%MZ)"
  } >"$out/snapshot.txt"
fi
[[ -d $tree/rtl && -f $out/snapshot.txt ]] || { echo "FAIL no snapshot of the tree"; exit 1; }

# CI and full lists, each case writing its own coverage file
if [[ " $stages " == *" top "* ]]; then
  rm -rf "$out/data" "$out/top"
  mkdir -p "$out/data"
  start=$SECONDS
  # The copy has no git history, and the field case takes release 1.0's
  # RTL from this checkout's.
  FIELD_GIT_DIR=$(git rev-parse --absolute-git-dir) \
  TOP_OUT=$out/top TOP_COVERAGE=$out/data TOP_JOBS=${TOP_JOBS:-4} \
    "$tree/tests/top/run.sh" full >"$out/top.log" 2>&1
  echo "top-level cases: exit $?, $((SECONDS - start)) s, $(tail -1 "$out/top.log")"
fi

if [[ " $stages " == *" report "* ]]; then
  python3 tests/release/line_coverage.py --out "$out" --reasons tests/release/coverage_reasons.txt
fi
