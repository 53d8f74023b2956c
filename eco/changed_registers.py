#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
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


# CELL FUNCTIONS
# Output pin functions of the combinational cells, from the kit's Liberty, as Python expressions
def read_functions(liberty_dir):
    functions = {}
    for path in sorted(Path(liberty_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", text))
                    functions[(cell, pin)] = text
    if not functions:
        fail(f"no cell functions in {liberty_dir}")
    return functions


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

    # Gates between a net and the nearest registers, macros and ports
    def cone(self, net, gates, leaves):
        stack = [self.through_buffers(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                fail(f"net {current} in a cone has no driver")
            kind, inst, pin = source
            if kind == "port":
                leaves[current] = ("port", inst, "")
            elif self.kinds[inst] in ("register", "macro"):
                leaves[current] = (self.kinds[inst], self.name_of(inst), pin)
            elif self.kinds[inst] == "state":
                fail(f"cone of {net} passes the clock gate or latch {inst}")
            else:
                gates.add(inst)
                stack.extend(self.through_buffers(n) for n in self.inputs[inst].values())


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
parser.add_argument("--limit", type=int, default=60)
arguments = parser.parse_args()

functions = read_functions(arguments.liberty)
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

# CONES
gates = set()
leaves = {}
for _, patched_name, _ in changes:
    patched.cone(patched.inputs[patched_name]["D"], gates, leaves)
new_registers = {name for name, _, change in changes if change == "new"}
for kind, inst, _ in leaves.values():
    if kind != "port" and inst not in base.kinds and inst not in new_registers:
        fail(f"cone leaf {inst} is in neither netlist")

# CONE FILE
# Registers with their D and clock nets, the gates with every signal pin, and the leaves that
# the ECO finds in the routed database. A new register lists the registers of its own module
# on the same clock, from which the ECO takes a clock net.
with open(arguments.cones, "w") as output:
    for name, patched_name, change in changes:
        master = patched.masters[patched_name]
        data = patched.through_buffers(patched.inputs[patched_name]["D"])
        clock = patched.inputs[patched_name]["CLK"]
        output.write(f"register\t{name}\t{master}\t{'new' if change == 'new' else 'changed'}\t{data}\t{clock}\n")
        if change == "new":
            clock_hash = patched.clock_hash(clock)
            twins = [patched.name_of(other) for other in patched.registers()
                     if patched.name_of(other) in base.kinds and module_of(other) == module_of(name)
                     and patched.clock_hash(patched.inputs[other]["CLK"]) == clock_hash]
            if not twins:
                fail(f"no register of {module_of(name)} shares the clock of {name}")
            output.write(f"clock\t{name}\t{' '.join(sorted(twins))}\n")
    for gate in sorted(gates):
        output.write(f"gate\t{gate}\t{patched.masters[gate]}\n")
        for pin, net in sorted(patched.inputs[gate].items()):
            output.write(f"connect\t{gate}\t{pin}\t{patched.through_buffers(net)}\n")
        for pin, net in sorted(patched.outputs[gate].items()):
            output.write(f"connect\t{gate}\t{pin}\t{net}\n")
    for net, (kind, inst, pin) in sorted(leaves.items()):
        output.write(f"leaf\t{net}\t{kind}\t{inst}\t{pin}\n")
print(f"{len(gates)} gates in the cones, {len(leaves)} leaves, written to {arguments.cones}")
