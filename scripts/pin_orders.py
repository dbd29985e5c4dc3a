"""usage: pin_orders.py TOP_DEF PART_DEF FOLDER
Writes FOLDER/north.txt and FOLDER/south.txt: the strip's signal pins on each edge from west to
east, each with its layer and centre, and on the north edge the partition pin at the same x
below it.
"""
import re
import sys

PIN_START = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s')
LAYER = re.compile(r'\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')
PLACE = re.compile(r'\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + ' ')), None)
    end = next((index for index, line in enumerate(lines) if line.startswith('END ' + name)), None)
    if start is None or end is None:
        raise ValueError(f'no {name} section')
    return lines[start + 1:end]


def read_def(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    design = units = die = None
    for line in lines:
        words = line.split()
        if line.startswith('DESIGN '):
            design = words[1]
        elif line.startswith('UNITS DISTANCE MICRONS'):
            units = int(words[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(value) for value in re.findall(r'-?\d+', line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith('COMPONENTS'):
            break
    if design is None or units is None or die is None:
        raise ValueError(f'{path}: no DESIGN, UNITS or DIEAREA')

    # Statements run over several lines, each ending in a semicolon.
    pins = {}
    text = ' '.join(section(lines, 'PINS'))
    for statement in text.split(';'):
        match = PIN_START.match(statement)
        if not match:
            continue
        if re.search(r'\+\s*USE\s+(POWER|GROUND)', statement):
            continue
        shapes = LAYER.findall(statement)
        places = PLACE.findall(statement)
        if len(shapes) != 1 or len(places) != 1:
            raise ValueError(f'{path}: pin {match.group(1)} has {len(shapes)} shapes and {len(places)} places, not one')
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        x, y, orientation = places[0]
        if orientation != 'N':
            raise ValueError(f'{path}: pin {match.group(1)} is placed {orientation}, only N is read')
        x, y = int(x), int(y)
        box = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
        pins[match.group(1)] = (layer, box)

    components = []
    for line in ' '.join(section(lines, 'COMPONENTS')).split(';'):
        match = COMPONENT.match(line)
        if match:
            components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return design, units, die, pins, components


def edge(box, die):
    left, bottom, right, top = die
    sides = []
    if box[3] >= top:
        sides.append('north')
    if box[1] <= bottom:
        sides.append('south')
    if box[0] <= left:
        sides.append('west')
    if box[2] >= right:
        sides.append('east')
    return sides


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    top_path, part_path, folder = sys.argv[1:]
    try:
        design, units, die, pins, components = read_def(top_path)
        part_design, part_units, part_die, part_pins, _ = read_def(part_path)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    if part_units != units:
        print(f'FAIL the DEFs have {units} and {part_units} units a micron')
        return 1

    # partition pins on the north edge of each placed copy, by their absolute x
    below = {}
    instances = [component for component in components if component[1] == part_design]
    for name, _, x, y, orientation in instances:
        if orientation != 'N':
            print(f'FAIL {name} is placed {orientation}, only N is read')
            return 1
        for pin, (_, box) in part_pins.items():
            if 'north' in edge(box, part_die):
                below[round(x + centre(box)[0])] = f'{name}/{pin}'

    sides = {'north': [], 'south': []}
    for pin, (layer, box) in pins.items():
        where = edge(box, die)
        if len(where) != 1:
            print(f'FAIL pin {pin} touches {len(where)} edges of the die')
            return 1
        if where[0] in sides:
            x, y = centre(box)
            sides[where[0]].append((x, y, pin, layer))

    for side, rows in sides.items():
        rows.sort()
        with open(f'{folder}/{side}.txt', 'w') as stream:
            header = 'order pin layer x_um y_um'
            print(header + (' partition_pin' if side == 'north' else ''), file=stream)
            for order, (x, y, pin, layer) in enumerate(rows, 1):
                line = f'{order} {pin} {layer} {x / units:.3f} {y / units:.3f}'
                if side == 'north':
                    line += ' ' + below.get(round(x), '-')
                print(line, file=stream)
        print(f'{side}: {len(rows)} pins of {design} in {folder}/{side}.txt')
    print(f'{len(instances)} instances of {part_design}, {len(below)} partition pins on their north edges')
    return 0


if __name__ == '__main__':
    sys.exit(main())
