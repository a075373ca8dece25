#!/usr/bin/env python3
"""Sum up flow/scripts/estimate_error.tcl's table: extracted over estimated
wire capacitance for all nets, for the nets without wires (the ones a repair
changed) and for those with wires, over nets estimated at MIN_FF or more."""
import statistics
import sys

MIN_FF = 0.5


def summary(rows):
    ratios = [extracted / estimated for _, _, _, estimated, extracted in rows]
    deciles = statistics.quantiles(ratios, n=10)
    total = sum(r[4] for r in rows) / sum(r[3] for r in rows)
    return (f"nets {len(rows)}, extracted/estimated in sum {total:.3f}, median {statistics.median(ratios):.3f}, "
            f"10th percentile {deciles[0]:.3f}, 90th {deciles[-1]:.3f}")


def main(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 5 fields, got {len(fields)}")
            name, unwired, fanout, estimated, extracted = fields
            rows.append((name, int(unwired), int(fanout), float(estimated), float(extracted)))
    rows = [r for r in rows if r[3] >= MIN_FF]
    if len(rows) < 2:
        sys.exit(f"{path}: fewer than two nets estimated at {MIN_FF} fF or more")
    for label, chosen in (("all", rows), ("without wires", [r for r in rows if r[1]]),
                          ("with wires", [r for r in rows if not r[1]])):
        print(f"{label}: {summary(chosen) if len(chosen) > 1 else 'fewer than two nets'}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: estimate_error.py TABLE")
    main(sys.argv[1])
