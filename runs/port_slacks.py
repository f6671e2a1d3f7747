#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slacks.py : worst port slacks by port group, for the integration notes' port timing table
# ----------------------------------------------------------------------------
# Usage: port_slacks.py HANDOFF_REPORTS, the hand-off's report folder (build/mra_1250/reports/handoff).
# Reads slack_func_SS.txt (setup) and slack_func_FF.txt (hold), whose lines are: port, worst setup
# slack, worst hold slack (ps). A missing file, an unparsed line, a group with no port or a port
# with no hold figure stops the script.
import re
import sys

GROUPS = [
    ('Line outputs', r'line_(addr|check|data|tag|valid)\b'),
    ('Line credit and completions in', r'line_(cpl_tag|cpl_valid|credit)\b'),
    ('Link flit inputs', r'link_flit'),
    ('Link acknowledge and credits', r'link_(ack|credit|up)'),
]


def load(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        try:
            slacks[fields[0]] = [float(field) for field in fields[1:3]]
        except (ValueError, IndexError):
            sys.exit(f'port_slacks: {path} line {number} not parsed: {line.rstrip()}')
    return slacks


folder = sys.argv[1]
setup = load(f'{folder}/slack_func_SS.txt')
hold = load(f'{folder}/slack_func_FF.txt')
for name, pattern in GROUPS:
    ports = [port for port in setup if re.match(pattern, port)]
    if not ports:
        sys.exit(f'port_slacks: no port in group {name}')
    missing = [port for port in ports if port not in hold or len(hold[port]) < 2]
    if missing:
        sys.exit(f'port_slacks: no hold figure at FF for {missing[0]}')
    worst_setup = min(setup[port][0] for port in ports)
    worst_hold = min(hold[port][1] for port in ports)
    print(f'{name:31s} {len(ports):<9d} {worst_setup:+.1f} ps      {worst_hold:+.1f} ps')
