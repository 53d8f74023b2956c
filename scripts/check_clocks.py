#!/usr/bin/env python3
import argparse
import sys

from corner_timing import SessionError, run_sessions

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = {"core_clk": 350.0, "lnk_clk": 350.0}
CLOCKS = ("core_clk", "lnk_clk", "ring_clk")
CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, help="routed database")
parser.add_argument("--spef", help="parasitics of that database; extracted afresh when left out")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

try:
    figures = run_sessions(arguments.database, arguments.spef, arguments.work,
                           [(corner, "func") for corner in CORNERS], arguments.jobs)
except SessionError as error:
    print(f"CLOCK CHECK FAILED: {error}")
    sys.exit(1)

# TABLE
# Limits bind at SS
print(f"{'figure (ps)':<34} {'SS':>8} {'TT':>8} {'FF':>8} {'limit':>7}  result")
failures = 0
for clock in CLOCKS:
    rows = []
    for kind in ("register", "macro"):
        if (clock, kind) not in figures[("SS", "func")]["latency"]:
            continue
        values = {corner: figures[(corner, "func")]["latency"].get((clock, kind)) for corner in CORNERS}
        if any(value is None for value in values.values()):
            print(f"CLOCK CHECK FAILED: {clock} {kind} sinks missing at some corner")
            sys.exit(1)
        count = values["SS"][0]
        insertion = {corner: value[3] for corner, value in values.items()}
        skew = {corner: value[3] - value[1] for corner, value in values.items()}
        if kind == "register":
            rows.append((f"{clock} insertion, {count} registers", insertion, INSERTION_LIMIT_PS.get(clock)))
            rows.append((f"{clock} skew, {count} registers", skew, SKEW_LIMIT_PS))
        else:
            rows.append((f"{clock} insertion, {count} macro pins", insertion, None))
            rows.append((f"{clock} skew, {count} macro pins", skew, None))
    if not rows:
        print(f"CLOCK CHECK FAILED: no registers on {clock}")
        sys.exit(1)
    for label, values, limit in rows:
        if limit is None:
            result, limit_text = "-", "-"
        else:
            result = "pass" if values["SS"] <= limit else "FAIL"
            limit_text = f"{limit:.0f}"
            failures += result == "FAIL"
        print(f"{label:<34} {values['SS']:8.1f} {values['TT']:8.1f} {values['FF']:8.1f} {limit_text:>7}  {result}")

if failures:
    print(f"CLOCK CHECK FAILED: {failures} figures over their limits at SS")
    sys.exit(1)
print("CLOCK CHECK PASSED")
