#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
BLOCK_BITS = 512

# Each block of patterns draws a leaf as a one with probability 2^-k, or as a zero with that
# probability for negative k, so that wide AND and OR terms (a one-hot select that is all zero,
# say) are reached. Blocks without a k draw it for each leaf from the mixed list.
BLOCK_WEIGHTS = [1, 3, -3, 5, -5, 7, -7, 2, -2, None, None, None, None, None, None]
MIXED_WEIGHTS = [1, 2, -2, 3, -3, 5, -5]
PATTERN_BITS = BLOCK_BITS * len(BLOCK_WEIGHTS)
MASK = (1 << PATTERN_BITS) - 1


def fail(message):
    print(f"LINK ENABLE CONES FAIL: {message}")
    sys.exit(1)


# CELL LIBRARY
# Each cell of the kit's SS Liberty files with its area and the functions of its output pins, as
# Python expressions
def read_liberty(liberty_dir):
    cells = {}
    for path in sorted(Path(liberty_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    cells.setdefault(cell, [0.0, {}])
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell and pin is None:
                    cells[cell][0] = float(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", text))
                    cells[cell][1][pin] = text
    if not any(outputs for _, outputs in cells.values()):
        fail(f"no cell functions in {liberty_dir}")
    return cells


# PATCH CELLS
# The RVT cells of two to four inputs and one output that the flow may use, each by the truth
# table it gives for every order of its inputs. Bit i of a table is the output for the inputs'
# values as the bits of i, the first input in bit 0.
def read_patch_cells(library, dont_use):
    tables = {}
    for cell, (area, outputs) in sorted(library.items()):
        if not cell.endswith("_R") or len(outputs) != 1:
            continue
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use):
            continue
        (output, text), = outputs.items()
        pins = sorted(set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", text)) - {"MASK"})
        if len(pins) not in (2, 3, 4):
            continue
        code = compile(text, cell, "eval")
        for order in itertools.permutations(pins):
            table = 0
            for index in range(1 << len(pins)):
                scope = {pin: (index >> position) & 1 for position, pin in enumerate(order)}
                scope["MASK"] = 1
                table |= (eval(code, {"__builtins__": {}}, scope) & 1) << index
            tables.setdefault((table, len(pins)), []).append((area, cell, list(order), output))
    if not tables:
        fail("no patch cells in the kit's Liberty")
    return tables


# NETLIST DUMP
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.kinds = {}
        self.inputs = {}
        self.outputs = {}
        self.ports = {}
        self.driver = {}
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name, "")
                elif fields[0] == "inst":
                    _, name, master, kind = fields
                    self.masters[name] = master
                    if kind == "cell" and SEQUENTIAL.match(master):
                        kind = "register" if master.startswith(("DFF", "SDF")) else "state"
                    elif kind == "cell":
                        kind = "gate"
                    self.kinds[name] = kind
                    self.inputs[name] = {}
                    self.outputs[name] = {}
                elif fields[0] == "pin":
                    _, inst, pin, direction, net = fields
                    if direction == "OUTPUT":
                        self.outputs[inst][pin] = net
                        self.driver[net] = ("pin", inst, pin)
                    else:
                        self.inputs[inst][pin] = net
                else:
                    fail(f"unreadable line in {path}: {line.strip()}")
        self.alias = {}
        self.values = {}
        self.leaf_sets = {}
        self.hashes = {}

    def name_of(self, inst):
        return self.alias.get(inst, inst)

    def registers(self):
        return [name for name, kind in self.kinds.items() if kind == "register"]

    def leaf_key(self, net):
        kind, inst, pin = self.driver.get(net, ("undriven", "", ""))
        if kind == "port":
            return f"port {inst}"
        if kind == "undriven":
            return None
        if self.kinds[inst] in ("register", "macro", "state"):
            return f"{self.kinds[inst]} {self.name_of(inst)} {pin}"
        return ""

    # Values of a net over every pattern, with leaves drawn from their names, so that the same
    # register, port or macro pin takes the same values in both netlists
    def value(self, net, functions):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is None:
                self.values[current] = 0
                self.leaf_sets[current] = frozenset()
                stack.pop()
                continue
            if key:
                self.values[current] = leaf_value(key)
                self.leaf_sets[current] = frozenset([key])
                stack.pop()
                continue
            _, inst, pin = self.driver[current]
            pending = [n for n in self.inputs[inst].values() if n not in self.values]
            if pending:
                if len(stack) > 200000:
                    fail(f"loop through {inst}")
                stack.extend(pending)
                continue
            function = functions.get((self.masters[inst], pin))
            if function is None:
                fail(f"no function for {self.masters[inst]} pin {pin}")
            scope = {p: self.values[n] for p, n in self.inputs[inst].items()}
            scope["MASK"] = MASK
            self.values[current] = eval(function, {"__builtins__": {}}, scope) & MASK
            self.leaf_sets[current] = frozenset().union(*(self.leaf_sets[n] for n in self.inputs[inst].values()))
            stack.pop()
        return self.values[net]

    # Structure of a clock net: the gates, clock gates and ports that it passes, by name
    def clock_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        kind, inst, pin = self.driver.get(net, ("undriven", "", ""))
        if kind in ("port", "undriven"):
            text = f"{kind} {inst}"
        elif self.kinds[inst] != "gate":
            text = f"{self.kinds[inst]} {self.name_of(inst)} {pin}"
        else:
            terms = " ".join(f"{p}={self.clock_hash(n)}" for p, n in sorted(self.inputs[inst].items()))
            text = f"{self.masters[inst]} {pin} {terms}"
        self.hashes[net] = hashlib.blake2b(text.encode(), digest_size=12).hexdigest()
        return self.hashes[net]

    # A buffer of synthesis passes its input on, and the ECO leaves it out
    def through_buffers(self, net):
        while True:
            kind, inst, _ = self.driver.get(net, ("undriven", "", ""))
            if kind != "pin" or self.kinds[inst] != "gate" or not self.masters[inst].startswith("BUF"):
                return net
            net = self.inputs[inst]["A"]


leaf_cache = {}


def leaf_value(key):
    if key not in leaf_cache:
        generator = random.Random(key)
        value = 0
        for index, weight in enumerate(BLOCK_WEIGHTS):
            if weight is None:
                weight = generator.choice(MIXED_WEIGHTS)
            bits = (1 << BLOCK_BITS) - 1
            for _ in range(abs(weight)):
                bits &= generator.getrandbits(BLOCK_BITS)
            if weight < 0:
                bits ^= (1 << BLOCK_BITS) - 1
            value |= bits << (index * BLOCK_BITS)
        leaf_cache[key] = value
    return leaf_cache[key]


def module_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def number_of(name):
    match = re.fullmatch(r"_([0-9]+)_", name.rsplit("/", 1)[-1])
    return int(match.group(1)) if match else None


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="dump of the base variant's synthesized netlist")
parser.add_argument("--patched", required=True, help="dump of the patched synthesized netlist")
parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
parser.add_argument("--cones", required=True, help="cone file written for the ECO session")
parser.add_argument("--routed", required=True, help="dump of the routed database that the ECO changes")
parser.add_argument("--dont-use", default="", help="cell patterns that the flow may not use")
parser.add_argument("--proofs", required=True, help="folder for the patches' miters and proof logs")
parser.add_argument("--pool", type=int, default=120, help="cheapest signals paired for three-input patch cells")
parser.add_argument("--tries", type=int, default=40, help="patches tried, cheapest first, before a cone is copied")
parser.add_argument("--limit", type=int, default=60)
arguments = parser.parse_args()

library = read_liberty(arguments.liberty)
functions = {(cell, pin): text for cell, (_, outputs) in library.items() for pin, text in outputs.items()}
base = Netlist(arguments.base)
patched = Netlist(arguments.patched)

# UNNAMED REGISTERS
# Synthesis numbers a few registers instead of naming them, and the numbers move when their
# module is synthesized again. They are paired in the order of their numbers within a module.
matches = {}
for module in sorted({module_of(name) for name in patched.registers() if number_of(name) is not None}):
    ours = sorted((name for name in patched.registers() if module_of(name) == module and number_of(name) is not None),
                  key=number_of)
    theirs = sorted((name for name in base.registers() if module_of(name) == module and number_of(name) is not None),
                    key=number_of)
    if len(ours) != len(theirs):
        fail(f"{module} has {len(ours)} unnamed registers, {len(theirs)} in the base netlist")
    matches.update(zip(ours, theirs))
patched.alias = dict(matches)

# A pair whose D values differ is formed again with the register of equal values, where there
# is exactly one
by_value = {}
for name in set(matches.values()):
    by_value.setdefault((module_of(name), base.value(base.inputs[name]["D"], functions)), []).append(name)
for name in matches:
    found = by_value.get((module_of(name), patched.value(patched.inputs[name]["D"], functions)), [])
    if len(found) == 1:
        matches[name] = found[0]
if len(set(matches.values())) != len(matches):
    fail("unnamed registers could not be paired one to one")
patched.alias = dict(matches)
patched.values = {}
patched.leaf_sets = {}

# ENDPOINTS COMPARED
# Two syntheses of the same RTL differ in structure, so each endpoint is compared by its values
# over the patterns and by the registers, ports and macro pins that its cone reaches. A cone
# that reaches a register the base netlist lacks is changed whatever its values.
base_leaves = {base.leaf_key(net) for net in base.driver}


def differs(base_net, patched_net):
    if patched.value(patched_net, functions) != base.value(base_net, functions):
        return "values"
    if patched.leaf_sets[patched_net] - base_leaves:
        return "new leaves"
    return ""


changes = []
for patched_name in sorted(patched.registers()):
    name = patched.name_of(patched_name)
    if name not in base.kinds:
        changes.append((name, patched_name, "new"))
        continue
    if base.kinds[name] != "register":
        changes.append((name, patched_name, "master"))
        continue
    if base.masters[name] != patched.masters[patched_name]:
        changes.append((name, patched_name, "master"))
        continue
    if base.clock_hash(base.inputs[name]["CLK"]) != patched.clock_hash(patched.inputs[patched_name]["CLK"]):
        changes.append((name, patched_name, "clock"))
        continue
    reason = differs(base.inputs[name]["D"], patched.inputs[patched_name]["D"])
    if reason:
        changes.append((name, patched_name, f"D ({reason})"))
removed = sorted(set(base.registers()) - {patched.name_of(name) for name in patched.registers()})

# Registers are the only endpoints the ECO rebuilds, so clock gates, macro inputs and outputs
# must be unchanged
others = []
for name, kind in patched.kinds.items():
    if kind in ("macro", "state"):
        if name not in base.kinds:
            others.append(f"{name} (new)")
            continue
        for pin, net in sorted(patched.inputs[name].items()):
            if pin not in base.inputs[name]:
                others.append(f"{name}/{pin} (new)")
            elif kind == "state" and pin == "CLK":
                if base.clock_hash(base.inputs[name][pin]) != patched.clock_hash(net):
                    others.append(f"{name}/{pin} (clock)")
            elif differs(base.inputs[name][pin], net):
                others.append(f"{name}/{pin}")
for name, (direction, net) in sorted(patched.ports.items()):
    if direction == "OUTPUT":
        if name not in base.ports:
            others.append(f"{name} (new port)")
        elif differs(base.ports[name][1], net):
            others.append(name)

# REPORT
print(f"{len(matches)} unnamed registers paired by number, {PATTERN_BITS} patterns")
print(f"{'register':<60} change")
for name, _, change in changes:
    print(f"{name:<60} {change}")
print(f"{len(changes)} registers changed or new, {len(removed)} removed, {len(others)} other endpoints changed")
for name in others[:20]:
    print(f"changed endpoint {name}")
if removed:
    fail(f"{len(removed)} registers missing from the patched netlist, first {removed[0]}")
if others:
    fail(f"changed endpoints other than registers, first {others[0]}")
if not changes:
    fail("no register changed")
if len(changes) > arguments.limit:
    fail(f"{len(changes)} registers changed, more than {arguments.limit}")
unsupported = [name for name, _, change in changes if change in ("master", "clock")]
if unsupported:
    fail(f"{unsupported[0]} changed its cell or clock")

# PATCHES
# The routed database already computes most of each changed register's new next state. A
# changed register keeps its old D net and gets one patch cell in front of its D pin that joins
# the old value with one or two signals: nets of the routed database, which are used as they
# are, or nets of the patched netlist, whose cones are copied in. A copied cone stops at a net
# that the routed database already has, with the same values and the same leaves. New
# registers, and changed registers with no such patch, get their whole cone copied the same
# way. Every patch is proved with a SAT miter of its register's next state before it is used.
routed = Netlist(arguments.routed)
patch_cells = read_patch_cells(library, arguments.dont_use.split())


def signature(netlist, net):
    value = netlist.value(net, functions)
    leaves = netlist.leaf_sets[net]
    return value, hashlib.blake2b("\n".join(sorted(leaves)).encode(), digest_size=16).hexdigest()


# Each routed net by its values and leaves. Of equal nets the one that a buffer or delay cell
# does not drive is taken, so that the new loads hang on the source of a buffered net.
reusable = {}
for net, (kind, inst, _) in routed.driver.items():
    if kind == "pin" and routed.kinds[inst] == "state":
        continue
    key = signature(routed, net)
    buffered = kind == "pin" and routed.kinds[inst] == "gate" and routed.masters[inst].startswith(("BUF", "HB"))
    rank = (buffered, net)
    if key not in reusable or rank < reusable[key][0]:
        reusable[key] = (rank, net)
reusable = {key: entry[1] for key, entry in reusable.items()}
routed_leaves = {routed.leaf_key(net) for net in routed.driver} - {None, ""}


def plan(net):
    """Gates of the patched netlist to copy for a net, with the leaves and routed nets they reach"""
    gates = set()
    leaves = {}
    reused = {}
    stack = [patched.through_buffers(net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = patched.driver.get(current)
        if source is None:
            fail(f"net {current} in a cone has no driver")
        kind, inst, pin = source
        if kind == "port":
            leaves[current] = ("port", inst, "")
        elif patched.kinds[inst] in ("register", "macro"):
            leaves[current] = (patched.kinds[inst], patched.name_of(inst), pin)
        elif patched.kinds[inst] == "state":
            fail(f"cone of {net} passes the clock gate or latch {inst}")
        elif signature(patched, current) in reusable:
            reused[current] = reusable[signature(patched, current)]
        else:
            gates.add(inst)
            stack.extend(patched.through_buffers(n) for n in patched.inputs[inst].values())
    return gates, leaves, reused


def cone_nets(netlist, net, through):
    """Every net of a cone down to its leaves, the net itself included"""
    nets = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append(current)
        kind, inst, _ = netlist.driver.get(current, ("undriven", "", ""))
        if kind == "pin" and netlist.kinds[inst] == "gate":
            stack.extend(through(n) for n in netlist.inputs[inst].values())
    return nets


def same(net):
    return net


# SAT MITER
# A Verilog module whose inputs are the leaves and whose output is one where the patched
# register's next state and the state that the patch builds differ. Yosys proves it zero.
class Miter:
    def __init__(self):
        self.lines = []
        self.names = {}
        self.inputs = {}

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"leaf[{len(self.inputs)}]"
        return self.inputs[key]

    def gate(self, netlist, prefix, net, mapping=None):
        """Name of a net of a netlist, its cone written out; mapping names nets taken from elsewhere"""
        mapping = mapping or {}
        name = f"{prefix}_{net}"
        stack = [net]
        while stack:
            current = stack[-1]
            tag = f"{prefix}_{current}"
            if tag in self.names:
                stack.pop()
                continue
            if current in mapping:
                self.names[tag] = mapping[current]
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is None:
                self.names[tag] = "1'b0"
                stack.pop()
                continue
            if key:
                self.names[tag] = self.leaf(key)
                stack.pop()
                continue
            _, inst, pin = netlist.driver[current]
            pending = [n for n in netlist.inputs[inst].values() if f"{prefix}_{n}" not in self.names]
            if pending:
                stack.extend(pending)
                continue
            text = functions[(netlist.masters[inst], pin)]
            wire = f"w{len(self.names)}"
            self.lines.append(f"  wire {wire} = {verilog(text, {p: self.names[f'{prefix}_{n}'] for p, n in netlist.inputs[inst].items()})};")
            self.names[tag] = wire
            stack.pop()
        return self.names[name]

    def expression(self, text, arguments):
        wire = f"w{len(self.names)}"
        self.names[wire] = wire
        self.lines.append(f"  wire {wire} = {verilog(text, arguments)};")
        return wire

    def write(self, path, misses):
        with open(path, "w") as output:
            output.write("// Written by eco/changed_registers.py: a patch's miter, proved by yosys sat\n")
            output.write(f"module miter(input [{max(len(self.inputs), 1) - 1}:0] leaf, output miss);\n")
            output.write("\n".join(self.lines) + "\n")
            output.write(f"  assign miss = {' | '.join(misses)};\nendmodule\n")


def verilog(text, arguments):
    text = re.sub(r"\bMASK\b", "1'b1", text)
    text = re.sub(r"(?<!')\b0\b", "1'b0", text)
    return "(" + re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: arguments.get(m.group(1), m.group(1)), text) + ")"


proof_count = 0


def prove(build):
    """Runs yosys on a miter that build fills in. Gives True for a proof, or False with the
    counterexample's leaf values, or False with none where the proof ran out of time."""
    global proof_count
    miter = Miter()
    misses = build(miter)
    path = Path(arguments.proofs) / f"patch_{proof_count}.v"
    proof_count += 1
    miter.write(path, misses)
    try:
        result = subprocess.run(["yosys", "-p", f"read_verilog {path}; prep -top miter; "
                                 "sat -prove miss 0 -show-inputs -verify -timeout 120"],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys could not run on {path}: {error}")
    text = result.stdout + result.stderr
    path.with_suffix(".log").write_text(text)
    if result.returncode == 0 and "SUCCESS!" in text:
        return True, None
    if "FAIL!" in text:
        match = re.search(r"^\s*\\leaf\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M)
        if not match or len(match.group(1)) != max(len(miter.inputs), 1):
            fail(f"no counterexample could be read from {path.with_suffix('.log')}")
        bits = match.group(1)[::-1]
        return False, {key: int(bits[int(wire[5:-1])]) for key, wire in miter.inputs.items()}
    # A proof that runs out of time proves nothing, so the patch is not used
    if "TIMEOUT" in text.upper():
        print(f"note: the proof of {path} ran out of time, and its patch is not used")
        return False, None
    fail(f"yosys gave no verdict on {path}, see {path.with_suffix('.log')}")


def bit_of(netlist, root, bits, overrides=None):
    """A net's value for one assignment of the leaves, some nets forced"""
    values = dict(overrides or {})
    stack = [root]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = netlist.leaf_key(current)
        if key is None or key:
            values[current] = bits.get(key, 0) if key else 0
            stack.pop()
            continue
        _, inst, pin = netlist.driver[current]
        pending = [n for n in netlist.inputs[inst].values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        scope = {p: values[n] for p, n in netlist.inputs[inst].items()}
        scope["MASK"] = 1
        values[current] = eval(functions[(netlist.masters[inst], pin)], {"__builtins__": {}}, scope) & 1
        stack.pop()
    return values[root]


# A counterexample of one failed proof rules out every later patch that it also breaks
def holds_on(bits, old_net, new_net, cell, signals, point):
    scope = {cell[2][0]: bit_of(routed, point, bits)}
    for pin, entry in zip(cell[2][1:], signals):
        scope[pin] = entry_bit(entry, bits)
    scope["MASK"] = 1
    patch = eval(functions[(cell[1], cell[3])], {"__builtins__": {}}, scope) & 1
    return bit_of(routed, old_net, bits, {point: patch}) == bit_of(patched, new_net, bits)


def built_net(miter, net, reused):
    """A copied patched net as the patch builds it: reused nets are the routed ones"""
    mapping = {n: miter.gate(routed, "r", r) for n, r in reused.items()}
    return miter.gate(patched, "b", net, mapping)


# Candidates for the signals of a patch: each net of the register's new cone with the gates that
# its copy needs, and each net of the old cone, which needs none. Of nets with equal values and
# leaves the cheaper is kept.
def candidates(new_net, old_net, copied):
    found = {}
    for net in cone_nets(patched, new_net, patched.through_buffers):
        gates, leaves, reused = plan(net)
        patched.value(net, functions)
        entry = (len(gates - copied), "patched", net, gates, leaves, reused)
        key = signature(patched, net)
        if key not in found or entry[0] < found[key][0]:
            found[key] = entry
    for net in cone_nets(routed, old_net, same):
        if routed.leaf_key(net) is None:
            continue
        key = signature(routed, net)
        entry = (0, "routed", net, set(), {}, {})
        if key not in found or entry[0] <= found[key][0]:
            found[key] = entry
    return list(found.values())


def minterms(values):
    """The pattern sets on which each combination of the values holds"""
    terms = []
    for index in range(1 << len(values)):
        term = MASK
        for position, value in enumerate(values):
            term &= value if (index >> position) & 1 else ~value & MASK
        terms.append(term)
    return terms


def table_for(target, terms, care=MASK):
    """The truth table the target takes over the terms, None where a term holds both values;
    terms that no cared-for pattern reaches are left open"""
    ones = zeros = 0
    for index, term in enumerate(terms):
        term &= care
        if not term:
            continue
        if target & term and ~target & term & MASK:
            return None
        if target & term:
            ones |= 1 << index
        else:
            zeros |= 1 << index
    return ones, zeros


def find_cell(width, ones, zeros):
    best = None
    for (table, cell_width), cells in patch_cells.items():
        if cell_width != width or table & ones != ones or table & zeros:
            continue
        for area, cell, pins, output in cells:
            if best is None or area < best[0]:
                best = (area, cell, pins, output)
    return best


# SIGNALS
# A signal of a patch is an entry: its cost in cells, its kind, its net, the gates it brings, the
# leaves and the routed nets those reach. A routed signal is a net of the routed database, a
# patched one a net of the patched netlist copied in, and a made one a new gate of two signals
# that reach only new registers.
made = {}


def entry_value(entry):
    if entry[1] == "made":
        return made[entry[2]][2]
    return (patched if entry[1] == "patched" else routed).values[entry[2]]


def entry_leaves(entry):
    if entry[1] == "made":
        return made[entry[2]][3]
    return (patched if entry[1] == "patched" else routed).leaf_sets[entry[2]]


def entry_bit(entry, bits):
    if entry[1] == "made":
        cell, inputs = made[entry[2]][:2]
        scope = {pin: entry_bit(source, bits) for pin, source in zip(cell[2], inputs)}
        scope["MASK"] = 1
        return eval(functions[(cell[1], cell[3])], {"__builtins__": {}}, scope) & 1
    return bit_of(patched if entry[1] == "patched" else routed, entry[2], bits)


def entry_built(miter, entry):
    if entry[1] == "routed":
        return miter.gate(routed, "r", entry[2])
    if entry[1] == "patched":
        return built_net(miter, entry[2], entry[5])
    cell, inputs = made[entry[2]][:2]
    return miter.expression(functions[(cell[1], cell[3])],
                            {pin: entry_built(miter, source) for pin, source in zip(cell[2], inputs)})


written_made = set()


def entry_token(entry, output):
    """The cone file's name of a signal; a routed net or a made gate is written on first use"""
    if entry[1] == "routed":
        token = f"le_routed_{entry[2]}"
        output.write(f"leaf\t{token}\tnet\t{entry[2]}\t\n")
        return token
    if entry[1] == "patched":
        net = patched.through_buffers(entry[2])
        return f"le_routed_{reused_nets[net]}" if net in reused_nets else net
    token = entry[2]
    if token not in written_made:
        written_made.add(token)
        cell, inputs = made[token][:2]
        pins = [entry_token(source, output) for source in inputs]
        output.write(f"gate\t{token}\t{cell[1]}\n")
        for pin, net in zip(cell[2], pins):
            output.write(f"connect\t{token}\t{pin}\t{net}\n")
        output.write(f"connect\t{token}\t{cell[3]}\t{token}_out\n")
    return f"{token}_out"


# The gates of two inputs that a made signal may be: one cell for each truth table
two_input_cells = {}
for (table, width), cells in patch_cells.items():
    if width == 2:
        two_input_cells[table] = min(cells)


def made_signals(sources, copied):
    entries = []
    for first, second in itertools.combinations(sorted(sources, key=lambda entry: entry[2]), 2):
        for table, cell in sorted(two_input_cells.items()):
            token = f"le_made_{len(made)}"
            key = (cell[1], first[1], first[2], second[1], second[2])
            for other, definition in made.items():
                if definition[4] == key:
                    token = other
                    break
            else:
                scope = {cell[2][0]: entry_value(first), cell[2][1]: entry_value(second), "MASK": MASK}
                value = eval(functions[(cell[1], cell[3])], {"__builtins__": {}}, scope) & MASK
                made[token] = (cell, [first, second], value, entry_leaves(first) | entry_leaves(second), key)
            leaves = dict(first[4])
            leaves.update(second[4])
            reused = dict(first[5])
            reused.update(second[5])
            entries.append((0 if token in copied else 1, "made", token, {token}, leaves, reused))
    return entries


# LOADS
# The input pins on each routed net, for the search of the nets that only one register reads
routed_loads = {}
for inst, pins in routed.inputs.items():
    for pin, net in pins.items():
        routed_loads.setdefault(net, []).append((inst, pin))


def private_nets(name):
    """Nets of a register's routed cone that reach nothing but its D pin, so that a patch cell
    can take over their loads"""
    cone = cone_nets(routed, routed.inputs[name]["D"], same)
    private = {routed.inputs[name]["D"]}
    changed = True
    while changed:
        changed = False
        for net in cone:
            if net in private or routed.leaf_key(net) != "" or routed.ports.get(net):
                continue
            loads = routed_loads.get(net, [])
            if loads and all(routed.kinds[inst] == "gate" and all(out in private for out in routed.outputs[inst].values())
                             for inst, _ in loads):
                private.add(net)
                changed = True
    if routed_loads.get(routed.inputs[name]["D"]) != [(name, "D")]:
        fail(f"the D net of {name} has other loads")
    return [net for net in cone if net in private]


def value_with(netlist, root, overrides):
    """A net's values with some nets of its cone forced"""
    values = dict(overrides)
    stack = [root]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        kind, inst, pin = netlist.driver.get(current, ("undriven", "", ""))
        if kind != "pin" or netlist.kinds[inst] != "gate":
            values[current] = netlist.value(current, functions)
            stack.pop()
            continue
        pending = [n for n in netlist.inputs[inst].values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        scope = {p: values[n] for p, n in netlist.inputs[inst].items()}
        scope["MASK"] = MASK
        values[current] = eval(functions[(netlist.masters[inst], pin)], {"__builtins__": {}}, scope) & MASK
        stack.pop()
    return values[root]


# A patch cell takes over the loads of one net of the old cone that no other register reads,
# the point, and joins its value with one to three signals. For each point the values that it
# must take are those that turn the old next state into the new one; patterns on which the
# point does not matter are left open. Three signals are tried at the D net, and at points
# inside the cone with two of them from the nets that reach only new registers (a new
# register's output, or a gate of two), since a new term mostly joins as such a product or sum.
def patch_options(name, patched_name, copied):
    old_net = routed.inputs[name]["D"]
    new_net = patched.through_buffers(patched.inputs[patched_name]["D"])
    routed.value(old_net, functions)
    new = patched.value(new_net, functions)
    needed = patched.leaf_sets[new_net] - routed_leaves
    pool = candidates(new_net, old_net, copied)
    pool += made_signals([entry for entry in pool if entry[0] == 0 and entry_leaves(entry) <= needed], copied)
    pool.sort(key=lambda entry: (entry[0], entry[2]))

    def cost(signals):
        gates = set()
        for entry in signals:
            gates |= entry[3]
        return len(gates - copied) + 1

    def covers(signals):
        return needed <= frozenset().union(*(entry_leaves(entry) for entry in signals))

    ordered = pool[:arguments.pool]
    small = [entry for entry in pool if entry[0] <= 1 and entry_leaves(entry) <= needed]
    singles = [[entry] for entry in pool]
    triples = [list(pair) + [entry] for pair in itertools.combinations(small, 2) for entry in ordered
               if entry not in pair]
    pairs_small = [[first, second] for first in small for second in ordered if second is not first]
    options = []
    for point in private_nets(name):
        low = value_with(routed, old_net, {point: 0})
        high = value_with(routed, old_net, {point: MASK})
        care = low ^ high
        if (new ^ low) & ~care & MASK:
            continue
        target = ~(high ^ new) & MASK
        groups = singles + triples
        groups += [list(pair) for pair in itertools.combinations(ordered, 2)] if point == old_net else pairs_small
        for signals in groups:
            if not covers(signals):
                continue
            values = [routed.values[point]] + [entry_value(entry) for entry in signals]
            table = table_for(target, minterms(values), care)
            if table is None:
                continue
            cell = find_cell(len(values), *table)
            if cell:
                options.append((cost(signals), cell, list(signals), point))
    options.sort(key=lambda option: (option[0], len(option[2]), option[1][0], option[3] != old_net, option[3]))
    return old_net, new_net, options


def check_patch(old_net, new_net, cell, signals, point):
    def build(miter):
        arguments_of = {cell[2][0]: miter.gate(routed, "r", point)}
        for pin, entry in zip(cell[2][1:], signals):
            arguments_of[pin] = entry_built(miter, entry)
        patch = miter.expression(functions[(cell[1], cell[3])], arguments_of)
        rebuilt = miter.gate(routed, "q", old_net, {point: patch})
        return [f"({rebuilt} ^ {miter.gate(patched, 'p', new_net)})"]
    return prove(build)


def check_copy(new_net, reused):
    def build(miter):
        return [f"({built_net(miter, new_net, reused)} ^ {miter.gate(patched, 'p', new_net)})"]
    return prove(build)[0]


Path(arguments.proofs).mkdir(parents=True, exist_ok=True)
copied = set()
leaves = {}
reused_nets = {}
patches = []
report = []
for name, patched_name, change in changes:
    new_net = patched.through_buffers(patched.inputs[patched_name]["D"])
    chosen = None
    tried = 0
    if change != "new":
        old_net, new_net, options = patch_options(name, patched_name, copied)
        counterexamples = []
        for cost, cell, signals, point in options:
            if tried == arguments.tries:
                break
            if not all(holds_on(bits, old_net, new_net, cell, signals, point) for bits in counterexamples):
                continue
            tried += 1
            proved, counterexample = check_patch(old_net, new_net, cell, signals, point)
            if proved:
                chosen = (cost, cell, signals, point)
                break
            if counterexample:
                counterexamples.append(counterexample)
    if chosen:
        cost, cell, signals, point = chosen
        for entry in signals:
            copied.update(entry[3])
            leaves.update(entry[4])
            reused_nets.update(entry[5])
        patches.append((name, cell, signals, point))
        report.append(f"{name:<60} patch {cell[1]} at {point} ({', '.join(e[1] + ' ' + e[2] for e in signals)}), "
                      f"{cost} cells, proved after {tried} tries")
        continue
    gates, cone_leaves, reused = plan(new_net)
    if not check_copy(new_net, reused):
        fail(f"the copied cone of {name} was not proved equal to the patched netlist")
    copied.update(gates)
    leaves.update(cone_leaves)
    reused_nets.update(reused)
    report.append(f"{name:<60} cone copied, {len(gates)} gates, {len(reused)} routed nets used"
                  + (f", no patch proved in {tried} tries" if change != "new" else ""))
new_registers = {name for name, _, change in changes if change == "new"}
for kind, inst, _ in leaves.values():
    if kind != "port" and inst not in base.kinds and inst not in new_registers:
        fail(f"cone leaf {inst} is in neither netlist")

# CONE FILE
# Registers with their D and clock nets, the gates with every signal pin, and the leaves that
# the ECO finds in the routed database: registers, macro pins and ports by name, and routed
# nets that a copy reuses. A point line names the routed net whose loads a patch cell takes
# over, and which the cell reads. A new register lists the registers of its own module on the
# same clock, from which the ECO takes a clock net.
patched_by_register = {name: (cell, signals, point) for name, cell, signals, point in patches}
with open(arguments.cones, "w") as output:
    for index, (name, patched_name, change) in enumerate(changes):
        master = patched.masters[patched_name]
        if name in patched_by_register:
            data = f"le_patch_out_{index}"
        else:
            data = patched.through_buffers(patched.inputs[patched_name]["D"])
        clock = patched.inputs[patched_name]["CLK"]
        kind = "new" if change == "new" else "patched" if name in patched_by_register else "changed"
        output.write(f"register\t{name}\t{master}\t{kind}\t{data}\t{clock}\n")
        if change == "new":
            clock_hash = patched.clock_hash(clock)
            twins = [patched.name_of(other) for other in patched.registers()
                     if patched.name_of(other) in base.kinds and module_of(other) == module_of(name)
                     and patched.clock_hash(patched.inputs[other]["CLK"]) == clock_hash]
            if not twins:
                fail(f"no register of {module_of(name)} shares the clock of {name}")
            output.write(f"clock\t{name}\t{' '.join(sorted(twins))}\n")
        if name in patched_by_register:
            cell, signals, point = patched_by_register[name]
            output.write(f"point\tle_point_{index}\t{point}\t{data}\n")
            output.write(f"gate\tle_patch_{index}\t{cell[1]}\n")
            output.write(f"connect\tle_patch_{index}\t{cell[2][0]}\tle_point_{index}\n")
            for pin, entry in zip(cell[2][1:], signals):
                output.write(f"connect\tle_patch_{index}\t{pin}\t{entry_token(entry, output)}\n")
            output.write(f"connect\tle_patch_{index}\t{cell[3]}\t{data}\n")

    def token_of(net):
        net = patched.through_buffers(net)
        return f"le_routed_{reused_nets[net]}" if net in reused_nets else net

    for gate in sorted(copied - set(made)):
        output.write(f"gate\t{gate}\t{patched.masters[gate]}\n")
        for pin, net in sorted(patched.inputs[gate].items()):
            output.write(f"connect\t{gate}\t{pin}\t{token_of(net)}\n")
        for pin, net in sorted(patched.outputs[gate].items()):
            output.write(f"connect\t{gate}\t{pin}\t{net}\n")
    for net, (kind, inst, pin) in sorted(leaves.items()):
        output.write(f"leaf\t{net}\t{kind}\t{inst}\t{pin}\n")
    for routed_net in sorted(set(reused_nets.values())):
        output.write(f"leaf\tle_routed_{routed_net}\tnet\t{routed_net}\t\n")
for line in report:
    print(line)
print(f"{len(patches)} registers patched, {len(changes) - len(patches)} cones copied: {len(copied - set(made))} gates copied, "
      f"{len(copied & set(made))} gates made, {len(patches)} patch cells, {len(set(reused_nets.values()))} routed nets "
      f"reused, {proof_count} proofs, written to {arguments.cones}")
