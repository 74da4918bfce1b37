#!/usr/bin/env python3
"""Finish and check the hand-off views that make views writes from the final layout."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f'could not run: {error}')


def to_dbu(text):
    return round(float(text) * 1000)


# LEF ABSTRACT

def read_routing_layers(path):
    """The technology's routing layers, bottom up."""
    layers = []
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == 'LAYER':
            name = words[1]
        elif name and words[:2] == ['TYPE', 'ROUTING']:
            layers.append(name)
        elif words[:2] == ['END', name]:
            name = None
    return layers


def read_def_pins(path):
    die = None
    pins = {}
    pin = None
    in_pins = False
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ['DIEAREA']:
                    numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    die = tuple(numbers[:4])
                elif words[:1] == ['PINS']:
                    in_pins = True
                elif words[:2] == ['END', 'PINS']:
                    break
                elif in_pins and words[:1] == ['-']:
                    pin = {'shapes': [], 'origin': None}
                    pins[words[1]] = pin
                    for key in ('DIRECTION', 'USE'):
                        if key in words:
                            pin[key.lower()] = words[words.index(key) + 1]
                elif in_pins and words[:2] == ['+', 'LAYER']:
                    numbers = [int(word) for word in words[3:] if re.fullmatch(r'-?\d+', word)]
                    pin['shapes'].append((words[2], tuple(numbers)))
                elif in_pins and len(words) > 1 and words[1] in ('PLACED', 'FIXED'):
                    if words[6] != 'N' or pin['origin'] is not None:
                        raise Failure(f'{path}: pin {words[6]} orientation or a second port is not read')
                    pin['origin'] = (int(words[3]), int(words[4]))
    except OSError as error:
        raise Failure(f'could not run: {error}')
    if die is None or not pins:
        raise Failure(f'could not run: {path} has no DIEAREA or no PINS')
    placed = {}
    for name, pin in pins.items():
        if pin['origin'] is None:
            raise Failure(f'{path}: pin {name} is not placed')
        x, y = pin['origin']
        shapes = sorted((layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin['shapes'])
        placed[name] = {'direction': pin.get('direction'), 'use': pin.get('use'), 'shapes': shapes}
    return die, placed


def read_lef_macro(text):
    """The macro's size, its pins and the line span of its OBS block."""
    size = None
    pins = {}
    pin = None
    layer = None
    obstruction = None
    lines = text.splitlines()
    for number, line in enumerate(lines):
        words = line.replace(';', ' ').split()
        if words[:1] == ['SIZE']:
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[:1] == ['PIN']:
            pin = {'direction': None, 'use': None, 'shapes': []}
            pins[words[1]] = pin
        elif pin is not None and words[:1] in (['DIRECTION'], ['USE']):
            pin[words[0].lower()] = words[1]
        elif pin is not None and words[:1] == ['LAYER']:
            layer = words[1]
        elif pin is not None and words[:1] == ['RECT']:
            pin['shapes'].append((layer, tuple(to_dbu(word) for word in words[1:5])))
        elif pin is not None and words[:1] == ['END'] and len(words) == 2 and words[1] in pins:
            pin['shapes'].sort()
            pin = None
        elif words == ['OBS']:
            obstruction = [number, None]
        elif obstruction and obstruction[1] is None and words == ['END']:
            obstruction[1] = number
    return size, pins, obstruction, lines


def lef_command(arguments):
    layers = read_routing_layers(arguments.tech)
    die, def_pins = read_def_pins(arguments.def_file)
    size, pins, obstruction, lines = read_lef_macro(read_text(arguments.raw))
    failures = []

    # PINS AGAINST THE LAYOUT
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f'SIZE {size} is not the die {die}')
    for name in sorted(set(def_pins) - set(pins)):
        failures.append(f'pin {name} of the layout is missing')
    for name in sorted(set(pins) - set(def_pins)):
        failures.append(f'pin {name} is not in the layout')
    for name in sorted(set(pins) & set(def_pins)):
        pin, placed = pins[name], def_pins[name]
        if (pin['direction'], pin['use']) != (placed['direction'], placed['use']):
            failures.append(f'pin {name} is {pin["direction"]} {pin["use"]}, placed as {placed["direction"]} {placed["use"]}')
        if pin['shapes'] != placed['shapes']:
            failures.append(f'pin {name} has {pin["shapes"]}, placed as {placed["shapes"]}')
        if pin['use'] in ('POWER', 'GROUND'):
            if {layer for layer, box in pin['shapes']} != {arguments.supply_layer}:
                failures.append(f'supply pin {name} is not on {arguments.supply_layer} alone')
            continue
        for layer, box in pin['shapes']:
            inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
            on_edge = box[0] == die[0] or box[1] == die[1] or box[2] == die[2] or box[3] == die[3]
            if not (inside and on_edge):
                failures.append(f'pin {name} at {box} is not on the edge of the die')
    uses = {pins[name]['use'] for name in arguments.power if name in pins}
    if uses != {'POWER'}:
        failures.append(f'{", ".join(arguments.power)} is not USE POWER')
    uses = {pins[name]['use'] for name in arguments.ground if name in pins}
    if uses != {'GROUND'}:
        failures.append(f'{", ".join(arguments.ground)} is not USE GROUND')
    if obstruction is None or obstruction[1] is None:
        failures.append('the abstract has no OBS block')
    else:
        # Every routing layer up to the supply pins is obstructed over the whole die, pins and
        # all. The router reaches an edge pin inside the obstruction, and notches cut around the
        # pins left it with no access point on clk.
        covered = set()
        layer = None
        for line in lines[obstruction[0] + 1:obstruction[1]]:
            words = line.replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT'] and tuple(to_dbu(word) for word in words[1:5]) == die:
                covered.add(layer)
        wanted = layers[:layers.index(arguments.supply_layer) + 1] if arguments.supply_layer in layers else layers
        for name in wanted:
            if name not in covered:
                failures.append(f'{name} is not obstructed over the die')
    if failures:
        raise Failure('; '.join(failures[:10]) + (f' and {len(failures) - 10} more' if len(failures) > 10 else ''))

    text = '\n'.join([f'# {arguments.header}'] + [line for line in lines if not line.startswith('#')]) + '\n'
    Path(arguments.out).write_text(text)
    signals = sum(1 for pin in pins.values() if pin['use'] not in ('POWER', 'GROUND'))
    print(f'PASS views lef {arguments.out}: {signals} signal pins on the die edge and '
          f'{len(pins) - signals} supply pins as placed, obstructions on {wanted[0]} to {wanted[-1]}')


