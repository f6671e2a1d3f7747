#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply.py : patched copy of the sources for an ECO
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "design.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for source in SOURCES:
    if pathlib.Path(source).is_dir():
        shutil.copytree(source, out / source)
    else:
        shutil.copy(source, out / source)

# A patch that does not apply exactly stops the build
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", str(out),
                             "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"apply: {patch} does not apply\n{result.stdout}{result.stderr}")
    print(f"apply: {patch}")

# The copy's design description names the copied files from the project's root
def moved(path):
    return str(out / path) if path.split("/")[0] in SOURCES else path

design = json.loads((out / "design.json").read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"apply: {out}/design.json")
