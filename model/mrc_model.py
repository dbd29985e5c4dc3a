import sys

REMOTES = 16
CARRIERS = 4
LANES = 1

# one lane serves carriers 0 and 1, carriers 2 and 3 are not available
CARRIER_MASK = 0x3 if LANES == 1 else 0xF
RE_PER_RB = 12

ID_VALUE = 0x4D524301
ADDR_ID = 0x000
ADDR_REMOTE_EN = 0x001
ADDR_CARRIER = 0x002
ADDR_REF_REMOTE = 0x003
ADDR_WEIGHT_SHIFT = 0x004
ADDR_OUT_SCALE = 0x005
ADDR_STATUS = 0x006
ADDR_JOINED = 0x007
ADDR_RECIP = 0x100

SYMBOL_SETTINGS = (ADDR_CARRIER, ADDR_REF_REMOTE, ADDR_WEIGHT_SHIFT, ADDR_OUT_SCALE)
WRITE_MASK = {
    ADDR_REMOTE_EN: 0xFFFF,
    ADDR_CARRIER: 0x7F0F,
    ADDR_REF_REMOTE: 0x0F0F0F0F,
    ADDR_WEIGHT_SHIFT: 0x1F,
    ADDR_OUT_SCALE: 0xFFFF,
}

RESET_REGS = {
    ADDR_REMOTE_EN: 0,
    ADDR_CARRIER: 0x6400,
    ADDR_REF_REMOTE: 0,
    ADDR_WEIGHT_SHIFT: 0,
    ADDR_OUT_SCALE: 0,
}


# fixed-point arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def check_width(value, bits, signed=True):
    if signed:
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    else:
        assert 0 <= value < (1 << bits), (value, bits)
    return value


def weighted_product(x, w):
    xi, xq = x
    wi, wq = w
    re = xi * wi + xq * wq
    im = xq * wi - xi * wq
    return check_width(re, 29), check_width(im, 29)


def weight_power(w):
    return check_width(w[0] * w[0] + w[1] * w[1], 24, signed=False)


def estimate_product(x, ref):
    xi, xq = x
    ri, rq = ref
    re = xi * ri + xq * rq
    im = xq * ri - xi * rq
    return check_width(re, 33), check_width(im, 33)


def round_shift(value, shift):
    if shift > 0:
        value += 1 << (shift - 1)
    return value >> shift


def weight_from_estimate(h, shift):
    return (sat(round_shift(check_width(h[0], 37), shift), 12),
            sat(round_shift(check_width(h[1], 37), shift), 12))


def exponent(power):
    return 0 if power == 0 else power.bit_length() - 1


def table_address(power):
    e = exponent(power)
    return ((power << (27 - e)) >> 19) & 255


def gain(power, recip_entry, out_scale):
    if power == 0:
        return 0
    return check_width((recip_entry * out_scale) >> 16, 16, signed=False)


def normalize(y, power, recip, out_scale):
    check_width(power, 28, signed=False)
    e = exponent(power)
    g = gain(power, recip[table_address(power)], out_scale) if power else 0
    result = []
    for part in y:
        check_width(part, 33)
        z = check_width(part * g, 49)
        result.append(sat(round_shift(z, e), 16))
    return tuple(result)


def recip_table():
    return [min(65535, int((2 ** 24) / (256 + a + 0.5) + 0.5)) for a in range(256)]


def combine(elements, weights, valid, recip, out_scale):
    y_re = 0
    y_im = 0
    power = 0
    for r in elements:
        w = weights[r] if valid[r] else (0, 0)
        re, im = weighted_product(elements[r], w)
        y_re += re
        y_im += im
        power += weight_power(w)
    return normalize((y_re, y_im), power, recip, out_scale), power


# element formats

def tag_value(carrier, symbol, sos, ref):
    return (ref << 7) | (sos << 6) | (symbol << 2) | carrier


def to_u16(value):
    return value & 0xFFFF


def from_u16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_iq(i, q):
    return (to_u16(q) << 16) | to_u16(i)


def pack_element(tag, i, q):
    return (tag << 32) | pack_iq(i, q)


