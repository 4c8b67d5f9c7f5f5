#!/bin/bash
# usage: mirror.sh DATABASE LOG, mirrors DATABASE in place
set -euo pipefail
database=$1
log=$2
openroad=$(command -v openroad)
scratch=$(mktemp -d /tmp/skara_ttcm_mirror.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

cp "$database" "$scratch/placed.odb"
cp "$(dirname "$0")/mirror.tcl" "$scratch/mirror.tcl"
status=0
(cd "$scratch" && env -i PATH=/usr/bin:/bin HOME="$scratch" "$openroad" -no_splash -threads 1 -exit mirror.tcl) > "$log" 2>&1 || status=$?
cat "$log"
test "$status" -eq 0
grep -q "DPL-0020" "$log"
test -s "$scratch/mirrored.odb"
mv "$scratch/mirrored.odb" "$database"
