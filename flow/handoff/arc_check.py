#!/usr/bin/env python3
"""Compares port arcs of a hand-off timing model with the routed block's
own timing at the same corner.

Usage: arc_check.py COMPARE_LOG LIBERTY SDC TOLERANCE_PS

COMPARE_LOG is the output of flow/handoff/compare.tcl run under the model's
conditions (COMPARE_BARE=1: no driving cells, no derates, no clock
uncertainty), whose ARC lines give each compared port's setup and hold
requirement and clock-to-output delay on the routed block. LIBERTY is the
model of the same corner, and SDC the constraints that the model was
written with, whose set_load gives the output's external load. The model's
clock-to-output table is read at the pin's own capacitance in the model
(the block's wire to the pin) plus that load, as the timer does.

Every ARC line must have its arc in the model. A setup or hold
requirement must agree within TOLERANCE_PS. A clock-to-output delay must
agree within TOLERANCE_PS plus the delay of the block's own wire from the
port's driver to the pin, which compare.tcl prints on a WIRE line: the model
lumps that wire into the pin's capacitance, where the block's timing sees a
distributed RC, so its clock-to-output delays come out a little early on a
long output wire, but never by more than the wire's whole delay. A model of
the wrong corner or with the wrong clock latency is off by far more. A line
that does not parse, a missing pin, arc or WIRE line, or a log with no ARC
line fails (exit 1).
"""
import fnmatch
import re
import sys


def fail(message):
    print(f'FAIL arc_check: {message}')
    sys.exit(1)


def group(body, start):
    depth = 0
    for index in range(start, len(body)):
        if body[index] == '{':
            depth += 1
        elif body[index] == '}':
            depth -= 1
            if depth == 0:
                return body[start:index + 1]
    raise ValueError('unbalanced group')


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def table_value(table, templates, template, load):
    values = numbers(re.search(r'values\(([^)]*)\)', table).group(1))
    if template == 'scalar':
        return values[0]
    if 'index_1' in table:
        index = numbers(re.search(r'index_1\(([^)]*)\)', table).group(1))
    else:
        index = templates[template]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (load - low) / (high - low) * (values[position + 1] - values[position])


def model_pins(text):
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)', text):
        body = group(text, match.end())
        templates[match.group(1)] = numbers(re.search(r'index_1\(([^)]*)\)', body).group(1))
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)', text):
        body = group(text, match.end())
        cap = re.search(r'capacitance : ([-0-9.eE]+);', body)
        arcs = {}
        for timing in re.finditer(r'timing\(\)', body):
            arc = group(body, timing.end())
            kind = re.search(r'timing_type : (\w+);', arc).group(1)
            tables = {}
            for name in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall'):
                found = re.search(name + r'\((\w+)\)', arc)
                if found:
                    tables[name] = (group(arc, found.end()), found.group(1))
            arcs[kind] = tables
        pins[match.group(1)] = dict(capacitance=float(cap.group(1)) if cap else 0.0, arcs=arcs)
    return templates, pins


def sdc_loads(path):
    loads = []
    for line in open(path):
        match = re.match(r'\s*set_load\s+([-0-9.eE]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]', line)
        if match:
            loads.append((float(match.group(1)), match.group(2).split()))
    return loads


def load_of(port, loads):
    for value, patterns in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return value
    return 0.0


ARC_INPUT = re.compile(r'^ARC (\w+) (\S+) (rise|fall) setup (-?[\d.]+) hold (-?[\d.]+)$')
WIRE = re.compile(r'^WIRE (\w+) (\S+) (rise|fall) (-?[\d.]+)$')
ARC_OUTPUT = re.compile(r'^ARC (\w+) (\S+) (rise|fall) clock-to-output (-?[\d.]+) min (-?[\d.]+)$')


def main():
    if len(sys.argv) != 5:
        fail('usage: arc_check.py COMPARE_LOG LIBERTY SDC TOLERANCE_PS')
    log_path, liberty, sdc = sys.argv[1:4]
    check_tolerance = float(sys.argv[4])
    try:
        templates, pins = model_pins(open(liberty).read())
        loads = sdc_loads(sdc)
        log = open(log_path).read().splitlines()
        lines = [line for line in log if line.startswith('ARC ')]
        wires = {}
        for line in log:
            if line.startswith('WIRE '):
                match = WIRE.match(line)
                if not match:
                    fail(f'line does not parse: {line!r}')
                wires[match.groups()[:3]] = float(match.group(4))
    except (OSError, AttributeError, ValueError) as error:
        fail(f'cannot read the inputs: {error}')
    if not lines:
        fail(f'no ARC line in {log_path}')
    compared = failed = 0
    for line in lines:
        entry = ARC_INPUT.match(line)
        checks = []
        if entry:
            corner, port, edge, setup, hold = entry.groups()
            checks = [('setup_rising', f'{edge}_constraint', float(setup), 'setup', 0.0),
                      ('hold_rising', f'{edge}_constraint', float(hold), 'hold', 0.0)]
        else:
            entry = ARC_OUTPUT.match(line)
            if not entry:
                fail(f'line does not parse: {line!r}')
            corner, port, edge, late, _ = entry.groups()
            checks = [('rising_edge', f'cell_{edge}', float(late), 'clock-to-output', None)]
        name = port.replace('\\', '')
        if name not in pins:
            fail(f'no pin {name} in {liberty}')
        for kind, table, block, label, _ in checks:
            tables = pins[name]['arcs'].get(kind, {})
            if table not in tables:
                fail(f'{name}: no {kind} {table} arc in {liberty}')
            load = pins[name]['capacitance'] + load_of(name, loads)
            table_text, template = tables[table]
            model = table_value(table_text, templates, template, load)
            difference = model - block
            tolerance = check_tolerance
            if label == 'clock-to-output':
                if (corner, port, edge) not in wires:
                    fail(f'no WIRE line for {corner} {name} {edge}')
                tolerance += wires[(corner, port, edge)]
            verdict = 'PASS' if abs(difference) <= tolerance else 'FAIL'
            failed += verdict == 'FAIL'
            compared += 1
            extra = f' at {load:.2f} fF' if label == 'clock-to-output' else ''
            print(f'{verdict} {corner} {name} {edge} {label}: block {block:.2f} ps, model {model:.2f} ps{extra}, '
                  f'difference {difference:+.2f} ps (within {tolerance:.2f})')
    print(f'arc_check: {compared} arcs compared, {failed} differ by more than their tolerance '
          f'({check_tolerance:g} ps, and for clock-to-output the output wire\'s delay as well)')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