# LIBERTY

def liberty_command(arguments):
    lines = read_text(arguments.raw).splitlines()
    while lines and re.match(r'\s*/\*.*\*/\s*$', lines[0]):
        lines.pop(0)
    failures = []
    voltage = next((line for line in lines if re.match(r'\s*nom_voltage\s*:', line)), '')
    if not re.search(rf':\s*{re.escape(arguments.voltage)}\s*;', voltage):
        failures.append(f'nom_voltage is "{voltage.strip()}", not {arguments.voltage}')
    if any(re.search(r'\b(date|revision)\s*:', line) for line in lines):
        failures.append('the model holds a date or revision')
    size, _, _, _ = read_lef_macro(read_text(arguments.lef))
    if size is None:
        failures.append(f'{arguments.lef} has no SIZE')
    cell = next((number for number, line in enumerate(lines) if re.match(rf'\s*cell\s*\("?{arguments.cell}"?\)', line)), None)
    area = None
    if cell is not None:
        area = next((number for number in range(cell, min(cell + 5, len(lines)))
                     if re.match(r'\s*area\s*:', lines[number])), None)
    if area is None:
        failures.append(f'cell {arguments.cell} with an area is missing')
    if failures:
        raise Failure('; '.join(failures))

    # The block takes its whole footprint at the top, not the area of its cells.
    footprint = size[0] * size[1] / 1e6
    lines[area] = re.sub(r':.*', f': {footprint:.3f};', lines[area])
    Path(arguments.out).write_text('\n'.join([f'/* {arguments.header} */'] + lines) + '\n')
    print(f'PASS views liberty {arguments.out}: nominal {arguments.voltage} V, area {footprint:.3f} um2')


