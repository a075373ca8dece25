"""Clock insertion, skew and slew over every mode and corner, from the clock_tree.tcl reports."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", type=pathlib.Path)
parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
parser.add_argument("--slew-limit-ps", type=float, required=True)
args = parser.parse_args()

number = r"-?\d+(?:\.\d+)?"
patterns = {
    "session": re.compile(r"session (\w+) (\w+) parasitics (.+)"),
    "insertion": re.compile(rf"insertion (\w+) (flops|macros) (\d+) min ({number}) mean ({number}) max ({number})"),
    "skew": re.compile(rf"skew (\w+) spread ({number}) setup ({number}) hold ({number})"),
    "slew": re.compile(rf"slew (\w+) (buffer|gate|register|macro|other) (\d+) worst ({number}) at (\S+)"),
    "port": re.compile(rf"port skew (\w+) (\w+) (?:(\w+) (\d+) registers min ({number}) mean ({number}) max ({number}) ps"
                       rf"|all (\d+) registers, mean clock arrival ({number}), worst ({number}) ps at (\S+) bar ({number}) ps"
                       rf" (pass|FAIL) (\d+) over)"),
    "end": re.compile(r"end"),
}
interfaces = {"clk": ["west", "east"], "pclk": ["north"]}

problems = []
over = []
rows = []
port_rows = []
notes = []
for path in args.reports:
    name = re.fullmatch(r"clock_(\w+)_(\w+)", path.stem)
    if not name:
        problems.append(f"{path}: not named clock_MODE_CORNER.rpt")
        continue
    mode, corner = name.groups()
    if not path.exists():
        problems.append(f"{path}: missing")
        continue
    found = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = patterns[kind].fullmatch(line) if kind in patterns else None
        if not match:
            problems.append(f"{path}:{line_number}: unparsed: {line[:80]}")
            continue
        found.setdefault(kind, []).append(match.groups())
    session = found.get("session", [("", "", "")])[0]
    if session[:2] != (mode, corner):
        problems.append(f"{path}: no session line for {mode} at {corner}")
    if "end" not in found:
        problems.append(f"{path}: cut short, no end line")
    parasitics = session[2]
    if parasitics.startswith("estimated"):
        notes.append(f"{mode} {corner}: parasitics {parasitics}, so these figures are estimates")

    for clock in args.clocks:
        flops = [entry for entry in found.get("insertion", []) if entry[:2] == (clock, "flops")]
        macros = [entry for entry in found.get("insertion", []) if entry[:2] == (clock, "macros")]
        skew = [entry for entry in found.get("skew", []) if entry[0] == clock]
        slews = [entry for entry in found.get("slew", []) if entry[0] == clock]
        if not flops or not skew or not [entry for entry in slews if entry[1] == "register"]:
            problems.append(f"{path}: insertion, skew or register slew of {clock} missing")
            continue
        worst = max(slews, key=lambda entry: float(entry[3]))
        clock_pins = [entry for entry in slews if entry[1] in ("register", "macro", "gate")]
        worst_pin = max(clock_pins, key=lambda entry: float(entry[3]))
        rows.append((mode, corner, clock, flops[0], macros[0] if macros else None, skew[0], worst, worst_pin))
        if mode != "func":
            continue
        ports = [entry for entry in found.get("port", []) if entry[:2] == (corner, clock)]
        by_interface = {entry[2]: entry for entry in ports if entry[2]}
        overall = [entry for entry in ports if not entry[2]]
        missing = [name for name in interfaces.get(clock, []) if name not in by_interface]
        if missing or len(overall) != 1:
            problems.append(f"{path}: port register arrivals of {clock} missing ({', '.join(missing) or 'all'})")
            continue
        port_rows.append((corner, clock, [by_interface[name] for name in interfaces[clock]], overall[0]))
        for entry in slews:
            if entry[1] == "other":
                notes.append(f"{mode} {corner} {clock}: {entry[2]} pins of the tree are on cells that are no buffer, "
                             f"inverter, clock gate, register or macro, worst {entry[3]} ps at {entry[4]}")

    # clock-path slew limit at every pin of the tree
    for entry in found.get("slew", []):
        if float(entry[3]) > args.slew_limit_ps:
            over.append(f"{mode} {corner} {entry[0]}: {entry[1]} pin at {float(entry[3]):.1f} ps ({entry[4]}), "
                        f"over the {args.slew_limit_ps:g} ps clock-path limit")

print(f"{'mode':5} {'corner':6} {'clock':5} {'flops':>6} {'insertion min/mean/max ps':>26} {'macros ps':>17}"
      f" {'spread':>6} {'setup':>6} {'hold':>6} {'tree slew':>9} {'pin slew':>8}  worst pin")
for mode, corner, clock, flops, macros, skew, worst, worst_pin in rows:
    insertion = f"{float(flops[3]):.0f} / {float(flops[4]):.0f} / {float(flops[5]):.0f}"
    macro_text = f"{float(macros[3]):.0f} to {float(macros[5]):.0f}" if macros else "none"
    print(f"{mode:5} {corner:6} {clock:5} {flops[2]:>6} {insertion:>26} {macro_text:>17}"
          f" {float(skew[1]):6.1f} {float(skew[2]):6.1f} {float(skew[3]):6.1f} {float(worst[3]):9.1f}"
          f" {float(worst_pin[3]):8.1f}  {worst_pin[4]} ({worst_pin[1]})")

print("\nInsertion is the late arrival at the flops' clock pins. Spread is the range of those arrivals, and setup and hold\n"
      "are report_clock_skew's figures, which include the clock uncertainty. Tree slew is the worst over every pin of the\n"
      "tree, and pin slew the worst at register, macro and clock gate pins. Each pin's slew is in the _pins.txt files.")
if port_rows:
    print("\nPort register clock arrivals in functional mode (the mean of early and late, ps), by interface, and the"
          "\nworst distance from the mean arrival over all the clock's registers, which sign-off judges against its bar:")
    print(f"{'corner':6} {'clock':5} {'interface':9} {'registers':>9} {'min / mean / max':>23}")
    for corner, clock, entries, overall in port_rows:
        for entry in entries:
            print(f"{corner:6} {clock:5} {entry[2]:9} {entry[3]:>9} "
                  f"{float(entry[4]):7.1f} / {float(entry[5]):5.1f} / {float(entry[6]):5.1f}")
        print(f"{corner:6} {clock:5} {'all':9} {overall[7]:>9} mean arrival {float(overall[8]):.1f}, worst distance "
              f"{float(overall[9]):.1f} at {overall[10]} (bar {float(overall[11]):.1f}, {overall[13]} over)")

if rows:
    worst = max(rows, key=lambda row: float(row[6][3]))
    print(f"\nWorst clock-tree slew: {float(worst[6][3]):.1f} ps at {worst[6][4]} ({worst[0]} {worst[1]}), "
          f"against the clock-path limit of {args.slew_limit_ps:g} ps at every pin, corner and mode.")
for note in notes:
    print(f"note: {note}")
if problems or over:
    print("\n".join(problems + over))
    sys.exit(f"clock-tree: FAIL, {len(problems)} reports missing, short or unparsed, "
             f"{len(over)} kinds of tree pin over the slew limit")
print(f"clock-tree: PASS (no tree pin over {args.slew_limit_ps:g} ps; insertion and skew are figures only)")
