#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py : north pin order against the hub's order
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as nl

RX_GROUP  = ["link_flit_valid", "link_flit_head", "link_up", "link_credit", "link_ack_valid", "link_ack_seq",
             "link_ack_epoch"]
FAB_GROUP = ["line_valid", "line_addr", "line_tag", "line_credit", "line_cpl_valid", "line_cpl_tag"]
DOMAINS   = {"link_": "rx_clk", "line_": "fab_clk"}
LAYERS    = ["M5", "M7"]
PITCH_TOLERANCE = 0.010                 # um, the offset of the M7 tracks against the M5 tracks


def bit_names(netlist, port):
    return netlist.port_bits(port)


def hub_order(netlist):
    """North pins from west to east: rx_clk control group, link byte n beside write byte n with check
    byte k after write byte 8k+7, the write bytes beyond the link, the fab_clk control group."""
    order = []
    for port in RX_GROUP:
        order += bit_names(netlist, port)
    link = bit_names(netlist, "link_flit")
    data = bit_names(netlist, "line_data")
    check = bit_names(netlist, "line_check")
    for byte in range(len(data) // 8):
        if byte < len(link) // 8:
            order += link[8 * byte:8 * byte + 8]
        order += data[8 * byte:8 * byte + 8]
        if byte % 8 == 7:
            order += check[byte - 7:byte + 1]
    for port in FAB_GROUP:
        order += bit_names(netlist, port)
    return order


def read_pins(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("order "):
                continue
            fields = text.split()
            if len(fields) != 6 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: line not understood: {text[:100]}")
            order, port, bit, domain, layer, x = fields
            name = port if bit == "-" else f"{port}[{bit}]"
            pins.append({"order": int(order), "name": name, "domain": domain, "layer": layer, "x": float(x)})
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="pins")
    args = parser.parse_args()

    findings = []
    lines = []

    def verdict(summary):
        result = f"{args.name}: {'fail ' + findings[0] if findings else 'pass ' + summary}"
        lines.extend(f"{args.name}: FAIL {finding}" for finding in findings)
        lines.append(f"{args.name}: verdict {result[len(args.name) + 2:]}")
        print("\n".join(lines))
        with open(os.path.join(args.out, f"{args.name}.result"), "w") as handle:
            handle.write(result + "\n")
        return 1 if findings else 0

    for path in (args.pins, args.netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.append(f"{os.path.basename(path)} not found or empty")
    if findings:
        return verdict("")
    try:
        pins = read_pins(args.pins)
        netlist = nl.Netlist(args.netlist)
    except ValueError as error:
        findings.append(str(error))
        return verdict("")

    # Places: west to east, one pitch apart, layers alternating
    gaps = [after["x"] - before["x"] for before, after in zip(pins, pins[1:])]
    pitch = (pins[-1]["x"] - pins[0]["x"]) / max(1, len(pins) - 1)
    for index, pin in enumerate(pins):
        if pin["order"] != index + 1:
            findings.append(f"line {index + 1} has order {pin['order']}")
            break
    for index, gap in enumerate(gaps):
        if gap <= 0 or abs(gap - pitch) > PITCH_TOLERANCE:
            findings.append(f"{pins[index + 1]['name']} lies {gap:.3f} um east of {pins[index]['name']}, "
                            f"the pitch is {pitch:.3f} um")
            break
    for index, pin in enumerate(pins):
        if pin["layer"] != LAYERS[index % 2]:
            findings.append(f"{pin['name']} is on {pin['layer']}, the alternation puts {LAYERS[index % 2]} there")
            break

    # Order: exactly the hub's, pin by pin
    expected = hub_order(netlist)
    names = [pin["name"] for pin in pins]
    if names != expected:
        position = next((index for index, (a, b) in enumerate(zip(names, expected)) if a != b),
                        min(len(names), len(expected)))
        found = names[position] if position < len(names) else "no pin"
        wanted = expected[position] if position < len(expected) else "no pin"
        findings.append(f"pin {position + 1} is {found}, not in the hub's order, which puts {wanted} there")
    missing = sorted(set(expected) - set(names))
    if missing:
        findings.append(f"{len(missing)} link and line ports are not on the north edge, such as {missing[0]}")

    # Domains: each port register on the clock of its interface, constant outputs listed
    constant = []
    for pin in pins:
        wanted = next((clock for prefix, clock in DOMAINS.items() if pin["name"].startswith(prefix)), None)
        if pin["domain"] == "constant" and netlist.ports.get(re.sub(r"\[\d+\]$", "", pin["name"])) == "output":
            constant.append(pin["name"])
        elif pin["domain"] != wanted:
            findings.append(f"{pin['name']} is registered on {pin['domain']}, its interface on {wanted}")
            break
    if constant:
        lines.append(f"{args.name}: constant outputs without a register: {' '.join(constant)}")

    lines.append(f"{args.name}: {len(pins)} north pins from x = {pins[0]['x']:.3f} to {pins[-1]['x']:.3f} um "
                 f"at a pitch of {pitch:.3f} um")
    return verdict(f"{len(pins)} north pins in the hub's order, {pitch:.3f} um pitch, "
                   f"{'/'.join(LAYERS)} alternating, each on its interface's clock")


if __name__ == "__main__":
    sys.exit(main())
