#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py : GDS of the hand-off read back in KLayout
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

EMPTY_ALLOWED = {"fakeregfile_128x64"}      # the register file has no layout of its own


def def_design(path):
    """Die in um and the count of each master placed, from a DEF."""
    die, units, counts = None, None, collections.Counter()
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    counts[match.group(2)] += 1
    if die is None or units is None or not counts:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return [value / units for value in die], counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="mra")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    findings = []
    lines = []

    def verdict(summary):
        result = f"gds: {'fail ' + findings[0] if findings else 'pass ' + summary}"
        lines.extend(f"gds: FAIL {finding}" for finding in findings)
        lines.append(f"gds: verdict {result[5:]}")
        print("\n".join(lines))
        with open(os.path.join(args.out, "gds.result"), "w") as handle:
            handle.write(result + "\n")
        return 1 if findings else 0

    for path in (args.gds, args.def_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.append(f"{os.path.basename(path)} not found or empty")
    if findings:
        return verdict("")
    try:
        import klayout.db as kdb
    except ImportError as error:
        findings.append(f"no klayout module in {sys.executable}: {error}")
        return verdict("")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        findings.append(f"KLayout cannot read {os.path.basename(args.gds)}: {str(error).splitlines()[0]}")
        return verdict("")
    die, placed = def_design(args.def_path)

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        findings.append(f"top cells {tops}, expected {args.top} alone")
        return verdict("")
    top = layout.top_cell()
    box = top.bbox()
    outline = [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]
    if any(abs(a - b) > layout.dbu for a, b in zip(outline, die)):
        findings.append("outline {:.3f} {:.3f} {:.3f} {:.3f} um, the DEF's die {:.3f} {:.3f} {:.3f} {:.3f} um"
                        .format(*outline, *die))
    lines.append("gds: top {} of {:.3f} x {:.3f} um, {} cells".format(
        args.top, outline[2] - outline[0], outline[3] - outline[1], layout.cells()))

    # Every placed master once per component, with a layout unless it has none of its own
    instances = collections.Counter()
    for inst in top.each_inst():
        instances[inst.cell.name] += inst.size() if inst.is_regular_array() else 1
    for master, count in sorted(placed.items()):
        if instances.get(master, 0) != count:
            findings.append(f"{master} placed {count} times in the DEF, {instances.get(master, 0)} in the GDS")
            continue
        cell = layout.cell(master)
        if master not in EMPTY_ALLOWED and cell.bbox().empty():
            findings.append(f"{master} has no layout in the GDS")

    # Routing and vias, which a GDS streamed with wrong LEF paths loses
    wired_layers = [info for info in layout.layer_infos() if not top.shapes(layout.layer(info)).is_empty()]
    vias = sum(count for name, count in instances.items() if name not in placed)
    if len(wired_layers) < 2:
        findings.append(f"wires on {len(wired_layers)} layers only")
    if vias == 0:
        findings.append("no via instances in the top cell")
    lines.append(f"gds: {sum(placed.values())} components of {len(placed)} masters as in the DEF, "
                 f"{vias} via instances, wires on {len(wired_layers)} layers")
    return verdict("{} read by KLayout {}: {:.3f} x {:.3f} um as the DEF's die, {} components and {} vias"
                   .format(os.path.basename(args.gds), kdb.__version__, outline[2] - outline[0],
                           outline[3] - outline[1], sum(placed.values()), vias))


if __name__ == "__main__":
    sys.exit(main())
