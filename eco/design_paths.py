#!/usr/bin/env python3
import json
import sys

# The RTL and bench files move to the patched copy, and data, models and documents stay
design_file, sources = sys.argv[1:]
with open(design_file) as file:
    design = json.load(file)
design["files"] = [f"{sources}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{sources}/{path}" for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
