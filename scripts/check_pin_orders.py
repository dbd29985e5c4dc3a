"""usage: check_pin_orders.py NOTES NORTH SOUTH
Compares the pin-order files of pin_orders.py with the orders that the integration notes
(section Pin orders) give: on the north edge the remote table, the remote at the west end and the
order within a remote's group, and on the south edge the listed group.
"""
import ast
import re
import sys


def sections(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    found = {}
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ''
        if line.strip() and re.fullmatch(r'([=\-~^])\1+', following) and len(following) >= len(line.rstrip()):
            title = line.strip()
            found[title] = []
        elif title is not None and not re.fullmatch(r'([=\-~^])\1+', line):
            found[title].append(line)
    return found


def value(expression, variables):
    text = re.sub(r'(\d)\s*([a-z])', r'\1*\2', expression.strip())

    def evaluate(node):
        if isinstance(node, ast.Expression):
            return evaluate(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in variables:
            return variables[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult)):
            left, right = evaluate(node.left), evaluate(node.right)
            return left + right if isinstance(node.op, ast.Add) else left - right if isinstance(node.op, ast.Sub) else left * right
        raise ValueError(f'cannot read the index {expression!r}')

    return evaluate(ast.parse(text, mode='eval'))


def expand(text, variables):
    """pins of a list such as 'rem_data[40r] to rem_data[40r+39], then rem_valid[r] and rem_ready[r]'"""
    pins = []
    for term in re.split(r',\s*(?:then\s+)?|\s+and\s+|\s+then\s+', text.strip()):
        term = term.strip()
        if not term:
            continue
        span = re.fullmatch(r'(\w+)\[([^\]]+)\]\s+to\s+(\w+)\[([^\]]+)\]', term)
        single = re.fullmatch(r'(\w+)(?:\[([^\]]+)\])?', term)
        if span:
            if span.group(1) != span.group(3):
                raise ValueError(f'a range over two names: {term!r}')
            first, last = value(span.group(2), variables), value(span.group(4), variables)
            step = 1 if last >= first else -1
            pins += [f'{span.group(1)}[{index}]' for index in range(first, last + step, step)]
        elif single:
            index = single.group(2)
            pins.append(single.group(1) if index is None else f'{single.group(1)}[{value(index, variables)}]')
        else:
            raise ValueError(f'cannot read the term {term!r}')
    return pins


def table_rows(lines):
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r'=+( +=+)+', line.strip())]
    if len(borders) < 3:
        raise ValueError('no table')
    spans = [(match.start(), match.end()) for match in re.finditer(r'=+', lines[borders[0]])]

    def cells(line):
        return [line[start:end if index + 1 < len(spans) else None].strip() for index, (start, end) in enumerate(spans)]

    header = cells(lines[borders[0] + 1])
    rows = [cells(line) for line in lines[borders[1] + 1:borders[2]] if line.strip()]
    return header, rows


def expected_north(notes):
    text = notes.get('North edge')
    if text is None:
        raise ValueError('the notes have no section North edge')
    header, rows = table_rows(text)
    columns = [index for index, name in enumerate(header) if name == 'remote']
    remotes = {}
    for row in rows:
        for column in columns:
            if row[column]:
                remotes[int(row[column])] = (row[column + 1], int(row[column + 2]))
    if not remotes:
        raise ValueError('the remote table of section North edge has no rows')
    prose = ' '.join(line.strip() for line in text)
    west = re.search(r'remote (\d+) at the west end', prose)
    group = re.search(r'order from west to east is (.+?)\.(?:\s|$)', prose)
    if not west or not group:
        raise ValueError('section North edge names no remote at the west end or no order within a group')
    order = sorted(remotes)
    if int(west.group(1)) == order[-1]:
        order.reverse()
    elif int(west.group(1)) != order[0]:
        raise ValueError(f'remote {west.group(1)} at the west end is neither end of the table')
    pins = []
    for remote in order:
        partition, local = remotes[remote]
        strip = expand(group.group(1), {'r': remote})
        inside = expand(group.group(1), {'r': local})
        pins += [(pin, f'{partition}/{reached}') for pin, reached in zip(strip, inside)]
    return pins


def expected_south(notes):
    text = notes.get('South edge')
    if text is None:
        raise ValueError('the notes have no section South edge')
    prose = '\n'.join(text)
    at = prose.find('From west to east the order is:')
    if at < 0:
        raise ValueError('section South edge gives no order from west to east')
    items = re.findall(r'^#\.\s+(.+(?:\n(?!#\.)\s+\S.*)*)', prose[at:], re.M)
    if not items:
        raise ValueError('section South edge lists no pins')
    pins = []
    for item in items:
        pins += expand(' '.join(item.split()), {})
    return pins


def read_pins(path, columns):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split()[:2] != ['order', 'pin']:
        raise ValueError(f'{path}: no header line')
    pins = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != columns or not words[0].isdigit() or int(words[0]) != len(pins) + 1:
            raise ValueError(f'{path}:{number}: unparsed line: {line}')
        pins.append(words)
    return pins


def compare(side, found, expected, problems):
    names = [row[0] for row in expected]
    present = [row[1] for row in found]
    for pin in sorted(set(names) - set(present)):
        problems.append(f'{side}: {pin} is missing')
    for pin in sorted(set(present) - set(names)):
        problems.append(f'{side}: {pin} is not in the notes')
    for row, want in zip(found, expected):
        if row[1] != want[0]:
            problems.append(f'{side} {row[0]}: {row[1]}, the notes give {want[0]}')
        elif len(want) > 1 and row[5] != want[1]:
            problems.append(f'{side} {row[0]}: {row[1]} stands above {row[5]}, the notes give {want[1]}')


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    notes_path, north_path, south_path = sys.argv[1:]
    problems = []
    try:
        notes = sections(notes_path)
        north = expected_north(notes)
        south = [(pin,) for pin in expected_south(notes)]
        found_north = read_pins(north_path, 6)
        found_south = read_pins(south_path, 5)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        print('pin orders: FAIL')
        return 1
    compare('north', found_north, north, problems)
    compare('south', found_south, south, problems)
    for line in problems[:40]:
        print(f'FAIL {line}')
    if len(problems) > 40:
        print(f'FAIL and {len(problems) - 40} more')
    if problems:
        print(f'pin orders: FAIL, {len(problems)} differences from the notes')
        return 1
    print(f'pin orders: PASS, {len(found_north)} north and {len(found_south)} south pins in the order of the notes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
