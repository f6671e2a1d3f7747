# ----------------------------------------------------------------------------
# liberty.py : reader of Liberty cell pins and flop functions
# ----------------------------------------------------------------------------

import gzip
import itertools
import re

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

GROUP_START = re.compile(r'([\w.]+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE   = re.compile(r'([\w.]+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
COMPLEX     = re.compile(r'([\w.]+)\s*\(((?:"[^"]*"|[^)"])*)\)\s*;')
CLOSE       = re.compile(r'\}')
SPACE       = re.compile(r'(?:\s|/\*.*?\*/)*', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind       = kind
        self.names      = names
        self.attributes = {}
        self.groups     = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text, position, kind, names):
    """One group from just after its opening brace, and the position after its closing brace."""
    group = Group(kind, names)
    while True:
        position = SPACE.match(text, position).end()
        if position >= len(text):
            raise ValueError(f"group {kind} ({','.join(names)}) not closed")
        match = CLOSE.match(text, position)
        if match:
            return group, match.end()
        match = GROUP_START.match(text, position)
        if match:
            names = [name.strip().strip('"') for name in match.group(2).split(",") if name.strip()]
            child, position = parse_group(text, match.end(), match.group(1), names)
            group.groups.append(child)
            continue
        match = ATTRIBUTE.match(text, position) or COMPLEX.match(text, position)
        if match:
            group.attributes[match.group(1)] = match.group(2).strip().strip('"')
            position = match.end()
            continue
        raise ValueError(f"Liberty text not understood in {kind} ({','.join(names)}): {text[position:position + 60]!r}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def find_cell(text, name):
    """The cell group of name in a library's text, or None."""
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    cell, _ = parse_group(text, match.end(), "cell", [name])
    return cell


# ----------------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def tokens_of(expression):
    expression = expression.strip()
    tokens     = []
    position   = 0
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"function {expression!r} not understood at {expression[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Function:
    """A Liberty boolean function, with inversion before XOR before AND before OR."""

    def __init__(self, expression):
        self.expression = expression
        self.tokens     = tokens_of(expression)
        self.variables  = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        self.index      = 0
        self.tree       = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"function {expression!r} has text after its end")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"function {self.expression!r} ends early")
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.parse_unary()])
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"function {self.expression!r} has an unmatched parenthesis")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("variable", token)
        else:
            raise ValueError(f"function {self.expression!r} has {token!r} out of place")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def value(self, values, node=None):
        kind, body = node or self.tree
        if kind == "constant":
            return body
        if kind == "variable":
            if body not in values:
                raise ValueError(f"function {self.expression!r} uses {body}, which has no value")
            return values[body]
        results = [self.value(values, child) for child in body]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

def scan_selection(cell, data="D", scan="SI", enable="SE"):
    """Each output of a scan flop after a clock edge, at either enable value.

    Returns the ff group's next_state and, per output pin, its function and the input it follows at
    enable 1 and at enable 0, as "SI", "!SI", "D", "!D", or a description of what else it does."""
    flops = cell.children("ff")
    if len(flops) != 1 or len(flops[0].names) != 2:
        raise ValueError(f"{cell.names[0]} has {len(flops)} ff groups, expected one with two state names")
    flop = flops[0]
    for attribute in ("clear", "preset"):
        if attribute in flop.attributes:
            raise ValueError(f"{cell.names[0]} has a {attribute} function, {flop.attributes[attribute]}")
    if "next_state" not in flop.attributes:
        raise ValueError(f"{cell.names[0]} has no next_state")
    state, state_inverted = flop.names
    next_state = Function(flop.attributes["next_state"])
    inputs     = {pin.names[0] for pin in cell.children("pin") if pin.attributes.get("direction") == "input"}
    for pin in (data, scan, enable):
        if pin not in inputs:
            raise ValueError(f"{cell.names[0]} has no input {pin}")
    free = [name for name in next_state.variables if name != enable]
    for name in free:
        if name not in inputs and name not in flop.names:
            raise ValueError(f"{cell.names[0]} next_state uses {name}, which is neither an input nor its state")

    outputs = {}
    for pin in cell.children("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        if "function" not in pin.attributes:
            raise ValueError(f"{cell.names[0]} output {pin.names[0]} has no function")
        function = Function(pin.attributes["function"])
        for name in function.variables:
            if name not in flop.names:
                raise ValueError(f"{cell.names[0]} output {pin.names[0]} uses {name}, not its state")
        selected = {}
        for level in (1, 0):
            table = []
            for combination in itertools.product((0, 1), repeat=len(free)):
                values = dict(zip(free, combination))
                values[enable] = level
                captured = next_state.value(values)
                output   = function.value({state: captured, state_inverted: 1 - captured})
                table.append((values, output))
            selected[level] = follower(table, (data, scan))
        outputs[pin.names[0]] = (pin.attributes["function"], selected)
    if not outputs:
        raise ValueError(f"{cell.names[0]} has no output pin")
    return flop.attributes["next_state"], f"{state},{state_inverted}", outputs


def follower(table, candidates):
    """The input, true or inverted, that an output equals in every row, or a description."""
    for name in candidates:
        for inverted in (0, 1):
            if all(output == values[name] ^ inverted for values, output in table):
                return ("!" if inverted else "") + name
    constant = {output for _, output in table}
    return f"constant {constant.pop()}" if len(constant) == 1 else "another function"
