"""Bump map against the feed points that sign-off's IR analysis used."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("bumps", type=pathlib.Path)
parser.add_argument("--config", type=pathlib.Path, required=True, help="sign-off's configuration")
parser.add_argument("--report", type=pathlib.Path, required=True, help="sign-off's report.json")
parser.add_argument("--pitch-um", type=float, default=50.0)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


bumps = []
for line in args.bumps.read_text().splitlines():
    if not line or line.startswith("#") or line.startswith("x_um"):
        continue
    x, y, net, pad = line.split(",")
    bumps.append((float(x), float(y), net, float(pad)))
if not bumps:
    sys.exit(f"bumps: FAIL, no bump in {args.bumps}")

# sources as sign-off read them, from the configuration and its includes
sources = {}
pending = [args.config]
while pending:
    config = tomllib.loads(pending.pop().read_text())
    include = config.get("include", [])
    pending += [pathlib.Path(path) for path in ([include] if isinstance(include, str) else include)]
    for net, points in config.get("power", {}).get("sources", {}).items():
        sources.setdefault(net, []).extend(points)
if not sources:
    sys.exit(f"bumps: FAIL, {args.config} and its includes give no power.sources")

# the run used these sources
notes = " ".join((json.loads(args.report.read_text()).get("checks", {}).get("ir") or {}).get("notes", []))
for net, points in sorted(sources.items()):
    used = re.search(rf"{net} at the (\d+) points of power.sources", notes)
    if not used or int(used.group(1)) != len(points):
        fail(f"sign-off's ir check did not feed {net} from the {len(points)} points of the configuration")

# grid, checkerboard and pad
x0 = min(bump[0] for bump in bumps)
y0 = min(bump[1] for bump in bumps)
parity = {}
for x, y, net, pad in bumps:
    column, row = (x - x0) / args.pitch_um, (y - y0) / args.pitch_um
    if abs(column - round(column)) > 1e-6 or abs(row - round(row)) > 1e-6:
        fail(f"bump ({x}, {y}) is off the {args.pitch_um:g} um grid from ({x0}, {y0})")
        continue
    parity.setdefault((round(column) + round(row)) % 2, set()).add(net)
if any(len(nets) > 1 for nets in parity.values()) or len(parity.get(0, set()) | parity.get(1, set())) != 2:
    fail(f"VDD and VSS do not alternate in a checkerboard: {parity}")
if len({bump[3] for bump in bumps}) != 1:
    fail(f"pads of more than one size: {sorted({bump[3] for bump in bumps})}")


def under(point, bump):
    half = bump[3] / 2
    return abs(point[0] - bump[0]) <= half + 1e-6 and abs(point[1] - bump[1]) <= half + 1e-6


for net, points in sorted(sources.items()):
    layers = {point[0] for point in points}
    if layers != {"M9"}:
        fail(f"{net} sources on {sorted(layers)}, not on M9 alone")
    stray = [point for point in points if not any(bump[2] == net and under(point[1:], bump) for bump in bumps)]
    if stray:
        fail(f"{len(stray)} {net} sources lie under no {net} pad, first at ({stray[0][1]}, {stray[0][2]})")
    for bump in bumps:
        if bump[2] == net and not any(under(point[1:], bump) for point in points):
            fail(f"{net} bump at ({bump[0]}, {bump[1]}) feeds no source")

count = {net: sum(bump[2] == net for bump in bumps) for net in ("VDD", "VSS")}
print(f"bumps: {len(bumps)} bumps ({count['VDD']} VDD, {count['VSS']} VSS) on a {args.pitch_um:g} um grid from ({x0}, {y0}), "
      f"pads {bumps[0][3]:g} um, {sum(map(len, sources.values()))} sign-off feed points")
if failures:
    sys.exit("bumps: FAIL, " + "; ".join(failures))
print("bumps: PASS")
