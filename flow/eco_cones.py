#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : functional ECO patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import json
import pathlib
import random
import re
import sys

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def bit_name(name, index=None):
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.directions = directions
        tokens = TOKEN.findall(pathlib.Path(path).read_text())
        self.parse(tokens)
        self.index()

    def parse(self, tokens):
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = bit_name(tokens[position])
                        if word != "wire":
                            self.ports[name] = word
                        if width:
                            self.widths[name] = width
                    position += 1
            elif word in ("module", "endmodule", "assign"):
                if word == "assign":
                    raise SystemExit("eco_cones: assign statements are not expected in a mapped netlist")
                while word != "endmodule" and tokens[position] != ";":
                    position += 1
            elif word in self.directions:
                cell = word
                name = bit_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    depth = 0
                    while True:
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        elif token in ("{", "}", ","):
                            pass
                        elif "'" in token:
                            bits.extend(constant_bits(token))
                        elif tokens[position + 1] == "[" and not token.startswith("\\"):
                            bits.append(bit_name(token, tokens[position + 2]))
                            position += 3
                        elif token.startswith("\\") and tokens[position + 1] == "[":
                            bits.append(bit_name(token, tokens[position + 2]))
                            position += 3
                        else:
                            bits.extend(self.expand(bit_name(token)))
                        position += 1
                    position += 1
                    pins[pin] = bits
                self.cells[name] = (cell, pins)
                position += 1
            position += 1

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                output = self.directions[cell].get(pin) == "OUTPUT"
                for offset, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    key = (name, pin, offset if len(bits) > 1 else None)
                    if output:
                        self.driver[bit] = key
                    else:
                        self.loads[bit].append(key)
        self.inputs = set()
        for port, direction in self.ports.items():
            for bit in self.expand(port):
                if direction == "input":
                    self.inputs.add(bit)


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"'{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions on pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("cell") and "(" in line:
                    cell = line.split("(")[1].split(")")[0].strip().strip('"')
                    functions.setdefault(cell, {})
                elif words[0].startswith("pin") and "(" in line and cell:
                    pin = line.split("(")[1].split(")")[0].strip().strip('"')
                elif words[0] == "function" and cell and pin:
                    text = line.split('"')[1]
                    functions[cell][pin] = text
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            expression = re.sub(r"!\s*", "~", text).replace("*", "&").replace("+", "|")
            # A tie cell's function is a constant, which stands for every pattern at once
            expression = re.sub(r"(?<!\w)1(?!\w)", "MASK", expression)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            compiled[cell][pin] = (names, compile(f"({expression}) & MASK", cell, "eval"))
    return compiled


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Leaves get random words, in groups of different one-densities, so that rare conditions such as a
# decoded address are met too
WORD    = 1024
DENSITY = (0.5, 0.125, 0.03, 0.875, 0.97)
MASK    = (1 << (WORD * len(DENSITY))) - 1


def leaf_word(key):
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    word = 0
    for group, density in enumerate(DENSITY):
        bits = 0
        for index in range(WORD):
            if generator.random() < density:
                bits |= 1 << index
        word |= bits << (group * WORD)
    return word


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def function_of(cell):
    match = re.match(r"^(\w+?)(x\d+|xp\d+)f?_ASAP7_75t_\w+$", cell)
    return match.group(1) if match else cell


def is_macro(cell):
    return cell.startswith("fakeregfile")


class Simulation:
    """Word of each net under random leaf values, with registers, macros and inputs as leaves."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = leaf_word(key)
        return self.leaves[key]

    def net(self, bit):
        return evaluate(self.netlist, bit, self.leaf, MASK, self.values, self.functions)


# Nets with at most this many leaves are compared under every assignment of them
EXHAUSTIVE = 22


def leaf_key(netlist, bit):
    if bit in netlist.inputs or bit not in netlist.driver:
        return f"in {bit}"
    name, pin, offset = netlist.driver[bit]
    cell = netlist.cells[name][0]
    if is_register(cell) or is_macro(cell) or cell.startswith("ICG"):
        return f"leaf {name} {pin} {offset}"
    return None


def support(netlist, bit, memo):
    if bit.startswith("'"):
        return frozenset()
    if bit not in memo:
        memo[bit] = frozenset()
        key = leaf_key(netlist, bit)
        if key:
            memo[bit] = frozenset([key])
        else:
            name, pin, offset = netlist.driver[bit]
            cell, pins = netlist.cells[name]
            leaves = frozenset()
            for pin_name, bits in pins.items():
                if netlist.directions[cell].get(pin_name) != "OUTPUT":
                    leaves |= support(netlist, bits[0], memo)
            memo[bit] = leaves
    return memo[bit]


# Word of a net, with each leaf's word from leaf(key)
def evaluate(netlist, bit, leaf, mask, memo, functions):
    if bit.startswith("'"):
        return mask if bit == "'1" else 0
    if bit not in memo:
        key = leaf_key(netlist, bit)
        if key:
            memo[bit] = leaf(key)
        else:
            name, pin, offset = netlist.driver[bit]
            cell, pins = netlist.cells[name]
            names, code = functions[cell][pin]
            inputs = {pin_name: evaluate(netlist, pins[pin_name][0], leaf, mask, memo, functions) for pin_name in names}
            inputs["MASK"] = mask
            memo[bit] = eval(code, {}, inputs)
    return memo[bit]


def hashed(value):
    return hashlib.sha1(value.to_bytes(len(DENSITY) * WORD // 8, "little")).hexdigest()


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

BUFFERS = re.compile(r"^(BUF|HB\d)")


def scan_twin(cell):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        raise SystemExit(f"eco_cones: new register cell {cell} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


class Patch:
    def __init__(self, old, new, final, functions, scan=True):
        self.scan = scan
        self.old, self.new, self.final = old, new, final
        leaves = {}
        self.old_words = Simulation(old, functions, leaves)
        self.new_words = Simulation(new, functions, leaves)
        self.final_words = Simulation(final, functions, leaves)
        self.functions = functions
        self.new_support = {}
        self.final_support = {}
        self.unproved = 0
        self.cells = []
        self.connections = []
        self.flops = []
        self.nets = {}
        self.copies = {}
        self.ties = {}

    # Registers whose next state differs, and registers that are new
    def changed_registers(self):
        changed, added = [], []
        for name, (cell, pins) in sorted(self.new.cells.items()):
            if not is_register(cell):
                continue
            if name not in self.old.cells:
                added.append(name)
            elif self.new_words.net(pins["D"][0]) != self.old_words.net(self.old.cells[name][1]["D"][0]):
                changed.append(name)
        removed = [name for name, (cell, _) in self.old.cells.items() if is_register(cell) and name not in self.new.cells]
        if removed:
            raise SystemExit(f"eco_cones: registers removed, such as {removed[0]}: not handled")
        return changed, added

    # Every register keeps its clock, and a new one shares the clock net of registers that had one
    def clock_siblings(self, added):
        def groups(netlist):
            members = collections.defaultdict(set)
            for name, (cell, pins) in netlist.cells.items():
                if is_register(cell):
                    members[pins["CLK"][0]].add(name)
            return members

        old_groups, new_groups = groups(self.old), groups(self.new)
        old_clock = {name: net for net, names in old_groups.items() for name in names}
        siblings = {}
        for net, names in new_groups.items():
            kept = names - set(added)
            old_nets = {old_clock[name] for name in kept}
            if len(old_nets) > 1 or (old_nets and old_groups[next(iter(old_nets))] != kept):
                raise SystemExit(f"eco_cones: the registers on clock net {net} were regrouped: not handled")
            if old_nets:
                old_net = next(iter(old_nets))
                old_driver, new_driver = self.old.driver.get(old_net), self.new.driver.get(net)
                if new_driver and self.new.cells[new_driver[0]][0].startswith("ICG"):
                    old_enable = self.old_words.net(self.old.cells[old_driver[0]][1]["ENA"][0])
                    new_enable = self.new_words.net(self.new.cells[new_driver[0]][1]["ENA"][0])
                    if old_enable != new_enable:
                        raise SystemExit(f"eco_cones: the enable of the clock gate on {net} changed: not handled")
            for name in names & set(added):
                if not kept:
                    raise SystemExit(f"eco_cones: new register {name} is on a clock of its own: not handled")
                siblings[name] = sorted(kept)
        return siblings

    # Existing nets of the final database by function, driver-side nets first
    def index_final(self):
        self.final_by_word = {}
        names = sorted(self.final.driver, key=lambda bit: (bool(BUFFERS.match(
            self.final.cells[self.final.driver[bit][0]][0])), bit))
        for bit in names:
            name, pin, offset = self.final.driver[bit]
            cell = self.final.cells[name][0]
            if cell.startswith(("ICG", "TIE")) or is_macro(cell):
                continue
            word = self.final_words.net(bit)
            if word in (0, MASK):
                continue
            candidates = self.final_by_word.setdefault(hashed(word), [])
            if len(candidates) < 8:
                candidates.append(bit)

    # Random words agree on rare conditions, such as two decoded addresses that the patterns never
    # meet. A net is taken only with the same leaves, and where they are few, with the same value
    # under every assignment of them.
    def same_function(self, bit, candidate):
        leaves = support(self.new, bit, self.new_support)
        if leaves != support(self.final, candidate, self.final_support):
            return False
        if len(leaves) > EXHAUSTIVE:
            self.unproved += 1
            return True
        count = 1 << len(leaves)
        mask = (1 << count) - 1
        values = {}
        for index, leaf in enumerate(sorted(leaves)):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            values[leaf] = block * (mask // ((1 << period) - 1))
        return (evaluate(self.new, bit, values.__getitem__, mask, {}, self.functions)
                == evaluate(self.final, candidate, values.__getitem__, mask, {}, self.functions))

    def new_net(self, hint):
        name = f"eco1_net_{len(self.nets)}"
        self.nets[name] = hint
        return name

    def build(self, bit, top=False):
        if bit.startswith("'"):
            return self.tie(bit)
        word = self.new_words.net(bit)
        if not top and word not in (0, MASK):
            for candidate in self.final_by_word.get(hashed(word), []):
                if self.same_function(bit, candidate):
                    return candidate
        if bit in self.new.inputs:
            return bit
        name, pin, offset = self.new.driver[bit]
        cell, pins = self.new.cells[name]
        if is_register(cell):
            if name in self.final.cells:
                return self.final.cells[name][1][pin][0]
            return self.flop_output(name)
        if function_of(cell) in ("TIEHI", "TIELO"):
            return self.tie("'1" if function_of(cell) == "TIEHI" else "'0")
        if is_macro(cell) or cell.startswith("ICG"):
            raise SystemExit(f"eco_cones: a changed cone reaches {name}, which is not handled")
        if name not in self.copies:
            copy = {"name": f"eco1_cell_{len(self.cells)}", "master": cell, "pins": {}, "source": name}
            self.cells.append(copy)
            self.copies[name] = copy
            for pin_name, bits in pins.items():
                if self.new.directions[cell].get(pin_name) == "OUTPUT":
                    copy["pins"][pin_name] = self.new_net(name)
            for pin_name, bits in pins.items():
                if self.new.directions[cell].get(pin_name) != "OUTPUT":
                    copy["pins"][pin_name] = self.build(bits[0])
        return self.copies[name]["pins"][pin]

    def tie(self, bit):
        if bit not in self.ties:
            master = "TIEHIx1_ASAP7_75t_L" if bit == "'1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if bit == "'1" else "L"
            net = self.new_net("tie")
            self.cells.append({"name": f"eco1_tie_{bit[1]}", "master": master, "pins": {pin: net}, "source": "tie"})
            self.ties[bit] = net
        return self.ties[bit]

    def flop_output(self, name):
        for flop in self.flops:
            if flop["name"] == name:
                return flop["pins"]["QN"]
        cell, pins = self.new.cells[name]
        flop = {"name": name, "master": scan_twin(cell) if self.scan else cell, "pins": {"QN": self.new_net(name)}}
        self.flops.append(flop)
        return flop["pins"]["QN"]

    def run(self):
        changed, added = self.changed_registers()
        siblings = self.clock_siblings(added)
        self.index_final()
        for name in changed:
            self.connections.append({"inst": name, "pin": "D", "net": self.build(self.new.cells[name][1]["D"][0], top=True)})
        for name in added:
            self.flop_output(name)
        for flop in self.flops:
            flop["pins"]["D"] = self.build(self.new.cells[flop["name"]][1]["D"][0], top=True)
            flop["siblings"] = siblings[flop["name"]]
        for port, direction in self.new.ports.items():
            if direction != "output":
                continue
            for bit in self.new.expand(port):
                if self.new_words.net(bit) != self.final_words.net(bit) and port not in ("scan_out",):
                    raise SystemExit(f"eco_cones: output {bit} changed without a register: not handled")
        return {"changed": changed, "added": added, "unproved": self.unproved, "cells": self.cells, "flops": self.flops,
                "connections": self.connections, "nets": sorted(self.nets)}


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if plain != name or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", plain):
        return "\\" + plain + " "
    return plain


def write_patched(source, netlist, plan, out):
    """The synthesized netlist with the plan applied: new cells and flops, and the changed registers'
    data pins on their new nets. Cells that no longer drive anything are left in."""
    text = pathlib.Path(source).read_text()
    for connection in plan["connections"]:
        instance = verilog_name(connection["inst"])
        start = text.index(f" {instance} (")
        end = text.index(");", start)
        block = text[start:end]
        changed, count = re.subn(r"\.D\([^)]*\)", f".D({verilog_name(connection['net'])})", block)
        if count != 1:
            raise SystemExit(f"eco_cones: no single D pin on {connection['inst']} in {source}")
        text = text[:start] + changed + text[end:]
    lines = [f"  wire {verilog_name(net)};" for net in plan["nets"]]
    for cell in plan["cells"] + plan["flops"]:
        pins = dict(cell["pins"])
        if "siblings" in cell:
            pins["CLK"] = netlist.cells[cell["siblings"][0]][1]["CLK"][0]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell['master']} {verilog_name(cell['name'])} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    pathlib.Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the frozen final database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist-out", help="the frozen synthesized netlist with the same change applied")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    patch = Patch(Netlist(args.old, directions), Netlist(args.new, directions), Netlist(args.final, directions), functions)
    plan = patch.run()
    pathlib.Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    masters = collections.Counter(cell["master"] for cell in plan["cells"])
    print(f"eco_cones: {len(plan['changed'])} registers changed, {len(plan['added'])} added, "
          f"{len(plan['cells'])} cells to add, {len(plan['nets'])} nets to add, "
          f"{plan['unproved']} nets taken on equal leaves and words alone")
    print("eco_cones: cells " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    # The same change on the frozen synthesized netlist, which keeps its structure wherever the
    # change does not reach
    if args.netlist_out:
        old = Netlist(args.old, directions)
        netlist_plan = Patch(old, Netlist(args.new, directions), old, functions, scan=False).run()
        write_patched(args.old, old, netlist_plan, args.netlist_out)
        print(f"eco_cones: {args.netlist_out} with {len(netlist_plan['cells'])} cells and "
              f"{len(netlist_plan['flops'])} flops added, {netlist_plan['unproved']} nets taken on words alone")


if __name__ == "__main__":
    main()
