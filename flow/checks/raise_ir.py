"""A copy of sign-off's report with the VDD drop raised to 2.5% of the supply, which ir-scaled must refuse."""

import json
import pathlib
import re
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
result = json.loads(source.read_text())
items = [item for item in result["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
if not items:
    sys.exit(f"{source} has no VDD drop to raise")

# 2.5% at 1.0 times peak is 3.125% at 1.25 times, just over the 3% limit.
match = re.fullmatch(r"(\S+) % (\(at most \S+\)), (\S+) mV( at .*)", items[0]["text"])
if not match:
    sys.exit(f"{source}: unparsed VDD drop: {items[0]['text']}")
share, bar, millivolts, where = match.groups()
factor = 2.5 / float(share)
items[0]["text"] = f"{float(share) * factor:.5g} % {bar}, {float(millivolts) * factor:.3g} mV{where}"
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(json.dumps(result, indent=1))
print(f"VDD drop set from {share}% to 2.5% in {target}")
