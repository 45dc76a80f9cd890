#!/usr/bin/env bash
# Checks scripts/run_checks.sh on lists of stand-in checks: a check passes
# only with exit 0 and a readable status, and fails when its exit status
# cannot be written (the status file on a full device) or when it exits 0
# while its own tally counts failures.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/harness
rm -rf "$work"; mkdir -p "$work"
passed=0 failed=0

# expect NAME WANTED-EXIT PATTERN: run the list in $work/NAME.txt
expect() {
  local name=$1 want=$2 pattern=$3 out rc
  out=$(CHECKS_LOGS="$work/$name.logs" JOBS=2 bash scripts/run_checks.sh "$work/$name.txt" 2>&1)
  rc=$?
  if (( (rc == 0) == (want == 0) )) && grep -qE "$pattern" <<< "$out"; then
    echo "pass  $name"; passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $rc, wanted $want, pattern '$pattern')"
    sed 's/^/      /' <<< "$out"; failed=$((failed + 1))
  fi
}

logs_of() { echo "$work/$1.logs"; }

cat > "$work/good.txt" <<L
one | echo '3 passed, 0 failed'
two | true
L
expect good 0 '^2 passed, 0 failed$'

cat > "$work/exit1.txt" <<L
one | echo '3 passed, 0 failed'
bad | echo '2 passed, 1 failed'; exit 1
L
expect exit1 1 '^FAIL +bad +[0-9]+s +exit 1'

cat > "$work/tally.txt" <<L
one | true
lies | echo '9 passed, 2 failed'
L
expect tally 1 '^FAIL +lies .*tally says: 9 passed, 2 failed'

# The status file points at a device that is always full, as the disk was
# when this check was written.
if [[ -e /dev/full ]]; then
  cat > "$work/full.txt" <<L
one | true
full | ln -sf /dev/full "$(logs_of full)/full.status"; echo '1 passed, 0 failed'
L
  expect full 1 '^FAIL +full .*no readable exit status'
else
  echo "FAIL  full (no /dev/full on this machine)"; failed=$((failed + 1))
fi

cat > "$work/empty.txt" <<L
barrier
L
expect empty 1 '^0 passed, 0 failed$'

echo "$passed passed, $failed failed"
(( failed == 0 ))
