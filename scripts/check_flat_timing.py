#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_flat_timing.py : tile boundary timing, flat against the tile's Liberty
# ------------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import shutil
import statistics

import checklib

CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
BOUNDARY_PS = 10.0
INSERTION_PS = 650.0
TILE_SKEW_PS = 60.0
ACROSS_SKEW_PS = 120.0
NEIGHBOUR_SKEW_PS = 40.0

# Each view's clock-to-output must lie below the slower corner's by this share
CORNER_STEP = 0.05

GROUPS = ("chain", "chain_end", "south", "scan", "control")
CHECKS = {"setup": "max", "hold": "min"}


# ==============================================================================
# Timer runs
# ==============================================================================

def run_view(view, corner, paths, folder, minutes, references=None, detail=None):
    name = f"{view}_{corner}" + ("_detail" if detail else "")
    out = folder / f"{name}.tsv"
    out.unlink(missing_ok=True)
    for key in ("FLAT_REFERENCES", "FLAT_DETAIL"):
        os.environ.pop(key, None)
    if references:
        os.environ["FLAT_REFERENCES"] = " ".join(f"{clock} {pin}" for clock, pin in sorted(references.items()))
    if detail:
        items = folder / f"{name}_items.tsv"
        items.write_text("".join(f"{instance}\t{port}\t{CHECKS[check]}\n" for instance, port, check in detail))
        os.environ["FLAT_DETAIL"] = str(items)
    os.environ.update({
        "FLAT_VIEW": view, "FLAT_CORNER": corner, "FLAT_OUT": str(out),
        "FLAT_TILE_LIB": str(paths["views"] / f"cgra_tile_{CORNERS[corner]}.lib"),
        "FLAT_TILE_NETLIST": str(paths["tile_netlist"]), "FLAT_CLUSTER_NETLIST": str(paths["cluster_netlist"]),
        "FLAT_TILE_SPEF": str(paths["tile_spef"]), "FLAT_CLUSTER_SPEF": str(paths["cluster_spef"]),
        "FLAT_SDC": str(checklib.ROOT / "constraints/cluster_func.sdc"),
    })
    code, _ = checklib.run(["sta", "-no_init", "-threads", "4", "-exit", "scripts/flat_timing.tcl"],
                           folder / f"{name}.log", minutes)
    if code != 0 or not out.is_file():
        raise checklib.CannotRun(f"sta ended with {code} on the {view} view at {corner}; see {folder / f'{name}.log'}")
    return read_records(out, detail is not None)


def read_records(path, detail):
    records = {"PIN": {}, "CLOCK": {}, "TILECLOCK": {}, "REFERENCE": {}, "DETAIL": {}}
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
            elif words[0] == "DETAIL" and len(words) == 10:
                check = {value: key for key, value in CHECKS.items()}[words[3]]
                records["DETAIL"][(words[1], words[2], check)] = {
                    "slack": _slack(words[4]), "start": words[5], "end": words[6], "edge": words[7],
                    "edge_arrival": _slack(words[8]), "arrival": _slack(words[9])}
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
    if detail and not records["DETAIL"]:
        raise checklib.CannotRun(f"{path} holds no path detail")
    if not detail and not records["PIN"]:
        raise checklib.CannotRun(f"{path} holds no tile pin")
    return records


def _slack(word):
    return None if word == "none" else float(word)


def tile_index(name):
    numbers = re.findall(r"\[(\d+)\]", name)
    return int(numbers[-1]) if numbers else name


# ==============================================================================
# Comparison by port group
# ==============================================================================

def group_of(instance, port, first, last):
    if port.startswith("scan_in") or port.startswith("scan_out"):
        return "scan"
    if port in ("core_rst_n", "scan_en"):
        return "control"
    if port.startswith("west_"):
        return "chain_end" if tile_index(instance) == first else "chain"
    if port.startswith("east_"):
        return "chain_end" if tile_index(instance) == last else "chain"
    return "south"


def compare(flat, liberty):
    indices = [tile_index(instance) for instance, _ in liberty["PIN"]]
    first, last = min(indices), max(indices)
    groups = {group: {"compared": 0, "pins": set(), "worst": 0.0, "item": None, "misses": []} for group in GROUPS}
    for key, (direction, *slacks) in sorted(liberty["PIN"].items()):
        group = groups[group_of(*key, first, last)]
        group["pins"].add(key)
        if key not in flat["PIN"]:
            group["misses"].append(f"{key[0]}/{key[1]} missing from the flat view")
            continue
        for check, lib_slack, flat_slack in zip(CHECKS, slacks, flat["PIN"][key][1:]):
            if lib_slack is None and flat_slack is None:
                continue
            group["compared"] += 1
            if lib_slack is None or flat_slack is None:
                group["misses"].append(f"{key[0]}/{key[1]} {check} timed in one view only")
                continue
            difference = abs(lib_slack - flat_slack)
            if group["item"] is None or difference > group["worst"]:
                group["worst"] = difference
                group["item"] = (key[0], key[1], check, lib_slack, flat_slack)
            if difference > BOUNDARY_PS:
                group["misses"].append(f"{key[0]}/{key[1]} {check} {lib_slack:.1f} against {flat_slack:.1f} ps flat")
    return groups


