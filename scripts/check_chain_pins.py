#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_chain_pins.py : chain pins facing across the tile row
# ------------------------------------------------------------------------------

import argparse
import re

import checklib
import layout

TILE = "cgra_tile"
OFFSET_TOLERANCE_UM = 0.001
EDGE_TOLERANCE_UM = 0.001
TWINS = (("west_", "east_"), ("scan_in", "scan_out"))

# What the row's outer chain pins must be joined to in the cluster, first
# match wins. tied_low is a tie cell's output, port a cluster port of the
# named pattern (through buffers), scan_flop the scan input of one of the
# top's flops (the core chains go on through the top's own flops), logic
# other cells of the top, open no load.
ENDS = [
    ("W", r"west_psum_(valid|data|flags)(\[\d+\])?", "tied_low", ""),
    ("W", r"west_psum_credit", "open", ""),
    ("W", r"west_(cfg|token)_\w+(\[\d+\])?", "logic", ""),
    ("W", r"scan_in\[(\d+)\]", "port", r"scan_in[\1]"),
    ("E", r"east_psum_credit", "tied_low", ""),
    ("E", r"east_token_valid", "logic", ""),
    ("E", r"east_token_tag(\[\d+\])?", "open", ""),
    ("E", r"east_(psum|cfg)_\w+(\[\d+\])?", "open", ""),
    ("E", r"scan_out\[(\d+)\]", "scan_flop", ""),
]
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")


def twin_of(name):
    for west, east in TWINS:
        if name.startswith(west):
            return east + name[len(west):]
    return None


def centre_y(box):
    return (box[1] + box[3]) / 2


# ==============================================================================
# Tile abstract
# ==============================================================================

def tile_sides(master, findings):
    """West and east pins of the abstract by name: (layer, box) of the first shape."""
    sides = {"W": {}, "E": {}}
    stray = []
    for name, pin in master.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"]:
            raise checklib.CannotRun(f"pin {name} of the tile LEF has no shape")
        layer, box = pin["shapes"][0]
        layers = {shape_layer for shape_layer, _ in pin["shapes"]}
        if len(layers) > 1:
            stray.append(f"{name} on {sorted(layers)}")
        west = abs(box[0]) <= EDGE_TOLERANCE_UM
        east = abs(box[2] - master.width) <= EDGE_TOLERANCE_UM
        chain = twin_of(name) is not None or any(name.startswith(east_name) for _, east_name in TWINS)
        if west:
            sides["W"][name] = (layer, box)
        elif east:
            sides["E"][name] = (layer, box)
        if chain and not (west or east):
            stray.append(f"{name} off the west and east edges")
        elif (west or east) and not chain:
            stray.append(f"{name} on a chain edge")
    findings.append(("abstract_edges", not stray, f"{len(sides['W'])} west and {len(sides['E'])} east pins on "
                     f"{master.width:.3f} x {master.height:.3f} um" + (f" ({'; '.join(stray[:4])})" if stray else "")))

    misses = []
    for name, (layer, box) in sorted(sides["W"].items()):
        east = twin_of(name)
        if east not in sides["E"]:
            misses.append(f"{name} has no east twin")
            continue
        east_layer, east_box = sides["E"][east]
        offset = abs(centre_y(box) - centre_y(east_box))
        if layer != east_layer or offset > OFFSET_TOLERANCE_UM:
            misses.append(f"{name} {layer} at {centre_y(box):.3f} against {east} {east_layer} at {centre_y(east_box):.3f}")
    unpaired = [name for name in sides["E"] if not any(twin_of(west) == name for west in sides["W"])]
    misses += [f"{name} has no west twin" for name in sorted(unpaired)]
    findings.append(("abstract_twins", not misses and sides["W"],
                     f"{len(sides['W'])} west/east twins, {len(misses)} apart in offset or layer" +
                     (f" ({'; '.join(misses[:4])})" if misses else "")))
    return sides


