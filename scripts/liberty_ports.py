"""usage: liberty_ports.py compare LIBERTY PORTS --limit NS [--load PF] > TABLE
       liberty_ports.py constant LIBERTY LOG PORT...
       liberty_ports.py table BEFORE AFTER > RST
compare sets each input's setup and hold and each output's latest and earliest delay in a timing
model beside the same figures from a session of scripts/liberty_ports.tcl, grouped by bus, and
fails where a bit's difference exceeds the limit.
table sets two reports of compare side by side as reStructuredText, a table for each library.
constant passes where each named port has no timing group in the model and the model's session
log shows the port at 0 by case analysis.
"""
import re
import sys
from collections import defaultdict

PORT = re.compile(r'^PORT (\S+) (input|output|inout) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$')
HEAD = re.compile(r'^PORTS ROLE (flat|part) CORNER (\w+) PERIOD (-?\d+\.\d+)$')
FIGURES = {'input': ('setup', 'hold'), 'output': ('max', 'min')}
WORST = {'setup': max, 'hold': max, 'max': max, 'min': min}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = Group('root', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            line = text.count('\n', 0, position) + 1
            raise ValueError(f'{path}: unparsed text near line {line}: {text[position:position + 60].strip()!r}')
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1].attributes[match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
    if len(stack) != 1 or len(root.groups) != 1:
        raise ValueError(f'{path}: not one library')
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', '').replace(',', ' ').split()]


def table_values(text):
    rows = re.findall(r'"([^"]*)"', text)
    return [numbers(row) for row in rows]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])
    raise ValueError('empty axis')


def lookup(table, templates, query):
    template = templates.get(table.name)
    if template is None:
        raise ValueError(f'unknown template {table.name}')
    axes = []
    for number in (1, 2):
        variable = template.get(f'variable_{number}')
        if variable is None:
            break
        index = table.attributes.get(f'index_{number}', template.get(f'index_{number}'))
        axes.append((numbers(index), query[variable]))
    rows = table_values(table.attributes['values'])
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def model_figures(path, load):
    library = parse_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind == 'lu_table_template':
            templates[group.name] = group.attributes
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, not one')
    query = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
             'input_net_transition': 0.0, 'total_output_net_capacitance': load}
    figures = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(child for child in group.groups if child.kind == 'pin')
    for pin in pins:
        direction = pin.attributes.get('direction')
        # the model's own pin capacitance counts into its output load
        query['total_output_net_capacitance'] = load + float(pin.attributes.get('capacitance', 0))
        values = {figure: [] for figure in FIGURES[direction]} if direction in FIGURES else {}
        for timing in pin.groups:
            if timing.kind != 'timing' or timing.attributes.get('related_pin') != 'clk':
                continue
            kind = timing.attributes.get('timing_type')
            # a reader takes the latest and earliest of all arcs, early groups included
            if direction == 'input' and kind in ('setup_rising', 'hold_rising'):
                names = ('rise_constraint', 'fall_constraint')
                targets = [kind.split('_')[0]]
            elif direction == 'output' and kind == 'rising_edge':
                names = ('cell_rise', 'cell_fall')
                targets = ['max', 'min']
            else:
                continue
            for table in timing.groups:
                if table.kind in names:
                    value = lookup(table, templates, query)
                    for target in targets:
                        values[target].append(value)
        figures[pin.name] = (direction, {figure: (WORST[figure](found) if found else None)
                                         for figure, found in values.items()})
    return library.name, figures


