"""Port slacks under an integration SDC against those under the source SDC."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path, help="slacks under the source SDC")
parser.add_argument("view", type=pathlib.Path, help="slacks under the integration SDC")
parser.add_argument("--sdc", type=pathlib.Path, required=True)
parser.add_argument("--tolerance-ps", type=float, default=0.1)
args = parser.parse_args()

name = args.sdc.name
failures = []

inner = [line for line in args.sdc.read_text().splitlines()
         if not line.lstrip().startswith("#") and re.search(r"get_pins|get_cells|get_nets|reference_pin|mean_arrival", line)]
if inner:
    failures.append(f"names objects inside the block: {inner[0].strip()}")


def read(path):
    table = {}
    for line in path.read_text().splitlines():
        port, *values = line.split()
        if len(values) != 4:
            sys.exit(f"{name}: FAIL, unreadable line in {path}: {line}")
        table[port] = values
    if not table:
        sys.exit(f"{name}: FAIL, no port in {path}")
    return table


source, view = read(args.source), read(args.view)
if source.keys() != view.keys():
    failures.append(f"ports differ: {sorted(source.keys() ^ view.keys())[:5]}")

worst = (0.0, "")
differing = []
timed = 0
for port in sorted(source.keys() & view.keys()):
    for check, one, other in zip(("setup rise", "setup fall", "hold rise", "hold fall"), source[port], view[port]):
        if "none" in (one, other):
            if one != other:
                differing.append(f"{port} {check} {one} against {other}")
            continue
        timed += 1
        difference = abs(float(one) - float(other))
        worst = max(worst, (difference, f"{port} {check}"))
        if difference > args.tolerance_ps:
            differing.append(f"{port} {check} {one} against {other} ps")
if differing:
    failures.append(f"{len(differing)} port slacks differ by more than {args.tolerance_ps} ps, first {differing[0]}")

print(f"{name}: {len(source)} ports, {timed} slacks compared, largest difference {worst[0]:.2f} ps ({worst[1] or 'none'})")
if failures:
    sys.exit(f"{name}: FAIL, " + "; ".join(failures))
print(f"{name}: PASS")
