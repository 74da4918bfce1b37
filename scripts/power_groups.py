#!/usr/bin/env python3
"""Power of the final layout by cell group, and the clock network's power, from a sign-off run."""
import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")

REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE_CELLS = re.compile(r"^ICG")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD_NAMES = re.compile(r"^hold\d")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|input|output)\d")
PORT_NAMES = re.compile(r"^\w+_port\d+$")

GROUPS = ["clock tree buffers", "clock gates", "registers", "combinational logic", "hold buffers",
          "repair buffers", "port buffers"]


def fail(message):
    print(f"FAIL power_groups: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"could not run: {error}")


# INPUTS
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path} does not begin with the header {' '.join(INSTANCE_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line[:80]!r}")
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_activity(path, clock_port):
    # The annotation ends with the loop that applies it, which is the only other text allowed.
    activity = {}
    lines = read_text(path).splitlines()
    number = 0
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            break
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line[:80]!r}")
    trailer = "\n".join(lines[number - 1:]) if number else ""
    if not trailer.startswith("foreach ") or "set_power_pin_activity" not in trailer:
        fail(f"{path} line {number} is not parsed: {lines[number - 1][:80] if lines else ''!r}")
    if clock_port not in activity:
        fail(f"{path} gives no activity for the clock port {clock_port}")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not parsed: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "figures" not in power:
        fail(f"{path} has no power check")
    figures = {name: entry.get("value") for name, entry in power["figures"].items()}
    for name in ("power_mw", "leakage_power_mw", "macro_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name} in its power check")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        fail(f"{path} has no total item in its power check")
    drops = {}
    ir = report.get("checks", {}).get("ir")
    for item in ir.get("items", []) if isinstance(ir, dict) else []:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %.*?, ([\d.]+) mV", item.get("text", ""))
        if match and not value:
            fail(f"{path} ir item {item['name']} is not parsed: {item.get('text')!r}")
        if match:
            drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    return figures, total[0], drops, report.get("inputs", {})


