#!/usr/bin/env python3
"""SHA-256 of a final DEF and of a GDS without its library and structure dates.

The GDS merge stamps the time of the run into every BGNLIB and BGNSTR record, so two merges of
the same layout differ in those bytes alone. The digest reads the stream record by record and
zeroes those dates, so that it names the layout and not the run.
"""
import argparse
import hashlib
import sys
from pathlib import Path

DATED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    position = records = dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: stream ends inside a record header at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: record of length {length} at byte {position} does not fit')
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:  # ENDLIB
            break
    if dated == 0:
        raise ValueError(f'{path}: no BGNLIB or BGNSTR record')
    return digest.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_files', nargs='*', default=[])
    parser.add_argument('--gds', nargs='*', default=[])
    arguments = parser.parse_args()
    try:
        for path in arguments.def_files:
            print(f'def {hashlib.sha256(Path(path).read_bytes()).hexdigest()} {path}')
        for path in arguments.gds:
            value, records, dated = gds_digest(path)
            print(f'gds {value} {path} ({records} records, {dated} dates zeroed)')
    except Exception as error:
        print(f'FAIL layout digest: could not run: {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
