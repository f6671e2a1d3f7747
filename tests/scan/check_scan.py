#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : chains traced in the netlist and shifted in simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import liberty
import netlist as nl

COMPARED = 64                       # shifts compared after a chain's length


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def endpoints(conn, net, parity):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    queue = [(net, parity)]
    seen  = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in conn.ports.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, parity))
        for inst, pin in conn.loads.get(net, []):
            if inst.cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, parity))
            elif pin == "A" and (nl.BUFFER.match(inst.cell) or nl.INVERTER.match(inst.cell)):
                invert = 1 if nl.INVERTER.match(inst.cell) else 0
                for output in inst.pins.get("Y", []):
                    queue.append((conn.find(output), parity ^ invert))
    return found


def trace_chain(conn, index, max_steps):
    """Flops of chain index in order, its inversion parity and an error, if any."""
    flops  = []
    taken  = set()
    net    = conn.find(f"scan_in[{index}]")
    parity = 0
    for _ in range(max_steps):
        found = endpoints(conn, net, parity)
        if len(found) != 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found) or "nothing"
            where = flops[-1].name if flops else f"scan_in[{index}]"
            return flops, parity, f"broken after {len(flops)} flops at {where}: reaches {names}"
        kind, item, parity = found[0]
        if kind == "port":
            if item != f"scan_out[{index}]":
                return flops, parity, f"ends at {item}"
            return flops, parity, None
        if item.name in taken:
            return flops, parity, f"loops back to {item.name}"
        taken.add(item.name)
        flops.append(item)
        parity ^= 1
        qn = item.pins.get("QN", [])
        if len(qn) != 1:
            return flops, parity, f"{item.name} has no QN net"
        net = conn.find(qn[0])
    return flops, parity, f"longer than {max_steps} flops"


# Clock muxes that start each domain's tree, as flow/scan.tcl names them
DOMAIN_ROOTS = {"fab": r"^u_fab_occ[./]u_mux[./]u_cell$", "rx": r"^u_rx_occ[./]u_mux[./]u_cell$",
                "reg": r"^u_reg_clock_mux[./]u_cell$"}


def clock_domain(conn, flop):
    """Domain of a flop, from its clock pin back through buffers, inverters and clock gates."""
    net = conn.find(flop.pins["CLK"][0]) if flop.pins.get("CLK") else None
    for _ in range(64):
        drivers = conn.driver.get(net, [])
        if len(drivers) != 1:
            return "none"
        inst, _ = drivers[0]
        for domain, pattern in DOMAIN_ROOTS.items():
            if re.match(pattern, inst.name):
                return domain
        if nl.BUFFER.match(inst.cell) or nl.INVERTER.match(inst.cell):
            net = conn.find(inst.pins["A"][0])
        elif inst.cell.startswith("ICG"):
            net = conn.find(inst.pins["CLK"][0])
        else:
            return "none"
    return "none"


# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The shift mode drops the hold check of every SDFH data pin. That holds only while each SE pin is
# scan_en through buffers and an even number of inverters, and SE = 1 selects SI in the cell.
def scan_enables(conn, scan_flops, port="scan_en"):
    """Flops whose SE pin is not the port through buffers, each with the reason, and the deepest path."""
    wrong   = []
    deepest = 0
    for flop in scan_flops:
        bits = flop.pins.get("SE", [])
        if len(bits) != 1:
            wrong.append((flop, "has no SE connection"))
            continue
        source, inverters, stages = nl.source_through_buffers(conn, bits[0])
        deepest = max(deepest, stages)
        if source != f"port {port}":
            wrong.append((flop, f"comes from {source} after {stages} stages"))
        elif inverters % 2:
            wrong.append((flop, f"is {port} through {inverters} inverters"))
    return wrong, deepest


