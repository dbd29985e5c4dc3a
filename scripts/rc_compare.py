"""usage: rc_compare.py layers DEF LABEL=SPEF LABEL=SPEF... > TABLE
       rc_compare.py slacks COUNT LABEL=LIST LABEL=LIST... > TABLE
The first SPEF or slack list is the reference of every ratio and difference.
"""
import re
import sys

import numpy

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
CAP_UNITS = {'PF': 1.0, 'FF': 1e-3}
RES_UNITS = {'OHM': 1.0, 'KOHM': 1e3}


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def read_def(path):
    """Wire length per layer in um, and via count, of each routed net."""
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not match:
        fail(f'{path}: no UNITS DISTANCE line')
    scale = float(match.group(1))
    match = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not match:
        fail(f'{path}: no NETS section')
    for statement in match.group(1).split(';'):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != '-':
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
                layer = tokens[index + 1] if index + 1 < len(tokens) else None
                last = None
                index += 2
                continue
            if token == '+':
                layer = None
                index += 1
                continue
            if layer is None:
                index += 1
                continue
            if token == '(':
                end = tokens.index(')', index)
                coordinates = tokens[index + 1:end]
                x = last[0] if coordinates[0] == '*' else float(coordinates[0])
                y = last[1] if coordinates[1] == '*' else float(coordinates[1])
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
                index = end + 1
                continue
            if token == 'RECT':
                index = tokens.index(')', index) + 1
                continue
            if token in ('TAPER', 'VIRTUAL', 'MASK'):
                index += 2 if token == 'MASK' else 1
                continue
            if token in ('TAPERRULE', 'STYLE'):
                index += 2
                continue
            vias += 1
            index += 1
        nets[plain(tokens[1])] = (lengths, vias)
    return nets


