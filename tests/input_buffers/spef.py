"""Move the extracted wires of a routed block onto its new input buffers.

The wire of each buffered port becomes the wire of the buffer's output net, with a stub from the
buffer output back to the old pin node, and each port gets a short net of its own to the buffer
input. Stub and short net are priced by their Manhattan length in the placed database, at the
upper end of the routed Metal3 pin wires of the release (0.10 to 0.15 fF and about 1 ohm a
micron, and 40 ohm of vias). The slow and fast files scale the capacitance as make handoff does.
"""
import argparse

CAPACITANCE_PER_UM = 0.15e-3
RESISTANCE_PER_UM = 1.0
RESISTANCE_OF_VIAS = 40.0
STUB_NODE = 9000


def read_buffers(path):
    buffers = {}
    for line in open(path):
        words = line.replace('{', '').replace('}', '').split()
        if words:
            port, buffer, net, input_reach, output_reach = words
            buffers[port] = dict(buffer=buffer, net=net, input_reach=float(input_reach),
                                 output_reach=float(output_reach))
    return buffers


def moved_lines(source, buffers):
    by_key = {}
    section = None
    current = None
    for line in open(source):
        words = line.split()
        head = words[0] if words else ''
        if head == '*NAME_MAP':
            section = 'map'
        elif head == '*PORTS':
            section = 'ports'
        elif head == '*D_NET':
            section = 'net'
            current = by_key.get(words[1])
            if current:
                stub = buffers[current]['output_reach'] * CAPACITANCE_PER_UM
                words[2] = '%g' % (float(words[2]) + stub)
                line = ' '.join(words) + '\n'
        elif head == '*RES' and current:
            entry = buffers[current]
            half = entry['output_reach'] * CAPACITANCE_PER_UM / 2
            stub = '%s:%d' % (entry['key'], STUB_NODE)
            yield '%d %s:X %g\n' % (STUB_NODE, entry['buffer'], half)
            yield '%d %s %g\n' % (STUB_NODE + 1, stub, half)
            yield line
            yield '%d %s:X %s %g\n' % (STUB_NODE, entry['buffer'], stub,
                                       RESISTANCE_OF_VIAS + entry['output_reach'] * RESISTANCE_PER_UM)
            continue
        elif section == 'map' and len(words) == 2 and words[1] in buffers:
            buffers[words[1]]['key'] = words[0]
            by_key[words[0]] = words[1]
            line = '%s %s\n' % (words[0], buffers[words[1]]['net'])
        elif section == 'net' and current and words[:2] == ['*P', current]:
            line = '*I %s:X O\n' % buffers[current]['buffer']
        elif section == 'net' and head[:1].isdigit() and any(word in buffers for word in words[1:3]):
            # the old pin node, in this net's own entries and in the coupling of its neighbours
            words = ['%s:%d' % (buffers[word]['key'], STUB_NODE) if index in (1, 2) and word in buffers else word
                     for index, word in enumerate(words)]
            line = ' '.join(words) + '\n'
        yield line
    for port, entry in buffers.items():
        capacitance = entry['input_reach'] * CAPACITANCE_PER_UM
        resistance = RESISTANCE_OF_VIAS + entry['input_reach'] * RESISTANCE_PER_UM
        text = ('\n*D_NET %s %g\n*CONN\n*P %s I\n*I %s:A I\n*CAP\n1 %s %g\n2 %s:A %g\n*RES\n1 %s %s:A %g\n*END\n'
                % (port, capacitance, port, entry['buffer'], port, capacitance / 2, entry['buffer'],
                   capacitance / 2, port, entry['buffer'], resistance))
        yield from text.splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('spef', help='typical SPEF of the routed block')
    parser.add_argument('buffers', help='buffer list written by the trial session')
    parser.add_argument('prefix', help='output path less _<corner>.spef')
    parser.add_argument('--scale', action='append', default=[], metavar='CORNER=FACTOR')
    args = parser.parse_args()

    buffers = read_buffers(args.buffers)
    corners = {'typical': 1.0}
    corners.update((corner, float(factor)) for corner, factor in (item.split('=') for item in args.scale))
    outputs = {corner: open('%s_%s.spef' % (args.prefix, corner), 'w') for corner in corners}
    section = None
    for line in moved_lines(args.spef, buffers):
        words = line.split()
        if words and words[0].startswith('*'):
            section = words[0]
        for corner, factor in corners.items():
            text = line
            if factor != 1.0 and words:
                if words[0] == '*D_NET':
                    text = ' '.join(words[:2] + ['%g' % (float(words[2]) * factor)]) + '\n'
                elif section == '*CAP' and words[0][0].isdigit():
                    text = ' '.join(words[:-1] + ['%g' % (float(words[-1]) * factor)]) + '\n'
            outputs[corner].write(text)
    missing = sorted(port for port, entry in buffers.items() if 'key' not in entry)
    if missing:
        raise SystemExit('no net in the SPEF for %s' % ', '.join(missing))
    print('moved the wires of %d ports onto their buffers' % len(buffers))


if __name__ == '__main__':
    main()
