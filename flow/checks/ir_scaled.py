"""Sign-off's static IR drop per rail, scaled to 1.25 times peak power."""

import argparse
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_out", type=pathlib.Path)
parser.add_argument("--odb", help="the database that sign-off must have judged")
parser.add_argument("--supply-volts", type=float, default=0.63)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--report", type=pathlib.Path)
parser.add_argument("--no-bar", action="store_true", help="write the figures and judge nothing")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"ir-scaled: FAIL, {reason}")


report_file = args.signoff_out / "report.json"
if not report_file.exists():
    fail(f"{report_file} is missing; run make signoff first")
result = json.loads(report_file.read_text())

# The run must have judged this very database, or its figures are stale.
if args.odb:
    digest = hashlib.sha256(pathlib.Path(args.odb).read_bytes()).hexdigest()
    if result.get("inputs", {}).get(args.odb) != digest:
        fail(f"{report_file} was not made from the current {args.odb}")

ir = result.get("checks", {}).get("ir")
if not ir:
    fail(f"{report_file} holds no ir check")
items = {item["name"]: item for item in ir["items"]}

# Items read like "2.0123 % (at most 2.4), 12.7 mV at u_cell (12.3, 45.6)".
# The share has five digits and the millivolts three, so the drop is taken
# from the share.
pattern = re.compile(r"(\S+) % \(at most \S+\), (\S+) mV at (\S+) \((\S+), (\S+)\)")
supply_mv = 1e3 * args.supply_volts
limit_mv = supply_mv * args.limit_pct / 100
lines = [f"Static IR drop from {report_file}, sign-off verdict {result.get('verdict')}",
         f"Limit {args.limit_pct:g}% of {args.supply_volts:g} V ({limit_mv:.1f} mV) at {args.scale:g} times peak power",
         "",
         f"{'rail':5} {'drop mV':>8} {'drop %':>7} {'x' + format(args.scale, 'g') + ' mV':>9} {'x' + format(args.scale, 'g') + ' %':>8}"
         f" {'verdict':>8}  worst instance"]
over = []
for net in ("VDD", "VSS"):
    item = items.get(f"drop/{net}")
    match = pattern.fullmatch(item["text"]) if item else None
    if not match:
        said = item["text"] if item else "; ".join(entry["text"] for entry in ir["items"])
        fail(f"no drop for {net} in {report_file}, where the ir check says: {said}")
    share_pct, printed_mv, instance, x, y = match.groups()
    drop_mv = float(share_pct) * supply_mv / 100
    if abs(drop_mv - float(printed_mv)) > 0.01 * drop_mv + 0.05:
        fail(f"{net}: {share_pct}% of {args.supply_volts:g} V is not the {printed_mv} mV that sign-off printed")
    scaled_mv = args.scale * drop_mv
    verdict = "within" if scaled_mv <= limit_mv else "OVER"
    if verdict == "OVER":
        over.append(net)
    lines.append(f"{net:5} {drop_mv:8.2f} {float(share_pct):6.2f}% {scaled_mv:9.2f} {scaled_mv / supply_mv * 100:7.2f}%"
                 f" {verdict:>8}  {instance} at ({x}, {y})")

print("\n".join(lines))
if args.report:
    args.report.write_text("\n".join(lines) + "\n")
if over and not args.no_bar:
    fail(f"{', '.join(over)} over {limit_mv:.1f} mV at {args.scale:g} times peak power")
if not args.no_bar:
    print("ir-scaled: PASS")
