#!/usr/bin/env python3
"""Cell models and scan chains of a gate-level rpe netlist, traced from the netlist itself."""

import argparse
import collections
import os
import sys

import cell_models
import liberty
from netlist import Connectivity, Netlist, NetlistError

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

# Placement cuts the clk flops into seven strips of equal count and keeps a synchronizer's two
# flops together, so each cut lands less than two flops past its share and two clk chains can
# differ by at most three flops.
BALANCE_FLOPS = 3


def classify(cells):
    kinds = {}
    polarity = {}
    for name, cell in cells.items():
        inputs, outputs = cell.inputs(), cell.outputs()
        if cell.flop and "SI" in cell.pins and "SE" in cell.pins:
            kinds[name] = "scan"
            polarity[name] = scan_polarity(cell)
        elif cell.flop or cell.latch:
            kinds[name] = "storage"
        elif cell.clock_gating:
            kinds[name] = "gate"
        elif len(inputs) == 1 and len(outputs) == 1 and cell.pins[outputs[0]]["function"]:
            tree = liberty.parse_function(cell.pins[outputs[0]]["function"])
            response = [liberty.evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
            if response == [0, 1]:
                kinds[name] = "buffer"
            elif response == [1, 0]:
                kinds[name] = "inverter"
    return kinds, polarity


def scan_polarity(cell):
    """Inversion from SI to each output pin in shift, from the Liberty state function."""
    next_state = liberty.parse_function(cell.flop["next_state"])
    result = {}
    for pin in cell.outputs():
        function = liberty.parse_function(cell.pins[pin]["function"])
        seen = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {name: 0 for name in cell.inputs()}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                state = liberty.evaluate(next_state, values)
                values[cell.flop["state"]] = state
                if cell.flop["inverse"]:
                    values[cell.flop["inverse"]] = 1 - state
                seen.add((scan_in, liberty.evaluate(function, values)))
        if seen == {(0, 0), (1, 1)}:
            result[pin] = 0
        elif seen == {(0, 1), (1, 0)}:
            result[pin] = 1
        else:
            raise liberty.LibertyError(f"{cell.name}: {pin} does not follow SI with SE high")
    return result


class Tracer:
    def __init__(self, netlist, connectivity, cells, kinds, polarity):
        self.netlist = netlist
        self.conn = connectivity
        self.cells = cells
        self.kinds = kinds
        self.polarity = polarity
        self.roots = {}

    def output_pin(self, inst):
        outputs = self.cells[inst.cell].outputs()
        return outputs[0]

    def input_pin(self, inst):
        return self.cells[inst.cell].inputs()[0]

    def follow(self, net, pin="SI"):
        """Scan flop pins and scan_out ports reached from net through buffers and inverters."""
        targets = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.conn.net_port.get(net, []):
                if port.startswith("scan_out["):
                    targets.append(("port", port, inversions))
            for inst, load_pin, _ in self.conn.loads.get(net, []):
                kind = self.kinds.get(inst.cell)
                if kind == "scan" and load_pin == pin:
                    targets.append(("flop", inst, inversions))
                elif kind in ("buffer", "inverter") and load_pin == self.input_pin(inst):
                    step = 1 if kind == "inverter" else 0
                    stack.append((self.conn.net(inst, self.output_pin(inst)), inversions + step))
        return targets

    def data_cone(self, flop, depth=4):
        """Scan flops whose D lies within a few logic levels of the flop's outputs."""
        found = set()
        level = {self.conn.net(flop, pin) for pin in self.polarity[flop.cell]}
        for _ in range(depth):
            following = set()
            for net in level:
                for inst, pin, _ in self.conn.loads.get(net, []):
                    kind = self.kinds.get(inst.cell)
                    if kind == "scan" and pin == "D":
                        found.add(inst.name)
                    elif kind not in ("scan", "storage", "gate") and inst.cell in self.cells:
                        for output in self.cells[inst.cell].outputs():
                            following.add(self.conn.net(inst, output))
            level = following - {None}
        return found

    def flop_targets(self, flop, pin="SI"):
        targets = []
        for output, inversion in self.polarity[flop.cell].items():
            net = self.conn.net(flop, output)
            for kind, target, inversions in self.follow(net, pin):
                targets.append((kind, target, inversions + inversion))
        return targets

    def clock_root(self, net):
        path = []
        root = None
        while True:
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            ports = [p for p in self.conn.net_port.get(net, []) if self.netlist.ports.get(p) == "input"]
            if ports:
                root = ports[0]
                break
            driver = self.conn.driver.get(net)
            if driver is None:
                root = "undriven net " + net
                break
            inst = driver[0]
            kind = self.kinds.get(inst.cell)
            if kind in ("buffer", "inverter"):
                net = self.conn.net(inst, self.input_pin(inst))
            elif kind == "gate":
                net = self.conn.net(inst, "CLK")
            else:
                root = f"{inst.cell} {inst.name}"
                break
            if net in path:
                root = "a loop"
                break
        for visited in path:
            self.roots[visited] = root
        return root


def describe(item):
    return item.name if hasattr(item, "name") else item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []

    def fail(message):
        errors.append(message)
        print("error: " + message)

    if not os.path.isfile(args.netlist):
        print(f"error: netlist {args.netlist} does not exist")
        return 1
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        print(f"error: cannot read {args.netlist}: {error}")
        return 1
    used = {inst.cell for inst in netlist.instances}
    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
          f"{len(used)} cell types")

    # models
    models, duplicates = cell_models.read_models(args.models)
    for duplicate in duplicates:
        fail(f"module defined twice: {duplicate}")
    cells = liberty.read_cells(args.liberty, used)
    macros = {name for name in used if name not in cells and name in models}
    problems = cell_models.coverage(netlist, models)
    for problem in problems:
        fail(problem)
    print(f"models: {len(cells)} Liberty cells, {len(macros)} macros ({', '.join(sorted(macros))})")
    checked = sorted(name for name in cells if name in models)
    try:
        cell_models.write_bench(cells, checked, os.path.join(args.out, "cell_check_tb.v"))
    except liberty.LibertyError as error:
        fail(f"cannot build the cell check: {error}")

    # connectivity
    def direction(cell, pin):
        if cell in cells:
            return cells[cell].pins.get(pin, {}).get("direction", "input")
        if cell in models and pin in models[cell][2]:
            return "output"
        return "input"

    conn = Connectivity(netlist, direction)
    for net in sorted(set(conn.multiple))[:10]:
        fail(f"net {net} has more than one driver")

    try:
        kinds, polarity = classify(cells)
    except liberty.LibertyError as error:
        fail(str(error))
        return 1
    scan_flops = [inst for inst in netlist.instances if kinds.get(inst.cell) == "scan"]
    tracer = Tracer(netlist, conn, cells, kinds, polarity)

    # chains, scan_in to scan_out
    owner = {}
    chains = []
    for chain in range(len(CHAIN_CLOCKS)):
        start = conn.port_net.get(f"scan_in[{chain}]")
        if start is None:
            fail(f"chain {chain}: the netlist has no port scan_in[{chain}]")
            chains.append(None)
            continue
        flops = []
        inversions = 0
        complete = False
        targets = tracer.follow(start)
        previous = f"scan_in[{chain}]"
        while True:
            if not targets:
                fail(f"chain {chain}: cut after {previous} (position {len(flops)}), "
                     f"which drives no scan input and no scan_out")
                break
            if len(targets) > 1:
                names = ", ".join(describe(t[1]) for t in targets[:4])
                fail(f"chain {chain}: {previous} drives {len(targets)} scan inputs ({names})")
                break
            kind, target, steps = targets[0]
            inversions += steps
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain}: ends at {target} instead of scan_out[{chain}]")
                else:
                    complete = True
                break
            if target.name in owner:
                fail(f"chain {chain}: flop {target.name} is already on chain {owner[target.name]}")
                break
            owner[target.name] = chain
            flops.append(target)
            previous = target.name
            targets = tracer.flop_targets(target)
        chains.append({"flops": flops, "inversions": inversions, "complete": complete})

    missing = [inst.name for inst in scan_flops if inst.name not in owner]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {', '.join(missing[:5])}")

    # clock of each chain
    for chain, record in enumerate(chains):
        if record is None:
            continue
        roots = collections.Counter(tracer.clock_root(conn.net(f, "CLK")) for f in record["flops"])
        record["clock"] = roots.most_common(1)[0][0] if roots else "none"
        if len(roots) > 1:
            listed = ", ".join(f"{root} ({count})" for root, count in roots.most_common())
            fail(f"chain {chain} mixes clocks: {listed}")
        elif roots and record["clock"] != CHAIN_CLOCKS[chain]:
            fail(f"chain {chain} is on {record['clock']}, expected {CHAIN_CLOCKS[chain]}")

    # synchronizer stages stay together
    for chain, record in enumerate(chains):
        if record is None:
            continue
        flops = record["flops"]
        for position, flop in enumerate(flops):
            if "first_stage" not in flop.name:
                continue
            seconds = tracer.data_cone(flop)
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None or following.name not in seconds:
                after = following.name if following else f"scan_out[{chain}]"
                fail(f"chain {chain}: synchronizer stage {flop.name} is followed by {after}, "
                     f"not by its second stage")

    # balance of the clk chains
    core = [len(r["flops"]) for c, r in enumerate(chains) if r and CHAIN_CLOCKS[c] == "clk"]
    if core and max(core) - min(core) > BALANCE_FLOPS:
        fail(f"clk chains differ by {max(core) - min(core)} flops ({min(core)} to {max(core)}), "
             f"more than {BALANCE_FLOPS}")

    # chain list and bench arguments
    with open(os.path.join(args.out, "chains.txt"), "w") as listing, \
            open(os.path.join(args.out, "chains.args"), "w") as plusargs:
        listing.write(f"# scan chains of {args.netlist}\n")
        listing.write("# chain, clock, length, inverting stages from scan_in to scan_out, then the flops in shift order\n")
        for chain, record in enumerate(chains):
            if record is None:
                continue
            clock = record.get("clock", "none")
            length = len(record["flops"])
            listing.write(f"chain {chain} clock {clock} length {length} inversions {record['inversions']}"
                          f"{'' if record['complete'] else ' incomplete'}\n")
            for flop in record["flops"]:
                listing.write(f"    {flop.name}\n")
            plusargs.write(f"+length{chain}={length} +invert{chain}={record['inversions'] % 2} "
                           f"+pclk{chain}={int(clock == 'pclk')}\n")

    print(f"{'chain':>5} {'clock':>6} {'length':>7} {'inversions':>10} {'output':>9}")
    for chain, record in enumerate(chains):
        if record is None:
            continue
        output = "inverted" if record["inversions"] % 2 else "true"
        print(f"{chain:>5} {record.get('clock', 'none'):>6} {len(record['flops']):>7} "
              f"{record['inversions']:>10} {output:>9}")
    print(f"{len(scan_flops)} scan flops, {len(owner)} on chains")

    if errors:
        print(f"CHAINS FAIL: {len(errors)} problems")
        return 1
    print("CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
