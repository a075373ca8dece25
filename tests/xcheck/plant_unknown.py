#!/usr/bin/env python3
"""Copy of a gate-level rpe netlist in which the reset input of the logic behind one control output is open."""

import argparse
import collections
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

import break_netlist  # noqa: E402
import liberty  # noqa: E402
from netlist import Connectivity, Netlist, NetlistError  # noqa: E402

RESET_SYNCHRONIZERS = ("u_core_reset.second_stage_reg", "u_apb_reset.second_stage_reg")

# inputs at the values that the bench holds
HELD_INPUTS = {"test_mode": 0, "scan_en": 0}

# logic levels searched from the output back to its registers, and from a register's D back to the reset
OUTPUT_DEPTH = 3
CONE_DEPTH = 24


class Logic:
    """Functions of the combinational cells, evaluated with unknown inputs."""

    def __init__(self, cells):
        self.cells = cells
        self.functions = {}

    def combinational(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is None or cell.flop or cell.latch or cell.statetable is not None:
            return False
        return all(cell.pins[pin]["function"] for pin in cell.outputs())

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            tree = liberty.parse_function(self.cells[cell_name].pins[pin]["function"])
            self.functions[key] = (tree, sorted(liberty.pins_of(tree)))
        return self.functions[key]

    def evaluate(self, cell_name, pin, values):
        """Output value, or None when it depends on an input that is unknown."""
        tree, inputs = self.function(cell_name, pin)
        unknown = [name for name in inputs if values.get(name) is None]
        results = set()
        for guess in itertools.product((0, 1), repeat=len(unknown)):
            trial = dict(values)
            trial.update(zip(unknown, guess))
            results.add(liberty.evaluate(tree, trial))
            if len(results) > 1:
                return None
        return results.pop()


def flop_outputs(cell, state):
    """Output pins of a flop after it has captured state on D, with any scan input idle."""
    values = {name: 0 for name in cell.inputs()}
    values["D"] = state
    stored = liberty.evaluate(liberty.parse_function(cell.flop["next_state"]), values)
    values[cell.flop["state"]] = stored
    if cell.flop["inverse"]:
        values[cell.flop["inverse"]] = 1 - stored
    return {pin: liberty.evaluate(liberty.parse_function(cell.pins[pin]["function"]), values)
            for pin in cell.outputs()}


def settle(conn, logic, instances, seeds):
    """Nets whose value follows from the seeds alone."""
    value = dict(seeds)
    pending = collections.deque(seeds)
    for inst in instances:
        if logic.combinational(inst.cell) and not logic.cells[inst.cell].inputs():
            pending.append(("instance", inst))

    def update(inst):
        cell = logic.cells[inst.cell]
        inputs = {pin: value.get(conn.net(inst, pin)) for pin in cell.inputs()}
        for pin in cell.outputs():
            net = conn.net(inst, pin)
            if net is None or net in value:
                continue
            result = logic.evaluate(inst.cell, pin, inputs)
            if result is not None:
                value[net] = result
                pending.append(net)

    while pending:
        item = pending.popleft()
        if isinstance(item, tuple):
            update(item[1])
            continue
        for inst, _, _ in conn.loads.get(item, []):
            if logic.combinational(inst.cell):
                update(inst)
    return value


def reset_nets(netlist, conn, logic, by_name):
    """Nets that carry a synchronized reset, found as those that follow the synchronizer's state."""
    held = {"1'b0": 0, "1'b1": 1}
    for port, level in HELD_INPUTS.items():
        net = conn.port_net.get(port)
        if net is None:
            raise SystemExit(f"the netlist has no port {port}")
        held[net] = level

    found = set()
    for name in RESET_SYNCHRONIZERS:
        inst = by_name.get(name)
        if inst is None or logic.cells.get(inst.cell) is None or not logic.cells[inst.cell].flop:
            raise SystemExit(f"no reset synchronizer flop {name} in the netlist")
        cell = logic.cells[inst.cell]
        levels = []
        for state in (1, 0):
            seeds = dict(held)
            for pin, level in flop_outputs(cell, state).items():
                net = conn.net(inst, pin)
                if net is not None:
                    seeds[net] = level
            levels.append(settle(conn, logic, netlist.instances, seeds))
        asserted, released = levels
        nets = {net for net in asserted if net in released and asserted[net] != released[net]}
        print(f"{name}: reset carried by {len(nets)} nets")
        found.update(nets)
    return found


def output_registers(conn, logic, port):
    """Flops that drive the port within a few logic levels."""
    start = conn.port_net.get(port)
    if start is None:
        raise SystemExit(f"the netlist has no output {port}")
    registers = []
    level = {start}
    seen = set()
    for _ in range(OUTPUT_DEPTH + 1):
        following = set()
        for net in level - seen:
            seen.add(net)
            driver = conn.driver.get(net)
            if driver is None:
                continue
            inst = driver[0]
            cell = logic.cells.get(inst.cell)
            if cell is not None and cell.flop:
                registers.append(inst)
            elif logic.combinational(inst.cell):
                following.update(conn.net(inst, pin) for pin in cell.inputs())
        level = following - {None}
    return registers


def reset_pins(conn, logic, register, resets):
    """Gate input pins in the D cone of the register that read a reset net."""
    pins = []
    start = conn.net(register, "D")
    if start in resets:
        return [(register, "D", start)]
    level = {start}
    seen = set()
    for _ in range(CONE_DEPTH):
        following = set()
        for net in level - seen:
            seen.add(net)
            driver = conn.driver.get(net)
            if driver is None or not logic.combinational(driver[0].cell):
                continue
            inst = driver[0]
            for pin in logic.cells[inst.cell].inputs():
                source = conn.net(inst, pin)
                if source in resets:
                    pins.append((inst, pin, source))
                elif source is not None:
                    following.add(source)
        level = following
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="control output whose registers lose their reset input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        raise SystemExit(f"cannot read {args.netlist}: {error}")
    cells = liberty.read_cells(args.liberty, {inst.cell for inst in netlist.instances})
    logic = Logic(cells)

    def direction(cell, pin):
        if cell in cells:
            return cells[cell].pins.get(pin, {}).get("direction", "input")
        return "output" if pin == "rd_out" else "input"

    conn = Connectivity(netlist, direction)
    by_name = {inst.name: inst for inst in netlist.instances}
    resets = reset_nets(netlist, conn, logic, by_name)

    registers = output_registers(conn, logic, args.output)
    if not registers:
        raise SystemExit(f"no register drives {args.output} within {OUTPUT_DEPTH} logic levels")
    opened = set()
    for register in registers:
        for inst, pin, _ in reset_pins(conn, logic, register, resets):
            opened.add((inst.name, pin))
        print(f"{args.output} is driven by {register.name}")
    if not opened:
        raise SystemExit(f"no reset reaches the registers of {args.output}")

    # An open input floats, which the cell models read as unknown.
    with open(args.netlist) as handle:
        text = handle.read()
    for name, pin in sorted(opened):
        span = break_netlist.statement(text, name)
        text = break_netlist.reconnect(text, span, pin, "")
        print(f"{by_name[name].cell} {name} pin {pin} left open")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(opened)} reset pins of the logic behind {args.output} left open in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
