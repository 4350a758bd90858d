#!/usr/bin/env bash
# Landing test: bench through the sign-off tool, flow through placement,
# early sign-off on the placed database and the floorplan check.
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
step mutants make mutants
step synth make synth
step floorplan make floorplan
step pdn make pdn
step place make place
step early make early
step check-floorplan make check-floorplan

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
