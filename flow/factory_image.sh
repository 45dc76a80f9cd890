#!/usr/bin/env bash
# Release 1.0 factory bitstream, rebuilt from its own commit with its own flow
set -euo pipefail

# usage: flow/factory_image.sh COMMIT SEED FOLDER
commit=$1 seed=$2 out=$3

if ! full=$(git rev-parse --verify --quiet "$commit^{commit}"); then
  echo "factory_image: commit $commit is not in this checkout's history" >&2
  exit 1
fi

# fresh extract
tree=$out/tree
rm -rf "$tree" "$out/factory.bit" "$out/commit"
mkdir -p "$tree"
git archive "$full" | tar -x -C "$tree"

# The calling make hands its variables (SEED among them) down through
# MAKEFLAGS and the environment, and PLACER and FLOORPLAN steer the old
# pnr.sh, so the release 1.0 build starts without any of them.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PLACER -u FLOORPLAN \
  make -C "$tree" bitstream SEED="$seed"

cp "$tree/build/flash/factory.bit" "$out/factory.bit"
echo "$full" > "$out/commit"
echo "factory image: $full seed $seed, $(stat -c %s "$out/factory.bit") bytes," \
  "sha256 $(sha256sum "$out/factory.bit" | cut -d' ' -f1)"