def clock_to_output(path, clock):
    """{(pin, table): first value} of each clock-to-output table, the later group where two."""
    arcs = {}
    pin = related = kind = table = None
    for line in read_text(path).splitlines():
        words = line.strip()
        found = re.match(r'pin\s*\("?([^")]+)"?\)\s*{', words)
        if found:
            pin = found.group(1)
            continue
        if words.startswith('timing()'):
            related = kind = table = None
        elif words.startswith('related_pin'):
            related = words.split('"')[1]
        elif words.startswith('timing_type'):
            kind = words.split(':')[1].strip(' ;')
        elif re.match(r'(cell_rise|cell_fall)\s*\(', words):
            table = words.split('(')[0].strip()
        elif table and words.startswith('values('):
            if related == clock and kind == 'rising_edge':
                value = float(words.split('"')[1].split(',')[0])
                key = (pin, table)
                arcs[key] = max(arcs.get(key, value), value)
            table = None
    return arcs


def corners_command(arguments):
    slow = clock_to_output(arguments.slow, arguments.clock)
    fast = clock_to_output(arguments.fast, arguments.clock)
    if not slow or not fast:
        raise Failure(f'no clock-to-output tables read from {arguments.slow if not slow else arguments.fast}')
    if set(slow) != set(fast):
        raise Failure(f'the models have different tables: {sorted(set(slow) ^ set(fast))[:4]}')
    close = [key for key in sorted(slow) if fast[key] > arguments.ratio * slow[key]]
    pin, table = arguments.pin, 'cell_rise'
    if (pin, table) not in slow:
        raise Failure(f'no arc from {arguments.clock} to {pin}')
    report = [f'clock to output, {arguments.clock} to {pin} rising, least slew and load: '
              f'SS {slow[pin, table]:.2f} ps, FF {fast[pin, table]:.2f} ps',
              f'{len(slow)} tables compared; FF at most {arguments.ratio:.2f} of SS in each']
    if close:
        raise Failure(f'{len(close)} FF tables within {arguments.ratio:.2f} of SS, first {close[0]}: '
                      f'SS {slow[close[0]]:.2f} ps, FF {fast[close[0]]:.2f} ps')
    Path(arguments.out).write_text('\n'.join(report) + '\n')
    print(f'PASS views corners: {report[0]}; {report[1]}')


# SDC READ BACK

def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        found = re.fullmatch(r'(\w+) setup (-?[\d.]+) hold (-?[\d.]+)', line.strip())
        if not found:
            raise Failure(f'{path}: unread line "{line}"')
        figures[found.group(1), 'setup'] = float(found.group(2))
        figures[found.group(1), 'hold'] = float(found.group(3))
    if not figures:
        raise Failure(f'{path}: no figures')
    return figures


def sdc_command(arguments):
    folder = Path(arguments.figures)
    rows = ['mode   corner check   written    source   written-source']
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            written = read_figures(folder / f'{mode}_{corner}_written.txt')
            source = read_figures(folder / f'{mode}_{corner}_source.txt')
            for check in ('setup', 'hold'):
                key = (corner, check)
                if key not in written or key not in source:
                    raise Failure(f'{mode} {corner} {check}: a figure is missing')
                rows.append(f'{mode:6} {corner:6} {check:6} {written[key]:9.2f} {source[key]:9.2f} '
                            f'{written[key] - source[key]:16.2f}')
                if abs(written[key] - source[key]) > arguments.bound_ps:
                    failures.append(f'{mode} {corner} {check}: written {written[key]:.2f} ps, '
                                    f'source {source[key]:.2f} ps')
    if failures:
        print('\n'.join(rows))
        raise Failure('; '.join(failures))
    Path(arguments.out).write_text('\n'.join(rows) + '\n')
    print(f'PASS views sdc: each written file reads back within {arguments.bound_ps:g} ps of the source '
          f'constraints at its corner, see {arguments.out}')


