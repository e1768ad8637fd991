#!/usr/bin/env python3
"""Idle power by register group and clock cell class, from a power run's
instances.tsv (sign-off's power check, one row per instance)."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

REGISTER = re.compile(r'^sg13g2_(s?dfr|dfrbp|sdfrbp|dlh|sdfbb|dfbb|edf)')
GATE = re.compile(r'^sg13g2_(s?lgcp|slgcp)')
MACRO = re.compile(r'^(RM_|IHPSG13)')

# clock buffers by the names that the tree stage gives them
CLOCK_NAMES = [
    ('root gate drive and leaf buffers', re.compile(r'(_drive|_leaf_\d+)$')),
    ('tree buffers (TritonCTS)', re.compile(r'^clkbuf_')),
    ('balance and port delay cells', re.compile(r'^(clock_balance|port_delay)_')),
    ('root and spread buffers', re.compile(r'(_root_gates|_root_spread|_root_spread_(north|south)|_south|_north)$')),
]


def group_name(instance):
    name = instance.replace('\\', '')
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'\[\d+\]', '[]', name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances', help="power run's instances.tsv")
    parser.add_argument('--run', required=True, help='name of the run, written into the table')
    parser.add_argument('--top', type=int, default=25)
    parser.add_argument('--out', type=Path)
    args = parser.parse_args()

    try:
        with open(args.instances, newline='') as stream:
            rows = list(csv.DictReader(stream, delimiter='\t'))
    except OSError as error:
        sys.exit(f'{args.instances}: {error}')
    if not rows or not {'instance', 'cell', 'total_w'} <= set(rows[0]):
        sys.exit(f'{args.instances}: no instance, cell and total_w columns')

    total = 0.0
    classes = collections.Counter()
    registers = collections.Counter()
    register_count = collections.Counter()
    for row in rows:
        try:
            power = float(row['total_w'])
        except ValueError:
            sys.exit(f"{args.instances}: unparsed power {row['total_w']!r} at {row['instance']}")
        cell = row['cell']
        if MACRO.match(cell):
            classes['SRAM macros'] += power
            continue
        total += power
        if REGISTER.match(cell):
            classes['registers'] += power
            key = group_name(row['instance'])
            registers[key] += power
            register_count[key] += 1
        elif GATE.match(cell):
            classes['clock gates'] += power
        else:
            for label, pattern in CLOCK_NAMES:
                if pattern.search(row['instance'].replace('\\', '')):
                    classes[label] += power
                    break
            else:
                classes['other cells (logic, repeaters, ties)'] += power
    if total <= 0.0:
        sys.exit(f'{args.instances}: no standard-cell power')

    lines = [f'Idle power of {args.run}: {total * 1e3:.3f} mW in standard cells', '']
    lines += ['Class,mW,share of standard cells']
    for label, power in classes.most_common():
        share = '' if label == 'SRAM macros' else f'{100 * power / total:.1f}%'
        lines.append(f'{label},{power * 1e3:.3f},{share}')
    lines += ['', f'Register groups, the {args.top} largest', 'Group,registers,mW,share of standard cells']
    for key, power in registers.most_common(args.top):
        lines.append(f'{key},{register_count[key]},{power * 1e3:.3f},{100 * power / total:.2f}%')
    text = '\n'.join(lines) + '\n'
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end='')


if __name__ == '__main__':
    main()
