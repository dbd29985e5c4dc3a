"""usage: scan_enable_table.py FILE... > TABLE
Each FILE is the output of one scan_enable.tcl session. Every scan flop's scan enable and every
clock gate's test enable must be timed from scan_en, with non-negative setup and hold.
"""
import re
import sys

HEAD = re.compile(r'^SCAN ROLE (part|top|flat) CORNER (slow|fast) FLOPS (\d+) GATES (\d+) OTHER (\d+) PARTITIONS (\d+)$')
WORST = re.compile(r'^SCAN WORST (flops|gates|other|all) (setup|hold) (-?\d+\.\d+|none) (\S+)$')


def read_session(path, problems):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f'missing {path}: {error.strerror}')
        return None
    head = None
    worst = {}
    done = False
    for number, line in enumerate(lines, 1):
        if line.startswith('SCAN '):
            if line == 'SCAN DONE':
                done = True
            elif HEAD.match(line):
                head = HEAD.match(line).groups()
            elif WORST.match(line):
                group, check, slack, endpoint = WORST.match(line).groups()
                worst[(group, check)] = (slack, endpoint)
            else:
                problems.append(f'{path}:{number}: unparsed line: {line}')
        elif re.search(r'\b(ERROR|Error)\b', line):
            problems.append(f'{path}:{number}: {line}')
    if head is None or not done:
        problems.append(f'{path}: the session did not finish')
        return None
    return head, worst


def main():
    problems = []
    rows = []
    for path in sys.argv[1:]:
        session = read_session(path, problems)
        if session is None:
            continue
        (role, corner, flops, gates, other, parts), worst = session
        if int(flops) == 0:
            problems.append(f'{path}: scan_en reaches no scan enable')
        if role != 'part' and int(parts) != 4:
            problems.append(f'{path}: {parts} partition instances, not 4')
        for group in ('flops', 'gates', 'other', 'all'):
            for check in ('setup', 'hold'):
                if (group, check) not in worst:
                    problems.append(f'{path}: no {group} {check} line')
                    continue
                slack, endpoint = worst[(group, check)]
                loads = {'flops': flops, 'gates': gates, 'other': other}.get(group)
                if slack == 'none':
                    if group == 'all' or int(loads) > 0:
                        target = '' if group == 'all' else f' to the {group}'
                        problems.append(f'{path}: no timed {check} path from scan_en{target}')
                    continue
                if float(slack) < 0:
                    problems.append(f'{role} {corner} {group} {check} {slack} ns at {endpoint}')
                rows.append((role, corner, group, check, slack, endpoint, loads or '-'))
    print(f'{"level":6} {"corner":6} {"loads":6} {"check":6} {"count":>6} {"slack":>9}  endpoint')
    for role, corner, group, check, slack, endpoint, loads in rows:
        print(f'{role:6} {corner:6} {group:6} {check:6} {loads:>6} {slack:>9}  {endpoint}')
    for problem in problems:
        print(f'FAIL {problem}')
    print(f'scan enable timing: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
