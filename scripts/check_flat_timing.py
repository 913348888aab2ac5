#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_flat_timing.py : tile boundary timing, flat against the tile's Liberty
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil

import checklib

CORNERS = {"slow": "ss", "fast": "ff"}
BOUNDARY_PS = 10.0
INSERTION_PS = 650.0
TILE_SKEW_PS = 60.0
ACROSS_SKEW_PS = 120.0
NEIGHBOUR_SKEW_PS = 40.0


def run_view(view, corner, paths, folder, minutes, references=None):
    out = folder / f"{view}_{corner}.tsv"
    out.unlink(missing_ok=True)
    os.environ.pop("FLAT_REFERENCES", None)
    if references:
        os.environ["FLAT_REFERENCES"] = " ".join(f"{clock} {pin}" for clock, pin in sorted(references.items()))
    environment = {
        "FLAT_VIEW": view, "FLAT_CORNER": corner, "FLAT_OUT": str(out),
        "FLAT_TILE_LIB": str(paths["views"] / f"cgra_tile_{CORNERS[corner]}.lib"),
        "FLAT_TILE_NETLIST": str(paths["tile_netlist"]), "FLAT_CLUSTER_NETLIST": str(paths["cluster_netlist"]),
        "FLAT_TILE_SPEF": str(paths["tile_spef"]), "FLAT_CLUSTER_SPEF": str(paths["cluster_spef"]),
        "FLAT_SDC": str(checklib.ROOT / "constraints/cluster_func.sdc"),
    }
    os.environ.update(environment)
    code, _ = checklib.run(["sta", "-no_init", "-threads", "4", "-exit", "scripts/flat_timing.tcl"],
                           folder / f"{view}_{corner}.log", minutes)
    if code != 0 or not out.is_file():
        raise checklib.CannotRun(f"sta ended with {code} on the {view} view at {corner}; see {folder / f'{view}_{corner}.log'}")
    return read_records(out)


