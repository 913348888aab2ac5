#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_registers.py : registers whose next state the patch changes
# ------------------------------------------------------------------------------

# Both netlists are cut at their registers, macros and ports. Every input
# of a register, clock gate or macro and every output port is an endpoint,
# and its cone is a function of the leaves: register outputs by register
# name, input ports and macro outputs. Endpoints of both netlists are paired
# by name and their cones are proved equal or not by a SAT miter, since flat
# synthesis restructures logic that the patch never touched.

import argparse
import os
import shlex
import subprocess
import sys

import eco_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the frozen design")
parser.add_argument("--new", required=True, help="netlist of the patched design")
parser.add_argument("--libs", required=True, help="Liberty files of the cells")
parser.add_argument("--macro-lefs", required=True, help="LEF views of the macros")
parser.add_argument("--clocks", required=True, help="clock ports")
parser.add_argument("--removed", default="", help="file of registers that the patch removes")
parser.add_argument("--prover", required=True, help="command that proves the miter in the work folder")
parser.add_argument("--work", required=True, help="work folder")
parser.add_argument("--out", required=True, help="table of changed endpoints")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

cells = {}
eco_netlist.read_liberty(args.libs.split(), cells)
eco_netlist.read_macro_lef(args.macro_lefs.split(), cells)
clock_ports = set(args.clocks.split())


# ==============================================================================
# Endpoints and leaves
# ==============================================================================


def source_name(instance):
    """A register's RTL name: synthesis appends the kind of flop after '$'."""
    return instance.split("$", 1)[0]


class Design:
    def __init__(self, path):
        self.netlist = eco_netlist.read_netlist(path, cells)
        missing = {i.master for i in self.netlist.instances.values() if i.master not in cells}
        if missing:
            sys.exit("%s: cells without a view: %s" % (path, " ".join(sorted(missing))))
        self.registers = {}
        self.macros = {}
        for instance in self.netlist.instances.values():
            cell = cells[instance.master]
            if cell.macro:
                self.macros[instance.name] = instance
            elif cell.sequential:
                self.registers[source_name(instance.name)] = instance

    def kind(self, instance):
        cell = cells[instance.master]
        if cell.macro:
            return "macro"
        if cell.sequential:
            return "register"
        return "gate"

    def leaf(self, net):
        """The leaf key of a net that no gate drives, or None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return "P:" + net
            return "U:" + net
        instance = self.netlist.instances[driver[0]]
        kind = self.kind(instance)
        if kind == "macro":
            return "M:%s/%s" % (instance.name, driver[1])
        if kind == "register":
            return "R:%s/%s" % (source_name(instance.name), driver[1])
        return None

    def clock_of(self, net):
        """The clock behind a pin, through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("!" if inverted else "") + "P:" + net
            instance = self.netlist.instances[driver[0]]
            cell = cells[instance.master]
            if cell.sequential and not cell.macro and "CLK" in instance.pins:
                return ("!" if inverted else "") + "R:%s/%s" % (source_name(instance.name), driver[1])
            if cell.sequential or len(cell.inputs) != 1:
                return None
            tree = cell.outputs[driver[1]]
            if tree[0] == "not":
                inverted = not inverted
            net = instance.pins[cell.inputs[0]]
        return None

    def endpoints(self):
        """Data endpoints by key with their nets, and clock pins by key."""
        data = {}
        clocks = {}
        for name, instance in list(self.registers.items()) + list(self.macros.items()):
            cell = cells[instance.master]
            prefix = "M:" + instance.name if cell.macro else "R:" + name
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                key = "%s/%s" % (prefix, pin)
                if net is None:
                    data[key] = None
                    continue
                clock = self.clock_of(net)
                if pin in cell.clock_pins or (clock is not None and clock.lstrip("!")[2:] in clock_ports):
                    clocks[key] = clock
                else:
                    data[key] = net
        for port in self.netlist.outputs:
            data["P:" + port] = port
        return data, clocks

    def cone(self, nets):
        """Gates in the fan-in of the nets, up to the leaves."""
        seen = set()
        stack = [net for net in nets if net is not None]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.leaf(net) is not None:
                continue
            name, pin = self.netlist.driver[net]
            seen.add(name)
            instance = self.netlist.instances[name]
            for input_pin in cells[instance.master].inputs:
                stack.append(instance.pins.get(input_pin))
        return seen


