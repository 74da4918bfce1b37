#!/usr/bin/env python3
"""Copy the frozen sources into an ECO's build folder and apply its patches there."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "design.json"]


def fail(message):
    print(f"FAIL eco-source: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that receives the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if not source.exists():
            fail(f"could not run: {name} is missing")
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # A patch must apply exactly, so that a frozen file that moved under it stops the build.
    for patch in args.patches:
        if not Path(patch).is_file():
            fail(f"could not run: {patch} is missing")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # The copy's design file names the copy's sources, from the project's root.
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        top = Path(path).parts[0]
        return str(out / path) if top in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {design_file}")


if __name__ == "__main__":
    main()
