#!/usr/bin/env python3
"""Break the clock tree's power down by level and buffer size, with each net's wire and pin load."""
import argparse
import collections
import gzip
import re
import sys

SINK_PINS = {"CLK", "clk", "wclk", "rclk"}


def fail(message):
    print(f"FAIL clock_tree_power: {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"could not run: {error}")


# LIBERTY
def input_caps(paths):
    caps = {}
    for path in paths:
        cell = pin = None
        depth = pin_depth = 0
        text = read_text(path)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)\"?\s*\)", text)
        if not unit or unit.group(2).lower() not in ("ff", "pf"):
            fail(f"{path} gives no capacitive_load_unit in fF or pF")
        scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and pin and depth == pin_depth + 1:
                caps[(cell, pin)] = float(match.group(1)) * scale
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
    if not caps:
        fail("no pin capacitance read from the Liberty files")
    return caps


# DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        fail(f"{path} lacks UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+) ", components.group(1), re.M)}
    clock_nets = {}
    for body in re.findall(r"^\s*- (.*?;)\s*$", nets.group(1), re.S | re.M):
        if "+ USE CLOCK" not in body:
            continue
        name = body.split()[0].replace("\\", "")
        head = body.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0.0
        for segment in re.split(r"\+ ROUTED|NEW", body)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    length += abs(x - last[0]) + abs(y - last[1])
                elif x != "*" and y != "*":
                    x, y = float(x), float(y)
                else:
                    break
                last = (x, y)
        clock_nets[name] = {"pins": pins, "length_um": length / scale}
    if not clock_nets:
        fail(f"{path} has no net marked USE CLOCK")
    return masters, clock_nets


# SPEF
def wire_caps(path, wanted):
    text = read_text(path)
    name_map = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))
    if "*C_UNIT 1 PF" not in text:
        fail(f"{path} is not in pF")
    caps = {}
    for index, total in re.findall(r"^\*D_NET \*?(\S+) (\S+)", text, re.M):
        name = name_map.get(index, index).replace("\\", "")
        if name in wanted:
            caps[name] = float(total) * 1000.0
    missing = wanted - caps.keys()
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics in {path}, such as {sorted(missing)[0]}")
    return caps


# POWER
def instance_power(path):
    power = {}
    for number, line in enumerate(read_text(path).splitlines()):
        fields = line.split("\t")
        if number == 0:
            if fields[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has unknown columns {fields}")
            continue
        if len(fields) != 6:
            fail(f"{path} line {number + 1} unparsed")
        power[fields[0]] = [float(value) * 1000.0 for value in fields[2:]]
    return power


def size_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power", help="instances.tsv of the sign-off power run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--root", default="clk")
    arguments = parser.parse_args()

    caps = input_caps(arguments.liberty)
    masters, nets = read_def(arguments.def_file)
    net_wire = wire_caps(arguments.spef, set(nets))
    power = instance_power(arguments.power) if arguments.power else {}

    # Tree cells and their output nets
    driver_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin in ("Y", "GCLK"):
                driver_net[inst.replace("\\", "")] = name
    roots = [name for name, net in nets.items() if ("PIN", arguments.root) in net["pins"]]
    if len(roots) != 1:
        fail(f"{len(roots)} clock nets reach the port {arguments.root}")

    # Walk from the port, counting buffers and gates as levels
    rows = []
    queue = [(roots[0], 0, "free", None)]
    while queue:
        net_name, level, branch, driver = queue.pop()
        net = nets[net_name]
        pin_cap, fanout, registers, gates, buffers, macros = 0.0, 0, 0, 0, 0, 0
        for inst, pin in net["pins"]:
            inst = inst.replace("\\", "")
            if inst == "PIN" or (inst == driver and pin in ("Y", "GCLK")):
                continue
            master = masters.get(inst)
            if master is None:
                fail(f"{inst} on {net_name} is not among the components")
            cap = caps.get((master, pin))
            if cap is None and master.startswith(("fake", "BUF", "SDF", "DFF", "ICG")):
                fail(f"no capacitance for {master}/{pin}")
            pin_cap += cap or 0.0
            fanout += 1
            if master.startswith("ICG") and pin == "CLK":
                gates += 1
                if inst in driver_net:
                    queue.append((driver_net[inst], level + 1, "gated", inst))
            elif master.startswith("BUF") and pin == "A":
                buffers += 1
                if inst in driver_net:
                    queue.append((driver_net[inst], level + 1, branch, inst))
            elif master.startswith("fake"):
                macros += 1
            elif pin in SINK_PINS:
                registers += 1
        master = masters.get(driver) if driver else "port"
        rows.append({
            "net": net_name, "level": level, "branch": branch, "driver": driver or "port",
            "cell": size_of(master) if driver else "port", "fanout": fanout, "registers": registers,
            "gates": gates, "buffers": buffers, "macros": macros, "pin_ff": pin_cap,
            "wire_ff": net_wire[net_name], "length_um": net["length_um"],
            "power_mw": sum(power.get(driver, [0, 0, 0, 0])[:3]) if driver else 0.0,
            "switching_mw": power.get(driver, [0, 0])[1] if driver else 0.0})

    buffer_rows = [row for row in rows if row["cell"].startswith("BUF")]
    gate_rows = [row for row in rows if row["cell"].startswith("ICG")]
    kind = lambda row: "leaf" if row["registers"] + row["macros"] else "trunk"

    # Tables
    def table(title, key, selected):
        groups = collections.defaultdict(list)
        for row in selected:
            groups[key(row)].append(row)
        print(title)
        print(f"  {'group':<28} {'count':>5} {'power_mW':>9} {'switch_mW':>9} {'fanout':>7} "
              f"{'pin_fF':>8} {'wire_fF':>8} {'wire_um':>8} {'fF/sink':>8}")
        for group in sorted(groups):
            members = groups[group]
            count = len(members)
            sinks = sum(row["fanout"] for row in members)
            pin = sum(row["pin_ff"] for row in members)
            wire = sum(row["wire_ff"] for row in members)
            print(f"  {group:<28} {count:>5} {sum(r['power_mw'] for r in members):>9.3f} "
                  f"{sum(r['switching_mw'] for r in members):>9.3f} {sinks / count:>7.1f} {pin:>8.0f} "
                  f"{wire:>8.0f} {sum(r['length_um'] for r in members):>8.0f} {wire / max(sinks, 1):>8.2f}")
        print()

    table("BY LEVEL (free-running and gated branches)",
          lambda row: f"{row['branch']} L{row['level']} {kind(row)}", buffer_rows)
    table("BY CELL", lambda row: f"{row['branch']} {row['cell']} {kind(row)}", buffer_rows)
    table("CLOCK GATES", lambda row: f"{row['branch']} {kind(row)}", gate_rows)

    total = sum(row["power_mw"] for row in buffer_rows + gate_rows)
    wire = sum(row["wire_ff"] for row in rows)
    pin = sum(row["pin_ff"] for row in rows)
    length = sum(row["length_um"] for row in rows)
    print(f"tree buffers {len(buffer_rows)}, clock gates {len(gate_rows)}, tree power {total:.3f} mW, "
          f"wire {wire:.0f} fF over {length:.0f} um, pins {pin:.0f} fF")


if __name__ == "__main__":
    main()
