#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_gap.py : the layout tool's port slack against sign-off's timer
# ------------------------------------------------------------------------------

"""Compares each port's worst slack (of the paths from an input port or to an
output port) as the layout tool reads it before repair with the slack that
sign-off's timer gives on the same final layout: setup at the slow corner
and hold at the fast corner. The difference is the
layout tool's slack less the sign-off timer's, so a negative figure means
that the layout tool reads the port tighter and repair spends cells on it,
and a positive one that it reads it looser and repair may leave a miss.

The check fails when a difference exceeds --tolerance either way, when the
two files name different ports, when a port is constrained in one and not
the other, or when a line cannot be read.
"""

import argparse

import checklib


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(checklib.existing(path, "port slack file").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise checklib.CannotRun(f"{path}:{number}: unread line {line!r}")
        port, value = fields
        if value == "unconstrained":
            slacks[port] = None
            continue
        try:
            slacks[port] = float(value)
        except ValueError:
            raise checklib.CannotRun(f"{path}:{number}: unread slack {value!r}")
    if not slacks:
        raise checklib.CannotRun(f"{path}: no ports")
    return slacks


def compare(kind, layout_path, timer_path, tolerance, lines):
    layout, timer = read_slacks(layout_path), read_slacks(timer_path)
    problems = []
    if set(layout) != set(timer):
        problems.append(f"{kind}: ports differ ({len(set(layout) ^ set(timer))} in one file only)")
    gaps = {}
    for port in sorted(set(layout) & set(timer)):
        if (layout[port] is None) != (timer[port] is None):
            problems.append(f"{kind}: {port} constrained in one timer only")
        elif layout[port] is not None:
            gaps[port] = layout[port] - timer[port]
    if not gaps:
        raise checklib.CannotRun(f"{kind}: no constrained port in both files")
    tightest = min(gaps, key=gaps.get)
    loosest = max(gaps, key=gaps.get)
    lines.append(f"{kind}: {len(gaps)} ports, layout tool less sign-off from "
                 f"{gaps[tightest]:+.1f} ps ({tightest}) to {gaps[loosest]:+.1f} ps ({loosest})")
    for port, gap in sorted(gaps.items(), key=lambda item: abs(item[1]), reverse=True):
        if abs(gap) > tolerance:
            problems.append(f"{kind}: {port} differs by {gap:+.1f} ps")
    return problems, gaps[tightest], gaps[loosest]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-max", required=True)
    parser.add_argument("--timer-max", required=True)
    parser.add_argument("--layout-min", required=True)
    parser.add_argument("--timer-min", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps either way")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def body():
        lines = []
        problems = []
        for kind, layout_path, timer_path in (("setup slow", args.layout_max, args.timer_max),
                                              ("hold fast", args.layout_min, args.timer_min)):
            found, _, _ = compare(kind, layout_path, timer_path, args.tolerance, lines)
            problems += found
        lines += problems[:20]
        if len(problems) > 20:
            lines.append(f"... {len(problems) - 20} more")
        report = checklib.path_of(args.report)
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return not problems, f"tolerance {args.tolerance:g} ps, {len(problems)} ports outside"

    checklib.guarded("port-gap", body)


if __name__ == "__main__":
    main()
