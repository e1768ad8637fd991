"""Hot spots of the static drop, from the sign-off's voltage tables.

usage: python3 flow/hotspots.py IR_DIR POWER_TSV OUT_DIR LABEL [RUN]

IR_DIR holds the sign-off's NET.voltage.csv and NET.tcl (feed points and
supply) for VDD and VSS, POWER_TSV its power/instances.tsv. A hot spot is
defined in the Marsica-HX specification, section Hot spots: a window whose
worst instance drop exceeds what its distance from the nearest tap explains
by the share and the floor below. Writes OUT_DIR/hotspots_LABEL.txt and one map a rail,
OUT_DIR/marsica_hx_ir_RAIL_LABEL.png.
"""
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

WINDOW_UM = 50.0
DISTANCE_BIN_UM = 100.0
EXCESS_SHARE = 0.25
EXCESS_FLOOR_MV = 1.0
LOAD_FACTOR = 1.25
MAP_BIN_UM = 10.0
SCALE = 2
RAILS = ('VDD', 'VSS')


def fail(message):
    print(f'FAIL hot spots not measured: {message}')
    sys.exit(1)


def taps(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f'{path}: {error}')
    supply = re.search(r'set ::so::volts "([\d.]+)"', text)
    if not supply:
        fail(f'{path}: no supply voltage')
    match = re.search(r'set ::so::sources \[list (.*)\]\s*$', text, re.M)
    if not match:
        fail(f'{path}: no feed points')
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match[1])
    if not boxes:
        fail(f'{path}: feed points not parsed')
    # database units of 1 nm
    points = numpy.array([((int(x0) + int(x1)) / 2000.0, (int(y0) + int(y1)) / 2000.0)
                          for _, x0, y0, x1, y1 in boxes])
    return points, float(supply[1])


def drops(path, rail, supply):
    worst = {}
    try:
        with open(path, newline='') as stream:
            for row in csv.DictReader(stream):
                volts = float(row['Voltage'])
                drop = (supply - volts if rail == 'VDD' else volts) * 1000.0
                name = row['Instance']
                # fill cells draw no current
                if name.startswith('FILLER_'):
                    continue
                if name not in worst or drop > worst[name][2]:
                    worst[name] = (float(row['X location']), float(row['Y location']), drop)
    except (OSError, KeyError, ValueError) as error:
        fail(f'{path}: {error}')
    if not worst:
        fail(f'{path}: no terminals')
    return worst


def powers(path):
    table = {}
    try:
        with open(path, newline='') as stream:
            for row in csv.DictReader(stream, delimiter='\t'):
                table[row['instance']] = (row['cell'], float(row['total_w']))
    except (OSError, KeyError, ValueError) as error:
        fail(f'{path}: {error}')
    if not table:
        fail(f'{path}: no instances')
    return table


def png(path, pixels, text):
    height, width, _ = pixels.shape
    raw = b''.join(b'\x00' + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    path.write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)) +
                     chunk(b'tEXt', b'Comment\x00' + text.encode()) + chunk(b'IDAT', zlib.compress(raw, 9)) +
                     chunk(b'IEND', b''))


def draw(path, xs, ys, values, worst, spots, text):
    columns = int(numpy.ceil(xs.max() / MAP_BIN_UM)) + 1
    rows = int(numpy.ceil(ys.max() / MAP_BIN_UM)) + 1
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, ((ys / MAP_BIN_UM).astype(int), (xs / MAP_BIN_UM).astype(int)), values)

    # white through yellow to red, grey where no cell is
    level = numpy.clip(grid / worst, 0.0, 1.0)
    pixels = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
    pixels[..., 0] = 255
    pixels[..., 1] = numpy.where(level < 0.5, 255, 255 * (2 - 2 * level)).astype(numpy.uint8)
    pixels[..., 2] = numpy.where(level < 0.5, 255 * (1 - 2 * level), 0).astype(numpy.uint8)
    pixels[grid < 0] = (160, 160, 160)

    # hot-spot windows outlined in blue
    step = int(WINDOW_UM / MAP_BIN_UM)
    for row, column in spots:
        top, left = row * step, column * step
        bottom, right = min(top + step, rows) - 1, min(left + step, columns) - 1
        pixels[top:bottom + 1, [left, right]] = (0, 0, 255)
        pixels[[top, bottom], left:right + 1] = (0, 0, 255)

    pixels = pixels[::-1].repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    png(path, numpy.ascontiguousarray(pixels), text)