def read_spef(path):
    """Total, ground and coupling capacitance in pF and resistance in ohm of each net."""
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * CAP_UNITS[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                res_unit = float(value) * RES_UNITS[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                fields = line.split()
                current = plain(names.get(fields[1], fields[1]))
                nets[current] = [float(fields[2]) * cap_unit, 0.0, 0.0, 0.0]
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif re.match(r'^\*[A-Z_]', line):
                section = None
            elif section == 'map' and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
                names[fields[0]] = fields[1].strip()
            elif section == 'cap' and line.strip():
                fields = line.split()
                if len(fields) == 3:
                    nets[current][1] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    nets[current][2] += float(fields[3]) * cap_unit
                else:
                    fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
            elif section == 'res' and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
                nets[current][3] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        fail(f'{path}: no C_UNIT or R_UNIT line')
    return nets


def labelled(arguments):
    pairs = []
    for argument in arguments:
        if '=' not in argument:
            fail(f'argument {argument} is not LABEL=FILE')
        pairs.append(argument.split('=', 1))
    if len(pairs) < 2:
        fail('two files or more are needed')
    return pairs


def ratio(value, reference):
    return f'{value / reference:.3f}' if reference else '-'


def layers(arguments):
    wires = read_def(arguments[0])
    files = labelled(arguments[1:])
    spefs = [(label, read_spef(path)) for label, path in files]
    names = set(wires)
    for label, nets in spefs:
        names &= set(nets)
    for label, nets in spefs:
        left = sorted(set(nets) - names)
        if left:
            print(f'note {label}: {len(left)} nets outside the comparison ({", ".join(left[:4])})')
    groups = {}
    for name in names:
        lengths, vias = wires[name]
        total = sum(lengths.values())
        dominant = max(LAYERS, key=lambda layer: lengths[layer]) if total > 0 else 'none'
        groups.setdefault(dominant, []).append(name)

    reference_label = spefs[0][0]
    head = f"{'layer':10} {'nets':>6} {'wire um':>10} {'vias':>7} {reference_label + ' pF':>12}"
    for label, _ in spefs[1:]:
        head += f" {label + ' pF':>12} {'total':>6} {'ground':>6} {'coupl':>6} {'res':>6}"
    print('capacitance and resistance by the net\'s dominant layer (ratios over ' + reference_label + ')')
    print(head)
    order = [layer for layer in LAYERS + ['none'] if layer in groups] + ['all']
    for layer in order:
        members = sorted(names) if layer == 'all' else groups[layer]
        length = sum(sum(wires[name][0].values()) for name in members)
        vias = sum(wires[name][1] for name in members)
        sums = [[sum(nets[name][column] for name in members) for column in range(4)] for _, nets in spefs]
        line = f'{layer:10} {len(members):6d} {length:10.0f} {vias:7d} {sums[0][0]:12.3f}'
        for other in sums[1:]:
            line += f' {other[0]:12.3f} {ratio(other[0], sums[0][0]):>6} {ratio(other[1], sums[0][1]):>6}' \
                    f' {ratio(other[2], sums[0][2]):>6} {ratio(other[3], sums[0][3]):>6}'
        print(line)

    print()
    print('wire capacitance per length, least squares of each net\'s capacitance over its lengths by layer (fF/um)')
    head = f"{'layer':10} {'wire um':>10}"
    for label, _ in spefs:
        head += f" {label:>12}"
    for label, _ in spefs[1:]:
        head += f" {'ratio ' + label:>14}"
    print(head)
    fits = [fit(wires, sorted(names), nets) for _, nets in spefs]
    for index, layer in enumerate(LAYERS):
        length = sum(wires[name][0][layer] for name in names)
        if fits[0][index] == 0:
            continue
        line = f'{layer:10} {length:10.0f}'
        for coefficients in fits:
            line += f' {coefficients[index] * 1e3:12.5f}'
        for coefficients in fits[1:]:
            line += f' {ratio(coefficients[index], fits[0][index]):>14}'
        print(line)
    print('rc_compare: DONE')


def fit(wires, names, nets):
    rows = numpy.array([[wires[name][0][layer] for layer in LAYERS] for name in names])
    totals = numpy.array([nets[name][0] for name in names])
    # layers with under 1% of the wire make the fit unstable and are left out
    used = rows.sum(axis=0) >= 0.01 * rows.sum()
    coefficients = numpy.zeros(rows.shape[1])
    solution, *_ = numpy.linalg.lstsq(rows[:, used], totals, rcond=None)
    coefficients[used] = solution
    return coefficients


def read_slacks(path):
    slacks = {}
    done = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('SLACK '):
                fields = line.split()
                if len(fields) != 4:
                    fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
                endpoint, startpoint, slack = fields[1], fields[2], float(fields[3])
                if endpoint not in slacks or slack < slacks[endpoint][1]:
                    slacks[endpoint] = (startpoint, slack)
            elif line.startswith('SLACK_DONE'):
                done = True
    if not done:
        fail(f'{path}: the session did not finish')
    return slacks


def slacks(arguments):
    count = int(arguments[0])
    files = labelled(arguments[1:])
    lists = [(label, read_slacks(path)) for label, path in files]
    for label, listed in lists:
        worst = sorted(listed.items(), key=lambda item: item[1][1])[:count]
        print(f'{count} worst endpoints by {label} (ns)')
        line = f"{'rank':>4} {'endpoint':48}"
        for other, _ in lists:
            line += f' {other:>10}'
        print(line + f" {lists[-1][0] + '-' + lists[0][0]:>20}")
        for rank, (endpoint, (startpoint, slack)) in enumerate(worst, 1):
            line = f'{rank:4d} {endpoint:48}'
            values = []
            for _, other in lists:
                value = other.get(endpoint, (None, None))[1]
                values.append(value)
                line += f' {value:10.3f}' if value is not None else f" {'-':>10}"
            difference = values[-1] - values[0] if values[0] is not None and values[-1] is not None else None
            line += f' {difference:20.3f}' if difference is not None else f" {'-':>20}"
            print(line)
        print()
    worst = [min(slack for _, slack in listed.values()) for _, listed in lists]
    print('worst slack ' + ', '.join(f'{label} {value:.3f}' for (label, _), value in zip(lists, worst)) + ' ns')
    reference_label, reference = lists[0]
    ends = set()
    for _, listed in lists:
        ends |= {endpoint for endpoint, _ in sorted(listed.items(), key=lambda item: item[1][1])[:count]}
    for label, listed in lists[1:]:
        common = [endpoint for endpoint in ends if endpoint in reference and endpoint in listed]
        if not common:
            print(f'{label}: no endpoint in common with {reference_label}')
            continue
        differences = [listed[endpoint][1] - reference[endpoint][1] for endpoint in common]
        print(f'{label} less {reference_label} over {len(common)} endpoints of the worst {count} lists: '
              f'from {min(differences):.3f} to {max(differences):.3f}, mean {sum(differences) / len(differences):.3f} ns')
    print('rc_compare: DONE')


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ('layers', 'slacks'):
        print(__doc__)
        return 2
    if sys.argv[1] == 'layers':
        layers(sys.argv[2:])
    else:
        slacks(sys.argv[2:])
    return 0


if __name__ == '__main__':
    sys.exit(main())
