#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_views.py : planted faults in copies of hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def swap_pins(args):
    """Two north pins change port, bit and domain, while order, layer and x stay with the place."""
    lines = read_lines(args.source)
    found = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit():
            name = fields[1] if fields[2] == "-" else f"{fields[1]}[{fields[2]}]"
            if name in (args.first, args.second):
                found[name] = index
    if len(found) != 2:
        raise ValueError(f"{args.first} and {args.second} not both in {args.source}")
    first, second = found[args.first], found[args.second]
    a, b = lines[first].split(), lines[second].split()
    a[1:4], b[1:4] = b[1:4], a[1:4]
    layout = "{:<6} {:<16} {:<5} {:<10} {:<6} {:>10}"
    lines[first], lines[second] = layout.format(*a), layout.format(*b)
    write_lines(args.out, lines)
    return f"{args.first} (order {a[0]}) and {args.second} (order {b[0]}) swapped"


def swap_flops(args):
    """Two neighbouring flops of one chain change places in the description."""
    lines = read_lines(args.source)
    chain = None
    rows = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "chain":
            chain = int(fields[1])
        elif chain == args.chain and len(fields) == 4 and fields[0].isdigit():
            rows[int(fields[0])] = index
    if args.position not in rows or args.position + 1 not in rows:
        raise ValueError(f"chain {args.chain} has no flops at positions {args.position} and {args.position + 1}")
    first, second = rows[args.position], rows[args.position + 1]
    a, b = lines[first].split(), lines[second].split()
    a[2:], b[2:] = b[2:], a[2:]
    layout = "{:<9} {:<8} {:<22} {}"
    lines[first], lines[second] = layout.format(*a), layout.format(*b)
    write_lines(args.out, lines)
    return f"positions {args.position} and {args.position + 1} of chain {args.chain} swapped"


def slow_fast(args):
    """A fast view with the fast operating point and the slow delays, as written with both corners loaded."""
    fast = read_lines(args.fast)
    slow = read_lines(args.slow)
    fast_end = next((index for index, line in enumerate(fast) if re.match(r"\s*nom_voltage\s*:", line)), None)
    slow_end = next((index for index, line in enumerate(slow) if re.match(r"\s*nom_voltage\s*:", line)), None)
    if fast_end is None or slow_end is None:
        raise ValueError("no nom_voltage in the timing views")
    write_lines(args.out, fast[:fast_end + 1] + slow[slow_end + 1:])
    return f"{args.out} has the header of {args.fast} and the body of {args.slow}"


def shift_delay(args):
    """The first maximum input delay on the named ports moved by some picoseconds."""
    lines = read_lines(args.source)
    for index, line in enumerate(lines):
        match = re.match(r"(set_input_delay\s+-clock\s+\S+\s+-max\s+)(-?[0-9.]+)(\s+.*)$", line)
        if match and args.ports in match.group(3):
            delay = float(match.group(2)) + args.change
            lines[index] = f"{match.group(1)}{delay:9.3f}{match.group(3)}"
            write_lines(args.out, lines)
            return f"line {index + 1}: input delay {match.group(2).strip()} ps made {delay:.3f} ps"
    raise ValueError(f"no maximum input delay on {args.ports} in {args.source}")


def add_source(args):
    """A line that reads a file of the tool installation, after the port loads."""
    lines = read_lines(args.source)
    index = next((index for index, line in enumerate(lines) if line.startswith("set_load")), None)
    if index is None:
        raise ValueError(f"no set_load line in {args.source}")
    lines.insert(index + 1, f"source {args.file}")
    write_lines(args.out, lines)
    return f"line {index + 2}: source {args.file} added"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--first", required=True)
    pins.add_argument("--second", required=True)
    pins.set_defaults(plant=swap_pins)

    chains = commands.add_parser("chains")
    chains.add_argument("--chain", type=int, required=True)
    chains.add_argument("--position", type=int, required=True)
    chains.set_defaults(plant=swap_flops)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--slow", required=True)
    liberty.add_argument("--fast", required=True)
    liberty.set_defaults(plant=slow_fast, source=None)

    delay = commands.add_parser("delay")
    delay.add_argument("--ports", required=True)
    delay.add_argument("--change", type=float, required=True)
    delay.set_defaults(plant=shift_delay)

    source = commands.add_parser("source")
    source.add_argument("--file", required=True)
    source.set_defaults(plant=add_source)

    for command in (pins, chains, delay, source):
        command.add_argument("--source", required=True)
    for command in (pins, chains, liberty, delay, source):
        command.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        message = args.plant(args)
    except ValueError as error:
        print(f"plant: {args.command}: not planted, {error}")
        return 1
    print(f"plant: {args.command}: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
