#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_map.py : the tile's pin table from its abstract
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import checklib
import layout

SIDES = {"W": "west", "E": "east", "S": "south", "N": "north"}


def side_of(box, width, height):
    distances = {"W": box[0], "E": width - box[2], "S": box[1], "N": height - box[3]}
    return min(distances, key=distances.get)


def buses(master):
    groups = {}
    for name, pin in master.pins.items():
        if not pin["shapes"]:
            raise checklib.CannotRun(f"pin {name} has no shape")
        base = re.sub(r"\[\d+\]$", "", name)
        layer, box = pin["shapes"][0]
        side = side_of(box, master.width, master.height)
        offset = (box[1] + box[3]) / 2 if side in ("W", "E") else (box[0] + box[2]) / 2
        group = groups.setdefault(base, {"width": 0, "direction": pin["direction"].lower(), "use": pin["use"],
                                         "sides": set(), "layers": set(), "offsets": []})
        group["width"] += 1
        group["sides"].add(side)
        group["layers"].update(shape_layer for shape_layer, _ in pin["shapes"])
        if pin["use"] == "SIGNAL":
            group["offsets"].append(offset)
            continue
        # A supply pin is a set of strap ends on the edges
        for _, shape in pin["shapes"]:
            group["sides"].add(side_of(shape, master.width, master.height))
            group["offsets"].append(round((shape[1] + shape[3]) / 2, 3))
    return groups


def table(master, source):
    rows = []
    def order(item):
        name, group = item
        return (group["use"] != "SIGNAL", "WESN".index(min(group["sides"])), name)

    for name, group in sorted(buses(master).items(), key=order):
        low, high = min(group["offsets"]), max(group["offsets"])
        offsets = f"{low:.3f}" if group["width"] == 1 or group["use"] != "SIGNAL" else f"{low:.3f} to {high:.3f}"
        sides = ", ".join(SIDES[side] for side in sorted(group["sides"]))
        if group["use"] != "SIGNAL":
            offsets = f"{len(set(group['offsets']))} strap ends, {low:.3f} to {high:.3f}"
        rows.append((f"``{name}``" + (f" [{group['width'] - 1}:0]" if group["width"] > 1 and group["use"] == "SIGNAL" else ""),
                     group["direction"], sides,
                     ", ".join(sorted(group["layers"])), offsets))
    lines = [
        f".. Written by scripts/pin_map.py from {source}. Run make pin-map to refresh it.",
        "",
        ".. list-table:: Tile pins",
        "   :header-rows: 1",
        "   :widths: 30 12 12 14 32",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Side",
        "     - Layers",
        "     - Offset (um)",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the tile's pin table for the integration notes")
    parser.add_argument("--lef", default="build/tile/views/cgra_tile.lef")
    parser.add_argument("--out", default="doc/tile_pins.rst")
    options = parser.parse_args()
    try:
        lef = checklib.existing(options.lef, "tile abstract")
        masters = layout.read_lefs([lef])
        if "cgra_tile" not in masters:
            raise checklib.CannotRun(f"{lef} has no MACRO cgra_tile")
        master = masters["cgra_tile"]
        text = table(master, f"the tile abstract of {master.width:.3f} x {master.height:.3f} um")
    except checklib.CannotRun as reason:
        print(f"pin_map: {reason}")
        sys.exit(1)
    out = checklib.path_of(options.out)
    out.write_text(text)
    print(f"{out}: {text.count('   * - ') - 1} pin groups")


if __name__ == "__main__":
    main()
