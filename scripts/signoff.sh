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
    signoff run signoff/pct.toml -j $cores ${SIGNOFF_ARGS:-} 2>&1 | tee $build/checks/signoff.log
    tail -n 1 $build/checks/signoff.log | grep -q '^SIGNOFF PASS '
}

# The clock report must judge the skew itself, so a report without a PASS or FAIL line fails.
clock_skew() {
    report=$build/reports/clock_report.txt
    if ! grep -qE '^(PASS|FAIL) ' $report; then
        echo "$report holds no PASS or FAIL line, so no skew limit was judged"
        return 1
    fi
    grep -E '^(PASS|FAIL) ' $report
    ! grep -q '^FAIL ' $report
}

item layout $make gds views clock-report
item signoff run_signoff

# The own checks judge the layout that the first item built, even if sources change during the run.
item scan_shift $make -o $build/views/pct_top.v scan-shift
item reset_known $make -o $build/views/pct_top.v reset-known
item floorplan $make -o $build/6_final.def check-final-floorplan
item clock_skew clock_skew

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
