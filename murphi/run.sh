#!/usr/bin/env bash
# Build and run the Murphi models with rumur
set -euo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
base=${MODEL_OUT:-build}

corner_turn() {
  local out=$base/corner/murphi
  mkdir -p "$out"

  # cuts at any gate with the safety checks, then cuts at pulse boundaries
  # with the progress property as well
  sed -e 's/^  PROGRESS : 1;/  PROGRESS : 0;/' murphi/corner_turn.m > "$out/any_gate.m"
  sed -e 's/^  ANY_GATE : 1;/  ANY_GATE : 0;/' murphi/corner_turn.m > "$out/pulse_cuts.m"
  grep -q '^  PROGRESS : 0;' "$out/any_gate.m"
  grep -q '^  ANY_GATE : 0;' "$out/pulse_cuts.m"

  for model in any_gate pulse_cuts; do
    rumur --threads "$threads" --deadlock-detection off --output "$out/$model.c" "$out/$model.m"
    cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread
    timeout 300 "$out/$model" | tee "$out/$model.log" | tail -n 8
    grep -q "No error found" "$out/$model.log"
  done
}

register_link() {
  local out=$base/eth/murphi
  mkdir -p "$out"

  # two clients with one access each, then one client with two accesses
  sed -e 's/^  OPS      : 2;/  OPS      : 1;/' -e 's/^  NET_MAX  : 3;/  NET_MAX  : 2;/' \
    murphi/register_link.m > "$out/two_clients.m"
  sed -e 's/^  CLIENTS  : 2;/  CLIENTS  : 1;/' murphi/register_link.m > "$out/one_client.m"

  for model in two_clients one_client; do
    rumur --threads "$threads" --deadlock-detection stuck --output "$out/$model.c" "$out/$model.m"
    cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread
    timeout 300 "$out/$model" | tee "$out/$model.log" | tail -n 8
    grep -q "No error found" "$out/$model.log"
  done
}

# planted faults of the corner-turn model, each of which must give its own error
corner_faults() {
  python3 murphi/corner_faults.py
}

# both models unless named
[ $# -gt 0 ] || set -- corner_turn register_link
for model in "$@"; do
  case $model in
    corner_turn | register_link | corner_faults) $model ;;
    *) echo "unknown model $model"; exit 1 ;;
  esac
done
