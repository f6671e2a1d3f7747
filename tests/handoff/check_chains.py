#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_chains.py : chain description read back against the netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "netlist"))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
import netlist as nl
import check_scan as scan


def read_description(path):
    """Chains of a description: index to {scan_in, scan_out, domain, length, inversion, flops}."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("chain ") and "scan_in" in text \
                    or text.startswith("position"):
                continue
            fields = text.split()
            if len(fields) == 6 and fields[0].isdigit() and fields[1].startswith("scan_in["):
                chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "domain": fields[3],
                                          "length": int(fields[4]), "inversion": int(fields[5]), "flops": []}
            elif len(fields) == 2 and fields[0] == "chain" and fields[1].isdigit():
                current = int(fields[1])
                if current not in chains:
                    raise ValueError(f"{path}:{number}: chain {current} is not in the table")
            elif len(fields) == 4 and fields[0].isdigit() and current is not None:
                position, inverted, cell, flop = fields
                if int(position) != len(chains[current]["flops"]) + 1:
                    raise ValueError(f"{path}:{number}: position {position} out of order in chain {current}")
                chains[current]["flops"].append((flop, int(inverted), cell))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {text[:100]}")
    return chains


def trace(conn, index, limit):
    """Flops of chain index from the netlist, each with the parity it holds, and the chain's inversion."""
    net = conn.find(f"scan_in[{index}]")
    parity = 0
    flops = []
    taken = set()
    for _ in range(limit):
        found = scan.endpoints(conn, net, parity)
        if len(found) != 1:
            where = flops[-1][0].name if flops else f"scan_in[{index}]"
            raise ValueError(f"chain {index} breaks in the netlist at {where}, which reaches {len(found)} ends")
        kind, item, parity = found[0]
        if kind == "port":
            if item != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {item} in the netlist")
            return flops, parity
        if item.name in taken:
            raise ValueError(f"chain {index} loops back to {item.name} in the netlist")
        taken.add(item.name)
        flops.append((item, parity))
        parity ^= 1
        net = conn.find(item.pins["QN"][0])
    raise ValueError(f"chain {index} is longer than {limit} flops in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    findings = []
    lines = []

    def verdict(summary):
        result = f"chains: {'fail ' + findings[0] if findings else 'pass ' + summary}"
        lines.extend(f"chains: FAIL {finding}" for finding in findings)
        lines.append(f"chains: verdict {result[8:]}")
        print("\n".join(lines))
        with open(os.path.join(args.out, "chains.result"), "w") as handle:
            handle.write(result + "\n")
        return 1 if findings else 0

    for path in [args.chains, args.netlist] + args.models:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.append(f"{os.path.basename(path)} not found or empty")
    if findings:
        return verdict("")
    try:
        chains = read_description(args.chains)
        netlist, conn, missing = nl.load(args.netlist, args.models)
    except ValueError as error:
        findings.append(str(error))
        return verdict("")
    if missing:
        findings.append(f"no model for {len(missing)} cell types, such as {missing[0]}")

    # The description against itself
    ports = len(netlist.port_bits("scan_in"))
    if sorted(chains) != list(range(ports)):
        findings.append(f"{len(chains)} chains described, the netlist has {ports} scan inputs")
    for index, chain in sorted(chains.items()):
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            findings.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]):
            findings.append(f"chain {index} has length {chain['length']} and {len(chain['flops'])} flops listed")
        if chain["length"] > args.max_length:
            findings.append(f"chain {index} holds {chain['length']} flops, more than {args.max_length}")
        if chain["domain"].removesuffix("_clk") not in scan.DOMAIN_ROOTS:
            findings.append(f"chain {index} is in domain {chain['domain']}")

    # The description against the netlist
    scan_flops = [inst for inst in netlist.instances if inst.cell.startswith("SDFH")]
    on_chains = 0
    for index, chain in sorted(chains.items()):
        try:
            traced, inversion = trace(conn, index, len(scan_flops) + 1)
        except ValueError as error:
            findings.append(str(error))
            continue
        on_chains += len(traced)
        listed = [(name, inverted) for name, inverted, _ in chain["flops"]]
        found = [(flop.name, parity) for flop, parity in traced]
        if listed != found:
            first = next((position for position, (a, b) in enumerate(zip(listed, found)) if a != b),
                         min(len(listed), len(found)))
            findings.append(f"chain {index} differs from the netlist at position {first + 1}: described "
                            f"{listed[first] if first < len(listed) else 'end'}, traced "
                            f"{found[first] if first < len(found) else 'end'}")
        if inversion != chain["inversion"]:
            findings.append(f"chain {index} has inversion {chain['inversion']}, the netlist {inversion}")
        domains = {scan.clock_domain(conn, flop) + "_clk" for flop, _ in traced}
        if domains != {chain["domain"]}:
            findings.append(f"chain {index} is described in {chain['domain']}, its flops are in {sorted(domains)}")
    if on_chains != len(scan_flops):
        findings.append(f"{on_chains} flops traced on the chains, {len(scan_flops)} SDFH cells in the netlist")

    lengths = [chain["length"] for chain in chains.values()] or [0]
    domains = {}
    for chain in chains.values():
        domains[chain["domain"]] = domains.get(chain["domain"], 0) + 1
    lines.append("chains: " + ", ".join(f"{count} in {domain}" for domain, count in sorted(domains.items())))
    return verdict(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
                   f"order, inversion and domain as traced in {os.path.basename(args.netlist)}")


if __name__ == "__main__":
    sys.exit(main())
