#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/pct}
make=${MAKE:-make}
cores=${SIGNOFF_CORES:-8}
mkdir -p $build/checks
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

# layout, then sign-off
item layout $make gds views clock-report
item signoff run_signoff signoff/pct.toml $build

# The own checks judge the layouts that the first items built, even if sources change during the run.
own_checks() {
    prefix=$1
    folder=$2
    signoff_out=$3
    item ${prefix}scan_shift $make BUILD=$folder -o $folder/views/pct_top.v scan-shift
    item ${prefix}reset_known $make BUILD=$folder -o $folder/views/pct_top.v reset-known
    item ${prefix}floorplan $make BUILD=$folder -o $folder/6_final.def -o $folder/2_floorplan.def check-final-floorplan
    item ${prefix}spares $make BUILD=$folder -o $folder/6_final.def check-spares
    item ${prefix}clock_skew clock_skew $folder
    item ${prefix}views $make BUILD=$folder SIGNOFF_OUT=$signoff_out -o $folder/6_final.odb -o $folder/6_final.def \
        -o $folder/6_final.gds check-views
    item ${prefix}dropin $make BUILD=$folder SIGNOFF_OUT=$signoff_out check-dropin
    item ${prefix}reset_take $make BUILD=$folder reset-take
}

own_checks "" $build build/signoff/pct

# the RTL against releases 2.2 and 3.0, both proofs at once
item prove_release $make -j 2 prove-release prove-release-3-0

# nets across the band's mouth on the placed layout
item mouth_crossings $make -o $build/3_place.def mouth-crossings

# the run record's timing table from the sign-off parasitics
item timing_table $make timing-table

# power by group, unit, net, clock gate and clock tree for the run record
item power_report $make power-report SIGNOFF_OUT=build/signoff/pct

# each SRAM's clock and read capture, before routing and with the sign-off parasitics
item sram_clock $make -o $build/4_cts.odb sram-clock
item sram_clock_final $make -o $build/6_final.odb sram-clock-final

# An ECO with the empty change list must leave every net as it was and rebuild the committed views.
item eco_empty $make check-empty-eco

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
