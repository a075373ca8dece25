"""Timing model arcs against flat timing of the final database at the same corner."""

import argparse
import bisect
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib", type=pathlib.Path)
parser.add_argument("flat", type=pathlib.Path, help="flat_arcs.tcl's table")
parser.add_argument("--tolerance-ps", type=float, default=2.0)
args = parser.parse_args()

name = args.lib.name
text = args.lib.read_text()


def group(start):
    """Text of the braced group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    sys.exit(f"{name}: FAIL, unbalanced braces")


def numbers(field):
    return [float(value) for value in re.split(r"[,\s]+", field.strip()) if value]


def arcs(pin):
    found = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{', text)
    if not found:
        return None
    body = group(found.start())
    result = []
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        block = body[timing.start():]
        inner = block[block.index("{") + 1:]
        depth, end = 1, 0
        for end, character in enumerate(inner):
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 0:
                break
        inner = inner[:end]
        arc = {"related": re.search(r'related_pin\s*:\s*"([^"]+)"', inner).group(1),
               "type": re.search(r"timing_type\s*:\s*(\w+)", inner).group(1)}
        for table in re.finditer(r"(\w+)\([^)]*\)\s*\{([^{}]*)\}", inner):
            index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
            values = re.search(r'values\("([^"]*)"\)', table.group(2))
            if values:
                arc[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
        result.append(arc)
    return result


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    position = bisect.bisect_left(index, load)
    if position < len(index) and abs(index[position] - load) < 1e-9:
        return values[position]
    sys.exit(f"{name}: FAIL, load {load} is no index of the table {index}")


failures = []
compared = {"setup": 0, "delay": 0}
worst = {"setup": (0.0, ""), "delay": (0.0, "")}
lines = [line.split() for line in args.flat.read_text().splitlines() if line.strip()]
if not lines:
    sys.exit(f"{name}: FAIL, {args.flat} holds no port")
for fields in lines:
    kind, port, clock = fields[:3]
    found = arcs(port)
    if found is None:
        failures.append(f"{port} is not in the model")
        continue
    if kind == "setup":
        arc = next((arc for arc in found if arc["type"] == "setup_rising" and arc["related"] == clock), None)
        pairs = [("rise_constraint", float(fields[3])), ("fall_constraint", float(fields[4]))]
        model = [arc[table][1][0] if arc and table in arc else None for table, _ in pairs]
    else:
        load = float(fields[3])
        arc = next((arc for arc in found if arc["type"] == "rising_edge" and arc["related"] == clock), None)
        pairs = [("cell_rise", float(fields[4])), ("cell_fall", float(fields[5]))]
        model = [at_load(arc[table], load) if arc and table in arc else None for table, _ in pairs]
    for (table, flat), value in zip(pairs, model):
        if value is None:
            failures.append(f"{port} has no {kind} arc {table} to {clock}")
            continue
        compared[kind] += 1
        difference = abs(value - flat)
        worst[kind] = max(worst[kind], (difference, f"{port} {table}"))
        if difference > args.tolerance_ps:
            failures.append(f"{port} {table} {value:.2f} ps in the model against {flat:.2f} ps flat")

print(f"{name}: {len(lines)} ports, tolerance {args.tolerance_ps:g} ps")
for kind, label in (("setup", "setup arcs"), ("delay", "clock-to-output arcs")):
    difference, where = worst[kind]
    print(f"{name}: {compared[kind]} {label}, largest difference {difference:.2f} ps ({where or 'none'})")
for failure in failures:
    print(f"{name}: off  {failure}")
if failures:
    sys.exit(f"{name}: FAIL, {len(failures)} arcs off by more than {args.tolerance_ps:g} ps")
print(f"{name}: PASS")
