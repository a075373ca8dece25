"""A view that is a copy of what sign-off judged: same content, same hash, passing checks."""

import argparse
import hashlib
import json
import pathlib
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("view", type=pathlib.Path)
parser.add_argument("--report", type=pathlib.Path, required=True, help="sign-off's report.json")
parser.add_argument("--config", type=pathlib.Path, required=True, help="sign-off's configuration, for its [files]")
parser.add_argument("--same", type=pathlib.Path, required=True, help="the file the view must equal")
parser.add_argument("--skip-prefix", action="append", default=[], help="lines that may differ, such as a date")
parser.add_argument("--signed", action="append", default=[],
                    help="KEY=PATH: the hash sign-off recorded for its files.KEY must be that of PATH")
parser.add_argument("--passed", nargs="*", default=[], help="sign-off checks that must have passed")
args = parser.parse_args()

name = f"{args.view.name}"
failures = []


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def first_difference(view, reference, skipped):
    prefixes = tuple(prefix.encode() for prefix in skipped)
    with open(view, "rb") as left, open(reference, "rb") as right:
        for number, (one, other) in enumerate(zip(left, right), 1):
            if one != other and not (one.startswith(prefixes) and other.startswith(prefixes)):
                return f"line {number}"
        if left.readline() or right.readline():
            return "length"
    return None


for path in (args.view, args.same, args.report, args.config):
    if not path.exists():
        sys.exit(f"{name}: FAIL, {path} is missing")

# content
if args.skip_prefix:
    difference = first_difference(args.view, args.same, args.skip_prefix)
    if difference:
        failures.append(f"differs from {args.same} at {difference}")
    else:
        print(f"{name}: equal to {args.same} apart from lines starting {', '.join(args.skip_prefix)}")
elif digest(args.view) != digest(args.same):
    failures.append(f"differs from {args.same}")
else:
    print(f"{name}: same bytes as {args.same}")

# what sign-off judged
report = json.loads(args.report.read_text())
files = tomllib.loads(args.config.read_text()).get("files", {})
inputs = report.get("inputs", {})
for entry in args.signed:
    key, _, path = entry.partition("=")
    judged = files.get(key)
    if judged is None:
        failures.append(f"{args.config} has no files.{key}")
    elif inputs.get(judged) is None:
        failures.append(f"{args.report} records no hash of {judged}")
    elif inputs[judged] != digest(path):
        failures.append(f"{path} is not the {judged} that sign-off judged")
    else:
        print(f"{name}: {path} is the {judged} that sign-off judged (sha256 {inputs[judged][:12]})")

checks = report.get("checks", {})
for check in args.passed:
    status = (checks.get(check) or {}).get("status")
    if status != "pass":
        failures.append(f"sign-off's {check} check is {status or 'missing'}")
    else:
        print(f"{name}: sign-off's {check} check passed")

if failures:
    sys.exit(f"{name}: FAIL, " + "; ".join(failures))
print(f"{name}: PASS")
