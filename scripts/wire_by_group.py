import argparse
import re
import sys
from collections import defaultdict

# Routed wire of each DEF by group of nets: scan hops (a scan input among the pins), clock nets,
# the unit whose cells hold most of a net's pins, and the rest (gates without a unit prefix).
CLOCK_PINS = ('CLK', 'clk', 'GCLK')


def group_of(pins):
    if any(pin == 'SI' for _, pin in pins):
        return 'scan'
    if any(pin in CLOCK_PINS for _, pin in pins) and any('clk' in cell or 'clock' in cell for cell, _ in pins):
        return 'clock'
    units = [cell.split('.')[0] for cell, _ in pins if cell.startswith('u_')]
    if units:
        return max(sorted(set(units)), key=units.count)
    return 'other'


def wire_by_group(path):
    text = open(path).read()
    start, end = text.find('\nNETS '), text.find('\nEND NETS')
    if start < 0 or end < 0:
        raise ValueError(f'{path} has no NETS section')
    totals = defaultdict(float)
    for block in text[start:end].split('\n    - ')[1:]:
        head, _, routes = block.partition('+ ROUTED')
        pins = re.findall(r'\( (\S+) (\S+) \)', head)
        length = 0
        for segment in re.finditer(r'\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)', routes):
            x1, y1, x2, y2 = segment.groups()
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        totals[group_of(pins)] += length / 1000.0
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    args = parser.parse_args()
    try:
        before, after = wire_by_group(args.before), wire_by_group(args.after)
    except (OSError, ValueError) as error:
        print(f'FAIL wire by group: could not run: {error}')
        return 1
    print(f"{'group':12s} {'before_um':>10s} {'after_um':>10s} {'change':>9s}")
    for group in sorted(set(before) | set(after), key=lambda name: -before.get(name, 0.0)):
        change = after.get(group, 0.0) - before.get(group, 0.0)
        print(f'{group:12s} {before.get(group, 0.0):10.0f} {after.get(group, 0.0):10.0f} {change:+9.0f}')
    print(f"{'total':12s} {sum(before.values()):10.0f} {sum(after.values()):10.0f}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
