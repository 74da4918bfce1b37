#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers, taken from the new netlist for the layout stage."""
import argparse
import re
import sys
from pathlib import Path


class ConeError(Exception):
    pass


# LIBRARY VIEWS
def read_lef(paths):
    """Each macro's class and the direction of each of its signal pins."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = {'class': None, 'pins': {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == 'CLASS' and master['class'] is None and pin is None:
                master['class'] = words[1]
            elif words[0] == 'PIN':
                pin = words[1]
                master['pins'][pin] = {'direction': None, 'use': 'SIGNAL'}
            elif words[0] == 'DIRECTION' and pin is not None:
                master['pins'][pin]['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                master['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_record(path):
    """Register record of one synthesis run: instance -> (source, pin, polarity)."""
    record = {}
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 6:
            raise ConeError(f'{path} line {number} is not parsed: {line!r}')
        source, fate, instance, pin, polarity, _ = fields
        if fate != 'kept':
            continue
        record[instance] = (source, pin, polarity)
        sources[source] = instance
    if not record:
        raise ConeError(f'{path} names no kept register')
    return record, sources


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\[|\]|\{|\}|\(|\)|,|\.|:|\S")


def bits_of(tokens, widths):
    """The bit nets of one connection, most significant first, as in a concatenation."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in '{},':
            position += 1
            continue
        if re.fullmatch(r"\d+'[bhdo].*", token):
            size, value = token.split("'")
            digits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]))[2:]
            bits.extend(f'1\'b{bit}' for bit in digits.zfill(int(size))[-int(size):])
            position += 1
            continue
        name = token[1:] if token.startswith('\\') else token
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            index = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                step = -1 if index >= low else 1
                bits.extend(f'{name}[{bit}]' for bit in range(index, low + step, step))
                position += 5
            else:
                bits.append(f'{name}[{index}]')
                position += 3
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path, masters, assigns=False):
    """Ports and instances of a flat netlist; each instance pin maps to its bit nets. The layout's
    own netlist may join ports by assign statements, which only its instance names are read from."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    widths = {}
    ports = {}
    instances = {}
    for statement in text.split(';'):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ('module', 'endmodule'):
            continue
        if tokens[0] in ('input', 'output', 'inout', 'wire'):
            names = [token for token in tokens[1:] if token not in ',']
            if len(names) > 1 and names[0] == '[':
                widths_here = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                widths_here = None
            for name in names:
                name = name[1:] if name.startswith('\\') else name
                if widths_here:
                    widths[name] = widths_here
                if tokens[0] != 'wire':
                    ports[name] = tokens[0]
            continue
        if tokens[0] == 'assign' and assigns:
            continue
        if tokens[0] == 'assign':
            raise ConeError(f'{path}: assign statements are not handled: {statement.strip()[:80]}')
        if len(tokens) < 3 or tokens[2] != '(':
            raise ConeError(f'{path}: statement not parsed: {statement.strip()[:80]}')
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith('\\') else tokens[1]
        if master not in masters:
            raise ConeError(f'{path}: {name} is a {master}, which no LEF describes')
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != '.':
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == '(':
                    depth += 1
                elif tokens[end] == ')':
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = bits_of(tokens[start:end], widths)
            position = end + 1
        instances[name] = (master, pins)
    for name, direction in list(ports.items()):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                ports[f'{name}[{bit}]'] = direction
            del ports[name]
    return ports, instances


def pin_bits(masters, master, pin, nets):
    """(LEF pin name, net) for each bit of an instance pin."""
    if len(nets) == 1 and pin in masters[master]['pins']:
        return [(pin, nets[0])]
    width = len(nets)
    named = [(f'{pin}[{width - 1 - index}]', net) for index, net in enumerate(nets)]
    for lef_pin, _ in named:
        if lef_pin not in masters[master]['pins']:
            raise ConeError(f'{master} has no pin {lef_pin}')
    return named


def drivers_and_loads(ports, instances, masters):
    drivers = {}
    for port, direction in ports.items():
        if direction == 'input':
            drivers[port] = ('port', port, None)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for lef_pin, net in pin_bits(masters, master, pin, nets):
                direction = masters[master]['pins'][lef_pin]['direction']
                if direction == 'OUTPUT':
                    if net in drivers:
                        raise ConeError(f'net {net} has two drivers')
                    drivers[net] = ('pin', name, lef_pin)
    return drivers


# CONES
def cone(args):
    for path in [args.netlist, args.start, args.new_record, args.start_record, args.registers, *args.lef]:
        if not Path(path).is_file():
            raise ConeError(f'could not run: {path} is missing')
    masters = read_lef(args.lef)
    new_record, new_sources = read_record(args.new_record)
    start_record, start_sources = read_record(args.start_record)
    ports, instances = read_netlist(args.netlist, masters)
    _, start_instances = read_netlist(args.start, masters, assigns=True)
    drivers = drivers_and_loads(ports, instances, masters)

    def is_register(name):
        return name in new_record

    def is_boundary_cell(name):
        master = instances[name][0]
        lef = masters[master]
        return is_register(name) or lef['class'] == 'BLOCK' or 'CLK' in lef['pins']

    # Registers that the database lacks are new. The changed registers that it has are listed.
    added = sorted(name for name in new_record if name not in start_instances)
    missing = sorted(name for name in start_record if name not in new_record)
    if missing:
        raise ConeError(f'the new netlist drops registers of the release: {" ".join(missing[:5])}')
    changed = []
    for number, line in enumerate(Path(args.registers).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        source = line.split()[0]
        if len(line.split(None, 1)) < 2:
            raise ConeError(f'{args.registers} line {number} gives no reason for {source}')
        if source not in new_sources or source not in start_sources:
            raise ConeError(f'{args.registers} line {number}: {source} is not a register of both netlists')
        instance = new_sources[source]
        if instance not in start_instances:
            raise ConeError(f'{args.registers} line {number}: {instance} is not in {args.start}')
        changed.append(instance)
    if not added and not changed:
        raise ConeError('no register is new or changed')

    # Each cone is walked back from the register's data input to register outputs, ports and macro pins.
    gates = []
    nets = {}
    seen = set()

    def walk(net):
        if net in nets:
            return
        if net.startswith("1'b"):
            raise ConeError(f'a constant {net} reaches the cone; the netlist should tie it with a cell')
        if net not in drivers:
            raise ConeError(f'net {net} has no driver in {args.netlist}')
        kind, name, pin = drivers[net]
        if kind == 'port':
            nets[net] = ('port', name, '')
            return
        master = instances[name][0]
        if name in added:
            nets[net] = ('new', name, pin)
            return
        if is_boundary_cell(name):
            if masters[master]['class'] == 'BLOCK':
                nets[net] = ('macro', name, pin)
            elif is_register(name):
                nets[net] = ('register', name, pin)
            else:
                raise ConeError(f'the cone reaches {name} ({master}), which is no register, macro or gate')
            return
        nets[net] = ('gate', name, pin)
        if name in seen:
            return
        seen.add(name)
        gates.append(name)
        for input_pin, bits in instances[name][1].items():
            for lef_pin, input_net in pin_bits(masters, master, input_pin, bits):
                if masters[master]['pins'][lef_pin]['direction'] == 'INPUT':
                    walk(input_net)

    roots = added + changed
    for name in roots:
        master, pins = instances[name]
        for pin, bits in pins.items():
            if pin == 'CLK':
                continue
            for lef_pin, net in pin_bits(masters, master, pin, bits):
                if masters[master]['pins'][lef_pin]['direction'] == 'INPUT':
                    walk(net)

    # A boundary register must offer the same pin and polarity in both runs, or its net in the
    # database carries another signal than the new netlist reads.
    for net, (kind, name, pin) in sorted(nets.items()):
        if kind != 'register':
            continue
        if name not in start_record:
            raise ConeError(f'boundary register {name} is not in {args.start_record}')
        new_pin, new_polarity = new_record[name][1:]
        start_pin, start_polarity = start_record[name][1:]
        if pin != new_pin:
            raise ConeError(f'boundary register {name} is read at {pin}, but its record gives {new_pin}')
        if (new_pin, new_polarity) != (start_pin, start_polarity):
            raise ConeError(f'boundary register {name} has {new_pin} {new_polarity} in the new netlist '
                            f'and {start_pin} {start_polarity} in the release')
    for name in changed:
        if new_record[name][1:] != start_record[name][1:]:
            raise ConeError(f'changed register {name} has another output polarity than in the release')

    # Clock of each register, by the cell that drives its clock net.
    clocks = {}
    for name in roots:
        net = instances[name][1]['CLK'][0]
        kind, driver, _ = drivers.get(net, (None, None, None))
        if kind == 'port':
            clocks[name] = ('port', driver)
        elif kind == 'pin' and 'CLK' in masters[instances[driver][0]]['pins'] and driver in start_instances:
            clocks[name] = ('gate', driver)
        else:
            raise ConeError(f'{name} is clocked by {net}, which is neither a clock port nor a clock gate of the release')

    return added, changed, gates, nets, clocks, instances, masters


def write(path, added, changed, gates, nets, clocks, instances, masters):
    lines = []
    for name in added:
        lines.append(['register', name, instances[name][0], 'new', *clocks[name]])
    for name in changed:
        lines.append(['register', name, instances[name][0], 'changed', *clocks[name]])
    for name in gates:
        lines.append(['gate', name, instances[name][0]])
    for net, (kind, name, pin) in sorted(nets.items()):
        lines.append(['net', net, kind, name, pin])
    for name in added + gates + changed:
        master, pins = instances[name]
        for pin, bits in pins.items():
            if name in changed and pin != 'D':
                continue
            if pin == 'CLK':
                continue
            for lef_pin, net in pin_bits(masters, master, pin, bits):
                if masters[master]['pins'][lef_pin]['use'] in ('POWER', 'GROUND'):
                    continue
                # A second output that the cone does not read stays open.
                if net not in nets:
                    if name in added:
                        nets[net] = ('new', name, lef_pin)
                        lines.append(['net', net, 'new', name, lef_pin])
                    else:
                        continue
                lines.append(['connect', name, lef_pin, net])
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(''.join('\t'.join(line) + '\n' for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='the new netlist')
    parser.add_argument('--start', required=True, help='the netlist of the database that the ECO changes')
    parser.add_argument('--new-record', required=True, help='register record of the new synthesis')
    parser.add_argument('--start-record', required=True, help='register record of the release synthesis')
    parser.add_argument('--registers', required=True, help='changed registers of the release, each with its reason')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        added, changed, gates, nets, clocks, instances, masters = cone(args)
        write(args.out, added, changed, gates, nets, clocks, instances, masters)
    except (ConeError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL cone: {error}')
        sys.exit(1)
    boundary = sorted({name for kind, name, _ in nets.values() if kind in ('register', 'port', 'macro')})
    print(f'cone: {len(added)} new and {len(changed)} changed registers, {len(gates)} gates, '
          f'{len(boundary)} boundary registers, ports and macros')


if __name__ == '__main__':
    main()
