#!/usr/bin/env bash
# Runs the checks listed in tests/checks.txt and prints one closing tally.
# Checks run side by side, up to JOBS at once; a line "barrier" waits for
# every check above it, and "barrier NAME..." for the named checks only. A
# check named in tests/known_misses.txt is expected
# to fail; it counts as a known miss while it fails and stops the run when
# it starts passing, so the list cannot go stale.
set -uo pipefail

list=${1:-tests/checks.txt}
misses=tests/known_misses.txt
jobs=${JOBS:-8}
logs=${CHECKS_LOGS:-build/checks}
rm -rf "$logs"
mkdir -p "$logs"

names=()
declare -A pid_of

run_one() {
  local name=$1 command=$2 start
  start=$(date +%s)
  bash -c "$command" > "$logs/$name.log" 2>&1 < /dev/null
  echo "$? $(( $(date +%s) - start ))" > "$logs/$name.status"
}

while IFS='|' read -r name command; do
  name=$(echo "$name" | xargs)
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [[ "$name" == barrier ]]; then
    wait
    continue
  fi
  if [[ "$name" == barrier\ * ]]; then
    for wanted in ${name#barrier }; do
      if [[ -n ${pid_of[$wanted]:-} ]]; then
        wait "${pid_of[$wanted]}"
      else
        names+=("barrier-$wanted")
        echo "the barrier names $wanted, which is no check above it" > "$logs/barrier-$wanted.log"
        echo "1 0" > "$logs/barrier-$wanted.status"
      fi
    done
    continue
  fi
  while (( $(jobs -rp | wc -l) >= jobs )); do sleep 1; done
  names+=("$name")
  run_one "$name" "$command" &
  pid_of[$name]=$!
done < "$list"
wait

passed=0 failed=0 known=0
for name in "${names[@]}"; do
  expected_miss=0
  [[ " $(cut -d'|' -f1 "$misses" 2>/dev/null | xargs) " == *" $name "* ]] && expected_miss=1
  # A status that is missing, empty or not two numbers (a full disk, a
  # killed job) is a failure, never a pass.
  status=255 seconds=0 note=""
  if [[ -f "$logs/$name.status" ]] &&
     [[ "$(cat "$logs/$name.status")" =~ ^([0-9]+)\ ([0-9]+)$ ]]; then
    status=${BASH_REMATCH[1]} seconds=${BASH_REMATCH[2]}
  else
    note="no readable exit status"
  fi
  # A check that exits 0 while its own tally counts failures fails too.
  tally=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$logs/$name.log" 2>/dev/null | tail -1)
  if (( status == 0 )) && [[ "$tally" =~ ([0-9]+)\ failed ]] && (( BASH_REMATCH[1] > 0 )); then
    status=254 note="exit 0 but its tally says: $tally"
  fi

  if (( status == 0 && expected_miss == 0 )); then
    printf 'PASS        %-16s %5ds  %s\n' "$name" "$seconds" "$tally"
    passed=$((passed + 1))
  elif (( status != 0 && expected_miss == 1 )); then
    printf 'KNOWN MISS  %-16s %5ds  %s\n' "$name" "$seconds" "$tally"
    known=$((known + 1))
  elif (( status == 0 )); then
    printf 'FAIL        %-16s %5ds  listed as a known miss but passes, update the list\n' "$name" "$seconds"
    failed=$((failed + 1))
  else
    printf 'FAIL        %-16s %5ds  exit %d %s\n' "$name" "$seconds" "$status" "$note"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "known misses: $known"
echo "$passed passed, $failed failed"
(( failed == 0 && passed + known > 0 ))
