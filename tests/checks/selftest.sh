#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=${CHECKS_BUILD:-build/checks}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
openroad_run=(${OPENROAD:-openroad} -exit -no_init -no_splash -threads ${CHECK_THREADS:-2})
mkdir -p "$out"

passed=0
failed=0

# Runs one check on a bad input. The check must exit non-zero and print
# every expected line, otherwise the check itself is broken.
expect_failure() {
    local name=$1
    local expected=$2
    shift 2
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local missing=""
    local line
    while IFS= read -r line; do
        [[ -z $line ]] && continue
        grep -qF -- "$line" "$log" || missing+=" [$line]"
    done <<< "$expected"
    if [[ $status -ne 0 && -z $missing ]]; then
        echo "PASS $name: exit $status as expected"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected lines not found:${missing:- none} (log $log)"
        failed=$((failed + 1))
    fi
}

# BAD DATABASES
PLATFORM_DIR=$platform BAD_DB_DIR=$out "${openroad_run[@]}" tests/checks/bad_db.tcl > "$out/bad_db.log" 2>&1 \
    || { tail -5 "$out/bad_db.log"; echo "FAIL bad databases not written"; exit 1; }
floorplan_db=$out/bad_floorplan.odb
placed_db=$out/bad_placed.odb
junk_db=tests/checks/not_a_database.odb

# SLVT SHARE
expect_failure slvt_share_bad_cells "FAIL slvt_share
FAIL registers_lvt" \
    env CHECK_DB=$floorplan_db "${openroad_run[@]}" scripts/slvt_share.tcl
expect_failure slvt_share_no_clock "FAIL clock_network" \
    env CHECK_DB=$floorplan_db CLOCK_PORTS=clk_missing "${openroad_run[@]}" scripts/slvt_share.tcl
expect_failure slvt_share_unreadable "not an OpenDB Database" \
    env CHECK_DB=$junk_db "${openroad_run[@]}" scripts/slvt_share.tcl

# UTILIZATION
expect_failure utilization_start "FAIL starting_utilization" \
    env CHECK_DB=$floorplan_db UTILIZATION_START=0.54 "${openroad_run[@]}" scripts/utilization.tcl
expect_failure utilization_final "FAIL utilization_bound" \
    env CHECK_DB=$placed_db UTILIZATION_MAX=0.70 "${openroad_run[@]}" scripts/utilization.tcl
expect_failure utilization_unreadable "not an OpenDB Database" \
    env CHECK_DB=$junk_db "${openroad_run[@]}" scripts/utilization.tcl

# TRUNK REPORT
# A placed database without clock roots, and one that is no database.
expect_failure trunk_report_no_roots "FAIL  trunk report could not be computed" \
    env TRUNK_DB=$placed_db "${openroad_run[@]}" scripts/trunk_report.tcl
expect_failure trunk_report_unreadable "FAIL  trunk report could not be computed" \
    env TRUNK_DB=$junk_db "${openroad_run[@]}" scripts/trunk_report.tcl

# GLOBAL-ROUTE PARASITICS
# A session timing on global-route parasitics stops when the trunk's drop
# net has no wire. Its bad input: the routes of every net but that one. The
# same database with every route passes that test (and fails later, on the
# small design's missing clock roots), so the test tells the two apart.
PLATFORM_DIR=$platform BAD_DB_DIR=$out "${openroad_run[@]}" tests/checks/bad_segments.tcl > "$out/bad_segments.log" 2>&1 \
    || { tail -5 "$out/bad_segments.log"; echo "FAIL bad segment files not written"; exit 1; }
expect_failure trunk_report_no_wire "no wire capacitance on trunk_drop_clock" \
    env TRUNK_DB=$out/bad_global_routed.odb TRUNK_SEGMENTS=$out/no_drop_net.segments \
    "${openroad_run[@]}" scripts/trunk_report.tcl
env TRUNK_DB=$out/bad_global_routed.odb TRUNK_SEGMENTS=$out/all.segments \
    "${openroad_run[@]}" scripts/trunk_report.tcl > "$out/trunk_report_wired.log" 2>&1
if grep -q "no wire capacitance" "$out/trunk_report_wired.log"; then
    echo "FAIL trunk_report_wired: the drop net's wire was not seen (log $out/trunk_report_wired.log)"
    failed=$((failed + 1))
else
    echo "PASS trunk_report_wired: the drop net's wire was seen"
    passed=$((passed + 1))
fi

# RESET BENCH
reset_check() {
    env RESET_XCHECK_BUILD=$out/reset RESET_XCHECK_NETLIST= "$@"
}
expect_failure reset_apb_registers "FAIL control outputs known in reset
FAIL control outputs known after reset
FAIL block running after reset" \
    reset_check RESET_XCHECK_SWAP=rtl/apb_registers.v:tests/checks/bad_apb_registers.v \
    scripts/reset_xcheck.sh +allow_tracker_reset_write
