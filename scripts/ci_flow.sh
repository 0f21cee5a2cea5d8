#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
export BUILD=$build

step() {
    started=$(date +%s)
    echo "== $*"
    "$@"
    echo "== $* took $(( $(date +%s) - started )) s"
}

step make synth
cat $build/synth_cells.txt
step make place
step make check-placed
step make check-floorplan
step make test-check-floorplan
step make mouth-crossings
step make test-mouth-crossings
step signoff run signoff/pct.toml --early $build/3_place.def --out $build/signoff_early
step make equivalence
