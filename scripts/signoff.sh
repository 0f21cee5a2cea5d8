#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/pct}
eco_build=${ECO_BUILD:-build/eco}
make=${MAKE:-make}
cores=${SIGNOFF_CORES:-8}
mkdir -p $build/checks $eco_build/checks
passed=0
failed=0
failures=""

item() {
    name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
    fi
}

# Only SIGNOFF PASS counts, so an open verdict fails here although the command exits 0.
run_signoff() {
    signoff run $1 -j $cores ${SIGNOFF_ARGS:-} 2>&1 | tee $2/checks/signoff.log
    tail -n 1 $2/checks/signoff.log | grep -q '^SIGNOFF PASS '
}

# The clock report must judge the skew itself, so a report without a PASS or FAIL line fails.
clock_skew() {
    report=$1/reports/clock_report.txt
    if ! grep -qE '^(PASS|FAIL) ' $report; then
        echo "$report holds no PASS or FAIL line, so no skew limit was judged"
        return 1
    fi
    grep -E '^(PASS|FAIL) ' $report
    ! grep -q '^FAIL ' $report
}

# release 2.1, then the metal-only ECO of release 2.2 on its database
# The sign-off of release 2.1 runs beside the synthesis of the patched RTL and the sign-off of release 2.2.
item layout $make gds views clock-report
item eco_layout $make eco
run_signoff signoff/pct.toml $build > $build/checks/signoff_run.log 2>&1 &
base_signoff=$!
item eco_synthesis $make eco-synth
item eco_signoff run_signoff signoff/pct_eco.toml $eco_build
item signoff wait $base_signoff
cat $build/checks/signoff_run.log

# The own checks judge the layouts that the first items built, even if sources change during the run.
own_checks() {
    prefix=$1
    folder=$2
    signoff_out=$3
    item ${prefix}scan_shift $make BUILD=$folder -o $folder/views/pct_top.v scan-shift
    item ${prefix}reset_known $make BUILD=$folder -o $folder/views/pct_top.v reset-known
    item ${prefix}floorplan $make BUILD=$folder -o $folder/6_final.def -o $folder/2_floorplan.def check-final-floorplan
    item ${prefix}clock_skew clock_skew $folder
    item ${prefix}views $make BUILD=$folder SIGNOFF_OUT=$signoff_out -o $folder/6_final.odb -o $folder/6_final.def \
        -o $folder/6_final.gds check-views
}

own_checks "" $build build/signoff/pct
own_checks eco_ $eco_build build/signoff/pct_eco

# the masks that the ECO changed
item eco_masks $make -o $build/6_final.gds -o $eco_build/6_final.gds compare-eco-gds

# An ECO with the empty change list must leave every net as it was and rebuild the committed views.
item eco_empty $make check-empty-eco

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