# STAGE TABLE

STAGE_FIELDS = {'setup_ps': r'wns_ps (\S+)', 'hold_ps': r'hold_ps (\S+)', 'overflow': r'overflow_tracks (\S+)',
                'cells': r'cells (\d+)', 'cell_area_um2': r'cell_area_um2 (\S+)'}


def stages_command(arguments):
    rows = [f'{"stage":10} ' + ' '.join(f'{field:>14}' for field in STAGE_FIELDS)]
    for entry in arguments.stages:
        stage, _, path = entry.partition('=')
        text = read_text(path)
        values = []
        for field, pattern in STAGE_FIELDS.items():
            found = re.search(rf'^{pattern}', text, re.MULTILINE)
            if found:
                values.append(found.group(1))
            elif field == 'hold_ps' and stage in arguments.before_tree:
                values.append('-')
            else:
                raise Failure(f'{path}: no {field} for the stage {stage}')
        rows.append(f'{stage:10} ' + ' '.join(f'{value:>14}' for value in values))
    Path(arguments.out).write_text('\n'.join(rows) + '\n')
    print(f'PASS views stages: {len(arguments.stages)} stages in {arguments.out}')


# HANDED-OFF RTL

def first_difference(handed, source):
    """The number of the first line in which two files differ."""
    handed_lines, source_lines = handed.split(b'\n'), source.split(b'\n')
    for number, (left, right) in enumerate(zip(handed_lines, source_lines), 1):
        if left != right:
            return number
    return min(len(handed_lines), len(source_lines)) + 1


def compare_folder(folder, sources, kind, listed=()):
    """Failures of a folder that must hold exactly the sources, by base name and content."""
    if not folder.is_dir():
        raise Failure(f'could not run: {folder} is missing')
    wanted = {}
    for source in sources:
        name = Path(source).name
        if name in wanted:
            raise Failure(f'could not run: {source} and {wanted[name]} share a base name')
        wanted[name] = source
    present = {path.name for path in folder.iterdir()} - set(listed)
    failures = [f'{folder / name} is missing' for name in sorted(set(wanted) - present)]
    failures += [f'{folder / name} is not {kind}' for name in sorted(present - set(wanted))]
    for name in sorted(set(wanted) & present):
        try:
            source = Path(wanted[name]).read_bytes()
        except OSError as error:
            raise Failure(f'could not run: {error}')
        handed = (folder / name).read_bytes() if (folder / name).is_file() else b''
        if handed != source:
            failures.append(f'{folder / name} differs from {wanted[name]} at line {first_difference(handed, source)}')
    return failures


