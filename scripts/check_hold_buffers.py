#!/usr/bin/env python3
import argparse
import sys

from corner_timing import SessionError, run_sessions

SHARE_LIMIT_PERCENT = 8.0
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, help="routed database")
parser.add_argument("--spef", help="parasitics of that database; extracted afresh when left out")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

try:
    figures = run_sessions(arguments.database, arguments.spef, arguments.work,
                           [(corner, mode) for mode in MODES for corner in CORNERS], arguments.jobs)
except SessionError as error:
    print(f"HOLD BUFFER CHECK FAILED: {error}")
    sys.exit(1)

# TABLE
# The buffers are the same at every corner, so their share is judged once. Hold slack is shown
# beside it and not judged, because sign-off's slack check times hold at SS, TT and FF.
print(f"{'figure':<30} {'SS':>8} {'TT':>8} {'FF':>8} {'limit':>7}  result")
count = {corner: figures[(corner, "func")]["hold_buffers"][0] for corner in CORNERS}
share = {corner: 100.0 * figures[(corner, "func")]["hold_buffers"][1] / figures[(corner, "func")]["cell_area"][0]
         for corner in CORNERS}
failures = 0
print(f"{'hold buffers':<30} {count['SS']:8.0f} {count['TT']:8.0f} {count['FF']:8.0f} {'-':>7}  -")
for kind in ("macro", "scan", "register", "port"):
    served = {corner: figures[(corner, "func")][f"hold_buffers_{kind}"] for corner in CORNERS}
    print(f"{'  serving ' + kind + ' inputs':<30} {served['SS'][0]:8.0f} {served['TT'][0]:8.0f} {served['FF'][0]:8.0f} "
          f"{'-':>7}  {served['SS'][1]:.1f} um2")
result = "pass" if max(share.values()) <= SHARE_LIMIT_PERCENT else "FAIL"
failures += result == "FAIL"
print(f"{'hold-buffer area (% of cells)':<30} {share['SS']:8.2f} {share['TT']:8.2f} {share['FF']:8.2f} "
      f"{SHARE_LIMIT_PERCENT:6.0f}%  {result}")
for mode in MODES:
    slack = {corner: figures[(corner, mode)]["hold_slack"][0] for corner in CORNERS}
    print(f"{mode + ' hold slack (ps)':<30} {slack['SS']:8.1f} {slack['TT']:8.1f} {slack['FF']:8.1f} "
          f"{'-':>7}  judged by sign-off")

if failures:
    print(f"HOLD BUFFER CHECK FAILED: {failures} figures beyond their limits")
    sys.exit(1)
print("HOLD BUFFER CHECK PASSED")