old = Design(args.old)
new = Design(args.new)
old_data, old_clocks = old.endpoints()
new_data, new_clocks = new.endpoints()

# ==============================================================================
# Miter
# ==============================================================================

# Each design's cones become two-input nodes of one BLIF model. Leaves of the
# same key are the same input, so equal cones of both designs meet in equal
# nodes once the prover hashes them.
lines = []
inputs = {}
node_count = [0]


def new_node():
    node_count[0] += 1
    return "n%d" % node_count[0]


def gate(kind, operands):
    node = new_node()
    table = {
        "not": ["0 1"],
        "and": ["11 1"],
        "or": ["1- 1", "-1 1"],
        "xor": ["10 1", "01 1"],
        "const0": [],
        "const1": ["1"],
    }[kind]
    lines.append(".names %s %s" % (" ".join(operands), node) if operands else ".names %s" % node)
    lines.extend(table)
    return node


def leaf_node(key):
    if key not in inputs:
        inputs[key] = "i%d" % (len(inputs) + 1)
    return inputs[key]


def build(design, memo, net):
    """The node of a net, built without recursion through deep cones."""
    if net is None:
        return gate("const0", [])
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = design.leaf(current)
        if key is not None:
            memo[current] = leaf_node(key)
            stack.pop()
            continue
        name, pin = design.netlist.driver[current]
        instance = design.netlist.instances[name]
        cell = cells[instance.master]
        waiting = [instance.pins.get(p) for p in cell.inputs
                   if instance.pins.get(p) is not None and instance.pins.get(p) not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        operands = {p: memo[instance.pins[p]] if instance.pins.get(p) is not None else gate("const0", [])
                    for p in cell.inputs}
        memo[current] = expression(cell.outputs[pin], operands)
        stack.pop()
    return memo[net]


def expression(tree, operands):
    kind = tree[0]
    if kind == "pin":
        return operands[tree[1]]
    if kind == "const":
        return gate("const1" if tree[1] else "const0", [])
    return gate(kind, [expression(branch, operands) for branch in tree[1:]])


common = sorted(set(old_data) & set(new_data))
old_memo = {}
new_memo = {}
outputs = []
for key in common:
    left = build(old, old_memo, old_data[key])
    right = build(new, new_memo, new_data[key])
    outputs.append(gate("xor", [left, right]))

os.makedirs(args.work, exist_ok=True)
with open(os.path.join(args.work, "miter.blif"), "w") as stream:
    stream.write(".model miter\n")
    stream.write(".inputs %s\n" % " ".join(inputs.values()))
    stream.write(".outputs %s\n" % " ".join("o%d" % index for index in range(len(outputs))))
    stream.write("\n".join(lines) + "\n")
    for index, node in enumerate(outputs):
        stream.write(".names %s o%d\n1 1\n" % (node, index))
    stream.write(".end\n")

# The prover leaves result.aig, whose outputs are the constant 0 where a
# miter output was proved; anything else counts as a change
result = os.path.join(args.work, "result.aig")
if os.path.exists(result):
    os.remove(result)
run = subprocess.run(shlex.split(args.prover), cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(args.work, "prover.log"), "w").write(run.stdout)
if run.returncode != 0 or not os.path.exists(result):
    sys.exit("the miter prover failed, see %s/prover.log" % args.work)
with open(result, "rb") as stream:
    header = stream.readline().split()
    if header[0] != b"aig" or int(header[4]) != len(outputs):
        sys.exit("result.aig has %s outputs, %d expected" % (header[4].decode(), len(outputs)))
    for _ in range(int(header[3])):
        stream.readline()
    proved = [stream.readline().strip() == b"0" for _ in outputs]

# ==============================================================================
# Changes
# ==============================================================================

changes = []
for key, same in zip(common, proved):
    if not same:
        changes.append((key, "changed"))
for key in sorted(set(new_data) - set(old_data)):
    changes.append((key, "new"))
for key in sorted(set(old_data) - set(new_data)):
    changes.append((key, "removed"))
for key in sorted(set(old_clocks) & set(new_clocks)):
    if old_clocks[key] != new_clocks[key]:
        changes.append((key, "clock"))
for key in sorted(set(new_clocks) - set(old_clocks)):
    changes.append((key, "new"))

# Registers of the frozen design that the patch drops must be named
removed_allowed = set()
if args.removed:
    for line in open(args.removed):
        line = line.split("#", 1)[0].strip()
        if line:
            removed_allowed.add(line)
unlisted = sorted(set(old.registers) - set(new.registers) - removed_allowed)
listed_kept = sorted(removed_allowed & set(new.registers))

# A register changes when any of its pins does; it is listed once
by_register = {}
for key, change in changes:
    owner, pin = key.rsplit("/", 1) if not key.startswith("P:") else (key, "")
    entry = by_register.setdefault(owner, {"change": change, "pins": []})
    if change == "new" or entry["change"] == "new":
        entry["change"] = "new"
    elif change == "removed":
        entry["change"] = "removed"
    if pin:
        entry["pins"].append(pin)

kinds = {"R": "register", "M": "macro", "P": "port"}


def instance_of(design, owner):
    kind, name = owner.split(":", 1)
    if kind == "R" and name in design.registers:
        return design.registers[name].name
    if kind == "M" and name in design.macros:
        return name
    if kind == "P":
        return name
    return "-"


with open(args.out, "w") as stream:
    stream.write("# kind\tname\tchange\tpins\tfrozen_instance\tpatched_instance\tpatched_master\n")
    for owner in sorted(by_register):
        entry = by_register[owner]
        kind, name = owner.split(":", 1)
        patched = instance_of(new, owner)
        master = new.netlist.instances[patched].master if patched in new.netlist.instances else "-"
        stream.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
            kinds[kind], name, entry["change"], ",".join(sorted(set(entry["pins"]))) or "-",
            instance_of(old, owner), patched, master))

