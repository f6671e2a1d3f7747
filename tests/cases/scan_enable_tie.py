#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_enable_tie.py : netlist copy with one scan enable on a tie cell
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist as nl
import check_scan

# The SE pin of the flop at --position moves from the scan_en tree to the net of the first TIEHI
# cell. The flop still shifts, so only the scan enable proof can see the change.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=7)
parser.add_argument("--position", type=int, default=20)
args = parser.parse_args()

netlist, conn, _ = nl.load(args.netlist, args.models)
flops, _, error = check_scan.trace_chain(conn, args.chain, len(netlist.instances))
if error or len(flops) <= args.position:
    raise SystemExit(f"scan_enable_tie: chain {args.chain} cannot be planted: {error or len(flops)} flops")
ties = [inst for inst in netlist.instances if inst.cell.startswith("TIEHI")]
if not ties:
    raise SystemExit("scan_enable_tie: no TIEHI cell in the netlist")

with open(args.netlist) as handle:
    text = handle.read()
target = flops[args.position].name
before = nl.pin_text(text, target, "SE")
source = nl.pin_text(text, ties[0].name, "H")
text   = nl.replace_pin(text, target, "SE", source)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"scan_enable_tie: chain {args.chain} flop {args.position} ({target}) SE now on {source} of "
      f"{ties[0].cell} {ties[0].name}, was {before}")
