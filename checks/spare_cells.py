#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

SPARE = re.compile(r'^spare_(\d+)_\w+$')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


class LayoutError(Exception):
    pass


Cell = collections.namedtuple('Cell', 'width height inputs outputs clocks block')
Component = collections.namedtuple('Component', 'name master status x y')


def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'^MACRO (\S+)\s*$(.*?)^END \1\s*$', text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            if not size:
                raise LayoutError(f'{path}: macro {name} has no SIZE')
            inputs, outputs, clocks = set(), set(), set()
            for pin in re.finditer(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                use = re.search(r'^\s*USE\s+(\w+)', pin_body, re.M)
                direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin_body, re.M)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                if not direction:
                    raise LayoutError(f'{path}: pin {name}/{pin_name} has no DIRECTION')
                if direction.group(1) == 'INPUT':
                    inputs.add(pin_name)
                    if use and use.group(1) == 'CLOCK':
                        clocks.add(pin_name)
                elif direction.group(1) == 'OUTPUT':
                    outputs.add(pin_name)
            block = bool(re.search(r'^\s*CLASS\s+BLOCK\b', body, re.M))
            cells[name] = Cell(float(size.group(1)), float(size.group(2)), inputs, outputs, clocks, block)
    if not cells:
        raise LayoutError('the LEF files hold no macro')
    return cells