def rail_report(rail, ir_dir, power, out, label, run):
    feed, supply = taps(ir_dir / f'{rail}.tcl')
    worst = drops(ir_dir / f'{rail}.voltage.csv', rail, supply)
    names = list(worst)
    xs = numpy.array([worst[name][0] for name in names])
    ys = numpy.array([worst[name][1] for name in names])
    values = numpy.array([worst[name][2] for name in names])

    # worst drop of each window, and its centre's distance from the nearest tap
    keys = (ys // WINDOW_UM).astype(int) * 100000 + (xs // WINDOW_UM).astype(int)
    order = numpy.lexsort((-values, keys))
    first = numpy.ones(len(order), dtype=bool)
    first[1:] = keys[order][1:] != keys[order][:-1]
    window_keys = keys[order][first]
    window_drops = values[order][first]
    window_worst = numpy.array(names, dtype=object)[order][first]
    centres = numpy.stack(((window_keys % 100000 + 0.5) * WINDOW_UM, (window_keys // 100000 + 0.5) * WINDOW_UM), axis=1)
    distance = numpy.min(numpy.linalg.norm(centres[:, None, :] - feed[None, :, :], axis=2), axis=1)

    # drop that distance alone explains: the median window at that distance
    bins = (distance // DISTANCE_BIN_UM).astype(int)
    medians = {int(b): float(numpy.median(window_drops[bins == b])) for b in numpy.unique(bins)}
    known = numpy.array(sorted(medians))
    expected = numpy.interp(distance / DISTANCE_BIN_UM - 0.5, known, [medians[b] for b in known])

    excess = window_drops - expected
    hot = (window_drops > (1 + EXCESS_SHARE) * expected) & (excess > EXCESS_FLOOR_MV)
    spots = [(int(key // 100000), int(key % 100000)) for key in window_keys[hot]]

    lines = [f'{rail}: worst {values.max():.3f} mV ({100 * values.max() / 1000 / supply:.3f}% of {supply} V), '
             f'{LOAD_FACTOR:g} x power {LOAD_FACTOR * values.max():.3f} mV '
             f'({100 * LOAD_FACTOR * values.max() / 1000 / supply:.3f}%), at {names[int(values.argmax())]}; '
             f'{len(window_drops)} windows of {WINDOW_UM:g} um, {int(hot.sum())} hot']
    for index in numpy.argsort(-excess)[:max(int(hot.sum()), 5)]:
        row, column = int(window_keys[index] // 100000), int(window_keys[index] % 100000)
        inside = (keys == window_keys[index])
        members = [names[i] for i in numpy.flatnonzero(inside)]
        loads = sorted(((power.get(name, ('?', 0.0))[1], name, power.get(name, ('?', 0.0))[0]) for name in members),
                       reverse=True)[:4]
        lines.append(f'  {"HOT " if hot[index] else "    "}window x {column * WINDOW_UM:.0f}-{(column + 1) * WINDOW_UM:.0f} '
                     f'y {row * WINDOW_UM:.0f}-{(row + 1) * WINDOW_UM:.0f} um: {window_drops[index]:.3f} mV against '
                     f'{expected[index]:.3f} mV at {distance[index]:.0f} um from a tap (+{excess[index]:.3f} mV), '
                     f'worst {window_worst[index]}; most power: ' +
                     ', '.join(f'{name} ({cell}, {1e6 * watts:.1f} uW)' for watts, name, cell in loads))

    image = out / f'marsica_hx_ir_{rail.lower()}_{label}.png'
    draw(image, xs, ys, values, values.max(), spots,
         f'{rail} static drop of each instance, {label} run, {run}; worst {values.max():.3f} mV; hot windows outlined')
    return lines, values.max(), int(hot.sum())


def main():
    if len(sys.argv) not in (5, 6):
        fail(__doc__.split('\n\n')[1])
    ir_dir, power_tsv, out, label = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    run = sys.argv[5] if len(sys.argv) == 6 else str(ir_dir)
    out.mkdir(parents=True, exist_ok=True)
    power = powers(power_tsv)
    total = sum(watts for _, watts in power.values())

    lines = [f'{label} run ({run}): {1000 * total:.2f} mW over {len(power)} instances in {power_tsv}']
    for rail in RAILS:
        rail_lines, _, _ = rail_report(rail, ir_dir, power, out, label, run)
        lines += rail_lines
    text = '\n'.join(lines) + '\n'
    (out / f'hotspots_{label}.txt').write_text(text)
    print(text, end='')


if __name__ == '__main__':
    main()
