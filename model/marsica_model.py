#!/usr/bin/env python3
"""Transaction-level reference model of marsica_hx.

Not cycle accurate. Where an outcome depends on timing, the script must fix
it by construction, and the model lists in ``Model.fragile`` every place
where it relied on that.
"""

import argparse
import sys

# command opcodes
LINK = 0x01
CAND = 0x02
WAIT = 0x03
DRAIN = 0x04
AHBW = 0x05
AHBR = 0x06
SEGREADY = 0x07
CRESET = 0x08
HRESET = 0x09
PAUSE = 0x0A
RESUME = 0x0B
CHECK = 0x0C
LATENCY = 0x0D
RATE = 0x0E
BISTRUN = 0x0F
LINKCHK = 0x10
MARK = 0x11
EXPIRE = 0x12
CANDCHK = 0x13
TAKEAT = 0x14

END_OF_SCRIPT = (1 << 96) - 1
END_OF_EXPECT = (1 << 64) - 1

STATIONS = 4

# register map
CTRL = 0x0000
TIMEOUT = 0x0004
ROAD = 0x0010
WIDTH = 0x0020
T0 = 0x0030
STATUS = 0x0100
DUP = 0x0104
STALE = 0x0108
CANDS = 0x010C
OVERFLOW = 0x0110
LATE = 0x0120
LINKERR = 0x0130
OUTTIME = 0x0140
BISTFAIL = 0x0150
CAL = 0x8000

CONFIG_RESET = {CTRL: 0x1, TIMEOUT: 0x400}
CONFIG_MASK = {CTRL: 0x1, TIMEOUT: 0xFFFF}
for _s in range(STATIONS):
    CONFIG_RESET[ROAD + 4 * _s] = 0x11
    CONFIG_RESET[WIDTH + 4 * _s] = 0x40
    CONFIG_RESET[T0 + 4 * _s] = 0x0
    CONFIG_MASK[ROAD + 4 * _s] = 0xFFFF33
    CONFIG_MASK[WIDTH + 4 * _s] = 0xF0FFF
    CONFIG_MASK[T0 + 4 * _s] = 0xFFFF

STATUS_ADDRESSES = {STATUS, DUP, STALE, CANDS, BISTFAIL}
for _s in range(STATIONS):
    STATUS_ADDRESSES |= {OVERFLOW + 4 * _s, LATE + 4 * _s, LINKERR + 4 * _s, OUTTIME + 4 * _s}

# a configuration resend ends within this many core cycles of the reset release
RESEND_CYCLES = 512

# rough cost of one AHB transfer in core cycles, used only for time-out margins
AHB_CYCLES = 30


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# words

def marker_word(number):
    return (1 << 31) | (number & 31)


def hit_word(group, layer, tube, time):
    return ((group & 1) << 30) | ((layer & 3) << 28) | ((tube & 0xFFF) << 16) | (time & 0xFFFF)


def candidate_word(crossing, position, bend=0, quality=0, source=0):
    return (((crossing & 31) << 35) | ((position & 0x3FFF) << 21) | ((bend & 0xFF) << 13)
            | ((quality & 31) << 8) | (source & 0xFF))


def road_register(pre=1, post=1, centre_gain=0, slope_gain=0):
    return (pre & 3) | ((post & 3) << 4) | ((centre_gain & 0xFF) << 8) | ((slope_gain & 0xFF) << 16)


def width_register(base=0x40, quality_gain=0):
    return (base & 0xFFF) | ((quality_gain & 0xF) << 16)


def output_hit(tag, crossing, group, layer, tube, radius, residual_class):
    return ((tag & 0xFF) << 39 | (crossing & 31) << 34 | (group & 1) << 33 | (layer & 3) << 31
            | (tube & 0xFFF) << 19 | (radius & 0xFFFF) << 3 | (residual_class & 7))


def output_end(tag, crossing, count, timed_out):
    return (1 << 47 | (tag & 0xFF) << 39 | (crossing & 31) << 34 | (count & 0xFFFF) << 3
            | (1 if timed_out else 0))


def command(opcode, channel=0, arg=0, data=0):
    return (opcode & 0xFF) << 88 | (channel & 0xFF) << 80 | (arg & 0xFFFF) << 64 | (data & ((1 << 64) - 1))


