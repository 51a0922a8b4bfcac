#!/usr/bin/env python3
# Ingest and averager reference and vectors

import argparse
import os
import random

MASK24 = 0xFFFFFF

TYPE_BIN = 0
TYPE_WRITE = 1
TYPE_LEAK_HEADER = 2
TYPE_LEAK_DATA = 3
TYPE_READBACK = 4
TYPE_STANDBY = 5

REG_WIDTH = [4, 12, 16, 16, 12, 15, 16, 16, 24, 24, 16, 24, 5]
REG_RESET = [0, 0x200, 0x0400, 0x4080, 0x243, 0x4000, 0x0100, 0x0000,
             0x040000, 0x400000, 0x1000, 0xFF0010, 0x14]

# Cycles after a completion in which the scan may still run
SCAN_SPAN = 600
# Cycles after a completion in which the detector and tracker stand-ins of
# the bench may still be busy
WORK_SPAN = 1300


def sat16(value):
    return min(value, 0xFFFF)


def sat20(value):
    return min(value, 0xFFFFF)


def pack_cfg(regs):
    fields = [
        (regs[1], 12), (regs[2], 16), (regs[3] & 0xFF, 8), (regs[3] >> 8, 8),
        (regs[4] & 0xF, 4), ((regs[4] >> 4) & 0xF, 4), ((regs[4] >> 8) & 0xF, 4),
        (regs[5], 15), (regs[6], 16), (regs[7], 16), (regs[8], 24), (regs[9], 24),
        (regs[10], 16), (regs[11] & 0xFF, 8), ((regs[11] >> 8) & 0xFF, 8),
        ((regs[11] >> 16) & 0xFF, 8), (regs[12] & 0xF, 4), ((regs[12] >> 4) & 1, 1),
    ]
    value = 0
    for field, width in fields:
        value = (value << width) | field
    return value


