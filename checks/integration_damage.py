import argparse
import re
import sys


def scale_arc(text, pin, factor):
    # The late clock-to-output group of the pin is the one without an sdf_cond.
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"ERROR: no pin {pin} in the Liberty file")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    groups = list(re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S))
    late = [group for group in groups if "rising_edge" in group.group(1) and "sdf_cond" not in group.group(1)]
    if len(late) != 1:
        sys.exit(f"ERROR: pin {pin} has {len(late)} late clock-to-output groups")
    arc = late[0]

    def scale_table(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)

    scaled = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)", scale_table, arc.group(1))
    if scaled == arc.group(1):
        sys.exit(f"ERROR: no delay tables in the late arc of {pin}")
    body = body[:arc.start(1)] + scaled + body[arc.end(1):]
    return text[:start] + body + text[end:]


def move_pin(text, pin, dx, dy):
    found = re.search(rf"^(\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n)", text, re.S | re.M)
    if not found:
        sys.exit(f"ERROR: no pin {pin} in the LEF file")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shift, found.group(1))
    return text[:found.start(1)] + moved + text[found.end(1):]


parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--scale", type=float)
parser.add_argument("--move", type=float, nargs=2)
args = parser.parse_args()

original = open(args.input).read()
if args.scale is not None:
    damaged = scale_arc(original, args.pin, args.scale)
elif args.move is not None:
    damaged = move_pin(original, args.pin, *args.move)
else:
    sys.exit("ERROR: give --scale or --move")
if damaged == original:
    sys.exit("ERROR: the copy is unchanged")
open(args.output, "w").write(damaged)
