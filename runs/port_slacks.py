#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slacks.py : worst port slacks by port group, for the integration notes' port timing table
# ----------------------------------------------------------------------------
# Usage: port_slacks.py HANDOFF_REPORTS, the hand-off's report folder (build/mra_1250/reports/handoff).
# Reads slack_func_SS.txt (setup) and slack_func_FF.txt (hold), whose lines are: port, worst setup
# slack, worst hold slack (ps), or none in both for a port that no path passes. Such ports are left
# out of the worst figures and listed after the table. A missing file, an unparsed line, a group with
# no port or a port with no hold figure stops the script.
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
        if len(fields) == 3 and fields[1:] == ['none', 'none']:
            slacks[fields[0]] = None
            continue
        try:
            if len(fields) != 3:
                raise ValueError
            slacks[fields[0]] = [float(field) for field in fields[1:3]]
        except ValueError:
            sys.exit(f'port_slacks: {path} line {number} not parsed: {line.rstrip()}')
    return slacks


def ranges(ports):
    """Port names with the bits of each bus joined into ranges, csr_wdata[3:7]."""
    buses = {}
    for port in ports:
        match = re.fullmatch(r'(\w+)\[(\d+)\]', port)
        name, bit = (match[1], int(match[2])) if match else (port, None)
        buses.setdefault(name, []).append(bit)
    text = []
    for name, bits in buses.items():
        if bits == [None]:
            text.append(name)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            text.append(f'{name}[{start}]' if start == previous else f'{name}[{start}:{previous}]')
            start = previous = bit
    return ', '.join(text)


folder = sys.argv[1]
setup = load(f'{folder}/slack_func_SS.txt')
hold = load(f'{folder}/slack_func_FF.txt')
for name, pattern in GROUPS:
    ports = [port for port in setup if re.match(pattern, port)]
    if not ports:
        sys.exit(f'port_slacks: no port in group {name}')
    missing = [port for port in ports if port not in hold or (hold[port] is None) != (setup[port] is None)]
    if missing:
        sys.exit(f'port_slacks: no hold figure at FF for {missing[0]}')
    timed = [port for port in ports if setup[port] is not None]
    if not timed:
        print(f'{name:31s} {len(ports):<9d} no path      no path')
        continue
    worst_setup = min(setup[port][0] for port in timed)
    worst_hold = min(hold[port][1] for port in timed)
    print(f'{name:31s} {len(ports):<9d} {worst_setup:+.1f} ps      {worst_hold:+.1f} ps')
untimed = sorted(port for port in setup if setup[port] is None)
if untimed:
    print(f'No path: {ranges(untimed)}')
