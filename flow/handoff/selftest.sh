#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=${HANDOFF_SELFTEST_DIR:-build/handoff_selftest}
tests=flow/handoff/tests
openroad_run=(${OPENROAD_RUN:-openroad -exit -no_init -no_splash -threads 2})
export DESIGN_TOP=hiiaka_vcs
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PLATFORM_DIR/lib/NLDM}
export LEF_DIR=${LEF_DIR:-$PLATFORM_DIR/lef}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeregfile_128x64 fakeram7_256x34}
mkdir -p "$out"

passed=0
failed=0

# Runs one check. A bad input must make it exit non-zero and print every
# expected line; a good input must let it pass.
expect() {
    local outcome=$1
    local name=$2
    local expected=$3
    shift 3
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local missing=""
    local line
    while IFS= read -r line; do
        [[ -z $line ]] && continue
        grep -qF -- "$line" "$log" || missing+=" [$line]"
    done <<< "$expected"
    if [[ -z $missing && ( ( $outcome == fail && $status -ne 0 ) || ( $outcome == pass && $status -eq 0 ) ) ]]; then
        echo "PASS $name: exit $status as expected"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected to $outcome, lines not found:${missing:- none} (log $log)"
        failed=$((failed + 1))
    fi
}

# FINAL DATABASE
expect fail no_final_database "the final stage has not run" \
    make --no-print-directory -f flow/handoff.mk handoff FLOW_BUILD=$out/no_build HANDOFF_DIR=$out/no_handoff

# MODEL ARCS (arc_check.py, on a hand-written two-port model)
arc_check=(python3 flow/handoff/arc_check.py)
arc_inputs=($tests/arcs.lib $tests/arcs.sdc 0.1)
expect pass arcs_good "arc_check: 6 arcs compared, 0 differ" \
    "${arc_check[@]}" $tests/arcs_good.log "${arc_inputs[@]}"
expect fail arcs_setup_off "FAIL ss data_in rise setup" \
    "${arc_check[@]}" $tests/arcs_setup_off.log "${arc_inputs[@]}"
expect fail arcs_output_off "FAIL ss data_out fall clock-to-output" \
    "${arc_check[@]}" $tests/arcs_output_off.log "${arc_inputs[@]}"
expect fail arcs_unparsed "line does not parse" \
    "${arc_check[@]}" $tests/arcs_unparsed.log "${arc_inputs[@]}"
expect fail arcs_missing_pin "no pin data_gone" \
    "${arc_check[@]}" $tests/arcs_missing_pin.log "${arc_inputs[@]}"
expect fail arcs_no_wire "no WIRE line for ss data_out fall" \
    "${arc_check[@]}" $tests/arcs_no_wire.log "${arc_inputs[@]}"

# LAYOUT
expect fail gds_unreadable "does not read" \
    klayout -zz -r flow/handoff/gds_check.py -rd gds=$tests/not_a_layout.gds -rd design=hiiaka_vcs -rd size="10 10"

# LEF
lef_check() {
    env CHECK_LEF=$1 CHECK_PORTS=$tests/tiny.ports "${openroad_run[@]}" flow/handoff/lef_check.tcl
}
expect pass lef_good "PASS $tests/tiny.lef reads" lef_check $tests/tiny.lef
expect fail lef_missing_pin "FAIL $tests/missing_pin.lef: no pin fab_out" lef_check $tests/missing_pin.lef
expect fail lef_unreadable "FAIL" lef_check $tests/tiny.v

# NETLISTS
netlist_check() {
    env CHECK_NETLIST=$tests/tiny.v CHECK_SUPPLIES=$1 CHECK_PORTS=$tests/tiny.ports \
        "${openroad_run[@]}" flow/handoff/netlist_check.tcl
}
expect pass netlist_good "PASS $tests/tiny.v links" netlist_check 0
expect fail netlist_no_supplies "FAIL $tests/tiny.v: no port VDD
FAIL $tests/tiny.v: no port VSS" netlist_check 1

# CONSTRAINTS
sdc_check() {
    env HANDOFF_CORNER=ss CHECK_SDC=$1 CHECK_SLACK=${2:-} CHECK_SPEF= CHECK_NETLIST=$tests/tiny.v \
        "${openroad_run[@]}" flow/handoff/sdc_check.tcl
}
expect pass sdc_good "PASS $tests/tiny.sdc reads" sdc_check $tests/tiny.sdc
expect fail sdc_unmatched_port "FAIL $tests/unmatched_port.sdc" sdc_check $tests/unmatched_port.sdc
expect fail sdc_empty_filter "FAIL $tests/empty_filter.sdc: no object for get_ports" sdc_check $tests/empty_filter.sdc
expect fail sdc_slack_changed "FAIL fab_in slack_max
FAIL fab_out slack_max" sdc_check $tests/tiny.sdc $tests/wrong.slack
expect pass sdc_rewrite_project "PASS constraints/func.sdc rewritten" \
    env CHECK_SOURCE=constraints/func.sdc "${openroad_run[@]}" $tests/rewrite.tcl
expect fail sdc_rewrite_left "is not rewritten" \
    env CHECK_SOURCE=$tests/unrewritten.sdc "${openroad_run[@]}" $tests/rewrite.tcl

# TIMING MODEL
model_check() {
    env CHECK_LIBERTY=$1 CHECK_LIBRARY=hiiaka_vcs_ss CHECK_PORTS=$tests/tiny.ports \
        "${openroad_run[@]}" flow/handoff/model_check.tcl
}
expect pass model_good "PASS $tests/tiny.lib reads" model_check $tests/tiny.lib
expect fail model_missing_pin "FAIL $tests/missing_pin.lib: no pin fab_out
FAIL $tests/missing_pin.lib has no Reg Clk to Q arc" model_check $tests/missing_pin.lib

echo "hand-off self-test: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