VOLTAGE_TYPES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_views(directory, cell):
    """Sequential Liberty files of the cell's threshold voltage, plain or gzip."""
    voltage = VOLTAGE_TYPES.get(cell.rsplit("_", 1)[-1])
    found   = []
    for root, _, names in os.walk(directory):
        for name in names:
            if voltage and f"_SEQ_{voltage}_" in name and re.search(r"\.lib(\.gz)?$", name):
                found.append(os.path.join(root, name))
    return sorted(found)


def scan_selections(directory, cell_types):
    """Log lines and failures from the SDFH functions in their Liberty views."""
    lines    = []
    failures = []
    texts    = {}
    for cell in cell_types:
        functions = {}
        views     = 0
        for path in liberty_views(directory, cell):
            try:
                texts.setdefault(path, liberty.read_text(path))
                group = liberty.find_cell(texts[path], cell)
                if group is None:
                    continue
                next_state, state, outputs = liberty.scan_selection(group)
            except (OSError, ValueError) as error:
                failures.append(f"Liberty view {os.path.basename(path)} of {cell} not read: {error}")
                continue
            views += 1
            for pin, (function, selected) in outputs.items():
                functions.setdefault((state, next_state, pin, function, selected[1], selected[0]), []).append(path)
        if not views:
            failures.append(f"no Liberty view of {cell} under {directory}")
        for (state, next_state, pin, function, scan, data), paths in functions.items():
            lines.append(f"scan: liberty {cell} in {len(paths)} views: ff ({state}) next_state {next_state}, "
                         f"{pin} = {function}, so {pin} takes {scan} at SE = 1 and {data} at SE = 0")
            if scan.lstrip("!") != "SI" or data.lstrip("!") != "D":
                failures.append(f"{cell} {pin} takes {scan} at SE = 1 and {data} at SE = 0 in "
                                f"{os.path.basename(paths[0])}")
            elif pin == "QN" and scan != "!SI":
                failures.append(f"{cell} QN takes {scan} at SE = 1, the chain trace counts it inverted")
        if views and not any(key[2] == "QN" for key in functions):
            failures.append(f"{cell} has no QN output in its Liberty view")
    return lines, failures


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def run_shift(sim, shifts, seed, log_path, timeout):
    command = [sim, f"+shifts={shifts}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    inputs, outputs = {}, {}
    done = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "SHIFT":
                inputs[int(fields[1])]  = int(fields[2], 16)
                outputs[int(fields[1])] = int(fields[3], 16)
            elif len(fields) == 3 and fields[:2] == ["SHIFT", "DONE"]:
                done = int(fields[2]) == shifts
    return status, done, inputs, outputs


def measured_delays(inputs, outputs, chain, shifts):
    """Every (length, parity) under which scan_out follows scan_in for the rest of the run."""
    bit_in  = [None] + [(inputs[t] >> chain) & 1 for t in range(1, shifts + 1)]
    bit_out = [None] + [(outputs[t] >> chain) & 1 for t in range(1, shifts + 1)]
    matches = []
    for length in range(1, shifts - COMPARED + 2):
        parity = bit_out[length] ^ bit_in[1]
        if all(bit_out[t] == bit_in[t - length + 1] ^ parity for t in range(length, shifts + 1)):
            matches.append((length, parity))
    return matches, bit_in[1:]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=40)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    lines    = [f"scan: netlist {args.netlist}"]
    failures = []
    netlist, conn, missing = nl.load(args.netlist, args.models)
    if missing:
        failures.append(f"no model for {len(missing)} cell types: {' '.join(missing)}")
    ports = len(netlist.port_bits("scan_in"))
    if ports != args.chains or len(netlist.port_bits("scan_out")) != args.chains:
        failures.append(f"{ports} scan inputs, expected {args.chains}")

    # Chains in the netlist
    scan_flops = [inst for inst in netlist.instances if inst.cell.startswith("SDFH")]
    chains     = []
    on_chains  = set()
    for index in range(args.chains):
        flops, parity, error = trace_chain(conn, index, len(scan_flops) + 1)
        chains.append((flops, parity, error))
        on_chains.update(flop.name for flop in flops)
        if error:
            failures.append(f"chain {index} {error}")
        elif len(flops) > args.max_length:
            failures.append(f"chain {index} holds {len(flops)} flops, more than {args.max_length}")
    total = sum(len(flops) for flops, _, _ in chains)
    if total != len(scan_flops) or len(on_chains) != len(scan_flops):
        failures.append(f"{total} flops on the chains, {len(scan_flops)} SDFH cells in the netlist")

    # Scan enables and the cell function
    if not scan_flops:
        failures.append("no SDFH cells in the netlist")
    wrong, deepest = scan_enables(conn, scan_flops)
    if wrong:
        flop, reason = wrong[0]
        failures.append(f"scan enable of {flop.name} {reason}, {len(wrong)} of {len(scan_flops)} "
                        f"SDFH scan enables not scan_en through buffers")
    cell_types = sorted({flop.cell for flop in scan_flops})
    selection_lines, selection_failures = scan_selections(args.liberty, cell_types)
    failures.extend(selection_failures)

    # Shift through all chains at once
    longest = max([len(flops) for flops, _, _ in chains] + [args.max_length])
    shifts  = longest + COMPARED + 36
    sim_log = os.path.join(args.out, "shift_sim.log")
    os.makedirs(args.out, exist_ok=True)
    try:
        status, done, inputs, outputs = run_shift(args.sim, shifts, args.seed, sim_log, args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        status, done, inputs, outputs = -1, False, {}, {}
        failures.append(f"shift simulation did not run: {error}")
    simulated = status == 0 and done and len(inputs) == shifts
    if not simulated:
        failures.append(f"shift simulation exit {status}, {len(inputs)} of {shifts} shifts logged")

    plain = [inst for inst in netlist.instances if re.match(r"^DFF", inst.cell)]
    lines.append(f"scan: {len(scan_flops)} SDFH cells, {total} on {args.chains} chains, {shifts} shifts simulated")
    lines.append(f"scan: {len(plain)} flops without a scan input stay off the chains, such as "
                 f"{plain[0].name if plain else '-'}")
    lines.append(f"scan: {len(scan_flops) - len(wrong)} of {len(scan_flops)} SDFH scan enables are scan_en "
                 f"through buffers and an even number of inverters, at most {deepest} stages")
    lines.extend(selection_lines)
    lines.append("scan: chain  domain  length  parity  measured      first flop")
    for index, (flops, parity, error) in enumerate(chains):
        measured = "not run"
        if simulated:
            matches, pattern = measured_delays(inputs, outputs, index, shifts)
            if 0 < sum(pattern) < len(pattern):
                measured = ", ".join(f"{length}/{'inverted' if parity_seen else 'true'}"
                                     for length, parity_seen in matches) or "no match"
            else:
                failures.append(f"chain {index} pattern is constant")
            if error is None and matches != [(len(flops), parity)]:
                failures.append(f"chain {index} traced as {len(flops)} flops with parity {parity}, "
                                f"shift shows {measured}")
        first   = flops[0].name if flops else "-"
        domains = "+".join(sorted({clock_domain(conn, flop) for flop in flops})) or "-"
        lines.append(f"scan: {index:5d}  {domains:6s}  {len(flops):6d}  {parity:6d}  {measured:12s}  {first}")

    lengths = [len(flops) for flops, _, _ in chains]
    summary = (f"{args.chains} chains, {total} flops of {len(scan_flops)} SDFH, lengths {min(lengths)} to "
               f"{max(lengths)}, every chain shifted its pattern after exactly its length, "
               f"{len(scan_flops)} of {len(scan_flops)} SDFH scan enables are scan_en through buffers, "
               f"SE = 1 selects SI in the Liberty views of {len(cell_types)} SDFH types")
    if failures:
        lines.extend(f"scan: FAIL {failure}" for failure in failures)
        summary = f"{len(failures)} failures, first: {failures[0]}"
    return nl.write_result(args.out, "scan", not failures, summary, lines)


if __name__ == "__main__":
    sys.exit(main())
