#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'scan'))
import liberty
import netlist

FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}


def check(path, library, limit):
    modules = netlist.read_modules(path)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist.NetlistError(f'{path}: {len(tops)} top modules')

    counts = collections.Counter()
    others = collections.Counter()
    for _, cell in netlist.leaf_instances(modules, tops[0]):
        kind = library.kind(cell)
        if kind != 'standard':
            others[kind] += 1
            continue
        match = re.search(r'_ASAP7_75t_(L|R|SL)$', cell)
        if not match:
            raise liberty.LibertyError(f'standard cell {cell} has no threshold flavour in its name')
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise netlist.NetlistError(f'{path}: no standard cells')
    share = 100.0 * counts['SLVT'] / total
    verdict = 'PASS' if share <= limit else 'FAIL'
    figures = ', '.join(f'{name} {counts[name]}' for name in ('LVT', 'RVT', 'SLVT'))
    print(f'{verdict} vt_share {path}: SLVT {share:.1f}% of {total} standard cells (limit {limit:g}%): {figures}')
    if others:
        print('  not counted: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(others.items())))
    return share <= limit


def main():
    parser = argparse.ArgumentParser(description='Share of SLVT cells among the standard cells of a netlist.')
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--physical', nargs='*', default=[])
    parser.add_argument('--limit', type=float, default=32.0, help='largest SLVT share in percent')
    arguments = parser.parse_args()

    try:
        library = liberty.Library(arguments.liberty, arguments.macros, arguments.physical)
        results = [check(path, library, arguments.limit) for path in arguments.netlists]
    except (OSError, liberty.LibertyError, netlist.NetlistError) as error:
        print(f'FAIL vt_share: could not run: {error}')
        return 2
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
