"""usage: ir_straps.py LEVEL IR_FOLDER DEF TECH_LEF [MACRO_LEF...] [--with OTHER_LEVEL OTHER_IR_FOLDER]
LEVEL is part or top. IR_FOLDER holds NET.voltage.csv and NET.current.csv of each supply net, as a sign-off run
leaves them; the DEF is the layout that run read, for the widths of the wires and the cuts of the vias.
"""
import csv
import os
import re
import sys

SHARE = {'part': 2.0, 'top': 1.0}
TOGETHER = 3.0
SUPPLY = 1.2
NETS = {'VDD': 'power', 'VSS': 'ground'}
CELL_LAYER = 'Metal1'
VOLTAGE_COLUMNS = ('Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage')
CURRENT_COLUMNS = ('Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer', 'Node1 X location',
                   'Node1 Y location', 'Current')


class Fault(Exception):
    pass


def limits(path):
    """mA per um of width for routing layers, mA per cut for cut layers, and the layer order."""
    found = {}
    order = []
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == 'LAYER':
                layer = words[1]
                order.append(layer)
            elif words[:1] == ['END'] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:2] == ['DCCURRENTDENSITY', 'AVERAGE']:
                found[layer] = float(words[2])
    if not found:
        raise Fault(f'{path} has no DCCURRENTDENSITY')
    return found, order


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Fault(f'missing {path}')
    with open(path, newline='') as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise Fault(f'{path} lacks the columns {", ".join(missing)}')
        rows = list(reader)
    if not rows:
        raise Fault(f'{path} has no rows')
    return rows


def special_wiring(path, nets):
    """Wire rectangles by (net, layer) and via cuts by (net, lower layer, x, y), in DEF units, and the units."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if not units or not section:
        raise Fault(f'{path} has no UNITS or SPECIALNETS section')
    vias = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.M | re.S).group(1)
                             if re.search(r'^VIAS', text, re.M) else '', re.M | re.S):
        layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', match.group(2))
        rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', match.group(2))
        size = re.search(r'\+ CUTSIZE (\d+) (\d+)', match.group(2))
        spacing = re.search(r'\+ CUTSPACING (\d+) (\d+)', match.group(2))
        enclosure = re.search(r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', match.group(2))
        if not (layers and size and spacing and enclosure):
            raise Fault(f'{path}: via {match.group(1)} is not a generated array')
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
        below = (width + 2 * int(enclosure.group(1)), height + 2 * int(enclosure.group(2)))
        above = (width + 2 * int(enclosure.group(3)), height + 2 * int(enclosure.group(4)))
        vias[match.group(1)] = (layers.group(1), layers.group(2), rows * columns, layers.group(3), below, above)
    wires = {}
    cuts = {}
    for block in re.split(r'^\s*- ', section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for piece in re.split(r'\+ ROUTED|\bNEW\b', block)[1:]:
            words = piece.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ').split()
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1])
            points = re.findall(r'\( (\S+) (\S+) (?:\S+ )?\)', ' '.join(words))
            via = words[-1] if words[-1] in vias else None
            coordinates = []
            for x, y in points:
                x = coordinates[-1][0] if x == '*' else int(x)
                y = coordinates[-1][1] if y == '*' else int(y)
                coordinates.append((x, y))
            if via and coordinates:
                lower, cut, count, upper, below, above = vias[via]
                x, y = coordinates[-1]
                cuts[(net, lower, x, y)] = (cut, count)
                for metal, (width, height) in ((lower, below), (upper, above)):
                    box = (x - width // 2, y - height // 2, x + width // 2, y + height // 2)
                    wires.setdefault((net, metal), []).append(box)
                continue
            half = width // 2
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                wires.setdefault((net, layer), []).append(box)
    return wires, cuts, int(units.group(1))


BUCKET = 10000


def bucketed(boxes, axis):
    """Boxes by the buckets that their extent across the axis covers: 1 for y, 0 for x."""
    found = {}
    for box in boxes:
        for bucket in range(box[axis] // BUCKET, box[axis + 2] // BUCKET + 1):
            found.setdefault(bucket, []).append(box)
    return found


def width_at(buckets, x0, y0, x1, y1):
    """Width across the segment of the narrowest wire or via pad that holds it whole, or None."""
    horizontal = y0 == y1
    best = None
    for box in buckets.get((y0 if horizontal else x0) // BUCKET, []):
        if box[0] <= min(x0, x1) and box[2] >= max(x0, x1) and box[1] <= min(y0, y1) and box[3] >= max(y0, y1):
            across = box[3] - box[1] if horizontal else box[2] - box[0]
            if best is None or across < best:
                best = across
    return best


def macro_sizes(paths):
    """Width and height in um of each macro of the LEFs."""
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            size = re.search(r'^\s*SIZE (\S+) BY (\S+)', match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_outlines(path, sizes, units):
    """Boxes in DEF units of the placed instances of the macros."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        raise Fault(f'{path} has no COMPONENTS section')
    boxes = []
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)',
                             section.group(1), re.M):
        if match.group(2) not in sizes:
            continue
        width, height = (round(size * units) for size in sizes[match.group(2)])
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        boxes.append((x, y, x + width, y + height))
    return boxes


