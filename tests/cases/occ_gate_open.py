#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# occ_gate_open.py : netlist copy with the fab_clk OCC gate enable tied high
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gate", default="u_fab_occ.u_gate.g_icg.u_cell")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()
old  = nl.pin_text(text, args.gate, "ENA")
text = nl.replace_pin(text, args.gate, "ENA", "1'b1")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"occ_gate_open: {args.gate} ENA tied to 1'b1 instead of {old}")
