"""Pins, functions and state groups of Liberty cells, and a Boolean evaluator for them."""

import gzip
import re

CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|[{}]', re.S)
TABLES = re.compile(r"\b(values|index_\d)\s*\([^)]*\)\s*;", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ").replace("\\\r\n", " ")


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while True:
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            # one value, and the semicolon is optional
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise LibertyError(f"unexpected '{tokens[position]}' after '{name}'")
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1, name, values)
            group.children.append(child)
        else:
            group.attributes[name] = values
            if position < len(tokens) and tokens[position] == ";":
                position += 1


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.groups("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = {
                    "direction": pin.attributes.get("direction", ""),
                    "function": pin.attributes.get("function"),
                    "state_function": pin.attributes.get("state_function"),
                }
        self.flop = None
        for ff in group.groups("ff"):
            self.flop = {
                "state": ff.args[0],
                "inverse": ff.args[1] if len(ff.args) > 1 else None,
                "clocked_on": ff.attributes.get("clocked_on"),
                "next_state": ff.attributes.get("next_state"),
                "clear": ff.attributes.get("clear"),
                "preset": ff.attributes.get("preset"),
            }
        self.latch = [latch.args for latch in group.groups("latch")]
        self.statetable = None
        for table in group.groups("statetable"):
            self.statetable = {
                "inputs": table.args[0].split(),
                "states": table.args[1].split(),
                "rows": [row.split() for row in table.attributes.get("table", "").split(",")],
            }
        self.clock_gating = group.attributes.get("clock_gating_integrated_cell")

    def inputs(self):
        return sorted(n for n, p in self.pins.items() if p["direction"] == "input")

    def outputs(self):
        return sorted(n for n, p in self.pins.items() if p["direction"] == "output")


def read_cells(paths, wanted):
    """Cells named in wanted, from the first file that holds each."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            end = None
            for brace in BRACE.finditer(text, match.end()):
                token = brace.group(0)
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                    if depth == 0:
                        end = brace.start()
                        break
            if end is None:
                raise LibertyError(f"{path}: cell {name} is not closed")
            body = TABLES.sub("", text[match.end():end]) + "}"
            tokens = TOKEN.findall(body)
            group, _ = parse_group(tokens, 0, "cell", [name])
            cells[name] = Cell(group)
    return cells


# Boolean functions in Liberty syntax: ! and ' invert, * & and a space are AND, + | OR, ^ XOR
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tree, position = parse_or(tokens, 0)
    if position != len(tokens):
        raise LibertyError(f"trailing text in function '{text}'")
    return tree


def parse_or(tokens, position):
    left, position = parse_xor(tokens, position)
    while position < len(tokens) and tokens[position] in ("+", "|"):
        right, position = parse_xor(tokens, position + 1)
        left = ("or", left, right)
    return left, position


def parse_xor(tokens, position):
    left, position = parse_and(tokens, position)
    while position < len(tokens) and tokens[position] == "^":
        right, position = parse_and(tokens, position + 1)
        left = ("xor", left, right)
    return left, position


def parse_and(tokens, position):
    left, position = parse_unary(tokens, position)
    while position < len(tokens):
        token = tokens[position]
        if token in ("*", "&"):
            right, position = parse_unary(tokens, position + 1)
        elif token not in ("+", "|", "^", ")"):
            right, position = parse_unary(tokens, position)
        else:
            break
        left = ("and", left, right)
    return left, position


def parse_unary(tokens, position):
    token = tokens[position]
    if token == "!":
        operand, position = parse_unary(tokens, position + 1)
        node = ("not", operand)
    elif token == "(":
        node, position = parse_or(tokens, position + 1)
        if tokens[position] != ")":
            raise LibertyError("unbalanced parentheses in function")
        position += 1
    elif token in ("0", "1"):
        node = ("const", int(token))
        position += 1
    else:
        node = ("pin", token)
        position += 1
    while position < len(tokens) and tokens[position] == "'":
        node = ("not", node)
        position += 1
    return node, position


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found
