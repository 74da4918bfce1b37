#!/usr/bin/env python3
"""Copy the frozen sources into an ECO's build folder and apply its patches there."""
import argparse
import fcntl
import hashlib
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COPIED = ["rtl", "tb", "model", "design.json"]


def fail(message):
    print(f"FAIL eco-source: {message}")
    sys.exit(1)


def contents(folder):
    return {str(path.relative_to(folder)): hashlib.sha256(path.read_bytes()).hexdigest()
            for path in folder.rglob("*") if path.is_file()}


def write_copy(folder, out, patches):
    """Copy and patch the sources in folder, with a design file that names them under out."""
    for name in COPIED:
        source = Path(name)
        if not source.exists():
            fail(f"could not run: {name} is missing")
        if source.is_dir():
            shutil.copytree(source, folder / name)
        else:
            shutil.copy2(source, folder / name)

    # A patch must apply exactly, so that a frozen file that moved under it stops the build.
    for patch in patches:
        if not Path(patch).is_file():
            fail(f"could not run: {patch} is missing")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # The copy's design file names the copy's sources, from the project's root.
    design_file = folder / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        top = Path(path).parts[0]
        return str(out / path) if top in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that receives the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Two makes can start the copy at once, so each writes a folder of its own beside the copy and
    # puts it in place under a lock. A copy equal to the one in place is dropped, which leaves the
    # files alone under a make that already reads them.
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=f"{out.name}.", dir=out.parent))
    try:
        write_copy(staging, out, args.patches)
        with open(out.parent / f"{out.name}.lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if out.is_dir() and contents(out) == contents(staging):
                (out / "design.json").touch()
                print(f"kept {out / 'design.json'}, equal to the new copy")
                return
            staging.chmod(0o755)
            replaced = out.with_name(f"{out.name}.replaced")
            shutil.rmtree(replaced, ignore_errors=True)
            if out.exists():
                out.rename(replaced)
            staging.rename(out)
            shutil.rmtree(replaced, ignore_errors=True)
            print(f"wrote {out / 'design.json'}")
    finally:
        shutil.rmtree(staging, ignore_errors=True)


if __name__ == "__main__":
    main()
