#!/usr/bin/env python3
# ==============================================================================
# compare_views.py: Liberty model of vcp against STA at its ports
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f'unreadable Liberty near {text[position:position + 40]!r}')
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield quoted[1:-1] if quoted is not None else (mark or word)


def parse_body(stream, group):
    for name in stream:
        if name == '}':
            return group
        mark = next(stream)
        if mark == ':':
            group.attrs[name] = next(stream)
            if next(stream) != ';':
                raise ValueError(f'no ; after {name}')
            continue
        if mark != '(':
            raise ValueError(f'unexpected {mark!r} after {name}')
        args = []
        for item in stream:
            if item == ')':
                break
            if item != ',':
                args.append(item)
        after = next(stream)
        if after == '{':
            group.groups.append(parse_body(stream, Group(name, args)))
        else:
            group.complex[name] = args
            if after != ';':
                raise ValueError(f'no ; after {name}(...)')
    return group


def read_liberty(path):
    stream = tokens(open(path).read())
    top = parse_body(stream, Group('file', []))
    libraries = top.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{path}: {len(libraries)} library groups')
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------

def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(table, templates, point):
    template = templates.get(table.args[0] if table.args else 'scalar')
    values = numbers(table.complex['values'])
    if template is None:
        return values[0]
    variables = [template.attrs.get(f'variable_{n}') for n in (1, 2)]
    indexes = [numbers(table.complex.get(f'index_{n}') or template.complex.get(f'index_{n}') or ['0'])
               for n in (1, 2)]
    coordinates = [point.get(variable, 0.0) for variable in variables]
    if variables[1] is None:
        return interpolate(indexes[0], values, coordinates[0])
    columns = len(indexes[1])
    rows = [interpolate(indexes[1], values[row * columns:(row + 1) * columns], coordinates[1])
            for row in range(len(indexes[0]))]
    return interpolate(indexes[0], rows, coordinates[0])


def all_pins(group):
    for child in group.groups:
        if child.kind == 'pin':
            yield child.args[0], child
        elif child.kind in ('cell', 'bus', 'bundle'):
            yield from all_pins(child)


# ------------------------------------------------------------------------------
# Model figures at zero slew
# ------------------------------------------------------------------------------

# Late times stand in the timing groups without sdf_cond, early ones in those
# with it, as the writer notes in the file.
def model_figures(pin, templates, load):
    figures = {}
    for timing in pin.find('timing'):
        clock = timing.attrs.get('related_pin')
        kind = timing.attrs.get('timing_type')
        late = 'sdf_cond' not in timing.attrs
        if kind in ('setup_rising', 'hold_rising'):
            tables = [table for table in timing.groups if table.kind in ('rise_constraint', 'fall_constraint')]
            name = 'setup' if kind == 'setup_rising' else 'hold'
            point = {}
        elif kind == 'rising_edge' and late:
            tables = [table for table in timing.groups if table.kind in ('cell_rise', 'cell_fall')]
            name = 'clock_to_output'
            # The timer adds the output pin's own capacitance to the load that
            # it drives, and the model's tables start at that capacitance.
            own = float(pin.attrs.get('capacitance', 0.0))
            point = {'total_output_net_capacitance': load + own}
        else:
            continue
        for table in tables:
            value = lookup(table, templates, point)
            key = (clock, name)
            figures[key] = max(figures.get(key, value), value)
    return figures


# ------------------------------------------------------------------------------
# Constraints and STA figures
# ------------------------------------------------------------------------------

def read_constraints(path):
    loads = {}
    late_derate = None
    for line in open(path):
        match = re.match(r'set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]', line)
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r'set_timing_derate -late (\S+)\s*$', line)
        if match:
            late_derate = float(match.group(1))
    if late_derate is None:
        raise ValueError(f'{path}: no design-wide late derate')
    return loads, late_derate


