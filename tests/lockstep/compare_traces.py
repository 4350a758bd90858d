#!/usr/bin/env python3
"""Compares the output traces of the RTL and of a netlist of hiiaka_vcs.

Both traces come from tests/lockstep/rtl_lockstep_tb.v with the same seed:
a header line of field names, then one line a cycle. A digit that is
unknown (x, X, z, Z) in the RTL's trace matches any digit of the netlist's,
since the RTL may leave a value open that the gates settle; an unknown
digit in the netlist's trace where the RTL's is known is a difference.
Any line that cannot be read, or traces of different lengths, fail.
Cycles before FROM are read but not compared: power-up state is not part
of the function, and the four-state reset bench shows every flop reset
by clk_core edge 8 with rst_core_n low from the start.

Usage: compare_traces.py RTL_TRACE NETLIST_TRACE [FROM [LIMIT]]
Prints one line per difference (up to LIMIT, default 10) and a summary:
    lockstep: N cycles, from cycle FROM, F fields, D differ (U digits unknown in the RTL)
Exit status 0 only when nothing differs.
"""

import sys

UNKNOWN = set("xXzZ")


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty trace")
    names = lines[0].split()
    if not names or names[0] != "cycle":
        raise ValueError(f"{path}: no header line")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(names):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, header has {len(names)}")
        rows.append(fields)
    return names, rows


def main():
    if len(sys.argv) not in (3, 4, 5):
        print("usage: compare_traces.py RTL_TRACE NETLIST_TRACE [FROM [LIMIT]]")
        return 2
    start = int(sys.argv[3]) if len(sys.argv) >= 4 else 8
    limit = int(sys.argv[4]) if len(sys.argv) == 5 else 10
    try:
        rtl_names, rtl_rows = read(sys.argv[1])
        net_names, net_rows = read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"lockstep: FAIL cannot read traces: {error}")
        return 1
    if rtl_names != net_names:
        print("lockstep: FAIL the traces name different fields")
        return 1
    if len(rtl_rows) != len(net_rows) or not rtl_rows:
        print(f"lockstep: FAIL {len(rtl_rows)} RTL cycles against {len(net_rows)} netlist cycles")
        return 1

    differ = 0
    unknown = 0
    compared = 0
    for rtl, net in zip(rtl_rows, net_rows):
        if rtl[0] != net[0]:
            print(f"lockstep: FAIL cycle numbers {rtl[0]} and {net[0]} out of step")
            return 1
        if int(rtl[0]) < start:
            continue
        for name, a, b in zip(rtl_names[1:], rtl[1:], net[1:]):
            compared += 1
            if len(a) != len(b):
                print(f"lockstep: FAIL cycle {rtl[0]} {name}: widths {len(a)} and {len(b)}")
                return 1
            bad = False
            for da, db in zip(a, b):
                if da in UNKNOWN:
                    unknown += 1
                elif da != db:
                    bad = True
            if bad:
                differ += 1
                if differ <= limit:
                    print(f"differ cycle {rtl[0]} {name}: RTL {a} netlist {b}")
    if compared == 0:
        print(f"lockstep: FAIL no cycle from cycle {start} on")
        return 1
    print(f"lockstep: {len(rtl_rows)} cycles, from cycle {start}, {compared} fields, {differ} differ "
          f"({unknown} digits unknown in the RTL)")
    return 0 if differ == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
