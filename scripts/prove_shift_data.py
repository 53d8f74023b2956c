#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

# LIBERTY FILES
pattern = os.environ.get("SEQ_LIBS") or os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib*")
files = sorted(glob.glob(pattern))
if not files:
    sys.exit(f"FAIL no Liberty file matches {pattern}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def evaluate(expression, values):
    """Liberty's operators: ! for not, * or juxtaposition for and, + for or."""
    text = expression
    for name, value in values.items():
        text = re.sub(rf"\b{name}\b", str(int(value)), text)
    if re.search(r"[A-Za-z_]", text):
        raise ValueError(f"unknown name in '{expression}'")
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {"__builtins__": {}}))


# PROOF
# The shift-mode SDC cuts hold on the D pins of the scan flops, because the cells check hold on D
# without a condition. Enumerating D and SI with SE at 1 shows that the cut hides no path.
cells = 0
failures = []
for path in files:
    text = read(path)
    for name, body in re.findall(r"cell\s*\(\s*(SDFH\w+)\s*\)\s*\{(.*?)\n  \}", text, re.S):
        found = re.search(r'next_state\s*:\s*"([^"]+)"', body)
        if not found:
            failures.append(f"{os.path.basename(path)} {name}: no next_state")
            continue
        function = found.group(1)
        try:
            for scan_in in (False, True):
                loaded = {data: evaluate(function, {"D": data, "SE": True, "SI": scan_in}) for data in (False, True)}
                if loaded[False] != loaded[True]:
                    failures.append(f"{os.path.basename(path)} {name}: D reaches the flop with SE=1, SI={int(scan_in)} ({function})")
        except (ValueError, SyntaxError) as error:
            failures.append(f"{os.path.basename(path)} {name}: cannot evaluate: {error}")
        cells += 1

if cells == 0:
    failures.append("no SDFH cell found")
for line in failures:
    print(f"FAIL {line}")
print(f"{'FAIL' if failures else 'PASS'}: {cells} scan flop views in {len(files)} files, D {'reaches' if failures else 'never reaches'} the flop with SE=1")
sys.exit(1 if failures else 0)
