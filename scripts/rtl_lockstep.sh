#!/usr/bin/env bash
# Lockstep comparison of a netlist of hiiaka_vcs with its RTL: the random
# bench tests/lockstep/rtl_lockstep_tb.v runs on both from the same seeds in
# functional mode, and every output but scan_out is compared at every
# clk_core cycle (tests/lockstep/compare_traces.py). It stands in for the
# sign-off command's RTL match where that check's verdict is open; it is a
# simulation over random cycles, not a proof.
#
# Usage: scripts/rtl_lockstep.sh [NETLIST.v | DATABASE.odb]
# Settings: LOCKSTEP_SEEDS ("1 2 3 4"), LOCKSTEP_CYCLES (3000),
# LOCKSTEP_FROM (first compared cycle, 8: power-up state is not compared,
# and the four-state reset bench shows every flop reset by clk_core edge 8),
# LOCKSTEP_DIR (work folder), LOCKSTEP_TIMEOUT (seconds for each run, 1800),
# LOCKSTEP_MUTATE ("INSTANCE:CELL", puts CELL in place of INSTANCE's cell in
# the netlist, for the check's own test).
set -euo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
input=${1:-$build/final.odb}
work=${LOCKSTEP_DIR:-$build/lockstep}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
cycles=${LOCKSTEP_CYCLES:-3000}
limit=${LOCKSTEP_TIMEOUT:-1800}
from=${LOCKSTEP_FROM:-8}
threads=${FLOW_THREADS:-4}
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
mkdir -p "$work"

fail() {
    echo "lockstep: FAIL $*"
    exit 1
}

run() {
    local name=$1
    shift
    local status=0
    timeout "$limit" "$@" > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        fail "$name timed out after $limit s"
    elif [ "$status" -ne 0 ]; then
        tail -20 "$work/$name.log"
        fail "$name failed, see $work/$name.log"
    fi
}

[ -f "$input" ] || fail "no database or netlist at $input"

# NETLIST
# As in scripts/scan_flush.sh: tap and filler cells have no logic and no
# model, so they are left out.
if [[ $input == *.v ]]; then
    [ "$(realpath "$input")" = "$(realpath -m "$work/netlist.v")" ] || cp "$input" "$work/netlist.v"
else
    cat > "$work/write_netlist.tcl" <<TCL
read_db $input
write_verilog -remove_cells {TAPCELL* FILLER*} $work/netlist.v
TCL
    run netlist openroad -exit -no_init -no_splash -threads "$threads" "$work/write_netlist.tcl"
fi
netlist=$work/netlist.v

if [[ -n ${LOCKSTEP_MUTATE:-} ]]; then
    instance=${LOCKSTEP_MUTATE%%:*}
    cell=${LOCKSTEP_MUTATE#*:}
    pattern="^\( *\)[A-Za-z0-9_]* \(${instance//\\/\\\\} (\)"
    grep -q "^ *[A-Za-z0-9_]* ${instance} (" "$netlist" || fail "mutation: no instance $instance in the netlist"
    sed -i "s/$pattern/\1$cell \2/" "$netlist"
    echo "lockstep: instance $instance made a $cell for the check's own test"
fi

# CELL MODELS
# As in scripts/scan_flush.sh: the kit's Liberty gives every cell but the
# clock gate, whose model comes from sim/kit_cells.v; every other clock gate
# in the netlist gets the model of ICGx1.
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' sim/kit_cells.v | tr '\n' ' ')
: > "$work/gates.v"
for gate in $(grep -o 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    if [[ " $own_cells " != *" $gate "* ]]; then
        sed -n '/^module ICGx1_ASAP7_75t_L (/,/^endmodule/p' sim/kit_cells.v | sed "s/ICGx1_ASAP7_75t_L/$gate/" >> "$work/gates.v"
        own_cells+="$gate "
    fi
done
reads=""
for vt in L R SL; do
    for family in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123; do
        lib=$(ls "$lib_dir"/asap7sc7p5t_${family%_*}_${vt}VT_SS_nldm_${family#*_}.lib* | head -1)
        reads+="read_liberty -ignore_miss_func $lib; "
    done
done
run models yosys -q -p "$reads delete $own_cells; write_verilog -noattr $work/cells.v"

# COMPILE
rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
    || fail "design.json not readable"
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
run compile_rtl iverilog -g2012 -o "$work/rtl.vvp" -s rtl_lockstep_tb \
    tests/lockstep/rtl_lockstep_tb.v "${rtl[@]}" sim/kit_cells.v macros/*.v
run compile_netlist iverilog -g2012 -o "$work/netlist.vvp" -s rtl_lockstep_tb \
    tests/lockstep/rtl_lockstep_tb.v "$netlist" "$work/cells.v" "$work/gates.v" sim/kit_cells.v macros/*.v

# SIMULATE: every seed on both, side by side
pids=()
for seed in $seeds; do
    for design in rtl netlist; do
        ( status=0
          timeout "$limit" vvp -n "$work/$design.vvp" +seed="$seed" +cycles="$cycles" \
              +trace="$work/$design.$seed.trace" > "$work/$design.$seed.log" 2>&1 || status=$?
          echo "$status" > "$work/$design.$seed.status" ) &
        pids+=($!)
    done
done
wait "${pids[@]}"

# COMPARE
failed=0
count=0
for seed in $seeds; do
    count=$((count + 1))
    for design in rtl netlist; do
        status=$(cat "$work/$design.$seed.status")
        if [ "$status" -eq 124 ]; then
            echo "lockstep: seed $seed $design timed out after $limit s"
            failed=$((failed + 1))
            continue 2
        elif [ "$status" -ne 0 ] || ! grep -q "^lockstep_tb: seed $seed, $cycles cycles" "$work/$design.$seed.log"; then
            echo "lockstep: seed $seed $design stopped with status $status, see $work/$design.$seed.log"
            failed=$((failed + 1))
            continue 2
        fi
    done
    grep -h "^lockstep_tb:" "$work/rtl.$seed.log"
    if python3 tests/lockstep/compare_traces.py "$work/rtl.$seed.trace" "$work/netlist.$seed.trace" "$from" \
            > "$work/compare.$seed.log" 2>&1; then
        sed "s/^lockstep:/lockstep: seed $seed:/" "$work/compare.$seed.log"
    else
        sed "s/^lockstep:/lockstep: seed $seed:/" "$work/compare.$seed.log"
        failed=$((failed + 1))
    fi
done
[ "$count" -gt 0 ] || fail "no seeds"
echo "lockstep: $((count - failed)) of $count seeds passed"
[ "$failed" -eq 0 ]