def cause(item, liberty_detail, flat_detail, direction):
    """Splits a slack difference at the tile's edge into the tile's side and the top's side."""
    instance, port, check, lib_slack, flat_slack = item
    model, real = liberty_detail.get((instance, port, check)), flat_detail.get((instance, port, check))
    text = f"{instance}/{port} {check}: Liberty {lib_slack:+.1f} ps, flat {flat_slack:+.1f} ps"
    if not model or not real or model["edge_arrival"] is None or real["edge_arrival"] is None:
        return text + "; no path detail"
    edge = model["edge_arrival"] - real["edge_arrival"]
    # A later arrival lowers setup slack and raises hold slack
    sign = -1 if check == "setup" else 1
    edge_effect = sign * edge
    rest = (lib_slack - flat_slack) - edge_effect
    if direction == "output":
        parts = (f"at the tile's edge the model's clock-to-output arrives {edge:+.1f} ps against the flat arrival "
                 f"at {real['edge']}, which leaves {rest:+.1f} ps of slack to the top's side (pin load, wire, capture clock)")
    else:
        parts = (f"the driver {real['edge']} arrives {edge:+.1f} ps apart (the pin's load), which leaves {rest:+.1f} ps "
                 f"of slack to the tile's side (the model's constraint against the flat path into the tile)")
    return f"{text}; {parts}; flat path {real['start']} to {real['end']}"


# ==============================================================================
# Views by corner
# ==============================================================================

def clock_to_output(path):
    """The first table value of every rising-edge delay arc, in ps."""
    raw = path.read_bytes()
    text = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode(errors="replace")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if unit is None:
        raise checklib.CannotRun(f"{path} has no time_unit of 1ps or 1ns")
    scale = 1.0 if unit[1] == "ps" else 1000.0
    values = []
    for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", text, re.S):
        body = arc[1]
        if "rising_edge" not in body:
            continue
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"\s*([-0-9.eE+]+)", body, re.S)
        if table:
            values.append(scale * float(table[1]))
    if not values:
        raise checklib.CannotRun(f"{path} has no clock-to-output arc")
    return statistics.median(values), len(values)


def check_corner_views(views):
    figures = {corner: clock_to_output(checklib.existing(views / f"cgra_tile_{suffix}.lib", f"tile view at {corner}"))
               for corner, suffix in CORNERS.items()}
    order = list(CORNERS)
    ordered = all(figures[later][0] <= (1 - CORNER_STEP) * figures[earlier][0] for earlier, later in zip(order, order[1:]))
    counts = {count for _, count in figures.values()}
    text = ("views' median clock-to-output " +
            ", ".join(f"{CORNERS[corner]} {figures[corner][0]:.1f} ps" for corner in order) +
            f" over {'/'.join(str(count) for count in sorted(counts))} arcs")
    return ordered and len(counts) == 1, text, {CORNERS[corner]: round(figures[corner][0], 1) for corner in order}


# ==============================================================================
# Clock figures
# ==============================================================================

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
    # Insertion inside each tile, from its clock pin to its registers
    inside = [late - liberty["TILECLOCK"][tile][2] for tile in tiles if tile in liberty["TILECLOCK"] for late in by_tile[tile]]
    return {"insertion": latest, "tile_skew": tile_skew, "across": across, "neighbour": neighbour,
            "spread": spread, "tiles": len(tiles), "pins": len(arrivals),
            "tile_pin_min": min(arrivals, default=float("nan")), "tile_pin_max": max(arrivals, default=float("nan")),
            "inside_min": min(inside, default=float("nan")), "inside_max": max(inside, default=float("nan"))}