def split_command(value):
    return (value >> 88) & 0xFF, (value >> 80) & 0xFF, (value >> 64) & 0xFFFF, value & ((1 << 64) - 1)


# road arithmetic

def decode_road(value):
    return {
        'pre': value & 3,
        'post': (value >> 4) & 3,
        'centre_gain': signed(value >> 8, 8),
        'slope_gain': signed(value >> 16, 8),
    }


def decode_width(value):
    return {'base': value & 0xFFF, 'quality_gain': (value >> 16) & 0xF}


def decode_candidate(word):
    return {
        'crossing': (word >> 35) & 31,
        'position': (word >> 21) & 0x3FFF,
        'bend': signed(word >> 13, 8),
        'quality': (word >> 8) & 31,
        'source': word & 0xFF,
    }


def road_shape(position, bend, quality, road_value, width_value):
    road = decode_road(road_value)
    width = decode_width(width_value)
    centre = clamp(position * 256 + bend * road['centre_gain'], 0, (1 << 22) - 1)
    slope = signed(bend * road['slope_gain'], 16)
    road_width = min(4095, width['base'] + quality * width['quality_gain'])
    far = centre + 3 * slope
    lo = clamp((min(centre, far) - 16 * road_width) // 1024, 0, 4095)
    hi = clamp((max(centre, far) + 16 * road_width) // 1024, 0, 4095)
    return {'centre': centre, 'slope': slope, 'width': road_width, 'lo': lo, 'hi': hi,
            'pre': road['pre'], 'post': road['post']}


def residual(centre, slope, layer, tube, radius):
    predicted = centre + slope * layer
    wire = tube * 1024 + (512 if layer & 1 else 0)
    return abs(abs(predicted - wire) - radius)


def residual_class(value):
    return min(7, value // 64)


def passes(value, width):
    return value <= 16 * width


def walk_order(x, pre, post):
    return [x - k for k in range(pre + 1)] + [x + k for k in range(1, post + 1)]


def extend(crossing5, newest):
    difference = (crossing5 - newest) % 32
    if difference >= 16:
        difference -= 32
    return newest + difference, difference


def mostly_inside(new, old):
    """new and old are (lo, hi, first, last) of one station's road."""
    shared_tubes = max(0, min(new[1], old[1]) - max(new[0], old[0]) + 1)
    shared_crossings = max(0, min(new[3], old[3]) - max(new[2], old[2]) + 1)
    new_tubes = new[1] - new[0] + 1
    new_crossings = new[3] - new[2] + 1
    return 2 * shared_tubes * shared_crossings > new_tubes * new_crossings


class Garbage:
    """A bank word whose contents were lost by a BIST run."""


class Road:
    def __init__(self, tag, station, crossing5, x, shape, timeout):
        self.tag = tag
        self.station = station
        self.crossing5 = crossing5
        self.x = x
        self.first = x - shape['pre']
        self.last = x + shape['post']
        self.shape = shape
        self.timeout = timeout
        self.waited = 0

    def key(self):
        return (self.shape['lo'], self.shape['hi'], self.first, self.last)


class Model:
    def __init__(self, dispatch_capacity=8, timeout_margin=64, lanes=2):
        # roads per station that may wait before dispatch stops (not in the
        # specification, so scripts must give the same outcome for any value)
        self.dispatch_capacity = dispatch_capacity
        self.timeout_margin = timeout_margin
        self.lanes = lanes
        self.hclk_config = dict(CONFIG_RESET)
        self.core_config = dict(CONFIG_RESET)
        self.cal = [[None] * 512 for _ in range(8)]
        self.epochs = [[]]
        # tags per epoch whose candidate may also be dropped as stale
        self.optional = [set()]
        self.fragile = []
        self.paused = [False] * STATIONS
        self.paused_words = [[] for _ in range(STATIONS)]
        self.closed_events = []
        self.resend = 'done'
        self.resend_waited = 0
        self.hreset_during_resend = False
        self.elapsed = 0
        self.reset_core()

    def note(self, text):
        self.fragile.append('%d: %s' % (self.elapsed, text))

    # core state

    def reset_core(self):
        self.started = [False] * STATIONS
        self.newest = [0] * STATIONS
        self.store = [dict() for _ in range(STATIONS)]
        self.late_end = [None] * STATIONS
        self.link_timeout = 0
        self.bist_done = 0
        self.bist_fail = 0
        self.counter = {name: 0 for name in ('DUP', 'STALE', 'CANDS')}
        for s in range(STATIONS):
            for name in ('OVERFLOW', 'LATE', 'LINKERR', 'OUTTIME'):
                self.counter[(name, s)] = 0
        self.outtime_reads = [dict() for _ in range(STATIONS)]
        self.tag = 0
        self.history = []
        self.waiting = []
        self.fifo = []

    def config(self, address):
        return self.core_config[address]

    # link writers

    def link_word(self, station, word):
        if word >> 31:
            self.open_crossing(station, word & 31)
            return
        if not self.started[station]:
            self.counter[('LINKERR', station)] += 1
            return
        crossing = self.newest[station]
        if self.late_end[station] is not None and crossing - self.late_end[station] <= 0:
            self.counter[('LATE', station)] += 1
            return
        group = (word >> 30) & 1
        slots = self.store[station][crossing][group]
        if len(slots) >= 16:
            self.counter[('OVERFLOW', station)] += 1
            return
        slots.append(word)

    def open_crossing(self, station, number):
        if not self.started[station]:
            self.started[station] = True
            self.newest[station] = number
        else:
            self.newest[station] += 1
            if number != self.newest[station] % 32:
                self.counter[('LINKERR', station)] += 1
        newest = self.newest[station]
        self.store[station][newest] = [[], []]
        self.store[station].pop(newest - 32, None)
        self.service_roads()

    # candidates

    def candidate(self, word, optional=False, dropped=False, planned=None):
        # a candidate that the source drops never reaches the port and takes no tag
        if dropped:
            return
        fields = decode_candidate(word)
        tag = self.tag
        if optional:
            self.optional[-1].add(tag)
        self.tag = (self.tag + 1) % 256
        self.counter['CANDS'] += 1
        # the script places the command where the candidate is first offered
        positions = []
        for s in range(STATIONS):
            x, difference = extend(fields['crossing'], self.newest[s])
            if not -12 <= difference <= 12:
                self.note('candidate tag %d extended by %d in station %d' % (tag, difference, s))
            if planned is not None and self.started[s] and x % 256 != planned:
                raise ModelError('candidate tag %d extended to crossing %d in station %d, planned %d'
                                 % (tag, x % 256, s, planned))
            positions.append(x)
        self.fifo.append((tag, fields, positions))
        self.dispatch()

    def dispatch(self):
        while self.fifo:
            busy = [sum(1 for road in self.waiting if road.station == s) for s in range(STATIONS)]
            if max(busy) >= self.dispatch_capacity:
                return
            tag, fields, positions = self.fifo.pop(0)
            roads = []
            for s in range(STATIONS):
                shape = road_shape(fields['position'], fields['bend'], fields['quality'],
                                   self.config(ROAD + 4 * s), self.config(WIDTH + 4 * s))
                roads.append(Road(tag, s, fields['crossing'], positions[s], shape,
                                  self.config(TIMEOUT)))
            ages = [self.newest[s] - roads[s].first for s in range(STATIONS)]
            if max(ages) >= 32:
                if tag in self.optional[-1]:
                    raise ModelError('candidate tag %d may be stale, but its dispatched form is needed' % tag)
                self.counter['STALE'] += 1
                if max(ages) < 36:
                    self.note('candidate tag %d stale by a margin of %d' % (tag, max(ages) - 32))
                continue

            # roads ahead that end 31 or more crossings after this window start
            # keep their lanes while it would hold, so it waits without a hold
            late = [sum(1 for road in self.waiting
                        if road.station == s and road.last - roads[s].first >= 31)
                    for s in range(STATIONS)]
            if max(late) >= self.lanes:
                self.fifo.insert(0, (tag, fields, positions))
                return
            if max(ages) > 24:
                self.note('candidate tag %d dispatched %d crossings after its window start'
                          % (tag, max(ages)))
            if self.config(CTRL) & 1 and self.duplicate(roads):
                self.counter['DUP'] += 1
                continue
            self.history.append(roads)
            self.history = self.history[-8:]
            self.waiting.extend(roads)
            self.complete_closed()

    def duplicate(self, roads):
        """The history keeps the last eight dispatched candidates, and an entry
        counts while link 0 is less than 64 crossings past its window start."""
        found = False
        for entry in self.history:
            age = self.newest[0] - entry[0].first
            inside = sum(1 for s in range(STATIONS) if mostly_inside(roads[s].key(), entry[s].key()))
            if inside < 3:
                continue
            if 56 <= age < 72:
                self.note('candidate tag %d matches a history entry close to its removal' % roads[0].tag)
            if age < 64:
                found = True
        return found

    def complete_closed(self):
        done = [road for road in self.waiting
                if self.started[road.station] and self.newest[road.station] > road.last]
        self.waiting = [road for road in self.waiting if road not in done]
        for road in done:
            self.read_road(road, timed_out=False)

    def service_roads(self):
        self.complete_closed()
        self.dispatch()

    def read_road(self, road, timed_out):
        s = road.station
        newest = self.newest[s]
        t0 = self.config(T0 + 4 * s)
        words = [[], []]
        for crossing in walk_order(road.x, road.shape['pre'], road.shape['post']):
            if timed_out and crossing - newest > 0:
                continue
            if newest - crossing >= 32:
                raise ModelError('road tag %d reads crossing %d, discarded' % (road.tag, crossing))
            stored = self.store[s].get(crossing)
            if stored is None:
                continue
            for group in (0, 1):
                for slot, word in enumerate(stored[group]):
                    if isinstance(word, Garbage):
                        raise ModelError('road tag %d reads a word lost by BIST' % road.tag)
                    drift = (word & 0xFFFF) - t0
                    if drift < 0 or drift > 511:
                        self.counter[('OUTTIME', s)] += 1
                        identity = (crossing, group, slot)
                        self.outtime_reads[s][identity] = self.outtime_reads[s].get(identity, 0) + 1
                        continue
                    radius = self.cal[2 * s + group][drift]
                    if radius is None:
                        raise ModelError('road tag %d reads calibration word %d of RAM %d, never written'
                                         % (road.tag, drift, 2 * s + group))
                    layer = (word >> 28) & 3
                    tube = (word >> 16) & 0xFFF
                    value = residual(road.shape['centre'], road.shape['slope'], layer, tube, radius)
                    if passes(value, road.shape['width']):
                        words[group].append(output_hit(road.tag, crossing, group, layer, tube, radius,
                                                       residual_class(value)))
        count = len(words[0]) + len(words[1])
        for word in words[0] + words[1] + [output_end(road.tag, road.crossing5, count, timed_out)]:
            self.epochs[-1].append((s, word))
        if timed_out:
            self.link_timeout |= 1 << s
            if self.late_end[s] is None or road.last - self.late_end[s] > 0:
                self.late_end[s] = road.last

    def pass_time(self, cycles, decisive):
        self.elapsed += cycles
        if self.resend != 'done':
            self.resend_waited += cycles if decisive else 0
            if self.resend == 'certain':
                self.resend = 'unknown'
            if self.resend_waited >= RESEND_CYCLES:
                self.finish_resend()
        expired = []
        for road in self.waiting:
            before = road.waited
            road.waited += cycles
            if road.waited < road.timeout - self.timeout_margin:
                continue
            if decisive and before < road.timeout - self.timeout_margin \
                    and road.waited >= road.timeout + self.timeout_margin:
                expired.append(road)
            elif road.waited < road.timeout + self.timeout_margin or not decisive:
                self.note('road tag %d station %d near its time-out' % (road.tag, road.station))
        if expired:
            per_station = [sum(1 for road in self.waiting if road.station == s) for s in range(STATIONS)]
            if max(per_station) > self.lanes:
                self.note('more waiting roads than lanes at a time-out')
            self.expire(expired)

    def expire(self, roads):
        self.waiting = [road for road in self.waiting if road not in roads]
        for road in roads:
            self.read_road(road, timed_out=True)
        self.dispatch()

    def finish_resend(self):
        self.resend = 'done'
        self.core_config = dict(self.hclk_config)
        events = self.closed_events
        self.closed_events = []
        for event in events:
            self.port_event(*event)

    # ports

    def port_event(self, kind, channel, value):
        if self.resend != 'done':
            self.closed_events.append((kind, channel, value))
        elif kind == 'link':
            if self.paused[channel]:
                self.paused_words[channel].append(value)
            else:
                self.link_word(channel, value)
        else:
            self.candidate(value & ((1 << 40) - 1), optional=bool(channel & 1), dropped=bool(channel & 2),
                           planned=value >> 40)

    # AHB

    def ahb_read(self, address):
        """Returns (error, value); value is None where it cannot be known."""
        if address & 3:
            return True, None
        if address in self.hclk_config:
            return False, self.hclk_config[address]
        if address in STATUS_ADDRESSES:
            if self.resend == 'certain':
                return True, None
            if self.resend == 'unknown':
                self.note('status read %04x while the resend may still run' % address)
                return True, None
            return False, self.status_value(address)
        return True, None

    def status_value(self, address):
        if address == STATUS:
            return self.link_timeout | 0x10 | self.bist_done << 5 | self.bist_fail << 6
        if address == BISTFAIL:
            return 0
        if address in (DUP, STALE, CANDS):
            name = {DUP: 'DUP', STALE: 'STALE', CANDS: 'CANDS'}[address]
            return self.counter[name] & 0xFFFF
        base = address & ~0xF
        station = (address & 0xF) // 4
        name = {OVERFLOW: 'OVERFLOW', LATE: 'LATE', LINKERR: 'LINKERR', OUTTIME: 'OUTTIME'}[base]
        if name == 'OUTTIME' and any(count > 1 for count in self.outtime_reads[station].values()):
            return None
        return self.counter[(name, station)] & 0xFFFF

    def ahb_write(self, address, data):
        """Returns True if the write gets ERROR."""
        if address & 3:
            return True
        if address in self.hclk_config:
            self.hclk_config[address] = data & CONFIG_MASK[address]
            if self.resend == 'done':
                self.core_config[address] = self.hclk_config[address]
            return False
        if address in STATUS_ADDRESSES:
            if self.resend != 'done':
                if self.resend == 'unknown':
                    self.note('status write %04x while the resend may still run' % address)
                return True
            if address == STATUS:
                self.link_timeout &= ~data & 0xF
            return False
        if CAL <= address < CAL + 8 * 0x800:
            if self.resend != 'done':
                if self.resend == 'unknown':
                    self.note('calibration write while the resend may still run')
                return True
            ram = (address - CAL) // 0x800
            self.cal[ram][((address - CAL) % 0x800) // 4] = data & 0xFFFF
            return False
        return True

    # script

    def apply(self, value):
        """Apply one command. Returns the expectation of an AHB access as
        (error, data) or None."""
        opcode, channel, arg, data = split_command(value)
        if opcode == LINK:
            self.port_event('link', channel, data & 0xFFFFFFFF)
        elif opcode == CAND:
            self.port_event('cand', channel, data & ((1 << 48) - 1))
        elif opcode == WAIT:
            self.pass_time(arg, decisive=True)
        elif opcode == DRAIN:
            if any(self.paused_words[s] for s in range(STATIONS) if self.paused[s]):
                raise ModelError('DRAIN while a paused link has words queued')
            self.pass_time(arg, decisive=False)
        elif opcode == AHBW:
            if arg & 0x8 and arg & 0x7 != 2:
                self.pass_time(AHB_CYCLES, decisive=False)
                return True, None
            error = self.ahb_write((data >> 32) & 0xFFFF, data & 0xFFFFFFFF)
            self.pass_time(AHB_CYCLES, decisive=False)
            return error, None
        elif opcode == AHBR:
            if arg & 0x8 and arg & 0x7 != 2:
                self.pass_time(AHB_CYCLES, decisive=False)
                return True, None
            result = self.ahb_read((data >> 32) & 0xFFFF)
            self.pass_time(AHB_CYCLES, decisive=False)
            return result
        elif opcode == CRESET:
            self.epochs.append([])
            self.optional.append(set())
            self.reset_core()
            self.closed_events = []
            self.resend = 'certain'
            self.resend_waited = 0
            self.pass_time(arg, decisive=False)
            self.resend = 'certain'
        elif opcode == HRESET:
            self.hclk_config = dict(CONFIG_RESET)
            restart = self.resend != 'done'
            self.pass_time(arg * 5 // 2, decisive=False)
            if restart:
                self.resend = 'certain'
                self.resend_waited = 0
        elif opcode == PAUSE:
            self.paused[channel] = True
        elif opcode == RESUME:
            self.paused[channel] = False
            words = self.paused_words[channel]
            self.paused_words[channel] = []
            for word in words:
                self.port_event('link', channel, word)
        elif opcode == BISTRUN:
            if self.waiting or self.fifo:
                raise ModelError('BIST run with roads in flight')
            self.pass_time(11000, decisive=False)
            self.bist_done = 1
            self.bist_fail = 0
            self.cal = [[None] * 512 for _ in range(8)]
            for s in range(STATIONS):
                for crossing, groups in self.store[s].items():
                    self.store[s][crossing] = [[Garbage() for _ in group] for group in groups]
        elif opcode == EXPIRE:
            # the script has fixed by its timing that the station's one waiting
            # road times out between the link words before and after this command
            roads = [road for road in self.waiting if road.station == channel]
            if len(roads) != 1:
                raise ModelError('EXPIRE with %d roads waiting in station %d' % (len(roads), channel))
            self.expire(roads)
        # TAKEAT only times a link word against a candidate at the bench
        elif opcode in (SEGREADY, CHECK, LATENCY, RATE, LINKCHK, MARK, CANDCHK, TAKEAT):
            pass
        else:
            raise ModelError('unknown opcode %02x' % opcode)
        return None

    def expectation_lines(self):
        """Kind 0 is a word, 1 an epoch end, and 2 a word of a candidate
        that may instead be dropped as stale with none of its words sent."""
        lines = []
        for index, epoch in enumerate(self.epochs):
            if index:
                lines.append('%016X' % (1 << 60))
            for station, word in epoch:
                kind = 2 if (word >> 39) & 0xFF in self.optional[index] else 0
                lines.append('%016X' % (kind << 60 | station << 48 | word))
        lines.append('%016X' % END_OF_EXPECT)
        return lines


def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_script(commands, **options):
    model = Model(**options)
    mismatches = []
    for number, value in enumerate(commands):
        if value == END_OF_SCRIPT:
            break
        result = model.apply(value)
        opcode, channel, arg, data = split_command(value)
        if opcode == AHBR and result is not None:
            error, expected = result
            if bool(channel & 1) != error:
                mismatches.append('command %d: AHB read %04x error %d, model %d'
                                  % (number, (data >> 32) & 0xFFFF, channel & 1, error))
            elif not channel & 2 and not error and expected is not None \
                    and expected != data & 0xFFFFFFFF:
                mismatches.append('command %d: AHB read %04x expects %08x, model %08x'
                                  % (number, (data >> 32) & 0xFFFF, data & 0xFFFFFFFF, expected))
        elif opcode == AHBW and result is not None:
            if bool(channel & 1) != result[0]:
                mismatches.append('command %d: AHB write %04x error %d, model %d'
                                  % (number, (data >> 32) & 0xFFFF, channel & 1, result[0]))
    return model, mismatches


def main():
    parser = argparse.ArgumentParser(description='Replay a test script and print its expectations.')
    parser.add_argument('script', help='NAME.stim')
    parser.add_argument('--capacity', type=int, default=8,
                        help='roads per station that may wait before dispatch stops')
    parser.add_argument('--counters', action='store_true',
                        help='print the status registers at the end of the script instead')
    args = parser.parse_args()
    model, mismatches = run_script(read_hex_lines(args.script), dispatch_capacity=args.capacity)
    if args.counters:
        for address in sorted(STATUS_ADDRESSES):
            value = model.status_value(address)
            print('%04X %s' % (address, 'unknown' if value is None else '%08X' % value))
    else:
        for line in model.expectation_lines():
            print(line)
    for text in mismatches:
        print('mismatch: ' + text, file=sys.stderr)
    for text in model.fragile:
        print('fragile: ' + text, file=sys.stderr)
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
