"""Give a newly synthesized netlist the scan structure of a finished layout's netlist.

usage: eco_scan_netlist.py FINAL.v NEW.v OUT.v REPORT.txt PREFIX

The new netlist comes from synthesis of changed RTL, with plain registers. For a functional ECO it
must hold the finished layout's scan chains, so that the layout keeps them: every register that is a
scan register in FINAL.v becomes the same cell in OUT.v, its scan input taken from the register
or delayed scan input that feeds it in FINAL.v (behind buffers and inverter pairs), and its scan
enable from the scan_en port. The cells that the stitching added around the chains (scan input delay
cells, lockup latches with their tie cells, the scan output gates and buffers) are copied, each lockup
latch clocked from the same clock gate or clock port as in FINAL.v, and they replace the new
netlist's constant drivers of scan_out. A register of FINAL.v that the new netlist lacks is left out
of its chain. Registers that only the new netlist has go to the start of chain 0.

Synthesis names its gates and wires _N_, and so did the synthesis behind FINAL.v, so a new gate could
take the name of one that the change removes, and a check that compares the layouts by name would take
it for a moved cell. Every such name in OUT.v gets PREFIX in place of its leading underscore.
"""
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;\s*$', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)')
PASS_THROUGH = ('sg13g2_buf_', 'sg13g2_dlygate', 'sg13g2_clkbuf_')
OUTPUTS = ('Q', 'X', 'Y', 'GCLK', 'L_HI', 'L_LO', 'Q_N')


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.order = []
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, match.span())
            self.order.append(name)
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.driver[net] = (name, pin)

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def source(self, net):
        # the element behind buffers and delay cells: ('reg' | 'latch' | 'gate' | 'tie' | 'port', name)
        seen = set()
        inverted = False
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            master = self.master(name)
            if name.startswith('scan_in_delay_'):
                return ('scan_in', self.pins(name)['X'])
            if master.startswith(PASS_THROUGH):
                net = self.pins(name)['A']
                continue
            if master.startswith('sg13g2_inv_'):
                # pairs of inverters that repair put in as buffers
                inverted = not inverted
                net = self.pins(name)['A']
                continue
            if inverted:
                raise SystemExit('net %s is the inverse of %s %s' % (net, master, name))
            if master.startswith(('sg13g2_sdfrbp', 'sg13g2_dfrbp')):
                return ('reg', name)
            if master.startswith('sg13g2_dllrq'):
                return ('latch', name)
            if master.startswith(('sg13g2_slgcp', 'sg13g2_lgcp')):
                return ('gate', name)
            if master.startswith('sg13g2_tie'):
                return ('tie', name)
            return ('cell', name)
        if inverted:
            raise SystemExit('net %s is the inverse of a port' % net)
        return ('port', net)


def is_register(master):
    return master.startswith(('sg13g2_sdfrbp', 'sg13g2_dfrbp'))


