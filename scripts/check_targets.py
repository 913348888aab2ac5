#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_targets.py : targets that the sign-off command does not measure
# ------------------------------------------------------------------------------

import argparse
import os
import shutil

import checklib
import layout

SLVT_SHARE = 0.32
ASPECT = {"tile": 4.0, "cluster": 4.0 / 7.0}
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 10.0
TILE_INSERTION_PS = 380.0
TILE_SKEW_PS = 60.0


def cell_counts(design):
    cells = [component.master for component in design.components.values()
             if not layout.PHYSICAL_ONLY.match(component.master) and not component.master.startswith(("fakeram", "cgra_tile"))]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def clock_arrivals(corner, folder, options):
    out = folder / f"arrivals_{corner}.tsv"
    out.unlink(missing_ok=True)
    os.environ.update({
        "ARRIVAL_CORNER": corner, "ARRIVAL_OUT": str(out), "ARRIVAL_TOP": "cgra_tile",
        "ARRIVAL_NETLIST": str(checklib.existing(options.netlist or "build/tile/final.v", "netlist")),
        "ARRIVAL_SPEF": str(checklib.existing(options.spef or "build/tile/final.spef", "parasitics")),
        "ARRIVAL_SDC": str(checklib.ROOT / "constraints/tile_func.sdc"),
    })
    code, _ = checklib.run(["sta", "-no_init", "-threads", "4", "-exit", "scripts/clock_arrivals.tcl"],
                           folder / f"arrivals_{corner}.log", options.minutes)
    if code != 0 or not out.is_file():
        raise checklib.CannotRun(f"sta ended with {code} at {corner}; see {folder / f'arrivals_{corner}.log'}")
    lines = out.read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise checklib.CannotRun(f"{out} ends early")
    lates = []
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if len(words) != 5 or words[0] != "CLOCK":
            raise checklib.CannotRun(f"unparsed line {number} of {out}: {line[:80]}")
        lates.append(float(words[4]))
    if not lates:
        raise checklib.CannotRun(f"no register clock pin in {out}")
    return max(lates), max(lates) - min(lates), len(lates)


def main():
    parser = argparse.ArgumentParser(description="Vt mix, outline, channels and the tile's clock tree")
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/final.def")
    parser.add_argument("--netlist", help="tile netlist for the clock figures; default build/tile/final.v")
    parser.add_argument("--spef", help="tile parasitics; default build/tile/final.spef")
    parser.add_argument("--minutes", type=float, default=20)
    options = parser.parse_args()
    check = f"targets {options.level}"

    def body():
        level = options.level
        os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        settings = layout.flow_settings(level)
        masters = layout.read_lefs(layout.platform_views(settings, level))
        design = layout.Design(checklib.path_of(options.def_file or f"build/{level}/final.def"))
        items = []

        # Threshold mix, own cells and with the tiles
        slvt, cells = cell_counts(design)
        share = slvt / cells if cells else float("nan")
        text = f"SLVT {100 * share:.1f}% of {cells} cells"
        whole = share
        if level == "cluster":
            tile_slvt, tile_cells = cell_counts(layout.Design(checklib.existing("build/tile/final.def", "tile DEF")))
            tiles = sum(1 for component in design.components.values() if component.master == "cgra_tile")
            whole = (slvt + tiles * tile_slvt) / (cells + tiles * tile_cells)
            text += f", {100 * whole:.1f}% with the {tiles} tiles"
        items.append((cells > 0 and share <= SLVT_SHARE and whole <= SLVT_SHARE, text + f" (at most {100 * SLVT_SHARE:.0f}%)"))

        # Outline
        die = design.die
        ratio = (die[3] - die[1]) / (die[2] - die[0])
        items.append((abs(ratio / ASPECT[level] - 1) <= ASPECT_TOLERANCE,
                      f"height/width {ratio:.4f} against {ASPECT[level]:.4f}"))

        if level == "cluster":
            tiles = sorted((component for component in design.components.values() if component.master == "cgra_tile"),
                           key=lambda component: component.x)
            boxes = [layout.placed_outline(component, masters["cgra_tile"]) for component in tiles]
            gaps = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
            items.append((bool(gaps) and all(0 < gap <= CHANNEL_UM for gap in gaps),
                          f"channels {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um (at most {CHANNEL_UM:g})"))
        else:
            if shutil.which("sta") is None:
                raise checklib.CannotRun("sta is not installed")
            folder = checklib.build_folder("targets_tile")
            for corner in ("slow", "fast"):
                insertion, skew, registers = clock_arrivals(corner, folder, options)
                items.append((insertion <= TILE_INSERTION_PS and skew <= TILE_SKEW_PS,
                              f"{corner}: insertion {insertion:.0f} ps (380), skew {skew:.0f} ps (60) over {registers} registers"))

        figures = "; ".join(("" if passed else "MISS ") + text for passed, text in items)
        if level == "cluster":
            figures += "; the cluster's clock figures come from the flat timing check"
        return all(passed for passed, _ in items), figures

    checklib.guarded(check, body)


if __name__ == "__main__":
    main()