# ==============================================================================
# New modules
# ==============================================================================

# A new module's cells: its registers, and the gates that feed its registers
# and no other endpoint
old_scopes = {name.split(".", 1)[0] for name in old.registers}
new_scopes = sorted({name.split(".", 1)[0] for name in new.registers} - old_scopes)
module_lines = []
for scope in new_scopes:
    members = [name for name in new.registers if name.split(".", 1)[0] == scope]
    inside = new.cone([new.registers[name].pins.get(pin) for name in members
                       for pin in cells[new.registers[name].master].inputs])
    others = [net for key, net in new_data.items()
              if not (key.startswith("R:") and key[2:].split(".", 1)[0] == scope)]
    shared = new.cone(others)
    module_lines.append("%-24s %6d registers %6d gates of its own" % (scope, len(members), len(inside - shared)))

counts = {}
for owner, entry in by_register.items():
    counts[(owner[0], entry["change"])] = counts.get((owner[0], entry["change"]), 0) + 1
with open(args.summary, "w") as stream:
    stream.write("Cells, frozen synthesis   %d\n" % len(old.netlist.instances))
    stream.write("Cells, patched synthesis  %d\n" % len(new.netlist.instances))
    stream.write("Registers, frozen         %d\n" % len(old.registers))
    stream.write("Registers, patched        %d\n" % len(new.registers))
    stream.write("Endpoints compared        %d\n" % len(common))
    stream.write("Endpoints proved equal    %d\n" % sum(proved))
    for (kind, change), count in sorted(counts.items()):
        stream.write("%-25s %d\n" % ("%s %s" % (kinds[kind].capitalize() + "s", change), count))
    for line in module_lines:
        stream.write("New module " + line + "\n")
    for name in unlisted:
        stream.write("Missing register %s\n" % name)
sys.stdout.write(open(args.summary).read())

if unlisted:
    sys.exit("%d registers of the frozen design are missing from the patched one and are not "
             "listed as removed (first: %s)" % (len(unlisted), unlisted[0]))
if listed_kept:
    sys.exit("registers listed as removed are still in the patched design: %s" % " ".join(listed_kept))
