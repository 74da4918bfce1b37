#!/usr/bin/env python3
"""Table of the reference register study of the ECO's hand-off constraints.

For each mode and corner: slack with the source constraints read alone (sign-off's reading), with
the written file of that corner as handed off, and with the file written for each corner; and the
registers with their early and late clock arrival. The study judges nothing; it stops on a missing
or unread file.
"""
import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r'^(ss|ff) setup (-?[0-9.]+) hold (-?[0-9.]+)$')
PICK = re.compile(r'^pick (\S+) early (-?[0-9.]+) late (-?[0-9.]+)$')


class Failure(Exception):
    pass


def read(path, corner, want_pick=False):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f'could not read {path}: {error}')
    figures, pick = None, None
    for line in lines:
        found = FIGURE.match(line)
        if found and found.group(1) == corner:
            figures = {'setup': float(found.group(2)), 'hold': float(found.group(3))}
            continue
        found = PICK.match(line)
        if found and want_pick:
            pick = (found.group(1), float(found.group(2)), float(found.group(3)))
            continue
        raise Failure(f'{path}: unread line "{line}"')
    if figures is None or (want_pick and pick is None):
        raise Failure(f'{path}: no figures at {corner}' if figures is None else f'{path}: no register')
    return figures, pick


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--study', required=True, help='folder of the study sessions')
    parser.add_argument('--written', required=True, help='folder of the views step figures')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    study, written_dir = Path(arguments.study), Path(arguments.written)
    picks, rows = [], []
    header = 'mode   corner check    alone  written ' + ' '.join(f'{"ref " + c:>8}' for c in arguments.corners) \
        + '   written-alone ' + ' '.join(f'{c + "-alone":>9}' for c in arguments.corners)
    for mode in arguments.modes:
        for corner in arguments.corners:
            alone, pick = read(study / f'{mode}_{corner}_source.txt', corner, want_pick=True)
            picks.append(f'{mode:6} {corner:6} {pick[0]}  early {pick[1]:.2f} late {pick[2]:.2f} '
                         f'midway {(pick[1] + pick[2]) / 2:.2f} ps')
        for corner in arguments.corners:
            alone, _ = read(study / f'{mode}_{corner}_source.txt', corner, want_pick=True)
            written, _ = read(written_dir / f'{mode}_{corner}_written.txt', corner)
            refs = [read(study / f'{mode}_{corner}_ref_{other}.txt', corner)[0] for other in arguments.corners]
            for check in ('setup', 'hold'):
                values = ' '.join(f'{ref[check]:8.2f}' for ref in refs)
                gaps = ' '.join(f'{ref[check] - alone[check]:9.2f}' for ref in refs)
                rows.append(f'{mode:6} {corner:6} {check:6} {alone[check]:8.2f} {written[check]:8.2f} {values} '
                            f'{written[check] - alone[check]:15.2f} {gaps}')
    text = '\n'.join(['registers chosen at one corner alone (clock arrivals at that corner)'] + picks
                     + ['', 'slack in ps: source read alone, written file of this corner as handed off, file written '
                        'for each corner', header] + rows) + '\n'
    Path(arguments.out).write_text(text)
    print(text, end='')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'FAIL sdc_reference: {failure}')
        sys.exit(1)
