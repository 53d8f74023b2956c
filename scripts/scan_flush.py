#!/usr/bin/env python3
import argparse
import csv
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATTERN_BITS = 64
PERIOD_NS = 10


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.tsv written by the scan stitch")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for build and run each")
arguments = parser.parse_args()

netlist = Path(arguments.netlist)
chain_file = Path(arguments.chains)
work = Path(arguments.work)
for path in (netlist, chain_file):
    if not path.is_file():
        fail(f"missing {path}")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
cell_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
if not cell_dir.is_dir():
    fail(f"cell models not found in {cell_dir}")
work.mkdir(parents=True, exist_ok=True)

# CHAIN REPORT
chains = {}
with open(chain_file) as report:
    rows = list(csv.DictReader(report, delimiter="\t"))
if not rows or set(rows[0]) != {"chain", "position", "instance", "cell", "clock"}:
    fail(f"{chain_file} has no chain table")
for row in rows:
    try:
        chain = int(row["chain"])
        position = int(row["position"])
    except (TypeError, ValueError):
        fail(f"unreadable row in {chain_file}: {row}")
    chains.setdefault(chain, []).append((position, row["instance"], row["cell"], row["clock"]))

lengths = {}
hops = {}
for chain, members in chains.items():
    members.sort()
    if [entry[0] for entry in members] != list(range(len(members))):
        fail(f"chain {chain} has gaps in its positions")
    flops = [entry for entry in members if entry[2].startswith("SDFH")]
    latches = [entry for entry in members if entry[2].startswith("DLL")]
    if len(flops) + len(latches) != len(members):
        fail(f"chain {chain} holds a cell that is neither SDFH nor DLL")
    lengths[chain] = len(flops)
    hop_list = []
    for index, entry in enumerate(members):
        if entry[2].startswith("DLL"):
            if index + 1 >= len(members):
                fail(f"chain {chain} ends on the lockup latch {entry[1]}")
            hop_list.append(f"{entry[3]}>{members[index + 1][3]}")
    hops[chain] = hop_list

# NETLIST
design = json.loads((ROOT / "design.json").read_text())
top = design["top"]
text = netlist.read_text()
top_match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not top_match:
    fail(f"no module {top} in {netlist}")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", top_match.group(2), re.M)
port_width = {}
for direction, width, name in ports:
    port_width[name] = (direction, width)
for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
    if name not in port_width:
        fail(f"{top} has no port {name}")
scan_width = int(re.match(r"\[(\d+):", port_width["scan_out"][1] or "[0:").group(1)) + 1
if sorted(chains) != list(range(scan_width)):
    fail(f"the report has chains {sorted(chains)}, the netlist {scan_width} scan outputs")

# The report keeps the database's escapes, the netlist gives escaped Verilog names
instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.M))
for chain, members in chains.items():
    missing = [name for _, name, _, _ in members if name.replace("\\", "") not in instances]
    if missing:
        fail(f"chain {chain}: {len(missing)} instances of the report are not in the netlist, first {missing[0]}")
scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_[A-Z]+\s", text, re.M))
if scan_flops != sum(lengths.values()):
    fail(f"the netlist has {scan_flops} scan flops and the chains {sum(lengths.values())}")

# CELL MODELS
# Kit models exist for RVT only, so each flavour is written out under its own suffix.
masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", text, re.M))
modules = {}
primitives = []
for source in sorted(cell_dir.glob("*.v")):
    if source.name == "dff.v":
        continue
    body = source.read_text()
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", body, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^`ifdef _udp_def_\w+_.*?^`endif", body, re.S | re.M):
        primitives.append(match.group(0))

# Flop and latch outputs get 50 ps, because with zero-delay clock buffers a flop deep in the
# tree would otherwise take its neighbour's new value in the same edge.
model_text = ["`timescale 1ns/10ps"] + primitives
for master in sorted(masters):
    flavour = master.rsplit("_", 1)[1]
    kit_name = master[: -len(flavour)] + "R"
    if kit_name not in modules:
        fail(f"no model of {kit_name} in {cell_dir}")
    model = modules[kit_name].replace(kit_name, master)
    if re.search(r"altos_(dff|latch)", model) and not master.startswith("ICG"):
        model, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", model, flags=re.M)
        if count != 1:
            fail(f"cannot give the output of {kit_name} a delay")
    model_text.append("`celldefine\n" + model + "\n`endcelldefine")
(work / "cells.v").write_text("\n\n".join(model_text) + "\n")

