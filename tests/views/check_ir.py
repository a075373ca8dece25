"""IR report view against sign-off's ir check on the same database."""

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("view", type=pathlib.Path)
parser.add_argument("--report", type=pathlib.Path, required=True, help="sign-off's report.json")
parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/rpe.toml"))
parser.add_argument("--odb", type=pathlib.Path, required=True)
parser.add_argument("--pictures", type=pathlib.Path, nargs="*", default=[])
parser.add_argument("--supply-volts", type=float, default=0.63)
parser.add_argument("--scale", type=float, default=1.25)
args = parser.parse_args()

failures = []
report = json.loads(args.report.read_text())

# same database
judged = tomllib.loads(args.config.read_text()).get("files", {}).get("odb")
digest = hashlib.sha256(args.odb.read_bytes()).hexdigest()
if report.get("inputs", {}).get(judged) != digest:
    failures.append(f"sign-off's run did not judge {args.odb}")

# sign-off's drop per rail, from its share of the supply
items = {item["name"]: item["text"] for item in (report.get("checks", {}).get("ir") or {}).get("items", [])}
signed = {}
for net in ("VDD", "VSS"):
    match = re.match(r"(\S+) % ", items.get(f"drop/{net}", ""))
    if not match:
        failures.append(f"{args.report} gives no drop for {net}")
        continue
    signed[net] = float(match.group(1)) * args.supply_volts * 10

# the view's rows: rail, drop mV, drop %, scaled mV, scaled %
rows = {}
for line in args.view.read_text().splitlines():
    fields = line.split()
    if len(fields) >= 5 and fields[0] in ("VDD", "VSS"):
        try:
            rows[fields[0]] = [float(field.rstrip("%")) for field in fields[1:5]]
        except ValueError:
            failures.append(f"unreadable row in {args.view}: {line}")
for net, drop_mv in signed.items():
    if net not in rows:
        failures.append(f"{args.view} has no row for {net}")
        continue
    view_mv, view_pct, scaled_mv, scaled_pct = rows[net]
    expected = [drop_mv, drop_mv / args.supply_volts / 10, args.scale * drop_mv, args.scale * drop_mv / args.supply_volts / 10]
    if any(abs(got - want) > 0.006 for got, want in zip(rows[net], expected)):
        failures.append(f"{net} row {rows[net]} against sign-off's {[round(value, 2) for value in expected]}")
    else:
        print(f"ir: {net} {view_mv:.2f} mV at 1.0 x and {scaled_mv:.2f} mV at {args.scale:g} x, as sign-off's run")

for picture in args.pictures:
    if not picture.exists() or picture.read_bytes()[:8] != b"\x89PNG\r\n\x1a\n" or picture.stat().st_size < 1000:
        failures.append(f"{picture} is no drop map")

if failures:
    sys.exit("ir: FAIL, " + "; ".join(failures))
print("ir: PASS")