def check_layout(path, inputs):
    # The run records a hash of each DEF that it read (an ECO's start layout too), so a report on
    # another layout is refused.
    recorded = {os.path.normpath(name): digest for name, digest in inputs.items() if name.endswith(".def")}
    if not recorded:
        fail("the run's report names no DEF file among its inputs")
    try:
        with open(path, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
    except OSError as error:
        fail(f"could not run: {error}")
    expected = recorded.get(os.path.normpath(path))
    if expected != digest:
        fail(f"{path} is not the layout that the run signed off (sha256 {digest[:12]}, run "
             f"{', '.join(value[:12] for value in recorded.values())})")


def read_netlist(path):
    cells = {}
    for cell, name, body in NETLIST_CELL.findall(read_text(path)):
        if cell == "module":
            continue
        pins = {pin: net.replace("\\", "") for pin, net in NETLIST_PIN.findall(body)}
        cells[name.replace("\\", "")] = (cell, pins)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def read_macro_power(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not parsed: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{path} has no power.macro_mw")
    return macro_mw


def read_leakage(path):
    lines = read_text(path).splitlines()
    corner = re.match(r"^corner\t(\w+)$", lines[0]) if lines else None
    if not corner:
        fail(f"{path} does not begin with its corner")
    if len(lines) < 2 or lines[1].split("\t") != ["instance", "cell", "leakage_w"]:
        fail(f"{path} has no header instance cell leakage_w")
    leakage = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            leakage[fields[0]] = float(fields[2])
        except ValueError:
            fail(f"{path} line {number} is not parsed: {line[:80]!r}")
    return corner.group(1), leakage


# CLOCK NETWORK
def trace_clock(cells, clock_port, macro_names):
    """Walk the clock from its port through buffers and gates to registers and SRAM clock pins."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    network = {}
    leaves = {}
    pending = [(clock_port, 0, None)]
    while pending:
        net, level, gate = pending.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if BUFFER_CELLS.match(cell) and pin == "A":
                network[name] = ("buffer", level + 1, gate)
                pending.append((cells[name][1]["Y"], level + 1, gate))
            elif GATE_CELLS.match(cell) and pin == "CLK":
                network[name] = ("gate", level + 1, gate)
                pending.append((cells[name][1]["GCLK"], level + 1, name))
            elif REGISTER_CELLS.match(cell) and pin == "CLK":
                leaves[name] = ("register", level, gate)
            elif cell in macro_names:
                leaves[name + "/" + pin] = ("sram", level, gate)
            else:
                fail(f"the clock net {net} reaches {name}/{pin} ({cell}), which is no buffer, gate, register or SRAM")
    if not leaves:
        fail(f"the clock port {clock_port} reaches no register")
    return network, leaves


# GROUPS
def classify(name, cell, network, macro_names):
    if cell in macro_names:
        return "sram"
    if PHYSICAL_CELLS.match(cell):
        return "physical"
    if GATE_CELLS.match(cell):
        return "clock gates"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if network.get(name, ("",))[0] == "buffer":
        return "clock tree buffers"
    if name.startswith("clkbuf"):
        fail(f"{name} is named as a clock buffer but lies on no clock net")
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    if PORT_NAMES.match(name) and BUFFER_CELLS.match(cell):
        return "port buffers"
    return "combinational logic"


def check_instances(instances, cells):
    power_only = [name for name in instances if name not in cells]
    netlist_only = [name for name, (cell, _) in cells.items()
                    if name not in instances and not PHYSICAL_CELLS.match(cell)]
    if power_only:
        fail(f"{len(power_only)} instances of the power table are not in the netlist, first {power_only[0]}")
    if netlist_only:
        fail(f"{len(netlist_only)} cells of the netlist have no power, first {netlist_only[0]}")


def milliwatts(watts):
    return watts * 1e3


def group_report(args, instances, network, figures, total_text, drops, macro_mw, leakage_ss):
    corner, leakage_by_instance = leakage_ss
    missing = [name for name, entry in instances.items()
               if name not in leakage_by_instance and not PHYSICAL_CELLS.match(entry[0])]
    if missing:
        fail(f"{len(missing)} instances have no {corner} leakage, first {missing[0]}")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = classify(name, cell, network, macro_mw)
        if group == "sram":
            macros[cell][0] += 1
            macros[cell][1] += internal + leakage
            macros[cell][2] += switching
            continue
        entry = groups[group]
        for index, value in enumerate((1, internal, switching, leakage, total, leakage_by_instance.get(name, 0.0))):
            entry[index] += value
    physical = groups.pop("physical", [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    if physical[4] != 0.0:
        fail(f"fill and tap cells carry {milliwatts(physical[4]):.4f} mW")
    unknown = set(groups) - set(GROUPS)
    if unknown:
        fail(f"no row for the group {sorted(unknown)[0]}")

    def row(label, count, internal, switching, leakage, total, leakage_corner):
        return (f"{label:28s} {count:7d} {milliwatts(internal):9.3f} {milliwatts(switching):9.3f} "
                f"{milliwatts(leakage):9.4f} {milliwatts(total):9.3f} {milliwatts(leakage_corner):9.4f}")

    lines = [f"Power by group at TT on the sign-off workload, run {args.run}",
             f"sign-off: {total_text}",
             f"mW; leakage {corner} from the standard cells' {corner} Liberty on the same netlist",
             "",
             f"{'group':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
             f"{'leak ' + corner:>9s}"]
    standard = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        entry = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        lines.append(row(group, *entry))
        standard = [a + b for a, b in zip(standard, entry)]
    lines.append(row("standard cells", *standard))

    # The read data nets are charged by the SRAM outputs, so their switching stays with the SRAMs
    # in the sign-off's figures, beside the specification's power of the macros themselves.
    sram_total = 0.0
    liberty_total = 0.0
    read_nets = 0.0
    for cell in sorted(macros):
        count, liberty, switching = macros[cell]
        if cell not in macro_mw:
            fail(f"the specification gives no power for {cell}")
        sram_total += count * macro_mw[cell]
        liberty_total += milliwatts(liberty)
        read_nets += milliwatts(switching)
        lines.append(f"{'SRAM ' + cell:28s} {count:7d} {'':9s} {'':9s} {'':9s} {count * macro_mw[cell]:9.3f}")
    count = sum(entry[0] for entry in macros.values())
    lines.append(f"{'SRAM read data nets':28s} {count:7d} {'':9s} {read_nets:9.3f} {'':9s} {read_nets:9.3f}")
    lines.append(f"{'total':28s} {'':7s} {'':9s} {'':9s} {'':9s} "
                 f"{milliwatts(standard[4]) + sram_total + read_nets:9.3f}")
    lines.append("")
    lines.append(f"Fill and tap cells ({physical[0]}) draw nothing. SRAMs are taken at the specification's "
                 f"power.macro_mw, {sram_total:.1f} mW in all.")

    # The sign-off's macro figure holds what the SRAM Liberty states plus power.macro_mw.
    standard_signoff = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard_signoff - milliwatts(standard[4])) > 0.01 * milliwatts(standard[4]):
        fail(f"the standard cells add up to {milliwatts(standard[4]):.3f} mW, the sign-off's figures to "
             f"{standard_signoff:.3f} mW")
    lines.append(f"Sign-off: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
                 f"of which the SRAM Liberty files state {liberty_total:.3f} (internal and leakage).")
    if liberty_total > 0.001:
        lines.append(f"The sign-off counts the SRAMs twice: {figures['power_mw'] - liberty_total:.3f} mW without "
                     f"their Liberty power.")
    if drops:
        lines.append("")
        lines.append(f"{'static drop at sign-off power':28s} {'%':>7s} {'mV':>9s}")
        for net in sorted(drops):
            percent, millivolts = drops[net]
            lines.append(f"{net:28s} {percent:7.3f} {millivolts:9.1f}")
    return lines


def clock_report(args, instances, activity, network, leaves):
    clock_density = activity[args.clock_port][0]

    def rate(pin):
        if pin not in activity:
            fail(f"the activity has no entry for {pin}")
        return activity[pin][0] / clock_density

    def power(name):
        return milliwatts(instances[name][4])

    gates = {name: {"registers": 0, "srams": 0, "buffers": 0, "register_mw": 0.0, "buffer_mw": 0.0}
             for name, (kind, _, _) in network.items() if kind == "gate"}
    for name, (kind, _, gate) in leaves.items():
        if gate is not None:
            if kind == "register":
                gates[gate]["registers"] += 1
                gates[gate]["register_mw"] += power(name)
            else:
                gates[gate]["srams"] += 1
    for name, (kind, _, gate) in network.items():
        if kind == "buffer" and gate is not None:
            gates[gate]["buffers"] += 1
            gates[gate]["buffer_mw"] += power(name)

    lines = []
    lines.append(f"Clock network power at TT on the sign-off workload, run {args.run}")
    lines.append(f"{args.clock_port} toggles at {clock_density:.6g} /s. An open share is density(GCLK) / "
                 f"density(clock), a D rate density(D) / density(clock), so data that changes every cycle has a "
                 f"D rate of 0.5.")
    lines.append("")

    # SUMMARY
    buffers = [name for name, entry in network.items() if entry[0] == "buffer"]
    free_buffers = [name for name in buffers if network[name][2] is None]
    gated_buffers = [name for name in buffers if network[name][2] is not None]
    registers = [name for name, entry in leaves.items() if entry[0] == "register"]
    free_registers = [name for name in registers if leaves[name][2] is None]
    gated_registers = [name for name in registers if leaves[name][2] is not None]
    srams = [name for name, entry in leaves.items() if entry[0] == "sram"]
    lines.append(f"{'part':36s} {'cells':>7s} {'mW':>9s}")
    for label, names in (("tree buffers ahead of the gates", free_buffers),
                         ("tree buffers under the gates", gated_buffers),
                         ("clock gates", list(gates)),
                         ("registers on the free clock", free_registers),
                         ("registers under a gate", gated_registers)):
        lines.append(f"{label:36s} {len(names):7d} {sum(power(name) for name in names):9.3f}")
    lines.append(f"{'SRAM clock pins':36s} {len(srams):7d}")
    branch_buffers = [name for name in buffers if not name.startswith("clkbuf")]
    lines.append(f"The tree builder placed {len(buffers) - len(branch_buffers)} of the tree buffers (clkbuf*); "
                 f"{len(branch_buffers)} drive SRAM clock branches.")
    weighted = sum(rate(gate + ".GCLK") * entry["registers"] for gate, entry in gates.items())
    if gated_registers:
        lines.append(f"Registers under a gate see {weighted / len(gated_registers):.3f} of the clock edges on average.")
    lines.append("")

    # GATES
    bands = [(0.9, "0.9 and over"), (0.1, "0.1 to 0.9"), (0.01, "0.01 to 0.1"), (0.0, "under 0.01")]
    shares = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, entry in gates.items():
        label = next(label for bound, label in bands if rate(gate + ".GCLK") >= bound)
        share = shares[label]
        share[0] += 1
        share[1] += entry["registers"]
        share[2] += entry["register_mw"]
        share[3] += power(gate) + entry["buffer_mw"]
    lines.append("Clock gates by open share")
    lines.append(f"{'open share':14s} {'gates':>6s} {'regs':>6s} {'regs mW':>8s} {'gates and bufs mW':>18s}")
    for _, label in bands:
        count, registers_under, register_mw, gate_mw = shares.get(label, [0, 0, 0.0, 0.0])
        lines.append(f"{label:14s} {count:6d} {registers_under:6d} {register_mw:8.3f} {gate_mw:18.3f}")
    lines.append("")
    lines.append("Clock gates, by the power of what they drive")
    lines.append(f"{'gate':52s} {'open':>6s} {'regs':>5s} {'bufs':>5s} {'gate mW':>8s} {'regs mW':>8s} {'bufs mW':>8s}")
    ordered = sorted(gates.items(), key=lambda item: -(item[1]["register_mw"] + item[1]["buffer_mw"]))
    for gate, entry in ordered:
        lines.append(f"{gate:52s} {rate(gate + '.GCLK'):6.3f} {entry['registers']:5d} {entry['buffers']:5d} "
                     f"{power(gate):8.4f} {entry['register_mw']:8.3f} {entry['buffer_mw']:8.4f}")
    lines.append("")

    # UNGATED REGISTERS
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in free_registers:
        unit = units[name.split(".")[0]]
        unit[0] += 1
        unit[1] += power(name)
        unit[2] += rate(name + ".D")
    lines.append("Registers on the free clock, by unit")
    lines.append(f"{'unit':20s} {'regs':>6s} {'mW':>8s} {'D rate':>7s}")
    for unit, (count, milliwatt, data) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:20s} {count:6d} {milliwatt:8.3f} {data / count:7.3f}")
    lines.append(f"{'all':20s} {len(free_registers):6d} {sum(entry[1] for entry in units.values()):8.3f}")
    lines.append("")

    # TREE BUFFERS
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name in buffers:
        _, level, gate = network[name]
        entry = levels[(level, instances[name][0], "under a gate" if gate else "free clock")]
        entry[0] += 1
        entry[1] += power(name)
    lines.append("Tree buffers by level from the clk port, size and branch")
    lines.append(f"{'level':>5s} {'cell':24s} {'branch':14s} {'cells':>6s} {'mW':>8s}")
    for (level, cell, branch), (count, milliwatt) in sorted(levels.items()):
        lines.append(f"{level:5d} {cell:24s} {branch:14s} {count:6d} {milliwatt:8.3f}")
    lines.append("")

    # LARGEST UNGATED GROUPS
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in free_registers:
        base = re.sub(r"\$.*$", "", name)
        base = re.sub(r"\[\d+\]", "[]", base)
        entry = groups[base]
        entry[0] += 1
        entry[1] += power(name)
        entry[2] += rate(name + ".D")
    lines.append(f"Largest register groups on the free clock (bit indices stripped), first {args.groups}")
    lines.append(f"{'group':60s} {'bits':>5s} {'mW':>8s} {'D rate':>7s}")
    for base, (count, milliwatt, data) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        lines.append(f"{base:60s} {count:5d} {milliwatt:8.3f} {data / count:7.3f}")
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run with power and activity")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the run signed off")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the SRAM power")
    parser.add_argument("--leakage-ss", required=True, help="leakage of each instance at SS, from power_leakage.tcl")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--groups", type=int, default=30, help="ungated register groups to list")
    parser.add_argument("--out", required=True, help="power by group")
    parser.add_argument("--clock-out", required=True, help="clock network power")
    args = parser.parse_args()

    figures, total_text, drops, inputs = read_report(os.path.join(args.run, "report.json"))
    check_layout(args.def_file, inputs)
    instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"), args.clock_port)
    macro_mw = read_macro_power(args.limits)
    leakage_ss = read_leakage(args.leakage_ss)
    cells = read_netlist(args.netlist)
    check_instances(instances, cells)
    network, leaves = trace_clock(cells, args.clock_port, macro_mw)

    write(args.out, group_report(args, instances, network, figures, total_text, drops, macro_mw, leakage_ss))
    write(args.clock_out, clock_report(args, instances, activity, network, leaves))
    print(f"wrote {args.out} and {args.clock_out}")


if __name__ == "__main__":
    main()
