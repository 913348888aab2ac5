#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py : changed cones of the patched netlist as layout edits
# ------------------------------------------------------------------------------

# Writes a Tcl file of lists for the ECO stage. Gates and nets copied from
# the patched netlist take the prefix eco_, new registers keep their names.
# A pin joins either a copied net or a net of the layout, named by what
# drives it: a register output by the register's name, a port or a macro pin.
# An output port whose cone is unchanged is such a net too, since the
# patched logic may read the port's value back.

import argparse
import sys

import eco_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the frozen design")
parser.add_argument("--new", required=True, help="netlist of the patched design")
parser.add_argument("--changes", required=True, help="table of changed endpoints")
parser.add_argument("--libs", required=True)
parser.add_argument("--macro-lefs", required=True)
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = {}
eco_netlist.read_liberty(args.libs.split(), cells)
eco_netlist.read_macro_lef(args.macro_lefs.split(), cells)
old = eco_netlist.read_netlist(args.old, cells)
new = eco_netlist.read_netlist(args.new, cells)


def source_name(instance):
    return instance.split("$", 1)[0]


def layout_name(name):
    """The layout keeps the escape of a bracket that names no bus bit."""
    return name.replace("[", "\\[").replace("]", "\\]")


def registers_of(netlist):
    found = {}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.sequential and not cell.macro:
            found[source_name(instance.name)] = instance
    return found


old_registers = registers_of(old)
new_registers = registers_of(new)

# ==============================================================================
# Endpoints to rebuild
# ==============================================================================

roots = []
new_flops = []
changed_ports = set()
for line in open(args.changes):
    if line.startswith("#"):
        continue
    kind, name, change, pins, frozen, patched, master = line.rstrip("\n").split("\t")
    if change == "removed":
        sys.exit("%s %s is removed by the patch, which this stage does not take out of the layout" % (kind, name))
    if change == "clock":
        sys.exit("register %s changes clock, which this stage does not rebuild" % name)
    if kind == "register" and change == "new":
        new_flops.append(new_registers[name])
        continue
    for pin in pins.split(","):
        if kind == "register":
            instance = new_registers[name]
            roots.append(((layout_name(frozen), pin), instance.pins.get(pin)))
        elif kind == "macro":
            roots.append(((layout_name(name), pin), new.instances[name].pins.get(pin)))
        elif kind == "port":
            changed_ports.add(name)
            roots.append((("port", name), name))


def clock_pin(instance):
    cell = cells[instance.master]
    return cell.clock_pins if cell.clock_pins else {"CLK"}


# ==============================================================================
# Cones
# ==============================================================================

copied = {}
copied_nets = {}


def net_name(net):
    return layout_name(args.prefix + net.lstrip("_") if net.startswith("_") else args.prefix + net)


def reference(net):
    """A net as the layout finds it, copying the gates behind it."""
    if net is None:
        sys.exit("an endpoint of the patched netlist is left open")
    driver = new.driver.get(net)
    if driver is None:
        if net in new.inputs:
            return ["port", net]
        sys.exit("net %s of the patched netlist has no driver" % net)
    if net in new.outputs and net not in changed_ports:
        return ["port", net]
    instance = new.instances[driver[0]]
    cell = cells[instance.master]
    if cell.macro:
        return ["macro", layout_name(instance.name), driver[1]]
    if cell.sequential:
        source = source_name(instance.name)
        if source in old_registers:
            return ["register", layout_name(old_registers[source].name), driver[1]]
        copied_nets[net] = net_name(net)
        return ["new", copied_nets[net]]
    copy_gate(instance)
    return ["new", copied_nets[net]]


pending = []


def copy_gate(instance):
    if instance.name in copied:
        return
    copied[instance.name] = layout_name(args.prefix + instance.name.lstrip("_"))
    for pin, net in instance.pins.items():
        if pin in cells[instance.master].outputs and net is not None:
            copied_nets[net] = net_name(net)
    pending.append(instance)


sinks = []
for (owner, pin), net in roots:
    sinks.append([owner, pin, reference(net)])

cell_pins = []
clocks = []
for flop in new_flops:
    cell = cells[flop.master]
    for pin, net in flop.pins.items():
        if pin in clock_pin(flop):
            continue
        if pin in cell.outputs:
            if net is not None:
                copied_nets[net] = net_name(net)
                cell_pins.append([layout_name(flop.name), pin, ["new", copied_nets[net]]])
        else:
            cell_pins.append([layout_name(flop.name), pin, reference(net)])
    for pin in clock_pin(flop):
        clocks.append([layout_name(flop.name), pin, reference(flop.pins[pin])])

while pending:
    instance = pending.pop()
    cell = cells[instance.master]
    for pin, net in instance.pins.items():
        if pin in cell.outputs:
            if net is not None:
                cell_pins.append([copied[instance.name], pin, ["new", copied_nets[net]]])
        else:
            cell_pins.append([copied[instance.name], pin, reference(net)])

# ==============================================================================
# Tcl lists
# ==============================================================================


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{%s}" % value


with open(args.out, "w") as stream:
    stream.write("# Written by flow/eco_cones.py from %s and %s\n\n" % (args.new, args.changes))
    stream.write("set eco_cells {\n")
    for flop in new_flops:
        stream.write("  %s\n" % tcl([layout_name(flop.name), flop.master, "register"]))
    for name, copy in sorted(copied.items()):
        stream.write("  %s\n" % tcl([copy, new.instances[name].master, "gate"]))
    stream.write("}\n\nset eco_nets {\n")
    for net in sorted(set(copied_nets.values())):
        stream.write("  %s\n" % tcl(net))
    stream.write("}\n\nset eco_pins {\n")
    for entry in cell_pins:
        stream.write("  %s\n" % tcl(entry))
    stream.write("}\n\nset eco_sinks {\n")
    for entry in sinks:
        stream.write("  %s\n" % tcl(entry))
    stream.write("}\n\nset eco_clocks {\n")
    for entry in clocks:
        stream.write("  %s\n" % tcl(entry))
    stream.write("}\n")

print("ECO cones: %d new registers, %d gates, %d nets, %d endpoints moved" % (
    len(new_flops), len(copied), len(set(copied_nets.values())), len(sinks)))