def read_sta(path):
    figures = {}
    slack = None
    done = False
    for line in open(path):
        fields = line.split()
        if line.startswith('compare_views sta ') and len(fields) == 6:
            figures[(fields[2], fields[3], fields[4])] = float(fields[5])
        elif line.startswith('compare_views slack '):
            slack = line.strip()
        elif line.startswith('compare_views: done'):
            done = True
        elif line.startswith('compare_views: FAIL'):
            raise ValueError(f'{path}: {line.strip()}')
    if not done or slack is None:
        raise ValueError(f'{path}: the STA session did not finish')
    return figures, slack


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Ports that carry no arc in functional mode, with the reason
NO_ARC = {
    'clk': 'clock port',
    'axi_clk': 'clock port',
    'scan_en': 'held at 0 by case analysis',
    'axi_araddr[0]': 'byte offset, not read',
    'axi_araddr[1]': 'byte offset, not read',
    'axi_awaddr[0]': 'byte offset, not read',
    'axi_awaddr[1]': 'byte offset, not read',
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--sdc', required=True, help='hand-off SDC of the functional mode')
    parser.add_argument('--sta', required=True, help='STA log under the constraints of the model')
    parser.add_argument('--signoff-sta', help='STA log under the sign-off constraints, for information')
    parser.add_argument('--ports', required=True)
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    args = parser.parse_args()

    try:
        library = read_liberty(args.lib)
        loads, late_derate = read_constraints(args.sdc)
        sta, slack = read_sta(args.sta)
        signoff = read_sta(args.signoff_sta)[0] if args.signoff_sta else {}
    except (OSError, ValueError, StopIteration) as error:
        print(f'compare_views {args.corner}: FAIL {error}')
        return 1

    templates = {template.args[0]: template for template in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        print(f'compare_views {args.corner}: FAIL {len(cells)} cells in {args.lib}')
        return 1
    pins = dict(all_pins(cells[0]))
    failures = []

    # Arcs at every port
    without = []
    clocks = {}
    for name, pin in pins.items():
        direction = pin.attrs.get('direction')
        kinds = {(timing.attrs.get('related_pin'), timing.attrs.get('timing_type')) for timing in pin.find('timing')}
        if direction == 'input':
            related = {clock for clock, kind in kinds if kind == 'setup_rising'} & \
                      {clock for clock, kind in kinds if kind == 'hold_rising'}
        else:
            related = {clock for clock, kind in kinds if kind == 'rising_edge'}
        for clock in related:
            clocks.setdefault((direction, clock), 0)
            clocks[(direction, clock)] += 1
        if not related:
            without.append(name)
    unexpected = [name for name in without if name not in NO_ARC]
    missing = [name for name in NO_ARC if name not in pins]
    counts = ', '.join(f'{count} {direction}s on {clock}' for (direction, clock), count in sorted(clocks.items()))
    print(f'compare_views {args.corner}: {len(pins)} ports, {counts}')
    for name in without:
        print(f'compare_views {args.corner}: no arc at {name} ({NO_ARC.get(name, "unexpected")})')
    if unexpected:
        failures.append(f'{len(unexpected)} ports without arcs: {" ".join(unexpected[:5])}')
    if missing:
        failures.append(f'ports missing from the model: {" ".join(missing)}')

    # Figures at the chosen ports
    print(f'compare_views {args.corner}: worst slack under the model\'s constraints, {" ".join(slack.split()[3:])} ps')
    print(f'compare_views {args.corner}: the model\'s clock-to-output is taken times the late derate {late_derate}')
    header = f'{"port":<20} {"clock":<8} {"figure":<16} {"model":>9} {"STA":>9} {"diff":>7} {"sign-off":>9}'
    print(header)
    print('-' * len(header))
    compared = 0
    for port in args.ports.split():
        if port not in pins:
            failures.append(f'no pin {port} in the model')
            continue
        load = loads.get(port, 0.0)
        model = model_figures(pins[port], templates, load)
        sta_keys = sorted(key for key in sta if key[0] == port)
        if not sta_keys:
            failures.append(f'no STA figure for {port}')
        for _, clock, figure in sta_keys:
            if (clock, figure) not in model:
                failures.append(f'{port} has no {figure} arc on {clock} in the model')
                continue
            value = model[(clock, figure)]
            if figure == 'clock_to_output':
                value *= late_derate
            measured = sta[(port, clock, figure)]
            difference = value - measured
            reference = signoff.get((port, clock, figure))
            reference_text = f'{reference:9.2f}' if reference is not None else f'{"-":>9}'
            print(f'{port:<20} {clock:<8} {figure:<16} {value:9.2f} {measured:9.2f} {difference:7.2f} {reference_text}')
            compared += 1
            if abs(difference) > args.tolerance:
                failures.append(f'{port} {figure} on {clock}: model {value:.2f} ps, STA {measured:.2f} ps')

    if failures:
        print(f'compare_views {args.corner}: FAIL {len(failures)} differences, first: {failures[0]}')
        return 1
    print(f'compare_views {args.corner}: PASS {compared} figures within {args.tolerance} ps of STA, '
          f'every port but {len(without)} has arcs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