def session_figures(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    head = None
    done = False
    figures = {}
    for number, line in enumerate(lines, 1):
        if line.startswith('PORT '):
            match = PORT.match(line)
            if not match:
                raise ValueError(f'{path}:{number}: unparsed line: {line}')
            figures[match.group(1)] = (match.group(2), match.group(3), match.group(4))
        elif line.startswith('PORTS ERROR'):
            raise ValueError(f'{path}: {line}')
        elif line.startswith('PORTS '):
            if line == 'PORTS DONE':
                done = True
            elif HEAD.match(line):
                head = HEAD.match(line)
            else:
                raise ValueError(f'{path}:{number}: unparsed line: {line}')
        elif re.search(r'\b(ERROR|Error)\b', line):
            raise ValueError(f'{path}:{number}: {line}')
    if head is None or not done:
        raise ValueError(f'{path}: the session did not finish')
    period = float(head.group(3))

    # with zero port delays and no uncertainty, setup and the latest output are the period less the
    # setup slack, hold is the hold slack negated and the earliest output is the hold slack
    result = {}
    for port, (direction, setup, hold) in figures.items():
        late = None if setup == 'none' else float(setup)
        early = None if hold == 'none' else float(hold)
        if direction == 'input':
            values = {'setup': None if late is None else period - late, 'hold': None if early is None else -early}
        else:
            values = {'max': None if late is None else period - late, 'min': early}
        result[port] = (direction, values)
    return head.group(2), result


def bus(port):
    return re.sub(r'\[\d+\]$', '', port)


def compare(arguments):
    load = 0.02
    limit = None
    for option in ('--load', '--limit'):
        if option in arguments:
            at = arguments.index(option)
            value = float(arguments[at + 1])
            del arguments[at:at + 2]
            if option == '--load':
                load = value
            else:
                limit = value
    if limit is None or len(arguments) != 2:
        print('FAIL compare needs LIBERTY PORTS --limit NS')
        return 1
    model_path, session_path = arguments
    problems = []
    try:
        library, model = model_figures(model_path, load)
        corner, session = session_figures(session_path)
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL {error}')
        return 1
    if not library.endswith(f'_{corner}'):
        problems.append(f'library {library} is not of the session\'s corner {corner}')
    groups = defaultdict(list)
    for port in sorted(set(model) | set(session)):
        if port == 'clk':
            continue
        if port not in model or port not in session:
            problems.append(f'port {port} stands in only one of the Liberty and the flat session')
            continue
        direction, model_values = model[port]
        _, session_values = session[port]
        for figure in FIGURES.get(direction, ()):
            model_value = model_values.get(figure)
            session_value = session_values.get(figure)
            if (model_value is None) != (session_value is None):
                side = 'the Liberty' if model_value is None else 'flat timing'
                problems.append(f'port {port} {figure}: {side} has no path')
            groups[(direction, FIGURES[direction].index(figure), bus(port))].append(
                (port, figure, model_value, session_value))

    print(f'{library}: Liberty {model_path} against flat timing {session_path}, corner {corner}, '
          f'load {load} pF, ideal input and clock edges, limit {limit:.4f} ns')
    print(f"{'group':18} {'dir':6} {'bits':>4} {'figure':6} {'liberty':>8} {'flat':>8} "
          f"{'difference':>21} {'largest':>8}")
    largest = None
    for (direction, _, name), rows in sorted(groups.items()):
        figure = rows[0][1]
        timed = [(port, model_value, session_value) for port, _, model_value, session_value in rows
                 if model_value is not None and session_value is not None]
        if not timed:
            print(f'{name:18} {direction:6} {len(rows):>4} {figure:6} {"none":>8} {"none":>8} {"-":>21} {"-":>8}')
            continue
        differences = [(model_value - session_value, port, model_value, session_value)
                       for port, model_value, session_value in timed]
        spread = f'{min(differences)[0]:+.4f} to {max(differences)[0]:+.4f}'
        worst = max(differences, key=lambda item: abs(item[0]))
        model_worst = WORST[figure](m for _, m, _ in timed)
        session_worst = WORST[figure](s for _, _, s in timed)
        print(f'{name:18} {direction:6} {len(rows):>4} {figure:6} {model_worst:8.4f} '
              f'{session_worst:8.4f} {spread:>21} {worst[0]:+8.4f}')
        if largest is None or abs(worst[0]) > abs(largest[0][0]):
            largest = (worst, figure)
        if abs(worst[0]) > limit:
            difference, port, model_value, session_value = worst
            problems.append(f'{library} {port} {figure}: Liberty {model_value:.4f} ns, flat {session_value:.4f} ns, '
                            f'difference {difference:+.4f} ns beyond {limit:.4f} ns')
    print()
    print('liberty and flat give the worst bit of each group, the latest setup, hold and delay and the earliest '
          'minimum delay; the difference is the Liberty less flat timing, bit by bit, and largest is the one '
          'furthest from zero')
    if largest is not None:
        (difference, port, _, _), figure = largest
        print(f'largest difference {library}: {difference:+.4f} ns, {port} {figure}, limit {limit:.4f} ns')
    for line in problems:
        print(f'FAIL {line}')
    if problems or largest is None:
        print(f'liberty ports: FAIL, {len(problems)} faults')
        return 1
    print('liberty ports: PASS')
    return 0


def constant(arguments):
    model_path, log_path, *ports = arguments
    problems = []
    try:
        library = parse_liberty(model_path)
        with open(log_path) as stream:
            log = stream.read()
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    cells = [group for group in library.groups if group.kind == 'cell']
    pins = {}
    for cell in cells:
        for group in cell.groups:
            if group.kind == 'pin':
                pins[group.name] = group
            elif group.kind == 'bus':
                pins.update((child.name, child) for child in group.groups if child.kind == 'pin')
    if not ports:
        problems.append('no ports named')
    for port in ports:
        if port not in pins:
            problems.append(f'{model_path}: no pin {port}')
            continue
        arcs = [timing.attributes.get('timing_type', '?') for timing in pins[port].groups if timing.kind == 'timing']
        if arcs:
            problems.append(f'{model_path}: pin {port} has arcs {" ".join(sorted(set(arcs)))}')
        if not re.search(rf'^{re.escape(port)} 0 case=0$', log, re.M):
            problems.append(f'{log_path}: {port} is not held at 0 by case analysis')
        print(f'{port}: {len(arcs)} timing groups in the model')
    for line in problems:
        print(f'FAIL {line}')
    if problems:
        print(f'liberty constants: FAIL, {len(problems)} faults')
        return 1
    print('liberty constants: PASS')
    return 0


ROW = re.compile(r'^(\S+) +(input|output) +(\d+) (setup|hold|max|min) +(-?\d+\.\d+) +(-?\d+\.\d+) +'
                 r'[-+]\d+\.\d+ to [-+]\d+\.\d+ +([-+]\d+\.\d+)$')
TITLE = re.compile(r'^(\w+): Liberty \S+ against flat timing \S+, corner (\w+),')


def report_rows(path):
    tables = {}
    library = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip('\n')
            title = TITLE.match(line)
            if title:
                library = title.group(1)
                tables[library] = {}
            elif library and ROW.match(line):
                group, direction, bits, figure, model, flat, largest = ROW.match(line).groups()
                tables[library][(group, figure)] = (direction, bits, flat, model, largest)
    if not tables:
        raise ValueError(f'{path}: no table')
    return tables


def table(arguments):
    before_path, after_path = arguments
    try:
        before = report_rows(before_path)
        after = report_rows(after_path)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}', file=sys.stderr)
        return 1
    if set(before) != set(after):
        print('FAIL the reports hold different libraries', file=sys.stderr)
        return 1
    heads = ('group', 'dir', 'bits', 'figure', 'flat', 'Liberty before', 'Liberty after', 'difference before',
             'difference after')
    for library in after:
        rows = []
        for key, (direction, bits, flat, model, largest) in after[library].items():
            if key not in before[library] or before[library][key][2] != flat:
                print(f'FAIL {library} {key[0]} {key[1]}: flat figure differs or is missing', file=sys.stderr)
                return 1
            old = before[library][key]
            rows.append((key[0], direction, bits, key[1], flat, old[3], model, old[4], largest))
        widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
        rule = ' '.join('=' * width for width in widths)
        print(f'.. table:: {library}, in ns, with the difference of the bit furthest from flat timing')
        print()
        print(f'   {rule}')
        print('   ' + ' '.join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
        print(f'   {rule}')
        for row in rows:
            print('   ' + ' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(f'   {rule}')
        print()
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == 'table':
        return table(sys.argv[2:])
    if len(sys.argv) >= 4 and sys.argv[1] == 'compare':
        return compare(sys.argv[2:])
    if len(sys.argv) >= 5 and sys.argv[1] == 'constant':
        return constant(sys.argv[2:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == '__main__':
    sys.exit(main())
