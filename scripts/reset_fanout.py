#!/usr/bin/env python3
"""Sinks of each reset repeater in a flat gate-level netlist, past buffers and inverters."""
import argparse
import collections
import re

CELL = re.compile(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
REPEATERS = ['ingest', 'envelope', 'signature', 'pulse_list', 'cluster', 'attribute', 'bracket', 'reply',
             'counters', 'registers']


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    for kind, name, body in CELL.findall(open(path).read()):
        pins = {pin: net.strip() for pin, net in PIN.findall(body + ')')}
        cells[name.lstrip('\\')] = (kind, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name.lstrip('\\'), kind, pin))
    return cells, loads


def sinks(net, cells, loads):
    found = []
    for name, kind, pin in loads.get(net, []):
        if kind.startswith(('sg13g2_antenna', 'sg13g2_fill')):
            continue
        if kind.startswith(('sg13g2_buf', 'sg13g2_dlygate', 'sg13g2_inv')):
            pins = cells[name][1]
            found += sinks(pins.get('X', pins.get('Y')), cells, loads)
        else:
            found.append((name, kind, pin))
    return found


def registers_fed(name, cells, loads):
    # data registers that a logic sink of the reset reaches, up to the next register
    reached = collections.Counter()
    pending = [net for pin, net in cells[name][1].items() if pin in OUTPUTS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, kind, pin in loads.get(net, []):
            if kind.startswith(('sg13g2_antenna', 'sg13g2_fill')):
                continue
            if 'df' in kind or kind.startswith('RM_'):
                register = re.sub(r'(\[\d+\])?\$.*$', '', load)
                reached[f'{register}/{pin}'] += 1
            else:
                pending += [net for pin, net in cells[load][1].items() if pin in OUTPUTS]
    return reached


def unit(name):
    return name.split('.')[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--list', action='store_true', help='name every sink that is not a reset pin')
    args = parser.parse_args()
    cells, loads = read_netlist(args.netlist)

    print(f'{args.netlist}')
    for repeater in REPEATERS:
        register = next((name for name in cells if name.startswith(f'u_{repeater}_reset.release_q')), None)
        mux = cells.get(f'u_{repeater}_reset.u_bypass')
        if register is None or mux is None:
            print(f'u_{repeater}_reset: no release register or bypass in this netlist')
            continue
        for label, net in (('release_q', cells[register][1]['Q']), ('bypass', mux[1]['X'])):
            found = sinks(net, cells, loads)
            groups = collections.Counter(f'{unit(name)}/{pin}' for name, _, pin in found)
            text = ', '.join(f'{key} {count}' for key, count in sorted(groups.items()))
            print(f'u_{repeater}_reset {label:9s} {net:34s} {len(found):4d}  {text}')
            if args.list:
                for name, kind, pin in found:
                    if pin != 'RESET_B':
                        reached = registers_fed(name, cells, loads)
                        text = ', '.join(f'{key} {count}' for key, count in sorted(reached.items()))
                        print(f'    {name}/{pin} ({kind}) reaches {text}')


if __name__ == '__main__':
    main()
