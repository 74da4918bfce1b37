#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan'))
import liberty
import netlist


def check(path, library, allowed, expected):
    modules = netlist.read_modules(path)
    top = next(iter(modules)) if len(modules) == 1 else None
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise netlist.NetlistError(f'{path}: {len(tops)} top modules')
        top = tops[0]

    inside = []
    outside = []
    for name, cell in netlist.leaf_instances(modules, top):
        if library.kind(cell) != 'standard':
            continue
        pins = library.cells[cell].async_pins()
        if not pins:
            continue
        record = f'{name} ({cell}: {", ".join(pins)})'
        if name.startswith(allowed + '.') or name.startswith(allowed + '/'):
            inside.append(record)
        else:
            outside.append(record)

    count = len(inside) + len(outside)
    if outside:
        print(f'FAIL async_flops {path}: {count} asynchronous flops, {len(outside)} outside {allowed}')
    elif len(inside) != expected:
        print(f'FAIL async_flops {path}: {count} asynchronous flops in {allowed}, expected {expected}')
    else:
        print(f'PASS async_flops {path}: {count} asynchronous flops, all in {allowed}')
    for record in inside:
        print(f'  in {allowed}: {record}')
    for record in outside:
        print(f'  outside: {record}')
    return not outside and len(inside) == expected


def main():
    parser = argparse.ArgumentParser(description='Asynchronous set and reset flops must lie in the reset synchronizer.')
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--physical', nargs='*', default=[])
    parser.add_argument('--allowed', default='u_reset', help='instance whose flops may be asynchronous')
    parser.add_argument('--expected', type=int, default=2, help='asynchronous flops in that instance')
    arguments = parser.parse_args()

    try:
        library = liberty.Library(arguments.liberty, arguments.macros, arguments.physical)
        results = [check(path, library, arguments.allowed, arguments.expected) for path in arguments.netlists]
    except (OSError, liberty.LibertyError, netlist.NetlistError) as error:
        print(f'FAIL async_flops: could not run: {error}')
        return 2
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
