"""Coverage of the netlist's cells by simulation models, and a bench that holds each model to its Liberty."""

import itertools
import re

import liberty

MODULE = re.compile(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
OUTPUT = re.compile(r"\boutput\b([^;,)]*?)([A-Za-z_][A-Za-z0-9_$]*)\s*(?=[,;)\n])")


def read_models(paths):
    """Module name to (file, ports, outputs) for every model file."""
    models = {}
    duplicates = []
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODULE.finditer(text):
            name = match.group(1).lstrip("\\")
            ports = []
            for piece in match.group(2).split(","):
                names = IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", "", piece))
                if names:
                    ports.append(names[-1])
            end = text.find("endmodule", match.end())
            outputs = {m.group(2) for m in OUTPUT.finditer(text[match.start():end])}
            if name in models:
                duplicates.append(f"{name} ({models[name][0]} and {path})")
            models[name] = (path, set(ports), outputs)
    return models, duplicates


def coverage(netlist, models):
    """Problems that stop the netlist from being simulated with these models."""
    problems = []
    used = {}
    for inst in netlist.instances:
        used.setdefault(inst.cell, set()).update(inst.pins)
    for cell, pins in sorted(used.items()):
        if cell not in models:
            problems.append(f"cell {cell} has no simulation model")
            continue
        missing = sorted(pins - models[cell][1])
        if missing:
            problems.append(f"cell {cell}: model {models[cell][0]} lacks pins {', '.join(missing)}")
    return problems


def truth_rows(cell):
    """Input vectors and expected outputs of a combinational or edge-triggered cell."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    clock = None
    next_state = None
    if cell.flop:
        if cell.flop["clear"] or cell.flop["preset"]:
            raise liberty.LibertyError(f"{cell.name}: flops with clear or preset are not covered")
        clock = cell.flop["clocked_on"].strip()
        if clock not in inputs:
            raise liberty.LibertyError(f"{cell.name}: clock '{clock}' is not a plain input pin")
        inputs = [pin for pin in inputs if pin != clock]
        next_state = liberty.parse_function(cell.flop["next_state"])
    functions = {}
    for pin in outputs:
        text = cell.pins[pin]["function"]
        if text is None:
            raise liberty.LibertyError(f"{cell.name}: output {pin} has no function")
        functions[pin] = liberty.parse_function(text)

    rows = []
    for vector in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, vector))
        if cell.flop:
            state = liberty.evaluate(next_state, values)
            values[cell.flop["state"]] = state
            if cell.flop["inverse"]:
                values[cell.flop["inverse"]] = 1 - state
        rows.append((vector, [liberty.evaluate(functions[pin], values) for pin in outputs]))
    return inputs, outputs, clock, rows


def statetable_walk(cell):
    """Input steps and expected outputs of a statetable cell, walking every pair of input vectors."""
    table = cell.statetable
    inputs = table["inputs"]
    if len(table["states"]) != 1:
        raise liberty.LibertyError(f"{cell.name}: statetable with several states is not covered")
    state_name = table["states"][0]
    outputs = cell.outputs()
    functions = {}
    for pin in outputs:
        text = cell.pins[pin]["state_function"] or cell.pins[pin]["function"]
        functions[pin] = liberty.parse_function(text)

    def next_value(values, state):
        for row in table["rows"]:
            if len(row) != len(inputs) + 4:
                raise liberty.LibertyError(f"{cell.name}: cannot read statetable row {row}")
            pattern, current, result = row[: len(inputs)], row[len(inputs) + 1], row[-1]
            matched = all(p == "-" or (p == "H") == bool(values[name]) for p, name in zip(pattern, inputs))
            if matched and (current == "-" or (current == "H") == bool(state)):
                if result == "N":
                    return state
                return 1 if result == "H" else 0
        raise liberty.LibertyError(f"{cell.name}: no statetable row for {values}")

    # every ordered pair of vectors, so each transition is seen once
    vectors = list(itertools.product((0, 1), repeat=len(inputs)))
    walk = []
    for first in vectors:
        for second in vectors:
            walk.extend([first, second])

    steps = []
    state = None
    for vector in walk:
        values = dict(zip(inputs, vector))
        if state is None:
            state = next_value(values, 0)
            if next_value(values, 1) != state:
                # state still unknown, so the step is applied but not checked
                steps.append((vector, None))
                state = None
                continue
        state = next_value(values, state)
        values[state_name] = state
        steps.append((vector, [liberty.evaluate(functions[pin], values) for pin in outputs]))
    return inputs, outputs, steps


def bits(values):
    return "".join(str(v) for v in values)


def write_bench(cells, names, path):
    """Verilog bench: every listed cell against its Liberty function, one instance each."""
    lines = ["`timescale 1ns/1ps", "", "module cell_check_tb;", "", "  integer errors = 0;", ""]
    body = []
    for index, name in enumerate(sorted(names)):
        cell = cells[name]
        if cell.statetable is not None and cell.flop is None:
            inputs, outputs, steps = statetable_walk(cell)
            checks = steps
            clock = None
        else:
            if cell.latch or cell.statetable is not None:
                raise liberty.LibertyError(f"{name}: latch cells are not covered")
            inputs, outputs, clock, rows = truth_rows(cell)
            checks = rows
        stimulus = f"stimulus_{index}"
        response = f"response_{index}"
        if inputs:
            lines.append(f"  reg [{len(inputs) - 1}:0] {stimulus};")
        lines.append(f"  wire [{len(outputs) - 1}:0] {response};")
        if clock:
            lines.append(f"  reg clock_{index};")
        connections = [f".{pin}({stimulus}[{len(inputs) - 1 - i}])" for i, pin in enumerate(inputs)]
        connections += [f".{pin}({response}[{len(outputs) - 1 - i}])" for i, pin in enumerate(outputs)]
        if clock:
            connections.append(f".{clock}(clock_{index})")
        lines.append(f"  {name} cell_{index} ({', '.join(connections)});")
        lines.append("")

        body.append(f"    // {name}")
        for vector, expected in checks:
            if clock:
                body.append(f"    clock_{index} = 1'b0; {stimulus} = {len(inputs)}'b{bits(vector)}; #1;")
                body.append(f"    clock_{index} = 1'b1; #1;")
            elif inputs:
                body.append(f"    {stimulus} = {len(inputs)}'b{bits(vector)}; #1;")
            else:
                body.append("    #1;")
            if expected is None:
                continue
            want = f"{len(outputs)}'b{bits(expected)}"
            body.append(
                f"    if ({response} !== {want}) begin errors = errors + 1; "
                f"$display(\"cell mismatch: {name} inputs {' '.join(inputs)} = {bits(vector)} "
                f"outputs {' '.join(outputs)} = %b, Liberty gives {bits(expected)}\", {response}); end"
            )
    lines.append("  initial begin")
    lines.extend(body)
    lines.append("    if (errors == 0) $display(\"CELLS PASS: %0d cell models agree with Liberty\", "
                 f"{len(names)});")
    lines.append("    else $display(\"CELLS FAIL: %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
