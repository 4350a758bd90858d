#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
input=${1:-$build/scan.odb}
report=${2:-$build/reports/scan.chains.txt}
work=${SCAN_FLUSH_DIR:-$build/scan_flush}
limit=${SCAN_FLUSH_TIMEOUT:-600}
threads=${FLOW_THREADS:-4}
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
mkdir -p "$work"

fail() {
    echo "flush: $*"
    echo "flush: 0 passed, 16 failed"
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
[ -f "$report" ] || fail "no chain report at $report"

# NETLIST
# Tap and filler cells have no logic and no model, so they are left out.
if [[ $input == *.v ]]; then
    netlist=$input
else
    netlist=$work/netlist.v
    cat > "$work/write_netlist.tcl" <<TCL
read_db $input
write_verilog -remove_cells {TAPCELL* FILLER*} $netlist
TCL
    run netlist openroad -exit -no_init -no_splash -threads "$threads" "$work/write_netlist.tcl"
fi

# CELL MODELS
# The kit's Liberty gives every cell but the clock gate, whose model comes
# from sim/kit_cells.v with the other cells that file holds. The clock-tree
# stage sizes and clones the region gates, so every other clock gate in the
# netlist gets the model of ICGx1.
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

# CHAIN TABLE
awk '$1 ~ /^[0-9]+$/ && NF >= 4 { printf "%08x\n", 2 * $2 + ($4 == "odd") }' "$report" > "$work/chains.hex"
[ "$(wc -l < "$work/chains.hex")" -eq 16 ] || fail "$report does not list 16 chains"

# SIMULATION
run compile iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb \
    tests/scan/scan_flush_tb.v "$netlist" "$work/cells.v" "$work/gates.v" sim/kit_cells.v macros/*.v
status=0
timeout "$limit" vvp -n "$work/flush.vvp" +chains="$work/chains.hex" > "$work/flush.log" 2>&1 || status=$?
grep -E '^(chain|flush)' "$work/flush.log" || true
[ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "simulation stopped with status $status, see $work/flush.log"
grep -qx 'flush: 16 passed, 0 failed' "$work/flush.log"