macro_models = [ROOT / "sim" / f"{name}.sv" for name in design.get("macros", [])]
for path in macro_models:
    if not path.is_file():
        fail(f"missing macro model {path}")

# STIMULUS
# Each chain gets its own pattern, led by 0011 so that a stuck or swapped chain cannot match.
patterns = {}
for chain in chains:
    generator = random.Random(chain)
    patterns[chain] = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(PATTERN_BITS - 4)]
cycles = max(lengths.values()) + PATTERN_BITS + 64
with open(work / "scan_in.mem", "w") as stimulus:
    for cycle in range(cycles):
        word = 0
        for chain, pattern in patterns.items():
            if cycle < PATTERN_BITS:
                word |= pattern[cycle] << chain
        stimulus.write(f"{word:0{scan_width}b}\n")

# TESTBENCH
declarations = []
ties = []
for name, (direction, width) in port_width.items():
    kind = "logic" if direction == "input" else "wire"
    declarations.append(f"  {kind} {width or ''} {name};")
    if direction == "input" and name not in ("scan_clk", "scan_en", "test_mode", "scan_in"):
        ties.append(f"    {name} = '0;")
bench = f"""`timescale 1ns/10ps
module scan_flush_tb;
{chr(10).join(declarations)}
  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {top} dut (.*);

  initial begin
{chr(10).join(ties)}
    $readmemb("scan_in.mem", stimulus);
    trace = $fopen("scan_out.trace", "w");
    test_mode = 1;
    scan_en = 1;
    scan_clk = 0;
    scan_in = '0;
    #{PERIOD_NS * 2};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS // 2} scan_clk = 1;
      #{PERIOD_NS // 2 - 1} $fwrite(trace, "%b\\n", scan_out);
      #1 scan_clk = 0;
    end
    $fclose(trace);
    $display("SCAN FLUSH DONE %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
(work / "scan_flush_tb.sv").write_text(bench)

# BUILD AND RUN
sources = [str(work / "scan_flush_tb.sv"), str(netlist.resolve()), str(work / "cells.v")]
sources += [str(path) for path in macro_models]
build = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(work / "scan_flush.vvp")] + sources,
                       capture_output=True, text=True, timeout=arguments.timeout)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    fail(f"iverilog build failed, see {work / 'build.log'}")

trace_path = work / "scan_out.trace"
if trace_path.exists():
    trace_path.unlink()
try:
    run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True,
                         timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation time-out after {arguments.timeout} s")
(work / "run.log").write_text(run.stdout + run.stderr)
if run.returncode != 0 or "SCAN FLUSH DONE" not in run.stdout or not trace_path.exists():
    fail(f"simulation did not finish, see {work / 'run.log'}")
trace = trace_path.read_text().split()
if len(trace) != cycles or any(len(word) != scan_width for word in trace):
    fail(f"unreadable trace {trace_path}")

# RESULT
# Line n of the trace is scan_out after edge n + 1. SDFH passes its scan input inverted, so a
# chain of L flops shows the pattern after L edges, inverted when L is odd.
print(f"{'chain':>5} {'length':>6}  {'hops':<20} {'seen after':>10}  result")
broken = 0
for chain in sorted(chains):
    length = lengths[chain]
    column = [word[scan_width - 1 - chain] for word in trace]
    inversion = length % 2
    expected = "".join(str(bit ^ inversion) for bit in patterns[chain])
    observed = "".join(column[length - 1: length - 1 + PATTERN_BITS])
    hop_text = ",".join(hops[chain]) or "-"
    if observed == expected:
        print(f"{chain:>5} {length:>6}  {hop_text:<20} {length:>10}  pass")
        continue
    broken += 1
    stream = "".join(column)
    inverted = "".join(str(bit ^ inversion ^ 1) for bit in patterns[chain])
    seen = [f"{stream.find(expected) + 1}"] if expected in stream else []
    seen += [f"{stream.find(inverted) + 1} inverted"] if inverted in stream else []
    seen_text = ", ".join(seen) if seen else "never"
    print(f"{chain:>5} {length:>6}  {hop_text:<20} {seen_text:>10}  FAIL (output {observed[:16]}...)")

if broken:
    print(f"SCAN FLUSH FAIL: {broken} of {len(chains)} chains broken")
    sys.exit(1)
print(f"SCAN FLUSH PASS: {len(chains)} chains, {sum(lengths.values())} flops, "
      f"{sum(len(hop_list) for hop_list in hops.values())} lockup latches")
