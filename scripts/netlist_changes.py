#!/usr/bin/env python3
"""Cells and pins of a flat netlist that an ECO changed, and whether each moved pin sees its old net through buffers."""
import argparse
import collections
import re

CELL = re.compile(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
PHYSICAL = ('FILLER_', 'ANTENNA_')


def read_netlist(path):
    cells = {}
    drivers = {}
    for kind, name, body in CELL.findall(open(path).read()):
        pins = {pin: net.strip() for pin, net in PIN.findall(body + ')')}
        cells[name.lstrip('\\')] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name.lstrip('\\')
    return cells, drivers


def buffered_from(net, cells, drivers):
    chain = [net]
    while net in drivers and cells[drivers[net]][0].startswith(('sg13g2_buf', 'sg13g2_dlygate')):
        net = cells[drivers[net]][1]['A']
        chain.append(net)
    return chain


def group(name):
    for prefix in ('spare_', 'input_buffer_', 'eco_cell_', 'fanout', 'rebuffer'):
        if name.startswith(prefix):
            return prefix + '*'
    return name.split('.')[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    args = parser.parse_args()
    old, _ = read_netlist(args.before)
    new, drivers = read_netlist(args.after)

    removed = [name for name in old if name not in new and not name.startswith(PHYSICAL)]
    added = collections.Counter(group(name) for name in new if name not in old and not name.startswith(PHYSICAL))
    print(f'cells removed: {len(removed)}')
    for name in removed:
        print(f'  {name}')
    print(f'cells added: {sum(added.values())}')
    for key, count in added.most_common():
        print(f'  {count:5d} {key}')

    # moved pins of kept cells
    buffered = collections.Counter()
    scan_or_clock = collections.Counter()
    other = []
    for name, (kind, pins) in old.items():
        if name not in new or name.startswith(PHYSICAL):
            continue
        for pin, net in pins.items():
            moved = new[name][1].get(pin)
            if moved == net:
                continue
            if pin in ('SCD', 'SCE', 'CLK'):
                scan_or_clock[pin] += 1
            elif net in buffered_from(moved, new, drivers):
                buffered[group(name)] += 1
            else:
                other.append(f'{name}/{pin}: {net} -> {moved}')
    print(f'pins that see their old net through buffers: {sum(buffered.values())}')
    print(f'scan and clock pins moved: {dict(scan_or_clock)}')
    print(f'pins on another net: {len(other)}')
    for line in other:
        print(f'  {line}')


if __name__ == '__main__':
    main()
