#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_WORK:-$root/build/xprop}
# The design may be read from a copy of the sources (a patched one, say), with the bench of this tree
design_root=${XPROP_SOURCES:-$root}
cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
limit_seconds=${XPROP_TIMEOUT:-900}

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# TOOLS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$cell_dir" ] || fail "cell models not found in $cell_dir"

# SOURCES
bench=$root/tests/xprop/xprop_tb.sv
[ -f "$bench" ] || fail "missing $bench"

mapfile -t rtl_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
' "$design_root/design.json") || fail "cannot read the file list of design.json"
[ "${#rtl_files[@]}" -gt 0 ] || fail "empty file list in design.json"

sources=()
for path in "${rtl_files[@]}"; do
  [ -f "$design_root/$path" ] || fail "missing $path"
  sources+=("$design_root/$path")
done

mapfile -t macros < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1])).get("macros", []):
    print(name)
' "$design_root/design.json")
for name in "${macros[@]}"; do
  [ -f "$design_root/sim/$name.sv" ] || fail "missing macro model sim/$name.sv"
  sources+=("$design_root/sim/$name.sv")
done

# KIT CELL MODELS
# Cells are found by name in the RTL and their models are read from the installed kit.
mapfile -t cells < <(grep -hoE '^[[:space:]]*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${sources[@]}" | sed 's/^[[:space:]]*//' | sort -u)
cell_files=()
for cell in "${cells[@]}"; do
  model=$(grep -l "^module $cell\b" "$cell_dir"/*.v | head -n 1 || true)
  [ -n "$model" ] || fail "no model of $cell in $cell_dir"
  cell_files+=("$model")
done
mapfile -t cell_files < <(printf '%s\n' "${cell_files[@]}" | sort -u)

# BUILD
mkdir -p "$work"
# Concurrent assertions are skipped because Icarus does not evaluate them.
if ! iverilog -g2012 -gsupported-assertions -s xprop_tb -o "$work/xprop.vvp" \
     "$bench" "${sources[@]}" "${cell_files[@]}" > "$work/build.log" 2>&1; then
  grep -i 'error' "$work/build.log" | head -n 20 || true
  fail "iverilog build failed, see $work/build.log"
fi
if grep -qi ': error' "$work/build.log"; then
  fail "iverilog reported errors, see $work/build.log"
fi

# RUN
status=0
(cd "$work" && timeout "$limit_seconds" vvp -n xprop.vvp) > "$work/run.log" 2>&1 || status=$?
grep '^XPROP' "$work/run.log" || true
if [ "$status" -eq 124 ]; then
  fail "simulation time-out after $limit_seconds s"
fi
[ "$status" -eq 0 ] || fail "vvp exit status $status"

# RESULT
grep -q '^XPROP PASS' "$work/run.log" || fail "no result line in $work/run.log"
if grep -q '^XPROP FAIL' "$work/run.log"; then
  fail "failure reported in $work/run.log"
fi
