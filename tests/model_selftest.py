#!/usr/bin/env python3
"""Hand-computed checks of the reference model.

With --mutate NAME one rule of the model is broken on purpose, and the run
must then fail.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import marsica_model as mm  # noqa: E402

failures = []


def expect(label, got, want):
    if got != want:
        failures.append('%s: got %r, want %r' % (label, got, want))


# mutations

def mutate(name):
    if name == 'threshold':
        def mostly_inside(new, old):
            shared_tubes = max(0, min(new[1], old[1]) - max(new[0], old[0]) + 1)
            shared_crossings = max(0, min(new[3], old[3]) - max(new[2], old[2]) + 1)
            return 2 * shared_tubes * shared_crossings >= (new[1] - new[0] + 1) * (new[3] - new[2] + 1)
        mm.mostly_inside = mostly_inside
    elif name == 'extension':
        def extend(crossing5, newest):
            difference = (crossing5 - newest) % 32
            if difference > 16:
                difference -= 32
            return newest + difference, difference
        mm.extend = extend
    elif name == 'walk':
        def walk_order(x, pre, post):
            return list(range(x - pre, x + post + 1))
        mm.walk_order = walk_order
    elif name == 'residual':
        def residual(centre, slope, layer, tube, radius):
            return abs(abs(centre + slope * layer - tube * 1024) - radius)
        mm.residual = residual
    elif name == 'span':
        original = mm.road_shape

        def road_shape(*args):
            shape = original(*args)
            shape['hi'] = min(4095, shape['hi'] + 1)
            return shape
        mm.road_shape = road_shape
    elif name == 'product':
        original = mm.road_shape

        def road_shape(*args):
            shape = original(*args)
            shape['slope'] = mm.signed(shape['slope'], 15)
            return shape
        mm.road_shape = road_shape
    elif name == 'history':
        original = mm.Model.duplicate

        def duplicate(self, roads):
            found = original(self, roads)
            if found:
                self.history.append(roads)
            return found
        mm.Model.duplicate = duplicate
    elif name == 'late':
        original = mm.Model.link_word

        def link_word(self, station, word):
            if self.late_end[station] is not None and self.newest[station] == self.late_end[station]:
                self.late_end[station] -= 1
            original(self, station, word)
        mm.Model.link_word = link_word
    else:
        raise SystemExit('unknown mutation ' + name)


MUTATIONS = ('threshold', 'extension', 'walk', 'residual', 'span', 'product', 'history', 'late')


# road arithmetic

def check_roads():
    shape = mm.road_shape(100, -3, 5, mm.road_register(2, 1, 20, -7), mm.width_register(100, 3))
    expect('centre', shape['centre'], 25540)
    expect('slope', shape['slope'], 21)
    expect('width', shape['width'], 115)
    expect('tube span', (shape['lo'], shape['hi']), (23, 26))

    shape = mm.road_shape(1, -100, 0, mm.road_register(1, 1, 10, 5), mm.width_register(64, 0))
    expect('centre clamped low', shape['centre'], 0)
    expect('span clamped low', (shape['lo'], shape['hi']), (0, 1))

    shape = mm.road_shape(16383, 127, 31, mm.road_register(1, 1, 127, 0), mm.width_register(4000, 15))
    expect('centre clamped high', shape['centre'], (1 << 22) - 1)
    expect('width limited', shape['width'], 4095)
    expect('span clamped high', shape['hi'], 4095)


def check_products():
    shape = mm.road_shape(1000, -128, 0, mm.road_register(0, 0, 127, -128), mm.width_register(8, 1))
    expect('largest slope', shape['slope'], 16384)
    expect('centre of the largest bend', shape['centre'], 239744)
    shape = mm.road_shape(1000, 127, 0, mm.road_register(0, 0, -128, -128), mm.width_register(8, 1))
    expect('most negative slope', shape['slope'], -16256)
    expect('centre of a negative product', shape['centre'], 239744)
    shape = mm.road_shape(16383, -128, 0, mm.road_register(0, 0, -128, 0), mm.width_register(8, 1))
    expect('largest centre clamped', shape['centre'], (1 << 22) - 1)
    shape = mm.road_shape(0, -1, 0, mm.road_register(0, 0, 1, 85), mm.width_register(8, 1))
    expect('centre just below zero', shape['centre'], 0)
    expect('slope of bend -1', shape['slope'], -85)


def check_residual():
    expect('odd layer', mm.residual(25540, 21, 3, 25, 300), 209)
    expect('odd layer class', mm.residual_class(209), 3)
    expect('even layer', mm.residual(25540, 21, 2, 25, 300), 282)
    expect('even layer class', mm.residual_class(282), 4)
    expect('on the limit', mm.passes(mm.residual(10240, 0, 0, 10, 64), 4), True)
    expect('past the limit', mm.passes(mm.residual(10240, 0, 0, 10, 65), 4), False)
    expect('class limited', mm.residual_class(1000), 7)


def check_threshold():
    new = (10, 17, 5, 7)
    expect('half of the tubes', mm.mostly_inside(new, (14, 30, 5, 7)), False)
    expect('more than half of the tubes', mm.mostly_inside(new, (13, 30, 5, 7)), True)
    expect('two of three crossings', mm.mostly_inside(new, (10, 17, 6, 8)), True)
    expect('one of three crossings', mm.mostly_inside(new, (10, 17, 7, 9)), False)
    expect('narrow inside wide', mm.mostly_inside(new, (0, 100, 5, 7)), True)
    expect('wide around narrow', mm.mostly_inside((0, 100, 5, 7), new), False)


def check_walk():
    expect('walk pre 2 post 1', mm.walk_order(10, 2, 1), [10, 9, 8, 11])
    expect('walk pre 0 post 3', mm.walk_order(10, 0, 3), [10, 11, 12, 13])


def check_extension():
    expect('d = -16', mm.extend(24, 40), (24, -16))
    expect('d = +15', mm.extend(23, 40), (55, 15))
    expect('d = -15', mm.extend(25, 40), (25, -15))
    expect('d = 0', mm.extend(8, 40), (40, 0))


# model runs

def configured_model():
    model = mm.Model()
    gains = (0, 0, 40, 80)
    for station in range(mm.STATIONS):
        model.ahb_write(mm.ROAD + 4 * station, mm.road_register(1, 1, gains[station], 0))
        model.ahb_write(mm.WIDTH + 4 * station, mm.width_register(64, 0))
        for bank in (2 * station, 2 * station + 1):
            for drift in range(64):
                model.ahb_write(mm.CAL + 0x800 * bank + 4 * drift, 16 * drift)
    return model


def open_all(model, number):
    for station in range(mm.STATIONS):
        model.link_word(station, mm.marker_word(number))


def check_duplicates():
    # station spans of tube 100 with bend b: gains 0, 0, 40, 80
    # A b=0 spans 99..101 everywhere. B b=100 moves stations 2 and 3 clear
    # of A (2 of 4, kept). D b=40 gives 100..102 in station 2 (2 of 3 tubes
    # shared, inside) and 102..104 in station 3 (none), so 3 of 4 against A.
    model = configured_model()
    for number in range(8):
        open_all(model, number)
    spans = [(road['lo'], road['hi']) for road in
             [mm.road_shape(400, 40, 0, model.core_config[mm.ROAD + 4 * s], 0x40) for s in range(4)]]
    expect('spans of D', spans, [(99, 101), (99, 101), (100, 102), (102, 104)])
    model.candidate(mm.candidate_word(5, 400, 0))
    model.candidate(mm.candidate_word(5, 400, 100))
    expect('two stations alike', model.counter['DUP'], 0)
    model.candidate(mm.candidate_word(5, 400, 40))
    expect('three stations alike', model.counter['DUP'], 1)
    expect('history length', len(model.history), 2)

    # chain A (tubes 0-20), B (8-28), C (16-36): B is dropped, so C is kept
    model = configured_model()
    for station in range(mm.STATIONS):
        model.ahb_write(mm.ROAD + 4 * station, mm.road_register(1, 1, 0, 0))
        model.ahb_write(mm.WIDTH + 4 * station, mm.width_register(640, 0))
    for number in range(8):
        open_all(model, number)
    for position, span in ((42, (0, 20)), (74, (8, 28)), (106, (16, 36))):
        shape = mm.road_shape(position, 0, 0, model.core_config[mm.ROAD], model.core_config[mm.WIDTH])
        expect('chain span', (shape['lo'], shape['hi']), span)
        model.candidate(mm.candidate_word(5, position))
    expect('chain duplicates', model.counter['DUP'], 1)
    expect('chain history', [entry[0].shape['lo'] for entry in model.history], [0, 16])


def check_walk_output():
    model = configured_model()
    open_all(model, 7)
    for crossing in (8, 9, 10, 11):
        for station in range(mm.STATIONS):
            model.link_word(station, mm.marker_word(crossing))
        model.link_word(0, mm.hit_word(0, 0, 100, crossing))
    model.ahb_write(mm.ROAD, mm.road_register(2, 1, 0, 0))
    model.candidate(mm.candidate_word(10, 400))
    open_all(model, 12)
    words = [word for station, word in model.epochs[-1] if station == 0]
    expect('read order', [(word >> 34) & 31 for word in words[:-1]], [10, 9, 8, 11])
    expect('end word', words[-1], mm.output_end(0, 10, 4, False))
    expect('hit word', words[0], mm.output_hit(0, 10, 0, 0, 100, 160, 2))


def check_links():
    model = configured_model()
    model.link_word(1, mm.hit_word(0, 0, 5, 5))
    expect('hit before the first marker', model.counter[('LINKERR', 1)], 1)
    model.link_word(1, mm.marker_word(30))
    model.link_word(1, mm.marker_word(3))
    expect('marker out of sequence', model.counter[('LINKERR', 1)], 2)
    expect('count goes on', model.newest[1], 31)
    model.link_word(1, mm.marker_word(0))
    expect('count wraps past 31', model.newest[1], 32)
    for _ in range(17):
        model.link_word(1, mm.hit_word(1, 0, 5, 5))
    expect('17th hit', model.counter[('OVERFLOW', 1)], 1)
    expect('16 stored', len(model.store[1][32][1]), 16)


def check_stale():
    model = configured_model()
    open_all(model, 0)
    model.candidate(mm.candidate_word(0, 400))
    for number in range(1, 33):
        open_all(model, number % 32)
    model.candidate(mm.candidate_word(17, 400))
    expect('fresh candidate', model.counter['STALE'], 0)
    model.fifo.append((9, mm.decode_candidate(mm.candidate_word(1, 400)), [1] * 4))
    model.dispatch()
    expect('window start 32 behind', model.counter['STALE'], 1)
    model.fifo.append((10, mm.decode_candidate(mm.candidate_word(2, 400)), [2] * 4))
    model.dispatch()
    expect('window start 31 behind', model.counter['STALE'], 1)


def check_timeout():
    # road of crossing 9 (window 8 to 10) waits on link 2 at crossing 9, two
    # hits before the time-out point and one after, then one in crossing 10
    model = configured_model()
    for number in range(10):
        open_all(model, number)
    model.candidate(mm.candidate_word(9, 400))
    model.link_word(2, mm.hit_word(0, 0, 100, 5))
    model.link_word(2, mm.hit_word(1, 0, 100, 6))
    model.apply(mm.command(mm.EXPIRE, 2))
    model.link_word(2, mm.hit_word(0, 1, 100, 7))
    words = [word for station, word in model.epochs[-1] if station == 2]
    expect('timed road', [word >> 47 for word in words], [0, 0, 1])
    expect('time-out end', words[-1], mm.output_end(0, 9, 2, True))
    expect('status', model.link_timeout, 0x4)
    expect('late at the time-out', model.counter[('LATE', 2)], 1)
    model.link_word(2, mm.marker_word(10))
    model.link_word(2, mm.hit_word(0, 0, 100, 8))
    expect('late up to the window end', model.counter[('LATE', 2)], 2)
    model.link_word(2, mm.marker_word(11))
    model.link_word(2, mm.hit_word(0, 0, 100, 9))
    expect('stored past the window end', model.counter[('LATE', 2)], 2)
    expect('stored hits', [len(model.store[2][crossing][0]) for crossing in (9, 10, 11)], [1, 0, 1])
    try:
        model.apply(mm.command(mm.EXPIRE, 2))
        failures.append('time-out point with no road waiting: accepted')
    except mm.ModelError:
        pass


def main():
    parser = argparse.ArgumentParser(description='Hand-computed checks of the reference model.')
    parser.add_argument('--mutate', choices=MUTATIONS, help='break one rule of the model first')
    args = parser.parse_args()
    if args.mutate:
        mutate(args.mutate)
    for check in (check_roads, check_products, check_residual, check_threshold, check_walk, check_extension,
                  check_duplicates, check_walk_output, check_links, check_stale, check_timeout):
        try:
            check()
        except mm.ModelError as error:
            failures.append('%s: %s' % (check.__name__, error))
    for text in failures:
        print('FAIL ' + text)
    if failures:
        return 1
    print('model self-test passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
