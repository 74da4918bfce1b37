#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan'))
import liberty
import netlist
import scan_shift


def instance_span(text, name):
    escaped = re.escape('\\' + name + ' ') if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else re.escape(name)
    match = re.search(r'\s' + escaped + r'\s*\(', text)
    if not match:
        raise SystemExit(f'{name} not found in the netlist text')
    end = text.index(';', match.end())
    return match.start(), end


def pin_connection(text, span, pin):
    match = re.compile(r'\.' + pin + r'\(([^()]*)\)').search(text, span[0], span[1])
    if not match:
        raise SystemExit(f'no {pin} connection in {text[span[0]:span[0] + 80]!r}')
    return match


def main():
    parser = argparse.ArgumentParser(description='Damaged copies of a stitched netlist for the scan check.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--physical', nargs='*', default=[])
    parser.add_argument('--damage', choices=['swap', 'shift-enable'], required=True)
    arguments = parser.parse_args()

    library = liberty.Library(arguments.liberty, arguments.macros, arguments.physical)
    members, _ = scan_shift.Trace(netlist.read(arguments.netlist), library).chain(0)
    with open(arguments.netlist) as stream:
        text = stream.read()

    # Swapping the scan inputs of the second and fourth flops of chain 0 cuts the second and
    # third out into a loop of their own.
    if arguments.damage == 'swap':
        first = pin_connection(text, instance_span(text, members[1].name), 'SI')
        second = pin_connection(text, instance_span(text, members[3].name), 'SI')
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                + first.group(1) + text[second.end(1):])
        print(f'swapped SI of {members[1].name} and {members[3].name}')
    else:
        middle = members[len(members) // 2]
        enable = pin_connection(text, instance_span(text, middle.name), 'SE')
        text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
        print(f'tied SE of {middle.name} low')

    with open(arguments.output, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    main()
