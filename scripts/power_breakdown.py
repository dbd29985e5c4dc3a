#!/usr/bin/env python3
"""Power of one level by group and by unit, from sign-off's power/instances.tsv and the level's DEF.

usage: power_breakdown.py LEVEL INSTANCES.tsv FINAL.def CELLS.lef [MACRO.lef ...]

LEVEL is mrc_part or mrc_top. Registers and macros keep their RTL names, so they are given to a unit by
name. A cell that synthesis or the layout flow named is given to the unit of the registers, macros and
ports that it drives, found by following its outputs forward through other such cells. Clock buffers
and clock gates are given to the clock network.
"""

import collections
import csv
import re
import sys

# unit of each RTL name, first match wins
UNITS = {
    "mrc_part": [
        (r"lane\[\d+\]\.u_lane\.bank\[\d+\]\.(ring|buffer|u_ring_gate|u_buffer_gate)", "channel estimation"),
        (r"lane\[\d+\]\.u_lane\.(delay_|estimate_|reference_|round_|missing|rb_written|shift_written|"
         r"mask_written|write_pending|skipped|u_estimate_gate)", "channel estimation"),
        (r"lane\[\d+\]\.", "combining lane"),
        (r"u_wstore\.", "weight store"),
        (r"u_align\.", "alignment buffers"),
        (r"u_cfg\.|pcfg_", "configuration"),
        (r"rem_|align_|refo_", "alignment buffers"),
        (r"refi_", "channel estimation"),
        (r"psum_", "combining lane"),
        (r"pwr_", "weight store"),
        (r"scan_", "scan"),
    ],
    "mrc_top": [
        (r"u_part\d", "partitions"),
        (r"psum_|pwr_", "partial sums"),
        (r"u_ref_bcast\.|refi_|refo_", "reference broadcast"),
        (r"u_combine\.(sum_|line_|arrive_|power_|accumulated|switch_power)", "partial sums"),
        (r"u_combine\.", "normalization"),
        (r"u_cfg\.|cfg_|pcfg_", "configuration"),
        (r"u_align_ctrl\.|align_", "credit control"),
        (r"u_out_merge\.|out_", "output merge"),
        (r"u_reset_sync\.|rst_n", "reset"),
        (r"rem_", "remote streams"),
        (r"scan_|test_mode", "scan"),
    ],
}

CLOCK = re.compile(r"^(clkbuf_|clkload|delaybuf_|clone|cts_)")


def unit_of(level, name):
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    return None


def outputs_of(lefs):
    outputs = collections.defaultdict(set)
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_def(path):
    cells = {}
    nets = []
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS"):
            section = "components"
            continue
        if text.startswith("NETS") or text.startswith("SPECIALNETS"):
            section = "nets" if text.startswith("NETS") else "special"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section not in ("components", "nets"):
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        if section == "components" and words[0] == "-":
            cells[words[1].replace("\\", "")] = words[2]
        elif section == "nets" and words[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            nets.append((words[1].replace("\\", ""), [(i.replace("\\", ""), p) for i, p in pins]))
    return cells, nets


def main():
    level, table, def_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    rows = list(csv.DictReader(open(table), delimiter="\t"))
    cells, nets = read_def(def_path)
    outputs = outputs_of(lefs)

    # forward graph: driver instance to the instances and ports that its net reaches
    sinks = collections.defaultdict(set)
    for net, pins in nets:
        drivers = [i for i, p in pins if i != "PIN" and p in outputs.get(cells.get(i, ""), ())]
        # a partition's input pin counts as a port of the top, so that its driver goes by the pin's name
        loads = [i if i != "PIN" and cells.get(i) != "mrc_part" else "port:" + p for i, p in pins
                 if i == "PIN" or p not in outputs.get(cells.get(i, ""), ())]
        if not drivers and any(i == "PIN" for i, _ in pins):
            continue
        for driver in drivers:
            sinks[driver].update(loads)

    def named_unit(name):
        if name.startswith("port:"):
            return unit_of(level, name[5:])
        return unit_of(level, name)

    memo = {}

    def trace(start):
        if start in memo:
            return memo[start]
        votes = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier and len(seen) < 4000:
            following = []
            for inst in frontier:
                for sink in sinks.get(inst, ()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    unit = named_unit(sink)
                    if unit:
                        votes[unit] += 1
                    elif not sink.startswith("port:"):
                        following.append(sink)
            if votes:
                break
            frontier = following
        memo[start] = votes.most_common(1)[0][0] if votes else "unattributed"
        return memo[start]

    groups = collections.Counter()
    units = collections.Counter()
    unit_groups = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w"))
        dynamic = internal + switching
        if cell.startswith("RM_") or cell == "mrc_part":
            group = "macros"
        elif CLOCK.match(name) or "gcp" in cell:
            group = "clock network"
        elif re.match(r"sg13g2_(s?df|dllr|dlhq|dlhr)", cell):
            group = "registers"
        else:
            group = "combinational"
        groups[group] += dynamic
        groups["leakage"] += leakage
        if group == "clock network":
            unit = "clock network"
        else:
            unit = named_unit(name) or trace(name)
        units[unit] += dynamic + leakage
        unit_groups[unit][group] += dynamic
        unit_groups[unit]["leakage"] += leakage
        counts[unit] += 1

    total = sum(groups.values())
    print(f"level {level}: {total:.3f} mW over {len(rows)} instances")
    print()
    print(f"{'group':<24}{'mW':>9}{'share':>8}")
    for group in ("clock network", "registers", "combinational", "macros", "leakage"):
        print(f"{group:<24}{groups[group]:9.3f}{100 * groups[group] / total:7.1f}%")
    print()
    print(f"{'unit':<24}{'mW':>9}{'share':>8}{'cells':>8}{'regs':>9}{'comb':>9}{'macros':>9}")
    for unit, value in units.most_common():
        split = unit_groups[unit]
        print(f"{unit:<24}{value:9.3f}{100 * value / total:7.1f}%{counts[unit]:8d}"
              f"{split['registers']:9.3f}{split['combinational']:9.3f}{split['macros']:9.3f}")


if __name__ == "__main__":
    main()
