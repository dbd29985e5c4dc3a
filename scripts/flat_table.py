"""usage: flat_table.py FOLDER MODE:CORNER... > TABLE
FOLDER holds flat_MODE_CORNER.txt and part_MODE_CORNER.txt for each pair.
"""
import re
import sys

PORT = re.compile(r'^PORT (\S+) (\S+) (input|output|inout) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$')
HEAD = re.compile(r'^FLAT ROLE (flat|part) MODE (\w+) CORNER (\w+) PORTS (\d+)$')
WORST = re.compile(r'^FLAT WORST setup (-?\d+\.\d+|none) hold (-?\d+\.\d+|none)$')
PARASITICS = re.compile(r'^FLAT PARASITICS (part|top) (\S+) C_UNIT (\S+ \S+) DATABASE (\S+)$')


def read_session(path, problems, notes=None, sources=None):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f'missing {path}: {error.strerror}')
        return None
    ports = {}
    head = None
    done = False
    parasitics = {}
    for number, line in enumerate(lines, 1):
        if line.startswith('PORT '):
            match = PORT.match(line)
            if not match:
                problems.append(f'{path}:{number}: unparsed line: {line}')
                continue
            instance, port, direction, setup, hold = match.groups()
            ports[(instance, port)] = (direction, setup, hold)
        elif line.startswith('FLAT ERROR '):
            problems.append(f'{path}: {line[len("FLAT ERROR "):]}')
        elif line.startswith('FLAT '):
            if line == 'FLAT DONE':
                done = True
            elif HEAD.match(line):
                head = HEAD.match(line)
            elif WORST.match(line):
                pass
            elif PARASITICS.match(line):
                role, spef, unit, database = PARASITICS.match(line).groups()
                parasitics[role] = (spef, unit, database)
            else:
                problems.append(f'{path}:{number}: unparsed line: {line}')
        elif re.match(r'^Found (\d+) unannotated drivers\.$', line) and notes is not None:
            count = int(line.split()[1])
            if count:
                notes.append(f'{path}: {count} drivers without parasitics')
        elif re.search(r'\b(ERROR|Error)\b', line):
            problems.append(f'{path}:{number}: {line}')
    if head is None or not done:
        problems.append(f'{path}: the session did not finish')
        return None
    expected = {'part', 'top'} if head.group(1) == 'flat' else {'part'}
    if set(parasitics) != expected:
        problems.append(f'{path}: no parasitics line for {", ".join(sorted(expected - set(parasitics)))}')
        return None
    if sources is not None:
        sources.update(parasitics)
    return ports


def number(text):
    return None if text == 'none' else float(text)


def main():
    folder = sys.argv[1]
    pairs = [pair.split(':') for pair in sys.argv[2:]]
    problems = []
    misses = []
    unused = 0
    optimistic = 0
    rows = []
    notes = []
    used = []
    for mode, corner in pairs:
        sources = {}
        flat = read_session(f'{folder}/flat_{mode}_{corner}.txt', problems, notes, sources)
        part = read_session(f'{folder}/part_{mode}_{corner}.txt', problems, notes, sources)
        if flat is None or part is None:
            continue
        used.append(f'parasitics {mode} {corner}: ' + ', '.join(
            f'{role} {spef} (C_UNIT {unit}' + (f', extracted from {database})' if database != '-' else ')')
            for role, (spef, unit, database) in sorted(sources.items())))
        instances = sorted({instance for instance, _ in flat})
        if len(instances) != 4:
            problems.append(f'{mode} {corner}: {len(instances)} partition instances in the flat session')
        budget_ports = {port for _, port in part}
        for instance in instances:
            flat_ports = {port for name, port in flat if name == instance}
            for port in sorted(budget_ports ^ flat_ports):
                problems.append(f'{mode} {corner} {instance}: port {port} has no figure on both sides')
            for port in sorted(budget_ports & flat_ports):
                direction, flat_setup, flat_hold = flat[(instance, port)]
                _, budget_setup, budget_hold = part[('-', port)]
                for check, flat_slack, budget_slack in (('setup', flat_setup, budget_setup),
                                                       ('hold', flat_hold, budget_hold)):
                    rows.append((mode, corner, instance, port, direction, check, flat_slack, budget_slack))
                    flat_value = number(flat_slack)
                    budget_value = number(budget_slack)
                    if flat_value is None and budget_value is None:
                        continue
                    if flat_value is None:
                        unused += 1
                        continue
                    if budget_value is None:
                        misses.append(f'{mode} {corner} {instance}/{port} {check}: flat {flat_slack} ns on a path that the budgets leave out')
                    elif flat_value < budget_value:
                        optimistic += 1
                    if flat_value < 0:
                        misses.append(f'{mode} {corner} {instance}/{port} {check}: flat slack {flat_slack} ns, budgeted {budget_slack} ns')

    print(f"{'mode':6} {'corner':6} {'instance':8} {'port':24} {'dir':6} {'check':5} {'flat':>9} {'budgeted':>9} {'flat-budgeted':>13}")
    for mode, corner, instance, port, direction, check, flat_slack, budget_slack in rows:
        flat_value, budget_value = number(flat_slack), number(budget_slack)
        gap = f'{flat_value - budget_value:.4f}' if flat_value is not None and budget_value is not None else '-'
        print(f'{mode:6} {corner:6} {instance:8} {port:24} {direction:6} {check:5} {flat_slack:>9} {budget_slack:>9} {gap:>13}')
    print()
    print(f'{len(rows)} figures; {optimistic} where the flat slack is below the budgeted one; '
          f'{unused} where only the budget has a path (port unused or constant at the top)')
    for line in used:
        print(line)
    for line in notes:
        print(f'note {line}')
    for line in problems + misses:
        print(f'FAIL {line}')
    if problems or misses or not rows:
        print(f'flat timing: FAIL, {len(problems)} input faults, {len(misses)} slack misses')
        return 1
    print('flat timing: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
