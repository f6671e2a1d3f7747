#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py : outline and pins of two abstract views
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def parse(path):
    text = pathlib.Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        sys.exit(f"lef-compare: fail {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not size:
        sys.exit(f"lef-compare: fail {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        sys.exit(f"lef-compare: fail {path} has no PIN")
    return macros[0], size.group(1).strip(), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("view")
args = parser.parse_args()

reference, view = parse(args.reference), parse(args.view)
faults = []
if reference[0] != view[0]:
    faults.append(f"macro {view[0]}, not {reference[0]}")
if reference[1] != view[1]:
    faults.append(f"size {view[1]}, not {reference[1]}")
for name in sorted(set(reference[2]) | set(view[2])):
    if name not in view[2]:
        faults.append(f"pin {name} missing")
    elif name not in reference[2]:
        faults.append(f"pin {name} added")
    elif reference[2][name] != view[2][name]:
        faults.append(f"pin {name} differs")
if faults:
    print(f"lef-compare: fail {len(faults)} differences, such as {faults[0]}")
    sys.exit(1)
# A committed reference carries comment lines naming its generator
def body(path):
    return [line for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("#")]


identical = body(args.reference) == body(args.view)
print(f"lef-compare: pass macro {view[0]}, size {view[1]} and {len(view[2])} pins as in {args.reference}"
      + (", file identical apart from comment lines" if identical else ", obstructions differ"))