expect_failure reset_completion_merge "FAIL valid and ready outputs low in reset
FAIL valid and ready outputs low through the sweep
FAIL valid outputs low after reset" \
    reset_check RESET_XCHECK_SWAP=rtl/completion_merge.v:tests/checks/bad_completion_merge.v \
    scripts/reset_xcheck.sh +allow_tracker_reset_write
expect_failure reset_sram_header "FAIL SRAM enables known
FAIL header and payload SRAM enables low" \
    reset_check RESET_XCHECK_SWAP=rtl/sram_header.v:tests/checks/bad_sram_header.v \
    scripts/reset_xcheck.sh +allow_tracker_reset_write
expect_failure reset_sram_tracker "FAIL tracker SRAM enables low in reset
FAIL tracker sweep writes zeros to 0 to 255 once
FAIL tracker SRAM enables low after the sweep" \
    reset_check RESET_XCHECK_SWAP=rtl/sram_tracker.v:tests/checks/bad_sram_tracker.v \
    scripts/reset_xcheck.sh +allow_tracker_reset_write
expect_failure reset_too_short "FAIL setup" \
    reset_check scripts/reset_xcheck.sh +reset_cycles=7
expect_failure reset_missing_unit "FAIL setup" \
    reset_check RESET_XCHECK_SWAP=rtl/sram_header.v:tests/checks/missing.v scripts/reset_xcheck.sh
expect_failure reset_timeout "vvp exited with 124" \
    reset_check RESET_XCHECK_TIMEOUT=1 scripts/reset_xcheck.sh +idle_cycles=100000000

# SHIFT-MODE READING (flow/shift_sdc.tcl)
# The good case must pass; reading without the move, and an SDC that does
# not hold scan_en, must fail.
shift_gates=(env PLATFORM_DIR=$platform CHECKS_BUILD=$out "${openroad_run[@]}" tests/checks/shift_gates.tcl)
if SHIFT_GATES_CASE=1 "${shift_gates[@]}" > "$out/shift_gates_good.log" 2>&1 \
    && grep -qF "PASS flop/SI timed on scan_clk through the gate" "$out/shift_gates_good.log"; then
    echo "PASS shift_gates_good: clocked through the gate"
    passed=$((passed + 1))
else
    echo "FAIL shift_gates_good: not clocked through the gate (log $out/shift_gates_good.log)"
    failed=$((failed + 1))
fi
expect_failure shift_gates_plain "FAIL flop/SI has no hold check on scan_clk" \
    env SHIFT_GATES_CASE=1 SHIFT_GATES_READ=plain "${shift_gates[@]}"
expect_failure shift_gates_no_case "held scan_en at 1 0 times, not once" \
    env SHIFT_GATES_CASE=0 "${shift_gates[@]}"

# TRUNK TABLE (scripts/trunk_table.py)
# Run 10's trunk reports must give a table; a line that does not parse and
# the corners swapped must fail and write nothing.
for corner in slow fast; do
    grep -v '^#' tests/checks/trunk_report.$corner.log > "$out/trunk_$corner.log"
done
sed 's/^PK  *\([0-9]*\) /PK \1 x /' "$out/trunk_slow.log" > "$out/trunk_bad_line.log"
rm -f "$out/trunk_table_good.rst" "$out/trunk_table_bad.rst"
if python3 scripts/trunk_table.py "$out/trunk_slow.log" "$out/trunk_fast.log" "test" "$out/trunk_table_good.rst" \
        > "$out/trunk_table_good.log" 2>&1 && grep -qF -- "- 280.6 to 326.0" "$out/trunk_table_good.rst"; then
    echo "PASS trunk_table_good: table written"
    passed=$((passed + 1))
else
    echo "FAIL trunk_table_good: no table (log $out/trunk_table_good.log)"
    failed=$((failed + 1))
fi
expect_failure trunk_table_bad_line "line 5 does not parse" \
    python3 scripts/trunk_table.py "$out/trunk_bad_line.log" "$out/trunk_fast.log" test "$out/trunk_table_bad.rst"
expect_failure trunk_table_swapped "not a routed trunk report at the slow corner" \
    python3 scripts/trunk_table.py "$out/trunk_fast.log" "$out/trunk_slow.log" test "$out/trunk_table_bad.rst"
if [[ -e $out/trunk_table_bad.rst ]]; then
    echo "FAIL trunk_table_nothing_written: a failing run left $out/trunk_table_bad.rst"
    failed=$((failed + 1))
fi

echo "checks-selftest: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
