#!/usr/bin/env python3
"""Compare the FF hold slack of the same ends under two kinds of parasitics."""
import argparse
import sys


def read_ends(path):
    ends = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"FAIL hold_compare: {path}:{number} is not 'end slack'")
                ends[fields[0]] = float(fields[1])
    except OSError as error:
        sys.exit(f"FAIL hold_compare: could not run: {error}")
    if not ends:
        sys.exit(f"FAIL hold_compare: {path} holds no end")
    return ends


def quantile(values, share):
    return values[int(share * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()
    before, after = read_ends(args.before), read_ends(args.after)
    common = sorted(set(before) & set(after))
    moves = sorted(after[end] - before[end] for end in common)
    print(f"ends under 40 ps in both: {len(common)}")
    print("change in ps at 1, 5, 50, 95, 99%: " +
          ", ".join(f"{quantile(moves, share):+.2f}" for share in (0.01, 0.05, 0.5, 0.95, 0.99)))
    print(f"ends more than 3 ps worse: {sum(move < -3 for move in moves)}")
    for name, ends in ((args.before, before), (args.after, after)):
        print(f"{name}: worst {min(ends.values()):.1f} ps, "
              f"{sum(slack < args.margin for slack in ends.values())} ends under {args.margin:g} ps")


if __name__ == "__main__":
    main()