def clock_passes(figures):
    return (figures["insertion"] <= INSERTION_PS and figures["tile_skew"] <= TILE_SKEW_PS and
            figures["across"] <= ACROSS_SKEW_PS and figures["neighbour"] <= NEIGHBOUR_SKEW_PS and
            figures["tiles"] > 0 and figures["pins"] == figures["tiles"])


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the cluster with its tiles against the tiles' Liberty")
    parser.add_argument("--tile-netlist", default="build/tile/final.v")
    parser.add_argument("--cluster-netlist", default="build/cluster/final.v")
    parser.add_argument("--tile-spef", default="build/tile/final.spef")
    parser.add_argument("--cluster-spef", default="build/cluster/final.spef")
    parser.add_argument("--views", default="build/tile/views")
    parser.add_argument("--corners", default=",".join(CORNERS), help="some of slow, typical and fast")
    parser.add_argument("--minutes", type=float, default=60)
    options = parser.parse_args()

    def body():
        if shutil.which("sta") is None:
            raise checklib.CannotRun("sta is not installed")
        corners = options.corners.split(",")
        if not corners or any(corner not in CORNERS for corner in corners):
            raise checklib.CannotRun(f"corners {options.corners} are not among {', '.join(CORNERS)}")
        paths = {
            "tile_netlist": checklib.existing(options.tile_netlist, "tile netlist"),
            "cluster_netlist": checklib.existing(options.cluster_netlist, "cluster netlist"),
            "tile_spef": checklib.existing(options.tile_spef, "tile parasitics"),
            "cluster_spef": checklib.existing(options.cluster_spef, "cluster parasitics"),
            "views": checklib.path_of(options.views),
        }
        # Views older than the tile's netlist describe another layout
        newest = max(paths["tile_netlist"].stat().st_mtime, paths["tile_spef"].stat().st_mtime)
        for corner, suffix in CORNERS.items():
            view = checklib.existing(f"{paths['views']}/cgra_tile_{suffix}.lib", f"tile view at {corner}")
            if view.stat().st_mtime < newest:
                raise checklib.CannotRun(f"{view.name} is older than the tile netlist or parasitics it should describe")
        os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        folder = checklib.build_folder("flat_timing")

        views_ok, views_text, clock_to_q = check_corner_views(paths["views"])
        print(f"flat_timing: {views_text}")
        passed = views_ok
        parts = [views_text]
        figures = {"clock_to_output_ps": clock_to_q, "corners": {}}
        print(f"  {'corner':<8}{'group':<11}{'pins':>6}{'slacks':>8}{'worst ps':>10}{'over':>6}  worst item")
        for corner in corners:
            liberty = run_view("liberty", corner, paths, folder, options.minutes)
            flat = run_view("flat", corner, paths, folder, options.minutes, liberty["REFERENCE"])
            if flat["REFERENCE"] != liberty["REFERENCE"]:
                raise checklib.CannotRun(f"port delays at {corner} count from {flat['REFERENCE']} flat "
                                         f"and from {liberty['REFERENCE']} by the tile views")
            groups = compare(flat, liberty)
            worst_items = [group["item"][:3] for group in groups.values() if group["item"]]
            liberty_detail = run_view("liberty", corner, paths, folder, options.minutes, detail=worst_items)["DETAIL"]
            flat_detail = run_view("flat", corner, paths, folder, options.minutes, liberty["REFERENCE"],
                                   detail=worst_items)["DETAIL"]

            compared = sum(group["compared"] for group in groups.values())
            misses = [miss for group in groups.values() for miss in group["misses"]]
            worst_group = max(groups, key=lambda name: groups[name]["worst"])
            passed &= not misses and compared > 0
            corner_figures = {"compared": compared, "groups": {}}
            for name, group in groups.items():
                item = group["item"]
                where = f"{item[0]}/{item[1]} {item[2]}" if item else "-"
                print(f"  {CORNERS[corner]:<8}{name:<11}{len(group['pins']):>6}{group['compared']:>8}"
                      f"{group['worst']:>10.1f}{len(group['misses']):>6}  {where}")
                corner_figures["groups"][name] = {"pins": len(group["pins"]), "slacks": group["compared"],
                                                  "worst_ps": round(group["worst"], 1), "over": len(group["misses"])}
            for name in GROUPS:
                if groups[name]["item"]:
                    direction = liberty["PIN"][groups[name]["item"][:2]][0]
                    print(f"    {CORNERS[corner]} {name}: {cause(groups[name]['item'], liberty_detail, flat_detail, direction)}")
            for miss in misses[:10]:
                print(f"    {CORNERS[corner]} over {BOUNDARY_PS:g} ps: {miss}")

            clocks = clock_figures(flat, liberty)
            passed &= clock_passes(clocks)
            corner_figures["clock"] = {key: round(value, 1) if isinstance(value, float) else value for key, value in clocks.items()}
            figures["corners"][CORNERS[corner]] = corner_figures
            print(f"    {CORNERS[corner]} clock: insertion {clocks['insertion']:.0f} ps from the root (at most {INSERTION_PS:g}), "
                  f"tile clock pins {clocks['tile_pin_min']:.0f} to {clocks['tile_pin_max']:.0f} ps "
                  f"({clocks['across']:.0f} apart, limit {ACROSS_SKEW_PS:g}; neighbours {clocks['neighbour']:.0f}, "
                  f"limit {NEIGHBOUR_SKEW_PS:g}), inside a tile {clocks['inside_min']:.0f} to {clocks['inside_max']:.0f} ps "
                  f"(skew {clocks['tile_skew']:.0f}, limit {TILE_SKEW_PS:g})")
            parts.append(f"{CORNERS[corner]}: {compared} slacks, worst {groups[worst_group]['worst']:.1f} ps ({worst_group}), "
                         f"{len(misses)} over {BOUNDARY_PS:g}; insertion {clocks['insertion']:.0f} ps")

        (folder / "figures.json").write_text(json.dumps(figures, indent=2) + "\n")
        return passed, "; ".join(parts)

    checklib.guarded(f"flat_timing {checklib.layout_name('cluster')}", body)


if __name__ == "__main__":
    main()
