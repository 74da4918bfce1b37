#!/usr/bin/env python3
"""Count the hold buffers that each layout stage added, on scan and on functional paths."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def fail(message):
    print(f"FAIL hold_buffers: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"could not run: {error}")


def def_instances(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    return {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", section.group(1), re.M)}


def read_netlist(path):
    drivers, loads, buffers = {}, collections.defaultdict(list), {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", read_text(path), re.S | re.M):
        name = name.replace("\\", "")
        pins = dict(re.findall(r"\.(\w+)\((\\?[^\s()]+)\s*\)", body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell)
            else:
                loads[net].append((name, cell, pin))
        if name.startswith("hold") and cell.startswith("BUF"):
            buffers[name] = dict(pins, cell=cell)
    if not buffers:
        fail(f"{path} holds no hold buffer")
    return drivers, loads, buffers


def cell_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read_text(path), re.S | re.M):
            areas[name] = float(width) * float(height)
    if not areas:
        fail(f"no cell size in {' '.join(paths)}")
    return areas


def path_kind(buffer, drivers, loads, buffers):
    # Walk back to the first cell that is no hold buffer, and forward to the loads of the chain.
    head = buffer
    while drivers.get(buffers[head]["A"], ("",))[0] in buffers:
        head = drivers[buffers[head]["A"]][0]
    tail = buffer
    while True:
        sinks = loads[buffers[tail]["Y"]]
        if len(sinks) != 1 or sinks[0][0] not in buffers:
            break
        tail = sinks[0][0]
    source = drivers.get(buffers[head]["A"])
    sinks = loads[buffers[tail]["Y"]]
    from_flop = source is not None and source[1].startswith(("SDF", "DFF"))
    to_scan = bool(sinks) and all(pin == "SI" for _, _, pin in sinks)
    return "scan" if from_flop and to_scan else "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the last stage")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="stages in flow order, each with its DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the buffers' area")
    args = parser.parse_args()

    drivers, loads, buffers = read_netlist(args.netlist)
    areas = cell_areas(args.lef)
    unsized = {cell for cell in (buffers[name]["cell"] for name in buffers) if cell not in areas}
    if unsized:
        fail(f"no size for {' '.join(sorted(unsized))}")
    seen = set()
    print(f"{'stage':8s} {'added':>6s} {'scan':>6s} {'functional':>10s} {'present':>8s} "
          f"{'scan um2':>9s} {'func um2':>9s}")
    for stage, path in args.stage:
        present = {name for name in def_instances(path) if name in buffers}
        added = present - seen
        kinds = collections.Counter()
        area = collections.Counter()
        for name in added:
            kind = path_kind(name, drivers, loads, buffers)
            kinds[kind] += 1
            area[kind] += areas[buffers[name]["cell"]]
        print(f"{stage:8s} {len(added):6d} {kinds['scan']:6d} {kinds['functional']:10d} {len(present):8d} "
              f"{area['scan']:9.1f} {area['functional']:9.1f}")
        seen |= present
    missing = set(buffers) - seen
    if missing:
        fail(f"{len(missing)} hold buffers of the netlist are in no stage's DEF")


if __name__ == "__main__":
    main()
