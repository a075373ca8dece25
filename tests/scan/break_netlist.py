#!/usr/bin/env python3
"""Broken copies of a netlist for the scan self-test, each with one known fault."""

import argparse
import re
import sys

FAULTS = {
    # flop in the middle of chain 2 takes its SI from the middle of chain 3
    "moved": (2, 3),
    # flop in the middle of chain 1 clocked from the pclk tree
    "clock": (1, 7),
    # flop in the middle of chain 5 with its scan enable tied low
    "enable": (5, None),
}


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif line.startswith("    ") and current is not None:
                chains[current].append(line.strip())
    return chains


def statement(text, name):
    """Span of the instance statement of name."""
    plain = re.escape(name)
    pattern = re.compile(r"^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(?:\\" + plain + r"\s|" + plain + r"[ \t(])",
                         re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_text(text, span, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", text[span[0]:span[1]], re.S)
    if match is None:
        raise SystemExit(f"pin {pin} not found in {text[span[0]:span[1]][:80]}")
    return match.group(1)


def reconnect(text, span, pin, connection):
    # an escaped name ends at white space
    if connection.startswith("\\"):
        connection += " "
    body = text[span[0]:span[1]]
    body, count = re.subn(r"(\." + pin + r"\s*\()\s*.*?\s*(\)\s*[,)])",
                          lambda m: m.group(1) + connection + m.group(2), body, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"pin {pin} not found")
    return text[:span[0]] + body + text[span[1]:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = chain_flops(args.chains)
    victim_chain, donor_chain = FAULTS[args.fault]
    victims = chains[victim_chain]
    victim = victims[len(victims) // 2]
    span = statement(text, victim)

    if args.fault == "moved":
        donors = chains[donor_chain]
        donor = donors[len(donors) // 2]
        connection = pin_text(text, statement(text, donor), "QN")
        text = reconnect(text, span, "SI", connection)
        print(f"{victim} (chain {victim_chain}) now shifts from {donor} (chain {donor_chain})")
    elif args.fault == "clock":
        donor = chains[donor_chain][0]
        connection = pin_text(text, statement(text, donor), "CLK")
        text = reconnect(text, span, "CLK", connection)
        print(f"{victim} (chain {victim_chain}) now clocked like {donor} (chain {donor_chain})")
    else:
        text = reconnect(text, span, "SE", "1'b0")
        print(f"{victim} (chain {victim_chain}) has its scan enable tied low")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
