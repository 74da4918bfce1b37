#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LATE_BIT = 1 << 4

# Lines of the release's bench
BETWEEN_NOTE = re.compile(r"^edge (\d+): tile flit between passes before the status of pass (\d+)$")
BEAT_MISMATCH = re.compile(r"^BENCH FAIL pass (\d+) beat (\d+) \((.*)\): got (\S+) expected (\S+)$")
PASS_MISMATCH = re.compile(r"^BENCH FAIL (\d+): pass (\d+): (\d+) of 529 result beats differ, expected (.*)$")
VERDICT_FAIL = re.compile(r"^BENCH FAIL \((\d+) errors\)$")
SUMMARY = re.compile(r"^summary: ")
ERROR = re.compile(r"%Error|Assertion failed|\$error")


def fail(message):
    print(f"FAIL eco-locked-bench: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# SETUP
# The copy's design file names the given RTL and the frozen bench, model and runs.
def setup(args):
    design = json.loads(Path("design.json").read_text())
    rtl = args.rtl.rstrip("/")
    for path in design["files"]:
        if not path.startswith("rtl/"):
            fail(f"could not run: design file {path} is not under rtl/")
    design["files"] = [rtl + path[len("rtl"):] for path in design["files"]]
    for path in design["files"]:
        if not Path(path).is_file():
            fail(f"could not run: {path} is missing")
    if args.runs:
        runs = args.runs.split(",")
        unknown = [run for run in runs if run not in design["bench"]["plusargs"]]
        if unknown:
            fail(f"could not run: {', '.join(unknown)} is no run of the bench")
        design["bench"]["plusargs"] = runs

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design_file = out / "design.json"
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    # Only the top keys ahead of the first table are renamed.
    config = Path(args.config).read_text()
    split = re.search(r"(?m)^\[", config)
    top, tables = (config[:split.start()], config[split.start():]) if split else (config, "")
    top, names = re.subn(r'(?m)^name = ".*"$', 'name = "rau_eco_locked"', top)
    top, designs = re.subn(r'(?m)^design = ".*"$', f'design = "{design_file}"', top)
    if names != 1 or designs != 1:
        fail(f"could not run: {args.config} has {names} name and {designs} design keys, not one each")
    (out / "rau_locked.toml").write_text(top + tables)
    print(f"wrote {design_file} and {out / 'rau_locked.toml'}")


# JUDGE
# Returns the accepted mismatches of one log, or the first problem as a string.
def judge_log(log):
    allowed = {}        # pass that may show bit 4, and the edge of its late error
    accepted = {}       # pass, and the edge of its late error
    shown = {}
    verdict = None
    summary = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        where = f"{log.name}:{number}"
        if ERROR.search(line):
            return f"{where}: {line.strip()}"
        if SUMMARY.match(line):
            summary = True
        match = BETWEEN_NOTE.match(line)
        if match:
            allowed[int(match[2])] = int(match[1])
            continue
        match = BEAT_MISMATCH.match(line)
        if match:
            pass_index, beat = int(match[1]), int(match[2])
            try:
                got, expected = int(match[4], 16), int(match[5], 16)
            except ValueError:
                return f"{where}: unknown bits in a mismatch: {line}"
            if beat != 0:
                return f"{where}: pass {pass_index} beat {beat} differs, which is no status beat"
            if got ^ expected != LATE_BIT or not got & LATE_BIT:
                return f"{where}: pass {pass_index} status {match[4]} against {match[5]} differs in more than bit 4"
            if pass_index not in allowed:
                return f"{where}: status bit 4 of pass {pass_index} is set with no late framing error before it"
            shown[pass_index] = shown.get(pass_index, 0) + 1
            continue
        match = PASS_MISMATCH.match(line)
        if match:
            pass_index, count = int(match[2]), int(match[3])
            if count != 1 or shown.get(pass_index) != 1:
                return f"{where}: pass {pass_index} has {count} differing beats, not its status beat alone"
            accepted[pass_index] = allowed.pop(pass_index)
            continue
        match = VERDICT_FAIL.match(line)
        if match:
            verdict = int(match[1])
            continue
        if line == "BENCH PASS":
            verdict = 0
            continue
        if line.startswith("BENCH FAIL"):
            return f"{where}: unknown failure: {line}"
    if not summary or verdict is None:
        return f"{log.name}: the run ended without its summary and verdict"
    if sorted(shown) != sorted(accepted):
        return f"{log.name}: status mismatches of passes {sorted(shown)} without their pass lines"
    if verdict != len(accepted):
        return f"{log.name}: {verdict} errors, of which {len(accepted)} are late framing reports"
    return accepted


def judge(args):
    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    report_file = out / "report.json"
    if not report_file.is_file():
        fail(f"could not run: {report_file} is missing")
    bench = json.loads(report_file.read_text()).get("checks", {}).get("bench")
    if not bench:
        fail(f"could not run: {report_file} has no bench check")
    statuses = {item["name"]: item["status"] for item in bench.get("items", [])}

    problems = []
    mismatches = 0
    runs = design["bench"]["plusargs"]
    for plusargs in runs:
        name = run_name(plusargs)
        log = out / "bench" / f"run.{name}.log"
        if not log.is_file():
            problems.append(f"run {name}: {log} is missing")
            continue
        result = judge_log(log)
        if isinstance(result, str):
            problems.append(f"run {name}: {result}")
            continue
        status = statuses.get(f"run/{name}")
        if status != ("fail" if result else "pass"):
            problems.append(f"run {name}: sign-off gives {status} for a log with {len(result)} late framing reports")
            continue
        mismatches += len(result)
        for pass_index, edge in sorted(result.items()):
            print(f"run {name}: pass {pass_index} reports status bit 4 after the late framing error noted at edge {edge}")
        if not result:
            print(f"run {name}: no mismatch")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} of {len(runs)} runs have other mismatches or could not be read")
    print(f"PASS eco-locked-bench: {len(runs)} runs, {mismatches} mismatched status beats, each with bit 4 "
          "alone, in the status beat that the bench names for a tile flit between passes")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("setup", help="design file and sign-off configuration for a patched RTL")
    making.add_argument("--rtl", required=True, help="folder of the patched RTL")
    making.add_argument("--out", required=True)
    making.add_argument("--config", default="signoff/rau_eco.toml")
    making.add_argument("--runs", help="plusargs of the runs to keep, with commas between them")
    judging = commands.add_parser("judge", help="read the bench logs of a sign-off run")
    judging.add_argument("--design", required=True)
    judging.add_argument("--out", required=True, help="the sign-off run's folder")
    args = parser.parse_args()
    if args.command == "setup":
        setup(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