def response_element(tag, mapped, value):
    symbol = 14 if mapped else 15
    return (symbol << 34) | ((tag & 3) << 32) | (value & 0xFFFFFFFF)


# remote stream

class Stream:
    def __init__(self, symbols):
        self.symbols = symbols
        self.tags = []
        self.carrier = []
        self.symbol = []
        self.sos = []
        self.ref = []
        self.rb = []
        self.first_of_rb = []
        self.last_of_rb = []
        self.symbol_start = []
        self.symbol_end = []
        self.symbol_of = []
        for index, (symbol, ref, mask, rb_count) in enumerate(symbols):
            assert mask and not mask & ~CARRIER_MASK, (index, mask)
            assert 6 <= rb_count <= 100, (index, rb_count)
            start = len(self.tags)
            carriers = [c for c in range(CARRIERS) if mask >> c & 1]
            for k in range(RE_PER_RB * rb_count):
                for c in carriers:
                    first = len(self.tags) == start
                    self.tags.append(tag_value(c, symbol, int(first), ref))
                    self.carrier.append(c)
                    self.symbol.append(symbol)
                    self.sos.append(int(first))
                    self.ref.append(ref)
                    self.rb.append(k // RE_PER_RB)
                    self.first_of_rb.append(k % RE_PER_RB == 0)
                    self.last_of_rb.append(k % RE_PER_RB == RE_PER_RB - 1)
                    self.symbol_of.append(index)
            end = len(self.tags)
            self.symbol_start.append(start)
            self.symbol_end.append(end)

    def __len__(self):
        return len(self.tags)

    def next_sos(self, index, symbol=None):
        for start, (number, _, _, _) in zip(self.symbol_start, self.symbols):
            if start >= index and (symbol is None or number == symbol):
                return start
        return None

    def symbol_range(self, index):
        s = self.symbol_of[index]
        return self.symbol_start[s], self.symbol_end[s]


class Channel:
    def __init__(self, samples, noise, gains, gain_shift=12):
        self.samples = samples
        self.noise = noise
        self.gains = gains
        self.gain_shift = gain_shift

    def element(self, remote, index):
        si, sq = self.samples[index % len(self.samples)]
        gi, gq = self.gains[remote]
        ni, nq = self.noise[(index + 37 * remote) % len(self.noise)]
        half = 1 << (self.gain_shift - 1)
        i = ((gi * si - gq * sq + half) >> self.gain_shift) + ni
        q = ((gi * sq + gq * si + half) >> self.gain_shift) + nq
        return sat(i, 16), sat(q, 16)


# Each event carries the RE index ('at') at which the combiner sees it. Symbol settings
# apply at the first start of symbol at or after 'apply_from'. 'unchecked' lists the index
# ranges in which the specification leaves open which remotes an RE combines, so neither
# its value nor its latency is checked there. 'untimed' ranges hold REs that wait behind a
# backlog, and 'open_sos' lists REs whose sos flag is open.

class Model:
    def __init__(self, stream, channel):
        self.stream = stream
        self.channel = channel
        self.recip = [None] * 256
        self.weights = [[[None] * 100 for _ in range(CARRIERS)] for _ in range(REMOTES)]
        self.reset_state()
        self.expected = []
        self.responses = []
        self.unchecked = []
        self.open_sos = set()
        self.untimed = []
        self.segment = 0
        self.latency_masks = []
        self.addresses = {}
        self.halted = False

    def reset_state(self):
        self.regs = dict(RESET_REGS)
        self.status = 0
        self.work = {a: RESET_REGS[a] for a in SYMBOL_SETTINGS}
        self.pending = []
        self.joined = set()
        self.armed = {}
        self.valid = [[False] * CARRIERS for _ in range(REMOTES)]
        self.ref_written = [[False] * CARRIERS for _ in range(REMOTES)]
        self.weight_writes = []
        self.accumulators = {}
        self.previous_ref = False
        self.shift = {}
        self.sending = [False] * CARRIERS
        self.optional_to = 0

    def register_value(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_JOINED:
            return sum(1 << r for r in self.joined)
        if address in self.regs:
            return self.regs[address]
        if ADDR_RECIP <= address < ADDR_RECIP + 256:
            value = self.recip[address - ADDR_RECIP]
            assert value is not None, 'read of an unloaded table entry'
            return value
        return None

    def enable_changed(self, old, new, position, join_hint, passed=()):
        for r in range(REMOTES):
            was = old >> r & 1
            now = new >> r & 1
            if was != now:
                self.valid[r] = [False] * CARRIERS
                self.ref_written[r] = [False] * CARRIERS
            if was and not now:
                self.joined.discard(r)
                self.armed.pop(r, None)
        # a remote that delivered the join's start of symbol 0 before the arm joins at the next armed join
        empty = not self.joined
        for r in range(REMOTES):
            if new >> r & 1 and r not in self.joined and r not in self.armed and empty and r not in passed:
                assert join_hint is not None, 'enable into an empty sector needs a join index'
                self.armed[r] = self.stream.next_sos(join_hint, 0)

    def write(self, event):
        address = event['address']
        value = event['value']
        if ADDR_RECIP <= address < ADDR_RECIP + 256:
            self.recip[address - ADDR_RECIP] = value & 0xFFFF
            return
        if address == ADDR_STATUS:
            self.status &= ~value & 0x1FFFFF
            return
        if address not in WRITE_MASK:
            self.status |= 1 << 20
            return
        value &= WRITE_MASK[address]
        if address == ADDR_REMOTE_EN:
            old = self.regs[address]
            self.regs[address] = value
            self.enable_changed(old, value, event['at'], event.get('join_hint'), event.get('passed', ()))
            if not self.joined:
                self.optional_to = event.get('optional_to', event['at'])
            return
        self.regs[address] = value
        if not self.joined:
            self.work[address] = value
        else:
            self.pending.append((event['apply_from'], address, value))

    def read(self, event):
        address = event['address']
        value = self.register_value(address)
        mapped = value is not None
        self.responses.append(response_element(event['tag'], mapped, value or 0))

    def event(self, event):
        kind = event['kind']
        if kind == 'write':
            self.write(event)
        elif kind == 'read':
            self.read(event)
        elif kind == 'raw':
            self.status |= 1 << 20
        elif kind == 'misaligned':
            # remotes enabled again while their partition still takes their power back
            self.status |= event['remotes']
        elif kind == 'reset':
            self.reset_state()
            self.segment += 1
        elif kind == 'drop':
            r = event['remote']
            if r in self.joined:
                # a drop in a reference symbol also cancels the valid bit that its RB 0 would set
                self.joined.discard(r)
                self.valid[r] = [False] * CARRIERS
                self.ref_written[r] = [False] * CARRIERS
                self.status |= 1 << r
                self.shift.pop(r, None)
                # a remote whose misplaced element stands at the armed join's start of symbol 0 has passed it,
                # so it joins at the next armed join
                if not event.get('passed'):
                    self.rearm(r)
        elif kind == 'pass':
            # A remote counted for the armed join whose element at the join's start of symbol 0 is misplaced has
            # passed it, so it joins at the next armed join.
            r = event['remote']
            assert r in self.armed and r not in self.joined, r
            del self.armed[r]
        elif kind == 'reject':
            # Rejected before the join in a partition with no joined remote, the remote has passed the armed
            # join's start of symbol 0, so it joins at the next armed join.
            r = event['remote']
            assert r in self.armed and r not in self.joined, r
            self.status |= 1 << r
            del self.armed[r]
        elif kind == 'shift':
            self.shift[event['remote']] = event['by']
        elif kind == 'halt':
            self.halted = True
        elif kind == 'mark':
            pass
        else:
            raise ValueError(kind)

    def rearm(self, r):
        # a remote dropped while a join is armed is still within the skew and takes part in it
        targets = set(self.armed.values())
        assert len(targets) <= 1, targets
        assert self.joined or targets, 'drop of the last joined remote'
        if targets:
            self.armed[r] = targets.pop()

    def is_unchecked(self, index):
        return any(first <= index < last for first, last in self.unchecked)

    def element(self, r, index):
        return self.channel.element(r, index + self.shift.get(r, 0))

    def start_of_symbol(self, index):
        stream = self.stream
        if self.previous_ref:
            for r, c, b, w in self.weight_writes:
                self.weights[r][c][b] = w
            for r in range(REMOTES):
                for c in range(CARRIERS):
                    if self.ref_written[r][c]:
                        self.valid[r][c] = True
            self.weight_writes = []
            self.ref_written = [[False] * CARRIERS for _ in range(REMOTES)]
        self.previous_ref = bool(stream.ref[index])
        keep = []
        for apply_from, address, value in self.pending:
            if index >= apply_from:
                self.work[address] = value
            else:
                keep.append((apply_from, address, value))
        self.pending = keep
        symbol = stream.symbol[index]
        if symbol == 7:
            enabled = self.regs[ADDR_REMOTE_EN]
            for r in range(REMOTES):
                if enabled >> r & 1 and r not in self.joined and r not in self.armed:
                    self.armed[r] = stream.next_sos(index + 1, 0)
        if symbol == 0:
            for r, at in list(self.armed.items()):
                if at == index:
                    self.joined.add(r)
                    del self.armed[r]

    def estimate(self, index):
        stream = self.stream
        c = stream.carrier[index]
        b = stream.rb[index]
        ref_remote = self.work[ADDR_REF_REMOTE] >> (8 * c) & 0xF
        key = c
        if key not in self.accumulators:
            self.accumulators[key] = {'ref_missing': False, 'sums': {}, 'partial': set(),
                                      'count': 0}
        acc = self.accumulators[key]
        acc['count'] += 1
        if ref_remote not in self.joined:
            acc['ref_missing'] = True
        else:
            ref = self.element(ref_remote, index)
            for r in range(REMOTES):
                if r in self.joined:
                    re, im = estimate_product(self.element(r, index), ref)
                    old = acc['sums'].get(r, (0, 0))
                    acc['sums'][r] = (old[0] + re, old[1] + im)
        for r in list(acc['sums']):
            if r not in self.joined:
                acc['partial'].add(r)
        if stream.last_of_rb[index]:
            first_count = acc['count']
            if acc['ref_missing']:
                # no weight of this carrier and RB is written, the old ones stay
                self.status |= 1 << (16 + c)
            else:
                for r, h in acc['sums'].items():
                    if r in acc['partial'] or first_count != RE_PER_RB:
                        self.weight_writes.append((r, c, b, None))
                        continue
                    w = weight_from_estimate(h, self.work[ADDR_WEIGHT_SHIFT])
                    self.weight_writes.append((r, c, b, w))
                    if b == 0:
                        self.ref_written[r][c] = True
            del self.accumulators[key]

    def output(self, index, held):
        stream = self.stream
        c = stream.carrier[index]
        b = stream.rb[index]
        if stream.first_of_rb[index]:
            self.sending[c] = held or any(self.valid[r][c] for r in self.joined)
        if not self.work[ADDR_CARRIER] >> c & 1:
            return
        if not self.sending[c]:
            return
        checked = not self.is_unchecked(index)
        timed = checked and not any(first <= index < last for first, last in self.untimed)
        elements = {}
        weights = {}
        valid = {}
        for r in self.joined:
            elements[r] = self.element(r, index)
            valid[r] = self.valid[r][c]
            weights[r] = self.weights[r][c][b]
            if valid[r] and weights[r] is None:
                checked = False
        iq = (0, 0)
        if checked:
            power = sum(weight_power(weights[r]) for r in self.joined if valid[r])
            address = table_address(power)
            self.addresses.setdefault(address, []).append(index)
            if power and self.recip[address] is None:
                checked = False
            else:
                iq, _ = combine(elements, weights, valid, self.recip,
                                self.work[ADDR_OUT_SCALE])
        mask = sum(1 << r for r in self.joined)
        if not self.latency_masks or self.latency_masks[-1][1] != mask:
            self.latency_masks.append((index, mask))
        self.expected.append({'index': index, 'tag': stream.tags[index], 'iq': iq,
                              'checked': checked, 'timed': timed,
                              'open_sos': index in self.open_sos, 'segment': self.segment,
                              'optional': False})

    def run(self, events):
        for event in events:
            self.unchecked.extend(event.get('unchecked', []))
            self.open_sos.update(event.get('open_sos', []))
            self.untimed.extend(event.get('untimed', []))
        pending = sorted(enumerate(events), key=lambda item: (item[1]['at'], item[0]))
        pending = [e for _, e in pending]
        stream = self.stream
        for index in range(len(stream)):
            # a remote that leaves at the first RE of an RB still counts for that RB
            c = stream.carrier[index]
            held = any(self.valid[r][c] for r in self.joined)
            while pending and pending[0]['at'] <= index:
                self.event(pending.pop(0))
            if self.halted:
                break
            if stream.sos[index]:
                self.start_of_symbol(index)
            if not self.joined:
                # a write that empties the sector while it reads leaves open which of these REs are read
                if index < self.optional_to:
                    self.expected.append({'index': index, 'tag': stream.tags[index], 'iq': (0, 0),
                                          'checked': False, 'timed': False, 'open_sos': False,
                                          'segment': self.segment, 'optional': True})
                continue
            self.output(index, held)
            if stream.ref[index]:
                self.estimate(index)
        for e in pending:
            self.event(e)


# self test of the fixed-point definition

def self_test(wrong=False):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append((name, got, want))

    expect('sat16 high', sat(40000, 16), 32767)
    expect('sat16 low', sat(-40000, 16), -32768)
    expect('sat12', sat(-3000, 12), -2048)
    expect('product', weighted_product((3, -2), (5, 7)), (3 * 5 + -2 * 7, -2 * 5 - 3 * 7))
    expect('power', weight_power((-2048, 2047)), 2048 * 2048 + 2047 * 2047)
    expect('exponent 0', exponent(0), 0)
    expect('exponent 1', exponent(1), 0)
    expect('exponent max', exponent((1 << 28) - 1), 27)
    expect('address 1', table_address(1), 0)
    expect('address 3', table_address(3), 128)
    expect('address 0x1ff', table_address(0x1FF), 255)
    expect('address 0x1ff00', table_address(0x1FF00), 255)
    expect('address 0x180', table_address(0x180), 128)
    table = recip_table()
    expect('recip 0', table[0], 65408)
    expect('recip 255', table[255], 32800)
    expect('weight shift 0', weight_from_estimate((5, -5), 0), (5, -5))
    expect('weight round', weight_from_estimate((6, -6), 2), (2, -1))
    expect('weight round half', weight_from_estimate((-2, 2), 2), (0, 1))
    expect('weight saturate', weight_from_estimate((1 << 30, -(1 << 30)), 4), (2047, -2048))
    # one remote with w = x: Y = |x|^2, P = |x|^2, output = OUT_SCALE * 2^8 / (256 + a + 0.5)
    x = (300, -400)
    out, power = combine({0: x}, {0: x}, {0: True}, table, 1000)
    expect('power 250000', power, 250000)
    e = exponent(250000)
    a = table_address(250000)
    g = (table[a] * 1000) >> 16
    expect('combine', out, (sat((250000 * g + (1 << (e - 1))) >> e, 16), 0))
    expect('combine approx', abs(out[0] - 1000) <= 8, True)
    expect('zero power', normalize((12345, -5), 0, table, 1000), (0, 0))
    expect('half rounding', normalize((-3, 3), 2, [65535] * 256, 2), (-1, 2))
    expect('output saturation', normalize((1 << 30, -(1 << 30)), 4, table, 65535),
           (32767, -32768))
    expect('response', response_element(2, True, 0x4D524301), 0x3A4D524301)
    expect('response unmapped', response_element(1, False, 0), 0x3D00000000)
    if wrong:
        expect('deliberately wrong', sat(40000, 16), 32768)
    return failures


if __name__ == '__main__':
    failures = self_test('--wrong' in sys.argv)
    for name, got, want in failures:
        print('FAIL %s: got %r, expected %r' % (name, got, want))
    print('model self test %s' % ('FAIL' if failures else 'PASS'))
    sys.exit(1 if failures else 0)
