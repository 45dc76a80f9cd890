#!/usr/bin/env bash
# Every release check of one commit, with one summary in build/release/summary.txt
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
summary=$out/summary.txt
export TMPDIR=${TMPDIR:-/tmp}

{
  echo "commit $(git rev-parse HEAD), $(git status --porcelain --untracked-files=no | wc -l) changed files"
  echo "started $(date -u +%Y-%m-%dT%H:%M:%SZ)"
} >"$summary"

# One step: its log in build/release, its exit status and wall time in the summary
step() {
  local name=$1 start=$SECONDS status
  shift
  "$@" >"$out/step_$name.log" 2>&1
  status=$?
  echo "$name: exit $status, $((SECONDS - start)) s, $(tail -1 "$out/step_$name.log" | cut -c1-150)" >>"$summary"
  return $status
}

# The long runs start together: the 1,840-gate cases (three simulations),
# the comparison with release 1.0 (its two 1,840-gate cases in each release
# from the start, beside two other cases of each release at a time), the
# nine staggered cases with the board skews, the top-level list with
# coverage (four), the gate-level run (three) and the four seeds. The
# comparison keeps the rate cases' priority, since its own rate cases are as
# long, and runs its other cases at nice 10 itself. The short checks follow
# the gate-level run, the CI list in a top-level folder of its own because
# the runner clears its folder's results. The coverage run is also the
# release's run of the full top-level list, so `make top-full` is not
# repeated here. Synthesis runs once before the seeds and the gate-level
# run, which both need its netlist, and the per-unit synthesis follows it.
#
# The rate cases are the longest step by hours, and in the first release
# run of release 1.1, with every step at the same priority on 15 cores,
# they got about 80 % of a core each and ran at under half their speed
# alone. Every other step therefore runs at a lower priority (nice 10), so
# that the rate cases keep their cores.
low() { nice -n 10 "$@"; }
step rates make rates &
step compat make compat &
step skews low make skews &
step coverage low make coverage &
step synth low make synth
step unit-stat low make unit-stat &
( step pnr-seeds low make pnr-seeds; step io-timing low make io-timing; step bitstream low make bitstream ) &
( step gate-sim low make gate-sim
  step ci low env TOP_OUT=build/top/ci make ci
  step stats low make stats
  step model low make model
  step ooc low env JOBS=4 make ooc
  step smoke low make smoke ) &
wait

# every case of the full list must have passed in the coverage run
cases=$(tail -1 build/release/coverage/top.log 2>/dev/null)
if [[ $cases =~ ^([0-9]+)\ passed,\ 0\ failed$ && ${BASH_REMATCH[1]} -gt 0 ]]; then
  echo "top-level list: $cases" >>"$summary"
else
  echo "top-level list: FAIL (${cases:-no result})" >>"$summary"
fi

echo "ended $(date -u +%Y-%m-%dT%H:%M:%SZ)" >>"$summary"

# A stats target listed in tests/release/known_misses.txt is a known miss
# while it fails; any other failure, or a listed target that passes, fails
# the release.
python3 flow/release_verdict.py "$summary" build/stats.txt tests/release/known_misses.txt \
  rates compat skews coverage synth unit-stat pnr-seeds io-timing bitstream gate-sim ci stats model ooc smoke >>"$summary"
verdict=$?
cat "$summary"
exit $verdict
