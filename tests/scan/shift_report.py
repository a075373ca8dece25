#!/usr/bin/env python3
"""Chain length and polarity measured from the shift trace, against the traced netlist."""

import argparse
import re
import sys

MARGIN = 64


def traced_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) inversions (\d+)", line)
            if match:
                chain, clock, length, inversions = match.groups()
                chains[int(chain)] = (clock, int(length), int(inversions) % 2)
    return chains


def measure(driven, observed):
    """Smallest delay at which scan_out repeats the stream, straight or inverted, to the end."""
    inverted = driven.translate(str.maketrans("01", "10"))
    for delay in range(1, len(driven) - MARGIN + 1):
        window = observed[delay:]
        if window == driven[: len(window)]:
            return delay, 0
        if window == inverted[: len(window)]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--trace", required=True)
    args = parser.parse_args()

    traced = traced_chains(args.chains)
    driven = {}
    observed = {}
    with open(args.trace) as handle:
        for line in handle:
            chain, cycle, bit_in, bit_out = line.split()
            driven.setdefault(int(chain), []).append(bit_in)
            observed.setdefault(int(chain), []).append(bit_out.lower())

    failures = 0
    print(f"{'chain':>5} {'clock':>6} {'traced':>7} {'measured':>9} {'output':>9} {'measured':>9}  result")
    for chain in sorted(traced):
        clock, length, polarity = traced[chain]
        if chain not in driven:
            print(f"{chain:>5} {clock:>6} {length:>7} {'-':>9} {'-':>9} {'-':>9}  no trace")
            failures += 1
            continue
        delay, measured_polarity = measure("".join(driven[chain]), "".join(observed[chain]))
        names = {0: "true", 1: "inverted", None: "-"}
        good = delay == length and measured_polarity == polarity
        failures += not good
        print(f"{chain:>5} {clock:>6} {length:>7} {delay if delay else 'none':>9} {names[polarity]:>9} "
              f"{names[measured_polarity]:>9}  {'agrees' if good else 'DIFFERS'}")
    if failures:
        print(f"MEASURE FAIL: {failures} chains differ from the traced netlist")
        return 1
    print("MEASURE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
