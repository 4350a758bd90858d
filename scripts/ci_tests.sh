#!/usr/bin/env bash
# Landing test: bench, coverage and mutants through the sign-off tool, the
# own reset and check self-tests, the flow through placement and scan
# stitching, early sign-off on the placed database, and the floorplan, chain
# and scan flush checks and the lockstep comparison of the scan-stitched
# netlist with the RTL.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step lint make lint
step bench make bench
step coverage make coverage
step mutants make mutants
step reset-xcheck make reset-xcheck
step checks-selftest make checks-selftest
step synth make synth
step floorplan make floorplan
step pdn make pdn
step place make place
step early make early
step check-floorplan make check-floorplan
step scan make scan
step check-scan make check-scan
step scan-flush make scan-flush SCAN_FLUSH_DB=build/flow/scan.odb
step rtl-lockstep make rtl-lockstep LOCKSTEP_DB=build/flow/scan.odb
step rtl-lockstep-selftest make rtl-lockstep-selftest LOCKSTEP_DB=build/flow/scan.odb

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
