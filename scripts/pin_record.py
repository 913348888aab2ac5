#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_record.py : the tile's frozen pin shapes from a released abstract
# ------------------------------------------------------------------------------

"""Writes each pin shape of a block's abstract as one line of a record.

The tile's pins were frozen with the release that put it in use, so the
layout flow places them from this record and every grade keeps them.
"""

import argparse
import pathlib

import checklib
import layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the released abstract")
    parser.add_argument("--macro", default="cgra_tile")
    parser.add_argument("--source", required=True, help="what the abstract is, for the header")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    masters = layout.read_lefs([pathlib.Path(options.lef)])
    if options.macro not in masters:
        raise SystemExit(f"pin_record: {options.lef} holds no macro {options.macro}")
    master = masters[options.macro]
    lines = [f"# Written by scripts/pin_record.py from {options.source}",
             f"# die {master.width:.3f} {master.height:.3f}",
             "# pin\tlayer\tx_min\ty_min\tx_max\ty_max (um)"]
    for name in sorted(master.pins):
        pin = master.pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise SystemExit(f"pin_record: pin {name} has no shape")
        for layer, box in pin["shapes"]:
            lines.append("\t".join([name, layer, *(f"{value:.3f}" for value in box)]))
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
