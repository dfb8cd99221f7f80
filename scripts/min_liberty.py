#!/usr/bin/env python3
# usage: scripts/min_liberty.py LIBERTY ARRIVALS MIN_LIBERTY LIBRARY_NAME
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VECTOR = re.compile(r'^(\s*)(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
EDGES = {'rising_edge': 'rise', 'falling_edge': 'fall'}
TABLES = {'cell_rise': 'rise', 'cell_fall': 'fall'}
# write_timing_model writes the latest arrival at the pin's own load, so a wider gap means
# the arrivals were not measured the way it measures them (derates, port loads).
TOLERANCE = 1.0


def fail(message):
    sys.exit(f'min_liberty: {message}')


# lines of: pin clock edge transition earliest latest, times in ps
def read_arrivals(path):
    arrivals = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            where = f'{path}:{number}'
            if len(fields) != 6:
                fail(f'{where}: expected 6 fields: {line.strip()}')
            pin, clock, edge, transition = fields[:4]
            if edge not in ('rise', 'fall') or transition not in ('rise', 'fall'):
                fail(f'{where}: unknown edge or transition: {line.strip()}')
            try:
                earliest, latest = float(fields[4]), float(fields[5])
            except ValueError:
                fail(f'{where}: unparsed arrival: {line.strip()}')
            if earliest > latest:
                fail(f'{where}: earliest after latest: {line.strip()}')
            key = (pin, edge, transition)
            if key in arrivals:
                fail(f'{where}: a second clock launches at {pin}, and the view has one arc an edge')
            arrivals[key] = (earliest, latest)
    if not arrivals:
        fail(f'{path}: no arrivals')
    return arrivals


def numbers(text, where):
    try:
        return [float(value) for value in text.split(',')]
    except ValueError:
        fail(f'{where}: unparsed numbers: {text}')


# linear, and beyond the ends along the end segments, as OpenSTA looks tables up
def interpolate(axis, values, x):
    if len(values) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and x > axis[index]:
        index += 1
    x0, x1 = axis[index - 1], axis[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def output_pins(lines, path):
    pins = []
    stack = []
    for number, line in enumerate(lines):
        where = f'{path}:{number + 1}'
        group = GROUP.match(line)
        if group:
            entry = {'kind': group.group(1), 'name': group.group(2), 'line': number,
                     'attributes': {}, 'vectors': {}, 'children': []}
            if stack:
                stack[-1]['children'].append(entry)
            stack.append(entry)
            continue
        if line.strip() == '}':
            if not stack:
                fail(f'{where}: unmatched brace')
            entry = stack.pop()
            if entry['kind'] == 'pin' and entry['attributes'].get('direction') == 'output':
                pins.append(entry)
            continue
        if '{' in line or '}' in line:
            fail(f'{where}: unparsed group: {line.strip()}')
        if not stack:
            continue
        vector = VECTOR.match(line)
        if vector:
            stack[-1]['vectors'][vector.group(2)] = (number, numbers(vector.group(3), where))
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            stack[-1]['attributes'][attribute.group(1)] = attribute.group(2).strip()
    if stack:
        fail(f'{path}: {len(stack)} groups left open')
    return pins


def main():
    if len(sys.argv) != 5:
        fail('usage: min_liberty.py LIBERTY ARRIVALS MIN_LIBERTY LIBRARY_NAME')
    liberty_path, arrivals_path, output_path, library_name = sys.argv[1:]
    arrivals = read_arrivals(arrivals_path)
    with open(liberty_path) as channel:
        lines = channel.read().split('\n')

    library = GROUP.match(lines[0])
    if not library or library.group(1) != 'library':
        fail(f'{liberty_path}:1: no library group')
    lines[0] = f'library ({library_name}) {{'

    pins = output_pins(lines, liberty_path)
    if not pins:
        fail(f'{liberty_path}: no output pins')
    used = set()
    arcs = 0
    widest = (0.0, '')
    # The placed tile's scan outputs are not connected yet and have no arc, so outputs without
    # one are listed and left as written. An arc without an arrival, or the reverse, fails.
    bare = []
    for pin in pins:
        name = pin['name']
        timings = [child for child in pin['children'] if child['kind'] == 'timing']
        clocked = [timing for timing in timings if timing['attributes'].get('timing_type') in EDGES]
        if not clocked:
            bare.append(name)
            continue
        if 'capacitance' not in pin['attributes']:
            fail(f'{liberty_path}:{pin["line"] + 1}: output {name} has no capacitance')
        load = float(pin['attributes']['capacitance'])
        for timing in clocked:
            edge = EDGES[timing['attributes']['timing_type']]
            tables = [child for child in timing['children'] if child['kind'] in TABLES]
            if not tables:
                fail(f'{liberty_path}:{timing["line"] + 1}: arc of {name} has neither cell_rise nor cell_fall')
            arcs += 1
            for table in tables:
                where = f'{liberty_path}:{table["line"] + 1}'
                transition = TABLES[table['kind']]
                key = (name, edge, transition)
                if key not in arrivals:
                    fail(f'{where}: no measured arrival for {name}, {edge} clock edge, {transition} output')
                if 'values' not in table['vectors']:
                    fail(f'{where}: {table["kind"]} of {name} has no values')
                earliest, latest = arrivals[key]
                values_line, values = table['vectors']['values']
                axis = table['vectors']['index_1'][1] if 'index_1' in table['vectors'] else [load]
                if len(axis) != len(values):
                    fail(f'{where}: {table["kind"]} of {name} has {len(values)} values on {len(axis)} loads')
                written = interpolate(axis, values, load)
                if abs(written - latest) > TOLERANCE:
                    fail(f'{where}: {table["kind"]} of {name} is {written:.1f} ps at its load, '
                         f'the latest arrival {latest:.1f} ps')
                step = latest - earliest
                indent = VECTOR.match(lines[values_line]).group(1)
                lowered = ','.join(f'{value - step:.5f}' for value in values)
                lines[values_line] = f'{indent}values("{lowered}");'
                used.add(key)
                widest = max(widest, (step, f'{name} {transition}'))
    unused = sorted(set(arrivals) - used)
    if unused:
        fail(f'{len(unused)} measured arrivals have no arc, first {" ".join(unused[0])}')
    if not arcs:
        fail(f'{liberty_path}: no clock-to-output arc')

    with open(output_path, 'w') as channel:
        channel.write('\n'.join(lines))
    print(f'min_liberty: {output_path}: {arcs} clock-to-output arcs of {len(pins)} outputs lowered, '
          f'at most {widest[0]:.1f} ps ({widest[1]})')
    if bare:
        print(f'min_liberty: {len(bare)} outputs without a clock-to-output arc, left as written: {" ".join(bare)}')


if __name__ == '__main__':
    main()
