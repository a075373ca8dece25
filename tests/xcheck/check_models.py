#!/usr/bin/env python3
"""Model coverage of a gate-level rpe netlist, and a bench that holds each cell model to its Liberty."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

import cell_models  # noqa: E402
import liberty  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"error: cannot read {args.netlist}: {error}")
        return 1
    used = {inst.cell for inst in netlist.instances}
    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
          f"{len(used)} cell types")

    models, duplicates = cell_models.read_models(args.models)
    problems = [f"module defined twice: {duplicate}" for duplicate in duplicates]
    problems += cell_models.coverage(netlist, models)
    cells = liberty.read_cells(args.liberty, used)
    macros = sorted(name for name in used if name not in cells and name in models)
    print(f"models: {len(cells)} Liberty cells, {len(macros)} macros ({', '.join(macros)})")

    checked = sorted(name for name in cells if name in models)
    try:
        cell_models.write_bench(cells, checked, args.bench)
    except liberty.LibertyError as error:
        problems.append(f"cannot build the cell check: {error}")

    for problem in problems:
        print("error: " + problem)
    if problems:
        print(f"MODELS FAIL: {len(problems)} problems")
        return 1
    print(f"MODELS PASS: every cell has a model, {len(checked)} of them checked against Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
