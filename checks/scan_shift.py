#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, 'scan'))
import bench
import liberty
import netlist

BENCH = os.path.join(HERE, 'scan', 'scan_shift_tb.sv')
PATTERN_LENGTH = 256


class ScanError(Exception):
    pass


# CHAIN TRACE
class Trace:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            if library.kind(instance.cell) != 'standard':
                continue
            cell = library.cells[instance.cell]
            for pin in cell.inputs():
                for bit in instance.pins.get(pin, []):
                    self.loads[bit].append((instance, pin))
        for target, source in module.assigns:
            self.loads[source].append((None, target))
        self.outputs = set(module.port_bits('output'))

    def next_stops(self, net):
        """Scan inputs and output ports that a net reaches through buffers, inverters and assigns."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            bit, inversion = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                stops.append(('port', bit, inversion))
            for instance, pin in self.loads.get(bit, []):
                if instance is None:
                    pending.append((pin, inversion))
                    continue
                cell = self.library.cells[instance.cell]
                if pin == 'SI' and cell.scan_outputs() is not None:
                    stops.append(('flop', instance, inversion))
                    continue
                flip = cell.inversion()
                if flip is not None:
                    output = cell.outputs()[0]
                    for driven in instance.pins.get(output, []):
                        pending.append((driven, inversion ^ flip))
        return stops

    def chain(self, index):
        start = f'scan_in[{index}]'
        end = f'scan_out[{index}]'
        members = []
        inversion = 0
        stops = [stop for stop in self.next_stops(start) if stop[0] == 'flop' or stop[1].startswith('scan_out')]
        visited = set()
        while True:
            if len(stops) != 1:
                where = members[-1].name if members else start
                found = ', '.join(stop[1].name if stop[0] == 'flop' else stop[1] for stop in stops) or 'nothing'
                raise ScanError(f'chain {index}: after {where} the scan path reaches {found}')
            kind, target, step = stops[0]
            inversion ^= step
            if kind == 'port':
                if target != end:
                    raise ScanError(f'chain {index} ends at {target}, not {end}')
                return members, inversion
            if target.name in visited:
                raise ScanError(f'chain {index} loops back to {target.name}')
            visited.add(target.name)
            members.append(target)
            cell = self.library.cells[target.cell]
            stops = []
            for pin, flip in cell.scan_outputs().items():
                for bit in target.pins.get(pin, []):
                    found = [stop for stop in self.next_stops(bit)
                             if stop[0] == 'flop' or stop[1].startswith('scan_out')]
                    stops.extend((kind, stop_target, stop_step ^ flip) for kind, stop_target, stop_step in found)


# PATTERN
def pattern(chain, length):
    bits = []
    state = 0xACE1 ^ (chain * 0x1F35) or 1
    for cycle in range(length):
        if cycle < 64:
            bit = (cycle + chain) % 2
        elif cycle < 128:
            bit = int(cycle - 64 == (chain * 3 + 5) % 64)
        elif cycle < 192:
            bit = int(cycle - 128 != (chain * 7 + 11) % 64)
        else:
            feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            bit = state & 1
        bits.append(bit)
    return bits


# SIMULATION
def simulate(arguments, module, library, chains, folder):
    os.makedirs(folder, exist_ok=True)
    cycles = max(len(members) for members, _ in chains) + PATTERN_LENGTH
    stimulus = [pattern(index, cycles) for index in range(len(chains))]
    stimulus_path = os.path.join(folder, 'stimulus.mem')
    with open(stimulus_path, 'w') as stream:
        for cycle in range(cycles):
            stream.write(''.join(str(stimulus[index][cycle]) for index in reversed(range(len(chains)))) + '\n')

    cells = {instance.cell for instance in module.instances if library.kind(instance.cell) == 'standard'}
    physical = {instance.cell for instance in module.instances if library.kind(instance.cell) == 'physical'}
    models = os.path.join(folder, 'cells.v')
    bench.write_models(library, models, cells, physical)
    paths = [models] + arguments.models + [arguments.netlist, BENCH]
    plusargs = [f'+stimulus={stimulus_path}', f'+cycles={cycles}']
    lines = bench.run(arguments.simulator, paths, 'scan_shift_tb', plusargs, arguments.timeout, folder)

    observed = {}
    done = None
    for line in lines:
        match = re.fullmatch(r'SCAN (\d+) ([01xzXZ]+)', line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2).lower()[::-1]
            continue
        match = re.fullmatch(r'SCAN DONE (\d+)', line.strip())
        if match:
            done = int(match.group(1))
    if done != cycles or len(observed) != cycles:
        raise ScanError(f'simulation printed {len(observed)} of {cycles} cycles, see {folder}/simulation.log')
    return stimulus, observed, cycles


def compare(chains, stimulus, observed, cycles):
    mismatches = []
    for index, (members, inversion) in enumerate(chains):
        length = len(members)
        first = None
        count = 0
        for cycle in range(length - 1, cycles):
            expected = str(stimulus[index][cycle - length + 1] ^ inversion)
            seen = observed[cycle][index]
            if seen != expected:
                count += 1
                if first is None:
                    first = f'cycle {cycle} gave {seen}, expected {expected}'
        mismatches.append((count, first, cycles - length + 1))
    return mismatches


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation through every chain of a stitched netlist.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='*', default=[])
    parser.add_argument('--physical', nargs='*', default=[])
    parser.add_argument('--models', nargs='*', default=[], help='simulation models of the macros')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--outside', type=int, default=2, help='flops that stay out of the chains')
    parser.add_argument('--simulator', required=True,
                        help='command with {files}, {top} and {plusargs} in it')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--folder', required=True)
    arguments = parser.parse_args()

    try:
        library = liberty.Library(arguments.liberty, arguments.macros, arguments.physical)
        module = netlist.read(arguments.netlist)
        trace = Trace(module, library)
        chains = [trace.chain(index) for index in range(arguments.chains)]

        flops = [instance for instance in module.instances
                 if library.kind(instance.cell) == 'standard' and library.cells[instance.cell].is_flop()]
        chained = {member.name for members, _ in chains for member in members}
        unchained = sorted(instance.name for instance in flops if instance.name not in chained)
        lengths = [len(members) for members, _ in chains]

        stimulus, observed, cycles = simulate(arguments, module, library, chains, arguments.folder)
        mismatches = compare(chains, stimulus, observed, cycles)
    except (OSError, liberty.LibertyError, netlist.NetlistError, bench.BenchError, ScanError) as error:
        print(f'FAIL scan_shift {arguments.netlist}: could not run: {error}')
        return 2

    for index, (members, inversion) in enumerate(chains):
        count, first, compared = mismatches[index]
        state = 'ok' if count == 0 else f'{count} of {compared} bits wrong, first at {first}'
        print(f'  chain {index:2d}: {len(members):6d} flops, {"inverting" if inversion else "non-inverting"}, '
              f'{compared} bits compared, {state}')
    for name in unchained:
        print(f'  outside the chains: {name}')

    total = sum(lengths)
    failures = []
    if total != len(flops) - arguments.outside:
        failures.append(f'chains hold {total} flops, expected {len(flops)} - {arguments.outside}')
    wrong = sum(1 for count, _, _ in mismatches if count)
    if wrong:
        failures.append(f'{wrong} chains shifted wrong bits')
    summary = (f'{arguments.chains} chains, {total} of {len(flops)} flops chained, '
               f'lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles')
    if failures:
        print(f'FAIL scan_shift {arguments.netlist}: {summary}: ' + '; '.join(failures))
        return 1
    print(f'PASS scan_shift {arguments.netlist}: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
