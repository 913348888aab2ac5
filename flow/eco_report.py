#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_report.py : short record of an ECO's cells, routes and slack
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="ECO build folder")
parser.add_argument("--start", required=True, help="build folder of the frozen level")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = os.path.join(args.eco, "cluster")
reports = os.path.join(layout, "reports")


def figures(path):
    found = {}
    for line in open(path):
        name, value = line[:10].strip(), line[10:].strip()
        if name:
            found[name] = value
    return found


def worst_by_group(path):
    """Worst slack of each path group in a report_checks listing."""
    worst = {}
    group = None
    for line in open(path):
        match = re.match(r"Path Group: (.+)", line)
        if match:
            group = match.group(1).strip()
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group is not None:
            value = float(match.group(1))
            worst[group] = min(value, worst.get(group, value))
            group = None
    return worst


lines = []
synthesis = figures(os.path.join(args.eco, "changes.txt"))
layout_figures = figures(os.path.join(reports, "eco_final.txt"))

# ==============================================================================
# Cells and routes
# ==============================================================================

lines.append("Synthesis")
for line in open(os.path.join(args.eco, "changes.txt")):
    lines.append("  " + line.rstrip())
lines.append("")
lines.append("Layout")
for name, label in (("Added", "cells added"), ("Removed", "cells removed"), ("Rerouted", "nets rerouted"),
                    ("Fill out", "fill cells taken out"), ("DRC", "DRC markers")):
    lines.append("  %-36s %s" % (label, layout_figures.get(name, "-")))
registers = [line.split("\t") for line in open(os.path.join(reports, "eco_registers.tsv")) if line.strip()]
for chain in sorted({words[2].strip() for words in registers}):
    lines.append("  %-36s %d" % ("new registers in scan chain %s" % chain,
                                 sum(words[2].strip() == chain for words in registers)))
lines.append("")

# ==============================================================================
# Slack
# ==============================================================================

# The frozen layout's figures come from its own final stage, timed the same
# way, one corner a session
lines.append("Worst slack by class (ps), frozen layout against the ECO")
lines.append("  %-8s %-6s %-12s %10s %10s" % ("check", "corner", "group", "1.0", "ECO"))
missing = []
for check in ("setup", "hold"):
    for corner in ("slow", "fast"):
        before_path = os.path.join(args.start, "reports", "6_final_%s_%s.txt" % (corner, check))
        after_path = os.path.join(reports, "eco_final_%s_%s.txt" % (corner, check))
        for path in (before_path, after_path):
            if not os.path.exists(path):
                missing.append(path)
        if missing:
            continue
        before = worst_by_group(before_path)
        after = worst_by_group(after_path)
        for group in sorted(set(before) | set(after)):
            lines.append("  %-8s %-6s %-12s %10s %10s" % (
                check, "SS" if corner == "slow" else "FF", group,
                "%.1f" % before[group] if group in before else "-",
                "%.1f" % after[group] if group in after else "-"))
lines.append("")

# ==============================================================================
# Clock of the new registers
# ==============================================================================

lines.append("Clock of the new registers at SS (ps)")
by_clock = {}
for line in open(os.path.join(reports, "eco_clock_slow.tsv")).readlines()[1:]:
    name, clock, arrival, count, earliest, latest, skew = line.rstrip("\n").split("\t")
    entry = by_clock.setdefault(clock, {"arrivals": [], "skews": [], "alone": 0})
    entry["arrivals"].append(float(arrival))
    if skew == "-":
        entry["alone"] += 1
    else:
        entry["skews"].append(float(skew))
for clock, entry in sorted(by_clock.items()):
    lines.append("  %-9s %3d registers, insertion %.1f to %.1f, worst skew to the registers they talk to %s%s" % (
        clock, len(entry["arrivals"]), min(entry["arrivals"]), max(entry["arrivals"]),
        "%.1f" % max(entry["skews"]) if entry["skews"] else "-",
        ", %d with no register of their clock beside them" % entry["alone"] if entry["alone"] else ""))

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
sys.stdout.write("\n".join(lines) + "\n")
if missing:
    sys.exit("timing reports missing: " + " ".join(missing))