# ==============================================================================
# Cluster connectivity
# ==============================================================================

def read_nets(path):
    """Connections of every net, without its wiring."""
    nets = {}
    inside = False
    name = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = layout.unescape(words[1])
                nets[name] = []
                line = " ".join(words[2:])
            elif words[0] in ("+", "NEW"):
                name = None
                continue
            elif name is None:
                continue
            head = line.split(" + ")[0].split("+ ROUTED")[0]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[name].append((layout.unescape(match[1]), layout.unescape(match[2])))
            if "+" in line or ";" in line:
                name = None
    if not inside:
        raise checklib.CannotRun(f"{path} has no NETS section")
    if not nets:
        raise checklib.CannotRun(f"{path} has an empty NETS section")
    return nets


class Connectivity:
    def __init__(self, design, masters, nets):
        self.design, self.masters, self.nets = design, masters, nets
        self.net_of = {connection: name for name, connections in nets.items() for connection in connections}

    def kind(self, net, tile, depth=0):
        """What a chain end's net reaches besides the tile: tied_low, tied_high, port, scan_flop, logic or open."""
        others = [(instance, pin) for instance, pin in self.nets.get(net, []) if instance != tile]
        if not others:
            return "open", ""
        ports = [pin for instance, pin in others if instance == "PIN"]
        if ports:
            return "port", ",".join(sorted(ports))
        cells = [self.design.components[instance].master for instance, _ in others if instance in self.design.components]
        if len(cells) != len(others):
            raise checklib.CannotRun(f"net {net} names an instance that the DEF does not place")
        if all(TIE_LOW.match(cell) for cell in cells):
            return "tied_low", ""
        if all(TIE_HIGH.match(cell) for cell in cells):
            return "tied_high", ""
        if len(others) == 1 and layout.SCAN_FLOP.match(cells[0]) and others[0][1] == "SI":
            return "scan_flop", others[0][0]
        # Buffers between a scan pin and its port
        if len(others) == 1 and layout.BUFFER.match(cells[0]) and depth < 16:
            instance, pin = others[0]
            onward = "Y" if pin == "A" else "A"
            if (instance, onward) in self.net_of:
                return self.kind(self.net_of[(instance, onward)], instance, depth + 1)
            return "logic", cells[0]
        return "logic", ",".join(sorted(set(cells))[:3])


def expected_end(side, name):
    for end_side, pattern, kind, port in ENDS:
        match = re.fullmatch(pattern, name)
        if end_side == side and match:
            return kind, match.expand(port) if port else ""
    return None, ""


# ==============================================================================
# Row
# ==============================================================================

