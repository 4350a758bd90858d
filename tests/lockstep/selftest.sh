#!/usr/bin/env bash
# Own test of scripts/rtl_lockstep.sh: a short run on the given netlist must
# pass, and the same run with the buffer that drives lnk_flit_valid made an
# inverter must fail with a difference on that output. The inverter is
# INVx4 of the buffer's flavour: not every buffer size has an inverter of
# the same name (there is no INVx16f for BUFx16f).
# Usage: tests/lockstep/selftest.sh [NETLIST.v | DATABASE.odb]
set -u
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/flow}
input=${1:-$build/final.odb}
work=${LOCKSTEP_DIR:-$build/lockstep_selftest}
mkdir -p "$work/good" "$work/bad"
passed=0
failed=0

LOCKSTEP_DIR=$work/good LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=300 \
    bash scripts/rtl_lockstep.sh "$input" > "$work/good.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q "^lockstep: 1 of 1 seeds passed" "$work/good.log"; then
    echo "PASS lockstep_good: the netlist matches over 300 cycles"
    passed=$((passed + 1))
else
    echo "FAIL lockstep_good: exit $status (log $work/good.log)"
    failed=$((failed + 1))
fi

driver=$(grep -B1 "\.Y(lnk_flit_valid));" "$work/good/netlist.v" | sed -n 's/^ *\(BUFx[0-9a-z]*_ASAP7_75t_[A-Z]*\) \([^ ]*\) (.*/\1 \2/p')
if [[ -z $driver ]]; then
    echo "FAIL lockstep_bad: no buffer drives lnk_flit_valid in $work/good/netlist.v"
    failed=$((failed + 1))
else
    cell=${driver%% *}
    instance=${driver#* }
    inverter=INVx4_ASAP7_75t_${cell##*_75t_}
    LOCKSTEP_DIR=$work/bad LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=300 LOCKSTEP_MUTATE="$instance:$inverter" \
        bash scripts/rtl_lockstep.sh "$work/good/netlist.v" > "$work/bad.log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && grep -q "^differ cycle [0-9]* lnk_flit_valid" "$work/bad.log" \
            && grep -q "^lockstep: 0 of 1 seeds passed" "$work/bad.log"; then
        echo "PASS lockstep_bad: $instance made a $inverter fails, exit $status"
        passed=$((passed + 1))
    else
        echo "FAIL lockstep_bad: exit $status with $instance made a $inverter (log $work/bad.log)"
        failed=$((failed + 1))
    fi
fi
echo "lockstep selftest: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
