"""SLVT share of the standard cells in the final netlist."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--macros", nargs="*", default=[])
parser.add_argument("--limit-pct", type=float, default=35.0)
args = parser.parse_args()

with open(args.netlist) as stream:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)

modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M)
if len(modules) != 1:
    sys.exit(f"slvt-share: FAIL, expected one flat module in {args.netlist}, found {len(modules)}")

# statements of the module body
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
cell = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
vt_tag = re.compile(r"_ASAP7_75t_(L|R|SL)$")
counts = collections.Counter()
physical = collections.Counter()
ties = 0
unparsed = []
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in keywords:
        continue
    match = cell.match(statement)
    if not match:
        unparsed.append(statement[:60])
        continue
    master = match.group(1)
    tag = vt_tag.search(master)
    if master in args.macros:
        counts["macro"] += 1
    elif not tag:
        unparsed.append(statement[:60])
    elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
        physical[master] += 1
    else:
        counts[tag.group(1)] += 1
        ties += master.startswith("TIE")

if unparsed:
    print("\n".join(unparsed[:10]))
    sys.exit(f"slvt-share: FAIL, {len(unparsed)} statements of {args.netlist} are no known cell")

# Taps and fillers carry no logic; the flow leaves them out of final.v.
cells = counts["L"] + counts["R"] + counts["SL"]
if not cells:
    sys.exit(f"slvt-share: FAIL, no standard cell in {args.netlist}")
share = 100.0 * counts["SL"] / cells
print(f"netlist            {args.netlist}")
print(f"standard cells     {cells}  (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']})")
print(f"tie cells          {ties}, counted")
print(f"taps and fillers   {sum(physical.values())}, not counted")
print(f"macros             {counts['macro']}, not counted")
print(f"SLVT share         {share:.1f}%  (at most {args.limit_pct:g}%)")
if share > args.limit_pct:
    sys.exit(f"slvt-share: FAIL, {share:.1f}% of the standard cells are SLVT")
print("slvt-share: PASS")