def main(final_path, new_path, out_path, report_path, prefix):
    final = Netlist(final_path)
    new = Netlist(new_path)
    report = []

    scan = [n for n in final.order if final.master(n).startswith('sg13g2_sdfrbp')]
    new_registers = {n for n in new.order if is_register(new.master(n))}
    final_registers = {n for n in final.order if is_register(final.master(n))}

    def new_q(name):
        return new.pins(name)['Q']

    def clock_in_new(net):
        kind, name = final.source(net)
        if kind == 'gate':
            if name not in new.instances:
                raise SystemExit('clock gate %s is not in the new netlist' % name)
            return new.pins(name)['GCLK']
        if kind == 'port':
            return net if net == 'clk' else 'clk'
        raise SystemExit('clock net %s comes from %s %s' % (net, kind, name))

    def scan_source(net):
        # the new netlist's net for what feeds a scan input in the final netlist
        kind, name = final.source(net)
        while kind == 'reg' and name not in new_registers:
            report.append('chain skips %s, which the new netlist lacks' % name)
            kind, name = final.source(final.pins(name)['SCD'])
        if kind == 'reg':
            return new_q(name)
        if kind == 'scan_in':
            return name
        raise SystemExit('scan input net %s comes from %s %s' % (net, kind, name))

    # registers: the final netlist's cell, with its scan input and enable
    replace = {}
    for name in scan:
        if name not in new.instances:
            continue
        master, pins, _ = new.instances[name]
        pins = dict(pins)
        pins['SCD'] = scan_source(final.pins(name)['SCD'])
        pins['SCE'] = 'scan_en'
        replace[name] = (final.master(name), pins)
    plain = [n for n in new.order if is_register(new.master(n)) and n in final_registers and n not in replace]
    for name in plain:
        replace[name] = (final.master(name), dict(new.pins(name)))

    # the stitching's own cells, as in the final netlist
    extra = []
    wires = set()
    stitching = [n for n in final.order if re.match(r'scan_(in_delay|lockup|lockup_high|out_gate|out_buffer)_[0-9]+$', n)]
    for name in stitching:
        master = final.master(name)
        pins = dict(final.pins(name))
        if master.startswith('sg13g2_dllrq'):
            kind, source = final.source(pins['D'])
            while kind == 'reg' and source not in new_registers:
                report.append('chain ends before %s, which the new netlist lacks' % source)
                kind, source = final.source(final.pins(source)['SCD'])
            if kind != 'reg':
                raise SystemExit('lockup %s takes D from %s %s' % (name, kind, source))
            pins['D'] = new_q(source)
            pins['GATE_N'] = clock_in_new(pins['GATE_N'])
        elif master.startswith('sg13g2_and2'):
            pins['B'] = 'scan_en'
        for pin, net in pins.items():
            if pin in OUTPUTS and not net.startswith('scan_out['):
                wires.add(net)
        extra.append((master, name, pins))
    if len(stitching) != 5 * 8:
        raise SystemExit('%d cells of the scan stitching, not 40' % len(stitching))

    # registers that only the new netlist has go to the start of chain 0
    added = [n for n in new.order if is_register(new.master(n)) and n not in final_registers]
    first = [n for n in replace if replace[n][1].get('SCD') == 'scan_in_delayed_0']
    if len(first) != 1:
        raise SystemExit('chain 0 starts at %d registers' % len(first))
    previous = 'scan_in_delayed_0'
    for name in added:
        master, pins, _ = new.instances[name]
        pins = dict(pins)
        pins['SCD'] = previous
        pins['SCE'] = 'scan_en'
        replace[name] = (master.replace('sg13g2_dfrbp', 'sg13g2_sdfrbp'), pins)
        previous = pins['Q']
        report.append('chain 0 takes new register %s' % name)
    replace[first[0]][1]['SCD'] = previous

    # the new netlist's constant drivers of scan_out give way to the stitching's buffers
    for bit in range(8):
        name, _ = new.driver['scan_out[%d]' % bit]
        replace[name] = None

    # write the new netlist with the replaced instances and the extra cells
    def statement(master, name, pins):
        # an escaped name ends at a space
        body = ',\n'.join('    .%s(%s)' % (pin, net + ' ' if net.startswith('\\') else net)
                          for pin, net in pins.items())
        label = name + ' ' if name.startswith('\\') else name
        return '  %s %s (\n%s\n  );' % (master, label, body)

    pieces = []
    last = 0
    for name in new.order:
        if name not in replace:
            continue
        start, end = new.instances[name][2]
        pieces.append(new.text[last:start])
        if replace[name] is not None:
            pieces.append('\n' + statement(replace[name][0], name, replace[name][1]))
        last = end
    tail = new.text[last:]
    cut = tail.rfind('endmodule')
    declarations = ''.join('  wire %s;\n' % (w + ' ' if w.startswith('\\') else w) for w in sorted(wires))
    body = '\n'.join(statement(m, n, p) for m, n, p in extra)
    pieces.append(tail[:cut] + body + '\n' + tail[cut:])
    text = ''.join(pieces)
    # the extra nets are declared ahead of the first instance
    first = INSTANCE.search(text).start()
    text = text[:first] + declarations + text[first:]
    text = re.sub(r'(?<![\w\\.\[$])_([0-9]+)_(?![\w])', prefix + r'\1', text)
    open(out_path, 'w').write(text)

    # chain lengths of the new netlist, walked from each delayed scan input to its lockup latch
    following = {}
    for name, entry in replace.items():
        if entry is not None and 'SCD' in entry[1]:
            following.setdefault(entry[1]['SCD'], []).append(entry[1]['Q'])
    lengths = []
    for bit in range(8):
        net = 'scan_in_delayed_%d' % bit
        count = 0
        while net in following:
            if len(following[net]) != 1:
                raise SystemExit('chain %d forks at %s' % (bit, net))
            net = following[net][0]
            count += 1
        lengths.append('scan: chain %d holds %d flops' % (bit, count))
    if sum(int(line.split()[4]) for line in lengths) != len(scan) + len(added) - sum(1 for n in scan if n not in new.instances):
        raise SystemExit('the chains hold %s flops, not every scan register' % lengths)

    summary = ['scan registers in the final netlist: %d' % len(scan),
               'scan registers kept: %d' % sum(1 for n in scan if n in new.instances),
               'plain registers kept: %d' % len(plain),
               'stitching cells copied: %d' % len(stitching),
               'registers added to chain 0: %d' % len(added)]
    open(report_path, 'w').write('\n'.join(summary + lengths + report) + '\n')
    print('\n'.join(summary))


if __name__ == '__main__':
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