def drops(folder, net):
    rows = read_table(os.path.join(folder, f'{net}.voltage.csv'), VOLTAGE_COLUMNS)
    values = []
    for row in rows:
        try:
            values.append((float(row['Voltage']), row))
        except ValueError:
            raise Fault(f'{folder}/{net}.voltage.csv: unparsed voltage {row["Voltage"]!r}')
    if NETS[net] == 'power':
        volts, row = min(values, key=lambda value: value[0])
        drop = SUPPLY - volts
    else:
        volts, row = max(values, key=lambda value: value[0])
        drop = volts
    return 100.0 * drop / SUPPLY, drop, row


def main():
    arguments = sys.argv[1:]
    other = None
    if '--with' in arguments:
        at = arguments.index('--with')
        other = arguments[at + 1:at + 3]
        arguments = arguments[:at] + arguments[at + 3:]
    if len(arguments) < 4 or (other is not None and len(other) != 2):
        print(__doc__)
        return 2
    level, folder, def_path, lef = arguments[:4]
    faults = []
    misses = []
    try:
        limit, order = limits(lef)
        wires, cuts, units = special_wiring(def_path, NETS)
        macros = macro_outlines(def_path, macro_sizes(arguments[4:]), units)
    except (Fault, OSError) as error:
        print(f'FAIL {error}')
        return 1
    if level not in SHARE:
        print(f'FAIL unknown level {level}')
        return 1

    # static drop per rail
    worst = {}
    for net in NETS:
        try:
            share, drop, row = drops(folder, net)
        except Fault as error:
            faults.append(str(error))
            continue
        worst[net] = share
        verdict = 'PASS' if share <= SHARE[level] else 'FAIL'
        print(f'{verdict} drop/{net}: {share:.3f}% ({1e3 * drop:.2f} mV) at {row["Instance"]}/{row["Terminal"]} '
              f'({row["X location"]}, {row["Y location"]}), share {SHARE[level]}%')
        if verdict == 'FAIL':
            misses.append(f'drop/{net}')
    if other is not None:
        other, other_folder = other
        for net in NETS:
            try:
                share = drops(other_folder, net)[0]
            except Fault as error:
                faults.append(str(error))
                continue
            if net in worst:
                total = worst[net] + share
                verdict = 'PASS' if total <= TOGETHER else 'FAIL'
                print(f'{verdict} drop/{net} with {other}: {worst[net]:.3f}% + {share:.3f}% = {total:.3f}%, at most {TOGETHER}%')
                if verdict == 'FAIL':
                    misses.append(f'drop/{net} together')

    # current of every wire segment and via
    for net in NETS:
        try:
            rows = read_table(os.path.join(folder, f'{net}.current.csv'), CURRENT_COLUMNS)
        except Fault as error:
            faults.append(str(error))
            continue
        index = {}
        for (name, layer), boxes in wires.items():
            if name == net:
                index[(layer, 'h')] = bucketed(boxes, 1)
                index[(layer, 'v')] = bucketed(boxes, 0)
        worst_use = {}
        unmatched = []
        on_macros = 0
        macro_worst = 0.0
        on_cells = 0
        cell_worst = 0.0
        for row in rows:
            try:
                amperes = abs(float(row['Current']))
                x0, y0, x1, y1 = (round(float(row[column]) * units) for column in
                                  ('Node0 X location', 'Node0 Y location', 'Node1 X location', 'Node1 Y location'))
            except ValueError:
                faults.append(f'{net}.current.csv: unparsed row {row}')
                continue
            lower, upper = row['Node0 Layer'], row['Node1 Layer']
            if lower == upper:
                orientation = 'h' if y0 == y1 else 'v'
                width = width_at(index[(lower, orientation)], x0, y0, x1, y1) if (lower, orientation) in index else None
                if width is None and inside(macros, x0, y0, x1, y1):
                    on_macros += 1
                    macro_worst = max(macro_worst, amperes)
                    continue
                # The solver joins each cell's supply pin to the rail by a segment of its own.
                if width is None and lower == CELL_LAYER:
                    on_cells += 1
                    cell_worst = max(cell_worst, amperes)
                    continue
                if width is None:
                    unmatched.append(row)
                    continue
                allowed = limit.get(lower)
                what = (lower, f'{width / units:g} um')
                use = 1e3 * amperes / (width / units) / allowed if allowed else None
            else:
                if order.index(lower) > order.index(upper):
                    lower, upper = upper, lower
                found = cuts.get((net, lower, x0, y0)) or cuts.get((net, lower, x1, y1)) \
                    or nearest_cut(cuts, net, lower, x0, y0, x1, y1, units)
                if found is None and inside(macros, x0, y0, x1, y1):
                    on_macros += 1
                    macro_worst = max(macro_worst, amperes)
                    continue
                if found is None:
                    unmatched.append(row)
                    continue
                cut, count = found
                allowed = limit.get(cut)
                what = (cut, f'{count} cuts')
                use = 1e3 * amperes / count / allowed if allowed else None
            if use is None:
                faults.append(f'no DCCURRENTDENSITY for {what[0]}')
                continue
            if what not in worst_use or use > worst_use[what][0]:
                worst_use[what] = (use, amperes, row)
        for (layer, size), (use, amperes, row) in sorted(worst_use.items()):
            verdict = 'PASS' if use <= 1.0 else 'FAIL'
            print(f'{verdict} current/{net}/{layer} {size}: {1e3 * amperes:.4f} mA, {100 * use:.1f}% of the limit, '
                  f'at ({row["Node0 X location"]}, {row["Node0 Y location"]})')
            if verdict == 'FAIL':
                misses.append(f'current/{net}/{layer}')
        if on_cells:
            print(f'note current/{net}: {on_cells} segments from the {CELL_LAYER} rails to the cells\' pins, at most '
                  f'{1e3 * cell_worst:.4f} mA, are the cells\' own and not judged')
        if on_macros:
            print(f'note current/{net}: {on_macros} segments on the pins of macros, at most {1e3 * macro_worst:.4f} mA, '
                  f'are the macros\' own and not judged')
        if unmatched:
            row = unmatched[0]
            faults.append(f'{net}: {len(unmatched)} of {len(rows)} segments lie on no wire or via of the DEF, '
                          f'first {row["Node0 Layer"]} ({row["Node0 X location"]}, {row["Node0 Y location"]}) to '
                          f'{row["Node1 Layer"]} ({row["Node1 X location"]}, {row["Node1 Y location"]})')

    for fault in faults:
        print(f'FAIL {fault}')
    verdict = 'PASS' if not faults and not misses and worst else 'FAIL'
    print(f'ir and current ({level}): {verdict}, {len(misses)} over their limit, {len(faults)} input faults')
    return 0 if verdict == 'PASS' else 1


def nearest_cut(cuts, net, lower, x0, y0, x1, y1, units):
    """The solver may put the two nodes of a via on their layers' own grids, a few um apart: the via
    between them nearest their midpoint."""
    reach = 5 * units
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    best = None
    for (name, layer, cx, cy), found in cuts.items():
        if name != net or layer != lower:
            continue
        if min(x0, x1) - reach <= cx <= max(x0, x1) + reach and min(y0, y1) - reach <= cy <= max(y0, y1) + reach:
            distance = (cx - x) ** 2 + (cy - y) ** 2
            if best is None or distance < best[0]:
                best = (distance, found)
    return best[1] if best else None


def inside(boxes, x0, y0, x1, y1):
    return any(box[0] <= min(x0, x1) and max(x0, x1) <= box[2] and box[1] <= min(y0, y1) and max(y0, y1) <= box[3]
               for box in boxes)


if __name__ == '__main__':
    sys.exit(main())