def check_row(findings, design, master, sides, pin_net, connectivity):
    tiles = sorted((name for name, component in design.components.items() if component.master == TILE),
                   key=lambda name: design.components[name].x)
    if len(tiles) < 2:
        raise checklib.CannotRun(f"{design.path} places {len(tiles)} tiles")
    rows = {round(design.components[name].y, 4) for name in tiles}
    orients = {design.components[name].orient for name in tiles}
    findings.append(("row", len(rows) == 1 and orients <= {"N", "FS"} and len(orients) == 1,
                     f"{len(tiles)} tiles at y {sorted(rows)}, orientations {sorted(orients)}"))

    pairs, misses, worst, gaps = 0, [], 0.0, []
    for west_tile, east_tile in zip(tiles, tiles[1:]):
        sent_component, taken_component = design.components[west_tile], design.components[east_tile]
        for west_name, (west_layer, west_box) in sorted(sides["W"].items()):
            east_name = twin_of(west_name)
            if east_name not in sides["E"]:
                continue
            east_layer, east_box = sides["E"][east_name]
            pairs += 1
            sent = layout.placed_pin_box(sent_component, master, east_box)
            taken = layout.placed_pin_box(taken_component, master, west_box)
            offset = abs(centre_y(sent) - centre_y(taken))
            worst = max(worst, offset)
            gaps.append(taken[0] - sent[2])
            where = f"{west_tile}/{east_name} and {east_tile}/{west_name}"
            if east_layer != west_layer or offset > OFFSET_TOLERANCE_UM:
                misses.append(f"{where}: {east_layer} at {centre_y(sent):.3f} against {west_layer} at {centre_y(taken):.3f}")
            if taken[0] < sent[2]:
                misses.append(f"{where}: pins overlap in x")
            net = pin_net.get((west_tile, east_name))
            if net is None or net != pin_net.get((east_tile, west_name)):
                misses.append(f"{where}: not on one net ({net} and {pin_net.get((east_tile, west_name))})")
    findings.append(("abutments", pairs and not misses,
                     f"{pairs} facing pairs across {len(tiles) - 1} channels, {len(misses)} apart or not joined, "
                     f"worst offset {1000 * worst:.0f} nm, pins {min(gaps):.3f} to {max(gaps):.3f} um apart" +
                     (f" ({'; '.join(misses[:4])})" if misses else "")))

    # The row's two ends
    end_misses, counts = [], {}
    for side, tile in (("W", tiles[0]), ("E", tiles[-1])):
        for name in sorted(sides[side]):
            wanted, wanted_port = expected_end(side, name)
            if wanted is None:
                end_misses.append(f"{tile}/{name} has no rule for the row's end")
                continue
            net = pin_net.get((tile, name))
            kind, what = connectivity.kind(net, tile) if net else ("open", "")
            counts[(side, kind)] = counts.get((side, kind), 0) + 1
            if kind != wanted or (wanted == "port" and what != wanted_port):
                end_misses.append(f"{tile}/{name}: {kind} {what} where {wanted} {wanted_port} is required".rstrip())
    summary = ", ".join(f"{'west' if side == 'W' else 'east'} {kind} {count}" for (side, kind), count in sorted(counts.items()))
    findings.append(("row_ends", not end_misses, f"{tiles[0]} west and {tiles[-1]} east: {summary}" +
                     (f" ({'; '.join(end_misses[:4])})" if end_misses else "")))


def main():
    parser = argparse.ArgumentParser(description="Chain pins of the tile abstract facing across the cluster's tile row")
    parser.add_argument("--def", dest="def_file", default="build/cluster/final.def")
    parser.add_argument("--lef", default="build/tile/views/cgra_tile.lef")
    options = parser.parse_args()

    def body():
        lef = checklib.existing(options.lef, "tile abstract")
        def_file = checklib.existing(options.def_file, "cluster DEF")
        masters = layout.read_lefs([lef])
        if TILE not in masters:
            raise checklib.CannotRun(f"{lef} has no MACRO {TILE}")
        master = masters[TILE]
        design = layout.Design(def_file)
        if design.name != "cgra_cluster":
            raise checklib.CannotRun(f"{def_file} holds {design.name}, not cgra_cluster")
        print(f"chain_pins: {lef} in {def_file}")

        findings = []
        sides = tile_sides(master, findings)
        tiles = {name for name, component in design.components.items() if component.master == TILE}
        nets = read_nets(def_file)
        pin_net = {connection: name for name, connections in nets.items() for connection in connections if connection[0] in tiles}
        if not pin_net:
            raise checklib.CannotRun(f"no net of {def_file} reaches a tile pin")
        check_row(findings, design, master, sides, pin_net, Connectivity(design, masters, nets))
        for name, passed, detail in findings:
            print(f"  {'ok  ' if passed else 'MISS'} {name:<15} {detail}")
        failed = [name for name, passed, _ in findings if not passed]
        return not failed, f"{len(findings) - len(failed)} of {len(findings)} items" + (f"; failed: {', '.join(failed)}" if failed else "")

    checklib.guarded(f"chain_pins {checklib.layout_name('cluster')}", body)


if __name__ == "__main__":
    main()