def rtl_command(arguments):
    try:
        design = json.loads(read_text(arguments.design))
        files = design['files']
    except (ValueError, KeyError) as error:
        raise Failure(f'could not run: {arguments.design} has no file list ({error})')
    try:
        with open(arguments.config, 'rb') as config:
            macros = tomllib.load(config).get('macro', [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f'could not run: {error}')
    models = [model for macro in macros for model in macro.get('model', [])]
    rtl, model_folder = Path(arguments.rtl), Path(arguments.models)

    # The top compiles the files alone, so the design may need no include folder or define.
    failures = []
    if design.get('inc') or design.get('defines'):
        failures.append(f'{arguments.design} has include folders or defines, which the hand-off does not carry')
    failures += compare_folder(rtl, files, 'a file of the design', listed=['files.f'])
    failures += compare_folder(model_folder, models, 'a macro model of the level')

    # COMPILE ORDER
    order = [Path(source).name for source in files]
    listed = (rtl / 'files.f').read_text().split() if (rtl / 'files.f').is_file() else None
    if listed is None:
        failures.append(f'{rtl / "files.f"} is missing')
    elif listed != order:
        number = next((index for index, pair in enumerate(zip(listed, order)) if pair[0] != pair[1]),
                      min(len(listed), len(order)))
        found, expected = (names[number] if number < len(names) else 'nothing' for names in (listed, order))
        failures.append(f'{rtl / "files.f"} names {found} at line {number + 1}, where the design has {expected}')
    if failures:
        raise Failure('; '.join(failures[:10]) + (f' and {len(failures) - 10} more' if len(failures) > 10 else ''))

    # The sums name each file from the hand-off folder, so that the top can check its own copy.
    sums = [f'{hashlib.sha256((folder / Path(source).name).read_bytes()).hexdigest()}  {folder.name}/{Path(source).name}'
            for folder, sources in ((rtl, files), (model_folder, models)) for source in sources]
    Path(arguments.out).write_text('\n'.join(sums) + '\n')
    print(f'PASS views rtl: {len(files)} RTL files of {arguments.design} in {rtl}, in compile order in files.f, '
          f'and {len(models)} macro model{"" if len(models) == 1 else "s"} of {arguments.config} in {model_folder}, '
          f'each equal to its source')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    lef = commands.add_parser('lef', help='header of the abstract, checked against the layout')
    lef.add_argument('--raw', required=True)
    lef.add_argument('--def', dest='def_file', required=True)
    lef.add_argument('--tech', required=True)
    lef.add_argument('--supply-layer', required=True)
    lef.add_argument('--power', nargs='+', default=['VDD'])
    lef.add_argument('--ground', nargs='+', default=['VSS'])
    lef.add_argument('--header', required=True)
    lef.add_argument('--out', required=True)

    liberty = commands.add_parser('liberty', help='header and footprint area of a timing model')
    liberty.add_argument('--raw', required=True)
    liberty.add_argument('--lef', required=True)
    liberty.add_argument('--cell', required=True)
    liberty.add_argument('--voltage', required=True)
    liberty.add_argument('--header', required=True)
    liberty.add_argument('--out', required=True)

    corners = commands.add_parser('corners', help='the fast model is faster in every clock-to-output arc')
    corners.add_argument('--slow', required=True)
    corners.add_argument('--fast', required=True)
    corners.add_argument('--clock', default='clk')
    corners.add_argument('--pin', required=True)
    corners.add_argument('--ratio', type=float, default=0.9)
    corners.add_argument('--out', required=True)

    sdc = commands.add_parser('sdc', help='slack on the written constraints against the source ones')
    sdc.add_argument('--figures', required=True)
    sdc.add_argument('--modes', nargs='+', required=True)
    sdc.add_argument('--corners', nargs='+', required=True)
    sdc.add_argument('--bound-ps', type=float, default=2.0)
    sdc.add_argument('--out', required=True)

    stages = commands.add_parser('stages', help='table of the stage summaries')
    stages.add_argument('--before-tree', nargs='*', default=[])
    stages.add_argument('--out', required=True)
    stages.add_argument('stages', nargs='+', metavar='STAGE=SUMMARY')

    rtl = commands.add_parser('rtl', help='the handed-off RTL and macro models against the design source')
    rtl.add_argument('--design', required=True, help='the design file whose RTL the level signed off')
    rtl.add_argument('--config', required=True, help='the level\'s sign-off configuration, for its macro models')
    rtl.add_argument('--rtl', required=True, help='the hand-off folder\'s RTL, with files.f')
    rtl.add_argument('--models', required=True, help='the hand-off folder\'s macro models')
    rtl.add_argument('--out', required=True)

    arguments = parser.parse_args()
    try:
        {'lef': lef_command, 'liberty': liberty_command, 'corners': corners_command,
         'sdc': sdc_command, 'stages': stages_command, 'rtl': rtl_command}[arguments.command](arguments)
    except Failure as failure:
        print(f'FAIL views {arguments.command}: {failure}')
        sys.exit(1)
    except Exception as error:
        print(f'FAIL views {arguments.command}: could not run: {error!r}')
        sys.exit(1)


if __name__ == '__main__':
    main()
