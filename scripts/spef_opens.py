"""usage: spef_opens.py SPEF
Lists the nets whose resistors leave a pin of the net apart from the others, one name a line.
"""
import sys


def names(path):
    mapping = {}
    with open(path) as stream:
        in_map = False
        for line in stream:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*D_NET') or line.startswith('*PORTS') or line.startswith('*POWER_NETS') \
                        or line.startswith('*GROUND_NETS'):
                    break
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith('*'):
                    mapping[fields[0]] = fields[1].strip()
    return mapping


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    mapping = names(path)
    opens = []
    net = None
    pins = []
    links = {}
    section = None

    def find(node):
        while links.setdefault(node, node) != node:
            links[node] = links[links[node]]
            node = links[node]
        return node

    def close():
        if net is None or len(pins) < 2:
            return
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            opens.append(mapping.get(net, net))

    with open(path) as stream:
        for line in stream:
            if line.startswith('*D_NET'):
                close()
                net = line.split()[1]
                pins = []
                links = {}
                section = None
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                close()
                net = None
                section = None
            elif section == 'conn' and (line.startswith('*P') or line.startswith('*I')):
                pins.append(line.split()[1])
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    links[find(fields[1])] = find(fields[2])
    close()
    for name in opens:
        print(name)
    print(f'spef_opens: {len(opens)} nets with pins apart in {path}', file=sys.stderr)


if __name__ == '__main__':
    main()
