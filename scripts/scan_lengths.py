"""usage: scan_lengths.py PARTITION_LOG PARTITION_NETLIST [TOP_LOG TOP_NETLIST]
The partition's segment stands four times in every chain of the top. Each netlist must hold as
many scan flops as its log stitched, and the eight lockup latches.
"""
import re
import sys

CHAINS = 8


def stitched(path, pattern):
    lengths = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(pattern, line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        sys.exit(f'scan_lengths: {path}: {error.strerror}')
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f'scan_lengths: {path} stitched chains {sorted(lengths)}, not 0 to {CHAINS - 1}')
    return [lengths[chain] for chain in range(CHAINS)]


def counted(path, lengths):
    flops = 0
    latches = set()
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r'^\s*(sg13g2_\w+)\s+(\S+)', line)
                if not match:
                    continue
                if match.group(1).startswith('sg13g2_sdf'):
                    flops += 1
                elif match.group(1) == 'sg13g2_dllrq_1':
                    found = re.match(r'^scan_lockup_(\d+)$', match.group(2))
                    if found:
                        latches.add(int(found.group(1)))
    except OSError as error:
        sys.exit(f'scan_lengths: {path}: {error.strerror}')
    if flops != sum(lengths):
        sys.exit(f'scan_lengths: {path} holds {flops} scan flops, its log stitched {sum(lengths)}')
    if latches != set(range(CHAINS)):
        sys.exit(f'scan_lengths: {path} has lockup latches of chains {sorted(latches)}')


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    part = stitched(sys.argv[1], r'^scan: chain (\d+) holds (\d+) flops')
    counted(sys.argv[2], part)
    lengths = part
    if len(sys.argv) == 5:
        top = stitched(sys.argv[3], r'^scan: chain (\d+) has (\d+) flops of the top')
        counted(sys.argv[4], top)
        lengths = [4 * segment + own for segment, own in zip(part, top)]
    print(' '.join(f'+length{chain}={length}' for chain, length in enumerate(lengths)))


if __name__ == '__main__':
    main()