def read_records(path):
    records = {"PIN": {}, "CLOCK": {}, "TILECLOCK": {}, "REFERENCE": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise checklib.CannotRun(f"{path} ends early")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        try:
            if words[0] == "PIN" and len(words) == 6:
                records["PIN"][(words[1], words[2])] = (words[3], _slack(words[4]), _slack(words[5]))
            elif words[0] == "REFERENCE" and len(words) == 3:
                records["REFERENCE"][words[1]] = words[2]
            elif words[0] in ("CLOCK", "TILECLOCK") and len(words) == 5:
                records[words[0]][words[1]] = (words[2], float(words[3]), float(words[4]))
            else:
                raise ValueError
        except ValueError:
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
    if not records["PIN"]:
        raise checklib.CannotRun(f"{path} holds no tile pin")
    return records


def _slack(word):
    return None if word == "none" else float(word)


def tile_index(name):
    numbers = re.findall(r"\[(\d+)\]", name)
    return int(numbers[-1]) if numbers else name


def compare(flat, liberty):
    compared = missing = 0
    misses = []
    worst = 0.0
    for key, (direction, *slacks) in sorted(liberty["PIN"].items()):
        if key not in flat["PIN"]:
            missing += 1
            misses.append(f"{key[0]}/{key[1]} missing from the flat view")
            continue
        for side, lib_slack, flat_slack in zip(("setup", "hold"), slacks, flat["PIN"][key][1:]):
            if lib_slack is None and flat_slack is None:
                continue
            compared += 1
            if lib_slack is None or flat_slack is None:
                misses.append(f"{key[0]}/{key[1]} {side} timed in one view only")
                continue
            difference = abs(lib_slack - flat_slack)
            worst = max(worst, difference)
            if difference > BOUNDARY_PS:
                misses.append(f"{key[0]}/{key[1]} {side} {lib_slack:.1f} against {flat_slack:.1f} ps flat")
    return compared, misses, worst


def clock_figures(flat, liberty):
    latest = max(late for _, _, late in flat["CLOCK"].values())
    by_tile = {}
    for pin, (_, _, late) in flat["CLOCK"].items():
        owner = pin.split("/")[0]
        by_tile.setdefault(owner, []).append(late)
    tiles = sorted({instance for instance, _ in liberty["PIN"]} & set(by_tile))
    tile_skew = max((max(by_tile[tile]) - min(by_tile[tile]) for tile in tiles), default=0.0)
    pins = sorted(liberty["TILECLOCK"].items(), key=lambda item: tile_index(item[0]))
    arrivals = [late for _, (_, _, late) in pins]
    across = max(arrivals) - min(arrivals) if arrivals else float("nan")
    neighbour = max((abs(second - first) for first, second in zip(arrivals, arrivals[1:])), default=0.0)
    every_tile = [late for tile in tiles for late in by_tile[tile]]
    spread = max(every_tile) - min(every_tile) if every_tile else float("nan")
    return {"insertion": latest, "tile_skew": tile_skew, "across": across, "neighbour": neighbour,
            "spread": spread, "tiles": len(tiles), "pins": len(arrivals)}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the cluster with its tiles against the tiles' Liberty")
    parser.add_argument("--tile-netlist", default="build/tile/final.v")
    parser.add_argument("--cluster-netlist", default="build/cluster/final.v")
    parser.add_argument("--tile-spef", default="build/tile/final.spef")
    parser.add_argument("--cluster-spef", default="build/cluster/final.spef")
    parser.add_argument("--views", default="build/tile/views")
    parser.add_argument("--minutes", type=float, default=60)
    options = parser.parse_args()

    def body():
        if shutil.which("sta") is None:
            raise checklib.CannotRun("sta is not installed")
        paths = {
            "tile_netlist": checklib.existing(options.tile_netlist, "tile netlist"),
            "cluster_netlist": checklib.existing(options.cluster_netlist, "cluster netlist"),
            "tile_spef": checklib.existing(options.tile_spef, "tile parasitics"),
            "cluster_spef": checklib.existing(options.cluster_spef, "cluster parasitics"),
            "views": checklib.ROOT / options.views,
        }
        # Views older than the tile's netlist describe another layout
        newest = max(paths["tile_netlist"].stat().st_mtime, paths["tile_spef"].stat().st_mtime)
        for corner, suffix in CORNERS.items():
            view = checklib.existing(f"{options.views}/cgra_tile_{suffix}.lib", f"tile view at {corner}")
            if view.stat().st_mtime < newest:
                raise checklib.CannotRun(f"{view.name} is older than the tile netlist or parasitics it should describe")
        os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        folder = checklib.build_folder("flat_timing")

        passed = True
        parts = []
        clocks = None
        for corner in CORNERS:
            liberty = run_view("liberty", corner, paths, folder, options.minutes)
            flat = run_view("flat", corner, paths, folder, options.minutes, liberty["REFERENCE"])
            if flat["REFERENCE"] != liberty["REFERENCE"]:
                raise checklib.CannotRun(f"port delays at {corner} count from {flat['REFERENCE']} flat "
                                         f"and from {liberty['REFERENCE']} by the tile views")
            compared, misses, worst = compare(flat, liberty)
            passed &= not misses and compared > 0
            parts.append(f"{corner}: {compared} slacks on {len(liberty['PIN'])} tile pins, worst difference {worst:.1f} ps, "
                         f"{len(misses)} over {BOUNDARY_PS:g}")
            for miss in misses[:10]:
                print(f"  {corner}: {miss}")
            if corner == "slow":
                clocks = clock_figures(flat, liberty)

        figures = clocks
        clock_ok = (figures["insertion"] <= INSERTION_PS and figures["tile_skew"] <= TILE_SKEW_PS and
                    figures["across"] <= ACROSS_SKEW_PS and figures["neighbour"] <= NEIGHBOUR_SKEW_PS and
                    figures["tiles"] > 0 and figures["pins"] == figures["tiles"])
        parts.append(f"clock at slow: insertion {figures['insertion']:.0f} ps from the root (at most {INSERTION_PS:g}), "
                     f"skew in a tile {figures['tile_skew']:.0f} (60), tile clock pins {figures['across']:.0f} apart (120), "
                     f"neighbours {figures['neighbour']:.0f} (40), registers of all tiles {figures['spread']:.0f} apart")
        return passed and clock_ok, "; ".join(parts)

    checklib.guarded("flat_timing cluster", body)


if __name__ == "__main__":
    main()
