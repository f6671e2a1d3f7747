# ----------------------------------------------------------------------------
# netlist.py : reader of flat structural netlists and cell models
# ----------------------------------------------------------------------------

import re

# ----------------------------------------------------------------------------
# Lexing
# ----------------------------------------------------------------------------

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")


def identifier(text):
    """A name as written, without the escape and with a bit select kept."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        rest = rest.strip()
        return name + rest if rest.startswith("[") else name
    return re.sub(r"\s+", "", text)


def split_top(text, separator):
    """Split at separators outside brackets, parentheses and escaped names."""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def statements(text):
    """Statements of a netlist, split at semicolons outside escaped names."""
    return [part.strip() for part in split_top(COMMENTS.sub(" ", text), ";") if part.strip()]


def bits_of(expression, widths):
    """Bit names of a connection: a name, a bit, a whole bus, a constant or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression.strip()[1:-1], ","):
            result.extend(bits_of(part, widths))
        return result
    if CONSTANT.fullmatch(expression.replace(" ", "")):
        return ["const:" + expression.replace(" ", "")]
    name = identifier(expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins            # pin name to list of bit names, most significant first


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path      = path
        self.top       = None
        self.ports     = {}         # port name to direction
        self.widths    = {}         # bus name to (msb, lsb)
        self.instances = []
        self.assigns   = []         # (left bit, right bit)
        self.modules   = 0
        declaration = re.compile(r"^(input|output|inout|wire|reg|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
        instance    = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
        for statement in statements(text):
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith("module"):
                self.modules += 1
                self.top = statement.split()[1].split("(")[0]
                continue
            match = declaration.match(statement)
            if match:
                kind = match.group(1)
                for name in split_top(match.group(5), ","):
                    name = identifier(name)
                    if not name:
                        continue
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                left_bits  = bits_of(left, self.widths)
                right_bits = bits_of(right, self.widths)
                if len(left_bits) != len(right_bits):
                    raise ValueError(f"{path}: assign of unequal widths: {statement[:120]}")
                self.assigns.extend(zip(left_bits, right_bits))
                continue
            match = instance.match(statement)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            pins = {}
            for part in split_top(match.group(3), ","):
                part = part.strip()
                if not part:
                    continue
                pin = re.match(r"^\.\s*(\w+)\s*\((.*)\)$", part, re.S)
                if not pin:
                    raise ValueError(f"{path}: connection not understood in {match.group(2)}: {part[:120]}")
                pins[pin.group(1)] = bits_of(pin.group(2), self.widths)
            self.instances.append(Instance(identifier(match.group(1)), identifier(match.group(2)), pins))
        if self.modules != 1:
            raise ValueError(f"{path}: {self.modules} modules, expected one flat module")

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [name]

    def cell_counts(self):
        counts = {}
        for inst in self.instances:
            counts[inst.cell] = counts.get(inst.cell, 0) + 1
        return counts


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(paths):
    """Module names of model files, each with its output pins."""
    outputs = {}
    module  = re.compile(r"^\s*module\s+(\w+)\s*(\(|;|#)", re.M)
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in module.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            pins = set()
            for names in re.findall(r"\boutput\b(?:\s+(?:reg|logic|wire))?\s*(?:\[[^\]]*\])?\s*([^;)]*)", body):
                for name in names.split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        pins.add(name)
            outputs[match.group(1)] = pins
    return outputs


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every net bit, with assigns joined into one net."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.parent  = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads  = {}
        self.ports  = {}
        for inst in netlist.instances:
            out_pins = outputs.get(inst.cell, set())
            for pin, bits in inst.pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if pin in out_pins:
                        self.driver.setdefault(net, []).append((inst, pin))
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                self.ports.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


# ----------------------------------------------------------------------------
# Checks shared by the netlist checks
# ----------------------------------------------------------------------------

BUFFER   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")


def missing_models(netlist, outputs):
    """Cell types of the netlist that no model file defines."""
    return sorted(cell for cell in netlist.cell_counts() if cell not in outputs)


def load(netlist_path, model_paths):
    """Netlist, connectivity and the cell types without a model."""
    netlist = Netlist(netlist_path)
    outputs = read_models(model_paths)
    return netlist, Connectivity(netlist, outputs), missing_models(netlist, outputs)


def source_through_buffers(conn, bit, limit=256):
    """What drives a net, walked back through buffers and inverters, with the inverters passed and
    the stages walked. The source is "port NAME" or a description of the first other driver."""
    net       = conn.find(bit)
    inverters = 0
    for stage in range(limit):
        inputs  = [port for port, direction in conn.ports.get(net, []) if direction == "input"]
        drivers = conn.driver.get(net, [])
        if len(inputs) == 1 and not drivers:
            return f"port {inputs[0]}", inverters, stage
        if net.startswith("const:") and not drivers:
            return f"constant {net[len('const:'):]}", inverters, stage
        if not inputs and not drivers:
            return f"undriven net {net}", inverters, stage
        if len(inputs) + len(drivers) > 1:
            return f"{len(inputs) + len(drivers)} drivers on net {net}", inverters, stage
        inst, pin = drivers[0]
        buffer   = BUFFER.match(inst.cell)
        inverter = INVERTER.match(inst.cell)
        if not (buffer or inverter) or pin != "Y" or len(inst.pins.get("A", [])) != 1:
            return f"{inst.cell} {inst.name}", inverters, stage
        inverters += 1 if inverter else 0
        net = conn.find(inst.pins["A"][0])
    return f"more than {limit} stages at net {net}", inverters, limit


def write_result(directory, name, passed, summary, lines):
    """The check's log and its one-line result, printed as well."""
    import os
    import time
    os.makedirs(directory, exist_ok=True)
    result = f"{name}: {'pass' if passed else 'fail'} {summary}"
    if os.environ.get("CHECK_STARTED", "").isdigit():
        result += f" ({int(time.time()) - int(os.environ['CHECK_STARTED'])} s)"
    source = os.path.join(directory, "netlist.txt")
    if os.path.exists(source):
        with open(source) as handle:
            lines = [handle.read().strip()] + lines
    with open(os.path.join(directory, f"{name}.log"), "w") as log:
        log.write("\n".join(lines + [result]) + "\n")
    with open(os.path.join(directory, "result.txt"), "w") as handle:
        handle.write(result + "\n")
    print("\n".join(lines))
    print(result)
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Edits for the bad inputs
# ----------------------------------------------------------------------------

def source_name(name):
    """A name as a netlist writes it, escaped where it is not a plain identifier."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def instance_statement(text, name):
    """Start and end of the statement that instantiates name."""
    match = None
    for written in {source_name(name), "\\" + name + " "}:
        match = match or re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match.start() + 1, text.index(";", match.end()) + 1


def pin_text(text, name, pin):
    """The connection of a pin as written in the netlist."""
    start, end = instance_statement(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\((.*?)\)\s*[,)]", text[start:end], re.S)
    if not match:
        raise ValueError(f"pin {pin} of {name} not found")
    return match.group(1).strip()


def replace_pin(text, name, pin, connection):
    """The netlist text with one pin of one instance connected elsewhere."""
    start, end = instance_statement(text, name)
    statement = text[start:end]
    match = re.search(r"(\.\s*" + pin + r"\s*\()(.*?)(\)\s*[,)])", statement, re.S)
    if not match:
        raise ValueError(f"pin {pin} of {name} not found")
    statement = statement[:match.start(2)] + connection + statement[match.end(2):]
    return text[:start] + statement + text[end:]