def section(text, name, path):
    match = re.search(rf'^\s*{name} \d+ ;(.*?)^\s*END {name}\s*$', text, re.M | re.S)
    if not match:
        raise LayoutError(f'{path} has no {name} section')
    return [statement.strip() for statement in match.group(1).split(';') if statement.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r'^\s*UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise LayoutError(f'{path} has no UNITS line')
    scale = float(units.group(1))

    components = {}
    for statement in section(text, 'COMPONENTS', path):
        match = re.match(r'-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?', statement, re.S)
        if not match:
            raise LayoutError(f'{path}: component not parsed: {statement[:80]}')
        name, master, status, x, y = match.groups()
        position = (int(x) / scale, int(y) / scale) if status else (None, None)
        components[name] = Component(name, master, status or 'UNPLACED', *position)

    nets = {}
    for statement in section(text, 'NETS', path):
        match = re.match(r'-\s+(\S+)(.*)', statement, re.S)
        if not match:
            raise LayoutError(f'{path}: net not parsed: {statement[:80]}')
        name, rest = match.groups()
        nets[name] = CONNECTION.findall(rest.split(' + ')[0])
    return components, nets


def plain(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, components, nets, cells, inverters):
        self.components = components
        self.inverters = inverters
        self.cells = cells
        self.nets = nets
        self.net_of = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
        for component in components.values():
            if component.master not in cells:
                raise LayoutError(f'no LEF view of {component.master} ({plain(component.name)})')

    def cell(self, name):
        return self.cells[self.components[name].master]

    def driver(self, net):
        pins = self.nets.get(net, [])
        drivers = [(owner, pin) for owner, pin in pins if owner != 'PIN' and pin in self.cell(owner).outputs]
        if not drivers:
            drivers = [(owner, pin) for owner, pin in pins if owner == 'PIN']
        return drivers[0] if len(drivers) == 1 else None

    def is_repeater(self, name):
        cell = self.cell(name)
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.clocks

    def source(self, net):
        # The port or cell output behind a net, through buffers and inverters, and whether an odd
        # number of inverters lies between.
        inverted = False
        for _ in range(100):
            driver = self.driver(net)
            if driver is None:
                return None, inverted
            owner, pin = driver
            if owner == 'PIN' or not self.is_repeater(owner):
                return driver, inverted
            inverted ^= bool(re.match(self.inverters, self.components[owner].master))
            net = self.net_of.get((owner, next(iter(self.cell(owner).inputs))))
            if net is None:
                return driver, inverted
        return None, inverted

    def is_tied(self, name, pin):
        net = self.net_of.get((name, pin))
        if net is None:
            return False
        driver = self.driver(net)
        if driver is None or driver[0] == 'PIN':
            return False
        tie = self.cell(driver[0])
        return not tie.inputs and len(tie.outputs) == 1

    def scan_loads(self, net, scan_out):
        # Scan inputs and scan output ports that a scan path reaches, through buffers and inverters.
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                if owner == 'PIN':
                    if plain(pin).startswith(scan_out):
                        found.append((owner, pin))
                elif pin == 'SI':
                    found.append((owner, pin))
                elif pin in self.cell(owner).inputs and self.is_repeater(owner):
                    output = self.net_of.get((owner, next(iter(self.cell(owner).outputs))))
                    if output:
                        queue.append(output)
        return found

    def chains(self, scan_inputs, scan_out, faults):
        members, lengths = set(), []
        for port in scan_inputs:
            net = self.net_of.get(('PIN', port))
            length = 0
            while True:
                loads = self.scan_loads(net, scan_out) if net else []
                if len(loads) != 1:
                    faults.append(f'the chain from {plain(port)} reaches {len(loads)} scan inputs or outputs '
                                  f'after {length} flops, at net {plain(str(net))}')
                    break
                owner, pin = loads[0]
                if owner == 'PIN':
                    break
                if owner in members:
                    faults.append(f'the chain from {plain(port)} loops at {plain(owner)}')
                    break
                members.add(owner)
                length += 1
                net = next((self.net_of[(owner, out)] for out in sorted(self.cell(owner).outputs)
                            if (owner, out) in self.net_of), None)
            lengths.append(length)
        return members, lengths


def check(arguments):
    cells = read_lef(arguments.lef)
    components, nets = read_def(arguments.layout)
    layout = Layout(components, nets, cells, arguments.inverters)
    faults = []

    groups = collections.defaultdict(list)
    for name in components:
        match = SPARE.match(plain(name))
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        raise LayoutError(f'{arguments.layout} holds no spare_* cell')

    # GROUPS
    flops = []
    for number, names in sorted(groups.items()):
        group_flops = [name for name in names if 'SI' in layout.cell(name).inputs]
        if len(group_flops) != 1:
            faults.append(f'spare group {number} holds {len(group_flops)} scan flops')
        flops += group_flops
        for name in names:
            component = components[name]
            if component.status != 'FIXED':
                faults.append(f'{plain(name)} is {component.status}, not FIXED')
            for pin in sorted(layout.cell(name).inputs):
                if name in group_flops and pin != 'D':
                    continue
                if not layout.is_tied(name, pin):
                    faults.append(f'{plain(name)}/{pin} is not tied')

    # CLOCK AND SCAN ENABLE
    for name in flops:
        for pin, port in (('CLK', arguments.clock), ('SE', arguments.scan_enable)):
            net = layout.net_of.get((name, pin))
            if net is None:
                faults.append(f'{plain(name)}/{pin} is on no net, not on {port}')
                continue
            driver, inverted = layout.source(net)
            if driver != ('PIN', port):
                behind = f'{plain(driver[0])}/{driver[1]}' if driver else 'no single driver'
                faults.append(f'{plain(name)}/{pin} is on {plain(net)} behind {behind}, not on {port}')
            elif inverted:
                faults.append(f'{plain(name)}/{pin} is on {plain(net)}, the inverse of {port}')

    # SCAN CHAINS
    scan_inputs = sorted((pin for owner, pin in (key for key in layout.net_of) if owner == 'PIN'
                          and re.fullmatch(arguments.scan_in + r'\\?\[\d+\\?\]', pin)),
                         key=lambda pin: int(re.search(r'(\d+)', pin).group(1)))
    if not scan_inputs:
        raise LayoutError(f'no {arguments.scan_in} port is connected')
    members, lengths = layout.chains(scan_inputs, arguments.scan_out, faults)
    for name in flops:
        if name not in members:
            faults.append(f'{plain(name)} is in no scan chain')

    # REACH
    centres = {}
    for number, names in groups.items():
        left = min(components[name].x for name in names)
        bottom = min(components[name].y for name in names)
        right = max(components[name].x + layout.cell(name).width for name in names)
        top = max(components[name].y + layout.cell(name).height for name in names)
        centres[number] = ((left + right) / 2, (bottom + top) / 2)
    bins = collections.defaultdict(list)
    for centre in centres.values():
        bins[(int(centre[0] // arguments.reach), int(centre[1] // arguments.reach))].append(centre)

    registers = [component for component in components.values() if re.match(arguments.registers, component.master)]
    if not registers:
        raise LayoutError(f'no register matches {arguments.registers}')
    farthest, farthest_name, far = 0.0, '', []
    for register in registers:
        if register.x is None:
            faults.append(f'register {plain(register.name)} is not placed')
            continue
        cell = cells[register.master]
        x, y = register.x + cell.width / 2, register.y + cell.height / 2
        column, row = int(x // arguments.reach), int(y // arguments.reach)
        distance = min((math.hypot(x - cx, y - cy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                        for cx, cy in bins.get((column + i, row + j), [])), default=math.inf)
        if distance > arguments.reach:
            far.append((distance, register.name))
        if distance > farthest:
            farthest, farthest_name = distance, register.name
    for distance, name in sorted(far, reverse=True)[:5]:
        shown = f'{distance:.2f} um' if distance < math.inf else f'more than {2 * arguments.reach:g} um'
        faults.append(f'register {plain(name)} has no spare group within {arguments.reach:g} um (nearest {shown})')
    if len(far) > 5:
        faults.append(f'{len(far) - 5} more registers have no spare group within {arguments.reach:g} um')

    standard = sum(1 for component in components.values()
                   if not re.match(arguments.physical, component.master) and not cells[component.master].block)
    spare_count = sum(len(names) for names in groups.values())
    summary = (f'{len(groups)} groups, {spare_count} spare cells ({100.0 * spare_count / standard:.2f}% of {standard} '
               f'standard cells); {len(registers)} registers, the farthest {plain(farthest_name)} at {farthest:.2f} um '
               f'from a group; {len(scan_inputs)} chains of {min(lengths)} to {max(lengths)} flops')
    for fault in faults:
        print(f'FAIL spare_cells: {fault}')
    verdict = 'FAIL' if faults else 'PASS'
    print(f'{verdict} spare_cells {arguments.layout}: {summary}')
    return not faults


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a placed or routed layout: reach, tie-offs, clock and scan.')
    parser.add_argument('layout', help='DEF of the placed or routed block')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF views of every cell and macro')
    parser.add_argument('--reach', type=float, default=15.0, help='largest distance from a register to a group centre, um')
    parser.add_argument('--clock', default='clk', help='port of the free-running clock')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--registers', default=r'(S?DFF|SDF|DHL|DLL)', help='masters of registers, a regular expression')
    parser.add_argument('--inverters', default=r'(INV|CKINV)', help='masters that invert, a regular expression')
    parser.add_argument('--physical', default=r'(TAPCELL|FILLER|DECAP)', help='masters that are no standard cells')
    arguments = parser.parse_args()
    try:
        return 0 if check(arguments) else 1
    except (OSError, LayoutError) as error:
        print(f'FAIL spare_cells: could not run: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