class Stimulus:
    """Builds one line per cycle. The side inputs keep their value until set."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.rate = 0
        self.slope = 0x100000
        self.report_drops = 0
        self.report_losses = 0
        self.readback_drops = 0
        self.pending_restart = False
        self.pending_drop = None

    def cycle(self, word=None, reset=False):
        line = {
            'rst': 1 if reset else 0,
            'v': 0 if word is None else 1,
            'data': 0 if word is None else word,
            'rate': self.rate,
            'srst': 1 if self.pending_restart else 0,
            'slope': self.slope,
            'ddv': 0 if self.pending_drop is None else 1,
            'ddc': 0 if self.pending_drop is None else self.pending_drop,
            'rdrop': self.report_drops,
            'rlost': self.report_losses,
            'rbdrop': self.readback_drops,
        }
        if word is None and self.rng.random() < 0.5:
            line['data'] = self.rng.getrandbits(32)
        self.pending_restart = False
        self.pending_drop = None
        self.lines.append(line)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, count):
        for _ in range(count):
            self.cycle(bin_word(self.rng.getrandbits(24), 0, True, False), reset=True)

    def garbage_start(self):
        # Words in the first two edges after reset must be ignored
        self.cycle(bin_word(self.rng.getrandbits(24), 0, True, False))
        self.cycle(bin_word(self.rng.getrandbits(24), 0, False, False))

    def write(self, addr, data):
        self.cycle((TYPE_WRITE << 28) | (addr << 24) | (data & MASK24))

    def readback(self, space, addr):
        self.cycle((TYPE_READBACK << 28) | (space << 24) | (addr & 0xFFF))

    def leak_header(self, direction, addr):
        self.cycle((TYPE_LEAK_HEADER << 28) | (direction << 24) | (addr & 0x1FF))

    def leak_data(self, value):
        self.cycle((TYPE_LEAK_DATA << 28) | (value & MASK24))

    def standby(self, enter):
        self.cycle((TYPE_STANDBY << 28) | (1 if enter else 0))

    def leak_load(self, direction, start, values):
        self.leak_header(direction, start)
        for value in values:
            self.leak_data(value)

    def bins(self, direction, powers, first_at=0, last_at=None, between=None):
        for index, power in enumerate(powers):
            first = index == first_at
            last = index == last_at
            self.cycle(bin_word(power, direction, first, last))
            if between is not None:
                between(self, index)

    def sweep(self, direction, powers=None, between=None):
        if powers is None:
            powers = random_powers(self.rng)
        self.bins(direction, powers, 0, 511, between)

    def read_all_registers(self):
        for addr in list(range(0, 24)) + [24, 31, 32, 0x80, 0xFFF]:
            self.readback(0, addr)


def bin_word(power, direction, first, last):
    return ((direction << 24) | (int(first) << 25) | (int(last) << 26)
            | (power & MASK24))


def random_powers(rng, count=512):
    powers = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.1:
            powers.append(rng.randrange(0, 0x100))
        elif choice < 0.15:
            powers.append(MASK24 - rng.randrange(0, 0x10))
        else:
            powers.append(rng.getrandbits(24))
    return powers


def run_model(lines):
    """Applies the framing, pair, register and leakage rules in stream order
    and returns the outputs of every cycle and the expected scans. Line n is
    sampled by edge n, edge 0 being the first edge after reset, and the
    outputs of cycle n are the values after edge n."""
    count_lines = len(lines)
    outputs = []
    pairs = []
    resets = [n for n, line in enumerate(lines) if line['rst']]

    # Memory contents survive a reset
    leak = [[None] * 512, [None] * 512]
    acc = [[[None] * 512 for _ in range(2)] for _ in range(2)]

    state = None
    epoch = 0
    det_drops_after = []

    def fresh_state():
        return {
            'standby': False, 'open': False, 'dir': 0, 'index': 0,
            'count': [0, 0], 'seq': 0, 'log2': 0, 'band': 0, 'slope': 0,
            'write': 0, 'add': 0, 'bank': 0,
            'shadow': list(REG_RESET), 'active': list(REG_RESET),
            'counters': [0, 0, 0, 0],
            'loaded': [0, 0], 'leak_dir': 0, 'leak_addr': 0,
            'interval': 0,
        }

    def blank_output():
        return {'bv': 0, 'baddr': 0, 'bpow': 0, 'bdir': 0, 'bbank': 0,
                'badd': 0, 'bwrite': 0, 'pd': 0, 'band': 0, 'log2': 0,
                'slope': 0, 'dt': 0, 'seq': 0, 'lv': 0, 'ldir': 0,
                'laddr': 0, 'ldata': 0, 'lloaded': 0, 'rbv': 0,
                'rbspace': 0, 'rbaddr': 0, 'rbdata': 0, 'stby': 0,
                'closed': 0, 'cfg': pack_cfg(REG_RESET)}

    for _ in range(count_lines):
        outputs.append(blank_output())

    # DET_DROPS follows its pulses alone, saturating, cleared by reset
    drops = 0
    for line in lines:
        if line['rst']:
            drops = 0
        elif line['ddv']:
            drops = sat16(drops + line['ddc'])
        det_drops_after.append(drops)

    snapshots = {}
    for n, line in enumerate(lines):
        if line['rst']:
            state = None
            continue
        if state is None:
            state = fresh_state()
            epoch = n
        slot = n - epoch
        s = state
        word = line['data']
        valid = line['v'] and slot >= 2
        out_index = n + 2
        # A reset drops what has not reached the outputs or the macros: a
        # bin is written at edge n + 7, a leakage word at edge n + 4
        def reset_within(edges):
            return any(lines[k]['rst'] for k in range(n + 1, min(n + edges + 1, count_lines)))
        if out_index < count_lines and not reset_within(2):
            out = outputs[out_index]
        else:
            out = blank_output()

        restart = False
        errors = 0
        rate_change = slot >= 1 and line['rate'] != lines[n - 1]['rate']

        # interval, counted for every edge since reset or the last completion
        s['interval'] = sat20(s['interval'] + (3 if line['rate'] else 2))

        if rate_change or line['srst']:
            restart = True
            if s['open']:
                errors += 1
                s['open'] = False

        word_type = word >> 28 if valid else None
        present = False
        opens = False
        completes = False
        stray = False
        addr = 0
        if word_type == TYPE_STANDBY:
            if word & 1:
                restart = True
                if s['open']:
                    errors += 1
                    s['open'] = False
                s['standby'] = True
            else:
                s['standby'] = False
        elif word_type == TYPE_BIN:
            direction = (word >> 24) & 1
            first = (word >> 25) & 1
            last = (word >> 26) & 1
            if s['standby']:
                stray = True
            elif first:
                if s['open']:
                    errors += 1
                    restart = True
                if last:
                    errors += 1
                    restart = True
                    s['open'] = False
                else:
                    s['open'] = True
                    s['dir'] = direction
                    s['index'] = 0
                    present = True
                    opens = True
            elif not s['open']:
                stray = True
            elif direction != s['dir']:
                errors += 1
                restart = True
                s['open'] = False
            else:
                s['index'] += 1
                if s['index'] == 511:
                    s['open'] = False
                    if last:
                        present = True
                        completes = True
                    else:
                        errors += 1
                        restart = True
                elif last:
                    errors += 1
                    restart = True
                    s['open'] = False
                else:
                    present = True
            addr = s['index'] if present else 0

        counters = s['counters']
        counters[0] = sat16(counters[0] + errors)
        if stray:
            counters[1] = sat16(counters[1] + 1)

        # pair control
        if restart:
            s['count'] = [0, 0]
        if present:
            direction = (word >> 24) & 1
            power = word & MASK24
            target = 1 << s['log2']
            if opens:
                if s['count'] == [0, 0]:
                    s['log2'] = min(s['shadow'][0], 8)
                    s['band'] = line['rate']
                    s['slope'] = line['slope']
                    target = 1 << s['log2']
                extra = s['count'][direction] == target
                s['write'] = 0 if extra else 1
                s['add'] = 1 if s['count'][direction] else 0
                s['bank'] = s['seq'] & 1
                if extra:
                    counters[2] = sat16(counters[2] + 1)
            out.update({'bv': 1, 'baddr': addr, 'bpow': power,
                        'bdir': direction, 'bbank': s['bank'],
                        'badd': s['add'], 'bwrite': s['write']})
            if s['write'] and not reset_within(7):
                level = 0
                if s['loaded'][direction]:
                    level = leak[direction][addr]
                    assert level is not None, f'line {n}: unwritten leakage'
                value = max(0, power - level)
                cell = acc[direction][s['bank']]
                if s['add']:
                    cell[addr] = cell[addr] + value
                else:
                    cell[addr] = value
                assert cell[addr] < (1 << 32)
            if completes and s['write']:
                s['count'][direction] += 1
                if s['count'][0] == target and s['count'][1] == target:
                    bank = s['bank']
                    up = [acc[0][bank][i] >> s['log2'] for i in range(512)]
                    dn = [acc[1][bank][i] >> s['log2'] for i in range(512)]
                    assert max(up + dn) <= MASK24
                    pairs.append({'line': n, 'seq': s['seq'], 'band': s['band'],
                                  'slope': s['slope'], 'dt': s['interval'],
                                  'log2': s['log2'], 'up': up, 'dn': dn})
                    out.update({'pd': 1, 'band': s['band'], 'log2': s['log2'],
                                'slope': s['slope'], 'dt': s['interval'],
                                'seq': s['seq']})
                    s['active'] = list(s['shadow'])
                    s['seq'] = (s['seq'] + 1) & 0xFFFF
                    s['count'] = [0, 0]
                    s['interval'] = 0

        # packets
        if word_type == TYPE_WRITE:
            reg = (word >> 24) & 0xF
            if reg <= 12:
                s['shadow'][reg] = word & ((1 << REG_WIDTH[reg]) - 1)
            else:
                counters[3] = sat16(counters[3] + 1)
        elif word_type == TYPE_LEAK_HEADER:
            direction = (word >> 24) & 1
            s['loaded'][direction] = 1
            s['leak_dir'] = direction
            s['leak_addr'] = word & 0x1FF
        elif word_type == TYPE_LEAK_DATA:
            if any(s['loaded']):
                out.update({'lv': 1, 'ldir': s['leak_dir'],
                            'laddr': s['leak_addr'], 'ldata': word & MASK24})
                if not reset_within(4):
                    leak[s['leak_dir']][s['leak_addr']] = word & MASK24
                s['leak_addr'] = (s['leak_addr'] + 1) % 512
            else:
                counters[3] = sat16(counters[3] + 1)
        elif word_type == TYPE_READBACK:
            raddr = word & 0xFFF
            later = lines[min(n + 2, count_lines - 1)]
            if raddr <= 12:
                data = s['shadow'][raddr]
            elif 16 <= raddr <= 19:
                data = counters[raddr - 16]
            elif raddr == 20:
                data = det_drops_after[min(n + 1, count_lines - 1)]
            elif raddr == 21:
                data = later['rdrop']
            elif raddr == 22:
                data = later['rlost']
            elif raddr == 23:
                data = later['rbdrop']
            else:
                data = 0
            out.update({'rbv': 1, 'rbspace': (word >> 24) & 0xF,
                        'rbaddr': raddr, 'rbdata': data})
        elif word_type is not None and word_type > TYPE_STANDBY:
            counters[3] = sat16(counters[3] + 1)

        snapshots[n] = (s['loaded'][0] | (s['loaded'][1] << 1),
                        pack_cfg(s['active']), int(s['standby']))

    # Held outputs: leakage flags and active settings two edges after the
    # slot, standby one edge after the slot
    epoch_start = [None] * count_lines
    current = None
    for n in range(count_lines):
        if lines[n]['rst']:
            current = None
            continue
        if current is None:
            current = n
        epoch_start[n] = current
    for n in range(count_lines):
        start = epoch_start[n]
        if start is None:
            continue
        if n - 2 >= start:
            outputs[n]['lloaded'] = snapshots[n - 2][0]
            outputs[n]['cfg'] = snapshots[n - 2][1]
        if n - 1 >= start:
            outputs[n]['stby'] = snapshots[n - 1][2]

    # Gates must be closed deep inside an idle standby stretch
    last_word = -10 ** 9
    last_done = -10 ** 9
    last_reset = -10 ** 9
    done_lines = {pair['line'] for pair in pairs}
    for n in range(count_lines):
        if lines[n]['rst']:
            last_reset = n
        if lines[n]['v']:
            last_word = n
        if n in done_lines:
            last_done = n
        quiet = (n - last_word > 60 and n - last_done > WORK_SPAN
                 and n - last_reset > 60)
        standing = all(outputs[k]['stby'] for k in range(max(0, n - 60), n + 1))
        outputs[n]['closed'] = int(quiet and standing and n >= 60)

    # A reset or the end of the case can cut a scan short
    for pair in pairs:
        limit = count_lines
        for reset_line in resets:
            if reset_line > pair['line']:
                limit = reset_line
                break
        pair['cut'] = int(limit - pair['line'] < SCAN_SPAN)
    return outputs, pairs


def write_case(directory, name, lines, outputs, pairs):
    generator = 'tests/unit/ingest_avg/ingest_avg_ref.py'
    with open(os.path.join(directory, name + '.stim'), 'w') as handle:
        handle.write(f'# generated by {generator}\n')
        handle.write(f'{len(lines)}\n')
        for line in lines:
            handle.write('%x %x %08x %x %x %06x %x %03x %04x %04x %04x\n' % (
                line['rst'], line['v'], line['data'], line['rate'],
                line['srst'], line['slope'], line['ddv'], line['ddc'],
                line['rdrop'], line['rlost'], line['rbdrop']))
    with open(os.path.join(directory, name + '.expect'), 'w') as handle:
        handle.write(f'# generated by {generator}\n')
        for out in outputs:
            handle.write(
                '%x %03x %06x %x %x %x %x %x %x %x %06x %05x %04x '
                '%x %x %03x %06x %x %x %x %03x %08x %x %x %054x\n' % (
                    out['bv'], out['baddr'], out['bpow'], out['bdir'],
                    out['bbank'], out['badd'], out['bwrite'], out['pd'],
                    out['band'], out['log2'], out['slope'], out['dt'],
                    out['seq'], out['lv'], out['ldir'], out['laddr'],
                    out['ldata'], out['lloaded'], out['rbv'], out['rbspace'],
                    out['rbaddr'], out['rbdata'], out['stby'], out['closed'],
                    out['cfg']))
    with open(os.path.join(directory, name + '.scan'), 'w') as handle:
        handle.write(f'# generated by {generator}\n')
        handle.write(f'{len(pairs)}\n')
        for pair in pairs:
            handle.write('%x %x %04x %x %06x %05x %x\n' % (
                pair['line'], pair['cut'], pair['seq'], pair['band'],
                pair['slope'], pair['dt'], pair['log2']))
            for up, dn in zip(pair['up'], pair['dn']):
                handle.write('%06x %06x\n' % (up, dn))


def full_leak(stim, direction, level):
    values = [stim.rng.randrange(0, level) for _ in range(512)]
    stim.leak_load(direction, 0, values)


def case_basic(rng):
    """Back-to-back pairs at one and at four sweeps, loads between bins."""
    stim = Stimulus(rng)
    stim.garbage_start()
    stim.write(0, 0)
    # without leakage first
    for _ in range(2):
        stim.sweep(0)
        stim.sweep(1)
    full_leak(stim, 0, 0x400000)
    full_leak(stim, 1, 0x080000)
    for pair in range(4):
        stim.sweep(pair & 1)
        stim.sweep(1 - (pair & 1))
    stim.write(0, 2)

    # reload one entry just ahead of the bin that reads it
    def reload_ahead(builder, index):
        if index in (100, 300):
            builder.leak_header(0, index + 1)
            builder.leak_data(builder.rng.getrandbits(24))
        if index == 200:
            builder.readback(0, 0)
            builder.write(1, 0x234)

    stim.sweep(0, between=reload_ahead)
    stim.sweep(1)
    for _ in range(3):
        for direction in (0, 1, 0, 1, 1, 0, 1, 0):
            stim.sweep(direction)
    stim.read_all_registers()
    stim.idle(700)
    stim.read_all_registers()
    return stim.lines


def case_long(rng):
    """256 sweeps per direction at full power, counters saturated."""
    stim = Stimulus(rng)
    stim.garbage_start()
    # saturate STRAY_BINS and DET_DROPS
    for index in range(65540):
        stim.cycle(bin_word(index & MASK24, index & 1, False, False))
        if index % 400 == 0:
            stim.pending_drop = 0x1FF
    stim.read_all_registers()
    full_leak(stim, 1, 0x000100)
    stim.write(0, 15)
    full = [MASK24] * 512
    for index in range(256):
        if index == 255:
            stim.write(0, 0)
        stim.sweep(0, full if index % 3 else None)
        stim.sweep(1, full if index % 2 else None)
    stim.sweep(0)
    stim.sweep(1)
    stim.read_all_registers()
    stim.idle(700)
    return stim.lines


def case_interval(rng):
    """Intervals of exactly 65,536 counts, above it, and at the saturation
    after a long approach gap, then a short one after the saturated pair."""
    stim = Stimulus(rng)
    stim.garbage_start()
    stim.write(0, 0)
    stim.sweep(0)
    stim.sweep(1)

    # Idle so that the next pair ends 32,768 cruise edges after the last
    stim.idle(32768 - 1024)
    stim.sweep(0)
    stim.sweep(1)
    stim.idle(40000)
    stim.sweep(1)
    stim.sweep(0)

    # Reach 1,048,575 counts in approach, where an edge counts 3
    stim.rate = 1
    stim.idle(350000)
    stim.sweep(0)
    stim.sweep(1)
    stim.sweep(0)
    stim.sweep(1)
    stim.read_all_registers()
    stim.idle(700)
    return stim.lines


def case_framing(rng, length=90000):
    """Every framing rule, packets between bins, rate changes, search steps,
    standby and a reset in mid-traffic."""
    stim = Stimulus(rng)
    stim.garbage_start()
    stim.write(0, 0)
    loaded = [False, False]
    direction = 0
    reset_done = False

    def packet(builder):
        choice = builder.rng.random()
        if choice < 0.3:
            reg = builder.rng.randrange(0, 16)
            value = builder.rng.getrandbits(24)
            if reg == 0:
                value = builder.rng.choice([0, 0, 1, 2, 0x10])
            builder.write(reg, value)
        elif choice < 0.55:
            space = builder.rng.choice([0, 0, 0, 1, 2, 7])
            addr = builder.rng.choice([builder.rng.randrange(0, 32),
                                       builder.rng.getrandbits(12)])
            builder.readback(space, addr)
        elif choice < 0.7:
            if all(loaded):
                builder.leak_data(builder.rng.getrandbits(22))
            else:
                builder.leak_data(0)
        elif choice < 0.8 and all(loaded):
            builder.leak_header(builder.rng.randrange(2), builder.rng.getrandbits(9))
            for _ in range(builder.rng.randrange(0, 4)):
                builder.leak_data(builder.rng.getrandbits(22))
        elif choice < 0.9:
            builder.cycle((builder.rng.randrange(6, 15) << 28)
                          | builder.rng.getrandbits(28))
        else:
            builder.idle(builder.rng.randrange(1, 4))

    def between(builder, index):
        roll = builder.rng.random()
        if roll < 0.01:
            packet(builder)
        elif roll < 0.0105:
            builder.rate ^= 1
        elif roll < 0.0108:
            builder.pending_restart = True
        if builder.rng.random() < 0.3:
            builder.slope = builder.rng.getrandbits(24)
        if builder.rng.random() < 0.003:
            builder.pending_drop = builder.rng.getrandbits(9)
        if builder.rng.random() < 0.002:
            builder.report_drops = builder.rng.getrandbits(16)
            builder.report_losses = builder.rng.getrandbits(16)
            builder.readback_drops = builder.rng.getrandbits(16)

    while len(stim.lines) < length:
        if not reset_done and len(stim.lines) > length // 2:
            # reset in mid-scan and mid-sweep, with leakage writes in flight
            stim.write(0, 0)
            stim.pending_restart = True
            stim.idle(1)
            stim.sweep(0)
            stim.sweep(1)
            stim.bins(0, random_powers(rng, 100), 0, None)
            stim.leak_data(5)
            stim.reset(4)
            stim.garbage_start()
            loaded = [False, False]
            reset_done = True
        # After the reset the old leakage stays in the banks but is not used
        # until a header comes, so load one direction well before the other
        base = length // 2 if reset_done else 0
        for d, delay in ((1, 3000), (0, 12000)):
            if not loaded[d] and len(stim.lines) > base + delay:
                full_leak(stim, d, 0x200000)
                loaded[d] = True
        roll = rng.random()
        if rng.random() < 0.7:
            direction ^= 1
        if roll < 0.68:
            stim.sweep(direction, between=between)
        elif roll < 0.71:
            size = rng.randrange(1, 511)
            stim.bins(direction, random_powers(rng, size), 0, size - 1, between)
        elif roll < 0.74:
            stim.bins(direction, random_powers(rng, 513), 0, 512, between)
        elif roll < 0.76:
            stim.bins(direction, random_powers(rng, 520), 0, None, between)
        elif roll < 0.79:
            size = rng.randrange(1, 511)
            stim.bins(direction, random_powers(rng, size), 0, None, between)
        elif roll < 0.82:
            size = rng.randrange(1, 511)
            stim.bins(direction, random_powers(rng, size), 0, None, between)
            stim.bins(1 - direction, random_powers(rng, 3), None, None)
        elif roll < 0.84:
            stim.cycle(bin_word(rng.getrandbits(24), direction, True, True))
        elif roll < 0.87:
            stim.bins(direction, random_powers(rng, rng.randrange(1, 20)),
                      None, rng.choice([None, 0]))
        elif roll < 0.89:
            stim.rate ^= 1
            stim.idle(rng.randrange(0, 30))
        elif roll < 0.9:
            stim.pending_restart = True
            stim.idle(1)
        elif roll < 0.93:
            stim.standby(True)
            for _ in range(rng.randrange(0, 6)):
                packet(stim)
                stim.bins(direction, random_powers(rng, rng.randrange(1, 5)), 0, None)
            stim.standby(rng.random() < 0.2)
            stim.standby(False)
        else:
            for _ in range(rng.randrange(1, 8)):
                packet(stim)
    stim.read_all_registers()
    stim.idle(700)
    stim.read_all_registers()
    return stim.lines


def case_standby(rng):
    """Standby with a pair in flight, gates closing, leakage and read-back
    during standby, exit into back-to-back pairs."""
    stim = Stimulus(rng)
    stim.garbage_start()
    stim.write(0, 0)
    full_leak(stim, 0, 0x100000)
    full_leak(stim, 1, 0x100000)
    stim.sweep(0)
    stim.sweep(1)
    stim.sweep(0)
    stim.sweep(1)
    # enter right after a completion, in the middle of the next sweep
    stim.bins(0, random_powers(rng, 30), 0, None)
    stim.standby(True)
    stim.bins(0, random_powers(rng, 20), None, None)
    stim.idle(2000)
    # load the up leakage while standing by
    stim.leak_load(0, 0, [rng.randrange(0, 0x800000) for _ in range(512)])
    stim.idle(200)
    stim.readback(0, 17)
    stim.readback(1, 5)
    stim.idle(200)
    stim.leak_load(1, 500, [rng.randrange(0, 0x800000) for _ in range(40)])
    stim.idle(1500)
    stim.sweep(1)
    stim.standby(False)
    stim.sweep(1)
    stim.sweep(0)
    stim.sweep(1)
    stim.sweep(0)
    stim.standby(True)
    stim.idle(2500)
    stim.standby(False)
    stim.sweep(0)
    stim.sweep(1)
    stim.read_all_registers()
    stim.idle(700)
    return stim.lines


CASES = {
    'basic': case_basic,
    'framing': case_framing,
    'standby': case_standby,
    'long': case_long,
    'interval': case_interval,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('cases', nargs='*', default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for index, name in enumerate(args.cases):
        rng = random.Random(args.seed * 1000 + index)
        lines = CASES[name](rng)
        outputs, pairs = run_model(lines)
        write_case(args.out, name, lines, outputs, pairs)
        print(f'{name}: {len(lines)} cycles, {len(pairs)} pairs')


if __name__ == '__main__':
    main()
