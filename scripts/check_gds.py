"""usage: $PYTHON_EXE check_gds.py GDS DEF [PART_DEF]
Passes where the GDS has the DEF's design as its one top cell, holds every macro that the DEF
places (and, through each copy of the partition, every macro of PART_DEF) as often as placed,
and where none of those macros nor any standard cell is empty.
"""
import re
import sys
from collections import Counter

import klayout.db as db

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s')


def placed_macros(path):
    design = None
    counts = Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('DESIGN '):
                design = line.split()[1]
            elif line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not match.group(2).startswith('sg13g2_'):
                    counts[match.group(2)] += 1
    if design is None or not inside:
        raise ValueError(f'{path}: no DESIGN or COMPONENTS')
    return design, counts


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    problems = []
    try:
        design, expected = placed_macros(sys.argv[2])
        if len(sys.argv) == 4:
            part, inner = placed_macros(sys.argv[3])
            for macro, count in inner.items():
                expected[macro] += count * expected[part]
        layout = db.Layout()
        layout.read(sys.argv[1])
    except (OSError, ValueError, RuntimeError) as error:
        print(f'FAIL {error}')
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append(f'top cells {" ".join(tops)}, not {design}')
    found = Counter()
    top = layout.cell(design) if layout.has_cell(design) else None
    if top is not None:
        # macros are counted down through the partition, not into the memories
        def walk(cell, copies):
            for instance in cell.each_inst():
                child = layout.cell(instance.cell_index)
                number = instance.size() if instance.is_regular_array() else 1
                if child.name in expected:
                    found[child.name] += copies * number
                    walk(child, copies * number)
        walk(top, 1)
    for macro in sorted(set(expected) | set(found)):
        if found[macro] != expected[macro]:
            problems.append(f'{macro}: {found[macro]} in the GDS, {expected[macro]} placed')
        print(f'{macro}: {found[macro]} in the GDS, {expected[macro]} placed')

    cells = 0
    for cell in layout.each_cell():
        if cell.name.startswith('sg13g2_') or cell.name in expected:
            cells += 1
            if cell.bbox().empty():
                problems.append(f'cell {cell.name} is empty')
    print(f'{cells} standard cells and macros defined')
    for line in problems:
        print(f'FAIL {line}')
    if problems:
        print(f'gds: FAIL, {len(problems)} faults')
        return 1
    print(f'gds: PASS, {design} with {sum(found.values())} macros')
    return 0


if __name__ == '__main__':
    sys.exit(main())
