#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_hold_cells.py : hold cells of a routed level, by kind
# ------------------------------------------------------------------------------

"""Counts the hold cells of a level's netlist by the kind of path they delay.

A hold cell is an instance that hold repair named hold*. Its kind is found
by following its output forward through other hold cells to the pins that
it delays: scan when every such pin is the scan input (SI) of a scan flop,
output when one is a port, and data otherwise. Data cells whose input comes
from an input port through buffers alone are counted apart as port inputs.
The check fails when the scan kind exceeds --max-scan.
"""

import argparse
import collections
import re
import sys

import checklib

# Output pins of the kit's cells; every other pin of a cell is an input
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
PIN_START = re.compile(r"(?:^|[\s,])\.\w+\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def read_netlist(path):
    """Instances, net loads, net drivers and ports of a flat netlist."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):]
    body = body[body.index(";") + 1:body.rindex("endmodule")]

    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    ports = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declared = DECLARATION.match(statement)
        if declared:
            for name in declared.group(4).split(","):
                name = name.strip()
                if declared.group(2) is None:
                    ports[name] = declared.group(1)
                else:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declared.group(1)
            continue
        if re.match(r"^\s*(wire|assign|tri)\b", statement):
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise checklib.CannotRun(f"unparsed statement: {statement.strip()[:80]}")
        master, name, pins = found.group(1), found.group(2).strip(), found.group(3)
        found_pins = CONNECTION.findall(pins)
        if len(found_pins) != len(PIN_START.findall(pins)):
            raise checklib.CannotRun(f"unparsed connections of {name}")
        connections = {pin: net.strip() for pin, net in found_pins}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            # A bus of a macro pin is a concatenation of nets
            nets = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for bit in filter(None, nets):
                if pin in CELL_OUTPUTS and "ASAP7" in master:
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    return cells, loads, drivers, ports


def kind_of(cell, cells, loads, drivers, ports):
    """The kind of path that a hold cell delays."""
    ends = []
    queue = [cell]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        net = cells[name][1].get("Y")
        if net is None:
            raise checklib.CannotRun(f"hold cell {name} has no output Y")
        if ports.get(net) == "output":
            ends.append("port")
        for load, pin in loads.get(net, []):
            if load.startswith("hold"):
                queue.append(load)
            else:
                ends.append("scan" if pin == "SI" and cells[load][0].startswith("SDF") else "data")
    if not ends:
        raise checklib.CannotRun(f"hold cell {cell} drives nothing")
    if "port" in ends:
        return "output"
    if all(end == "scan" for end in ends):
        return "scan"

    # A data cell fed from an input port through buffers and hold cells alone
    net = cells[cell][1].get("A")
    for _ in range(64):
        if net is None:
            break
        if ports.get(net) == "input":
            return "port input"
        driver = drivers.get(net)
        if driver is None:
            break
        master = cells[driver[0]][0]
        if not (driver[0].startswith("hold") or master.startswith(("BUF", "HB"))):
            break
        net = cells[driver[0]][1].get("A")
    return "data"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    parser.add_argument("--netlist", help="default: the level's final netlist")
    parser.add_argument("--max-scan", type=int, required=True, help="most hold cells allowed on scan paths")
    options = parser.parse_args()

    def body():
        path = checklib.existing(options.netlist or f"build/{options.level}/final.v", "netlist")
        cells, loads, drivers, ports = read_netlist(path)
        if not cells:
            raise checklib.CannotRun(f"{path} holds no instances")
        counts = collections.Counter()
        for name in cells:
            if name.startswith("hold"):
                counts[kind_of(name, cells, loads, drivers, ports)] += 1
        total = sum(counts.values())
        kinds = ", ".join(f"{kind} {counts[kind]}" for kind in ("scan", "port input", "output", "data"))
        figures = f"{total} hold cells of {len(cells)} instances ({kinds}); scan at most {options.max_scan}"
        return counts["scan"] <= options.max_scan, figures

    checklib.guarded(f"hold_cells {options.level}", body)


if __name__ == "__main__":
    main()
