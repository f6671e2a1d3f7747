#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_gate_plants.py : RTL copies with faulty macro clock gates
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

PLANTS = ("release_2_0", "read_gate_open", "write_gate_closed")

parser = argparse.ArgumentParser()
parser.add_argument("--plant", required=True, choices=PLANTS)
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--release", default="696989c")
args = parser.parse_args()


def fail(message):
    print(f"macro_gate_plants: {args.plant}: {message}")
    sys.exit(1)


def git_show(path):
    result = subprocess.run(["git", "show", f"{args.release}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {args.release}:{path} failed: {result.stderr.strip()}")
    return result.stdout


# Each replacement must match exactly once, so that a changed source stops the plant
def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"'{old.strip()}' found {count} times in {where}, not once")
    return text.replace(old, new)


# Sources
if args.plant == "release_2_0":
    files = json.loads(git_show("design.json"))["files"]
    texts = {path: git_show(path) for path in files}
    change = f"every RTL file of {len(files)} from commit {args.release}"
else:
    with open(args.design) as handle:
        files = json.load(handle)["files"]
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()

# Read gate enable held at 1 in the wrapper, so every macro
if args.plant == "read_gate_open":
    path = "rtl/mra_ram_128x64.sv"
    texts[path] = replace_once(texts[path], "    .enable      (read_enable),\n",
                               "    .enable      (1'b1),\n", path)
    change = f"read clock gate enable tied to 1'b1 in {path}, every macro"

# Write gate enable held at 0 in a renamed wrapper that data macro 2 alone takes
if args.plant == "write_gate_closed":
    source  = "rtl/mra_ram_128x64.sv"
    planted = "rtl/mra_ram_128x64_write_closed.sv"
    text = replace_once(texts[source], "\nmodule mra_ram_128x64 (\n",
                        "\nmodule mra_ram_128x64_write_closed (\n", source)
    texts[planted] = replace_once(text, "    .enable      (write_enable),\n", "    .enable      (1'b0),\n", source)
    files.insert(files.index(source) + 1, planted)
    path = "rtl/mra_line_buffer.sv"
    texts[path] = replace_once(texts[path], "  mra_ram_128x64 u_data_2 (\n",
                               "  mra_ram_128x64_write_closed u_data_2 (\n", path)
    change = "write clock gate enable tied to 1'b0 in u_data_2 alone"

# Copies
os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
copies = []
for path in files:
    copy = os.path.join(args.out, "rtl", os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(texts[path])
    copies.append(copy)
with open(os.path.join(args.out, "files.txt"), "w") as handle:
    handle.write("\n".join(copies) + "\n")
print(f"macro_gate_plants: {args.plant}: {change}, {len(copies)} files in {args.out}/rtl")
