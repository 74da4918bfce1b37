import argparse
import os
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# DEF orientations as (x, y) of a pin shape point in the placed frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path, macro, dbu):
    text = open(path).read()
    found = re.search(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not found or found.group(1) != macro:
        raise Unread(f"{path}: no MACRO {macro}")
    body = found.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unread(f"{path}: MACRO {macro} has no SIZE")
    die = (0, 0, round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, lines = pin.group(1), pin.group(2)
        entry = {"direction": None, "use": "SIGNAL", "shapes": set()}
        layer = None
        for line in lines.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "DIRECTION":
                entry["direction"] = words[1]
            elif words[0] == "USE":
                entry["use"] = words[1]
            elif words[0] == "SHAPE":
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                coordinates = [round(float(value) * dbu) for value in words[1:]]
                entry["shapes"].add((layer, box(*coordinates)))
            else:
                raise Unread(f"{path}: pin {name}: unread line '{line.strip()}'")
        pins[name] = entry
    if not pins:
        raise Unread(f"{path}: MACRO {macro} has no pins")
    return die, pins


def read_def(path):
    die = None
    units = None
    section = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unread(f"{path}: the die area is not a rectangle: {line.strip()}")
                die = box(*numbers)
            elif line.startswith("PINS"):
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if units is None or die is None or not section:
        raise Unread(f"{path}: no UNITS, DIEAREA or PINS")

    pins = {}
    for statement in " ".join(section).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unread(f"{path}: unread pin statement '{statement.strip()[:80]}'")
        name = words[1]
        entry = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "net": name, "shapes": set()})
        rectangles = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
                index += 2
            elif word in ("+", "SPECIAL", "PORT"):
                index += 1
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                entry["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                rectangles.append((words[index + 1], [int(value) for value in words[index + 2:index + 6]]))
                index += 6
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                if orientation not in ORIENTATIONS:
                    raise Unread(f"{path}: pin {name}: unknown orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in rectangles:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    entry["shapes"].add((layer, box(ax + x, ay + y, bx + x, by + y)))
                rectangles = []
                index += 4
            else:
                raise Unread(f"{path}: pin {name}: unread word '{word}'")
        if rectangles:
            raise Unread(f"{path}: pin {name} has shapes without a placement")
    return units, die, pins


def read_gds(path, layer_map):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = round(1 / layout.dbu)
    pins = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, (pin_layer, label_layer) in layer_map.items():
            if (info.layer, info.datatype) == pin_layer:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        continue
                    net = shape.property(1)
                    if net is None or not shape.is_box():
                        raise Unread(f"{path}: a pin shape on {name} without a net name or not a box")
                    shape_box = shape.box
                    pins.setdefault(str(net), set()).add(
                        (name, (shape_box.left, shape_box.bottom, shape_box.right, shape_box.top)))
            elif (info.layer, info.datatype) == label_layer:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.setdefault(shape.text.string, []).append((name, shape.text.x, shape.text.y))
    return top.name, scale, top.bbox(), pins, labels


def read_layer_map(path):
    text = open(path).read()
    pairs = dict(re.findall(r"'(\w+(?:\.PIN|\.LABEL)?)\s*:\s*(\d+/\d+)'", text))
    layers = {}
    for name, value in pairs.items():
        if name.endswith(".PIN"):
            metal = name[:-4]
            label = pairs.get(metal + ".LABEL")
            if label is None:
                raise Unread(f"{path}: {metal} has a pin layer and no label layer")
            layers[metal] = (tuple(map(int, value.split("/"))), tuple(map(int, label.split("/"))))
    if SUPPLY_LAYER not in layers:
        raise Unread(f"{path}: no pin layer for {SUPPLY_LAYER}")
    return layers


def describe(shapes, dbu):
    return ", ".join(f"{layer} ({x1 / dbu:.3f} {y1 / dbu:.3f}) ({x2 / dbu:.3f} {y2 / dbu:.3f})"
                     for layer, (x1, y1, x2, y2) in sorted(shapes)[:2]) + (" ..." if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_file, args.gds, args.lyt):
            if not os.path.isfile(path):
                raise Unread(f"no file {path}")
        dbu, def_die, def_pins = read_def(args.def_file)
        lef_die, lef_pins = read_lef(args.lef, args.top, dbu)
        layer_map = read_layer_map(args.lyt)
        gds_top, scale, gds_box, gds_pins, gds_labels = read_gds(args.gds, layer_map)
    except (Unread, OSError, ValueError, IndexError) as error:
        print(f"FAIL integration views: could not run: {error}")
        return 2

    failures = []
    to_gds = scale / dbu

    # DIE
    gds_die = (round(gds_box.left / to_gds), round(gds_box.bottom / to_gds),
               round(gds_box.right / to_gds), round(gds_box.top / to_gds))
    print(f"die {lef_die[2] / dbu:.3f} x {lef_die[3] / dbu:.3f} um in the LEF view, "
          f"{def_die[2] / dbu:.3f} x {def_die[3] / dbu:.3f} in the DEF, "
          f"{(gds_die[2] - gds_die[0]) / dbu:.3f} x {(gds_die[3] - gds_die[1]) / dbu:.3f} in the GDS")
    if lef_die != def_die:
        failures.append(f"die {lef_die} in the LEF view and {def_die} in the DEF")
    if gds_top != args.top:
        failures.append(f"the GDS top cell is {gds_top}, not {args.top}")
    if gds_die != def_die:
        failures.append(f"the GDS spans {gds_die}, the DEF die {def_die}")

    # PINS AGAINST THE DEF
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            failures.append(f"pin {name} is in the LEF view and not in the DEF")
            continue
        if name not in lef_pins:
            failures.append(f"pin {name} is in the DEF and not in the LEF view")
            continue
        lef, placed = lef_pins[name], def_pins[name]
        if lef["shapes"] != placed["shapes"]:
            failures.append(f"pin {name}: {describe(lef['shapes'], dbu)} in the LEF view, "
                            f"{describe(placed['shapes'], dbu)} in the DEF")
        for field in ("direction", "use"):
            if lef[field] != placed[field]:
                failures.append(f"pin {name}: {field} {lef[field]} in the LEF view, {placed[field]} in the DEF")

    # PINS AGAINST THE GDS
    # Each pin shape is a box on the layer's pin purpose, carrying the name of the pin's net in the
    # DEF, with a label of the pin's name inside one of the boxes.
    for name, lef in sorted(lef_pins.items()):
        expected = {(layer, tuple(round(value * to_gds) for value in shape)) for layer, shape in lef["shapes"]}
        drawn = gds_pins.pop(def_pins.get(name, {}).get("net", name), set())
        if expected != drawn:
            scaled = {(layer, tuple(round(value / to_gds) for value in shape)) for layer, shape in drawn}
            failures.append(f"pin {name}: {describe(lef['shapes'], dbu)} in the LEF view, "
                            f"{describe(scaled, dbu) or 'nothing'} on the GDS pin layers")
        inside = [label for label in gds_labels.get(name, [])
                  if any(label[0] == layer and x1 <= label[1] <= x2 and y1 <= label[2] <= y2
                         for layer, (x1, y1, x2, y2) in expected)]
        if not inside:
            failures.append(f"pin {name}: no GDS label {name} inside its pin shapes")
    for net in sorted(gds_pins):
        failures.append(f"pin shapes on net {net} in the GDS and no pin on that net in the LEF view")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        if name not in lef_pins:
            failures.append(f"no supply pin {name} in the LEF view")
            continue
        pin = lef_pins[name]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"{name}: USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}")
        if pin["use"] != use:
            failures.append(f"supply pin {name} is USE {pin['use']}, not {use}")
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name} lies on {' '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")

    signals = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    print(f"pins: {len(lef_pins)} in the LEF view ({len(signals)} signals), {len(def_pins)} in the DEF; "
          f"every shape compared exactly, to the DEF and to the GDS pin layers and labels")
    for failure in failures[:20]:
        print(f"FAIL integration views: {failure}")
    if len(failures) > 20:
        print(f"FAIL integration views: {len(failures) - 20} more differences")
    if failures:
        return 1
    print("PASS integration views: die, pins and supply pins of the LEF view match the DEF and the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
