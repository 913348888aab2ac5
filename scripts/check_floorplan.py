#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import re
import tomllib

import checklib
import layout

# Targets of the statement of work, by level
TARGETS = {
    "tile": {
        "utilization": 0.68, "aspect": 4.0, "chains": 4, "lockups": True,
        "chain_layers": {"M4", "M6"}, "south_layer": "M5",
    },
    "cluster": {
        "utilization": 0.62, "aspect": 4.0 / 7.0, "chains": 5, "lockups": False,
        "tiles": 8, "channel_um": 10.0,
    },
}
UTILIZATION_TOLERANCE = 0.01
PLACED_GROWTH = 0.10
ASPECT_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.05
OFFSET_TOLERANCE = 0.001
PIN_FRONT_UM = 2.0

SCAN_FLOP = layout.SCAN_FLOP
LOCKUP = layout.LOCKUP
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
RESET_FLOP = re.compile(r"^DFFASR")


class Findings:
    def __init__(self):
        self.rows = []

    def item(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))
        print(f"  {'ok  ' if passed else 'MISS'} {name:<22} {detail}")

    def failed(self):
        return [name for name, passed, _ in self.rows if not passed]


# ==============================================================================
# Outline, utilization and layers
# ==============================================================================

def check_outline(findings, level, design, masters, settings, floorplan_report):
    target = TARGETS[level]
    die = design.die
    core = design.core()
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    findings.item("aspect", abs(ratio / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                  f"die {width:.3f} x {height:.3f} um, height/width {ratio:.4f} against {target['aspect']:.4f}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise checklib.CannotRun(f"no LEF for {component.master}")
        if layout.PHYSICAL_ONLY.match(component.master) and not component.master.startswith("TAPCELL"):
            continue
        area = master.width * master.height
        if master.is_block:
            macro_area += area
        else:
            cell_area += area
    placed = (cell_area + macro_area) / core_area

    setting = float(settings.get("core_utilization", "nan"))
    findings.item("utilization_setting", abs(setting - target["utilization"]) < 1e-9,
                  f"flow setting {setting:.2f} against {target['utilization']:.2f}")

    report = floorplan_report
    if not report.is_file():
        raise checklib.CannotRun(f"floorplan report {report} is missing")
    values = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1:]
    try:
        synthesized = float(values["cell_area"][0]) + float(values["macro_area"][0])
    except (KeyError, ValueError):
        raise checklib.CannotRun(f"floorplan report {report} gives no cell_area and macro_area")
    initial = synthesized / core_area
    findings.item("utilization", abs(initial - target["utilization"]) <= UTILIZATION_TOLERANCE,
                  f"{100 * initial:.1f}% at the floorplan, {100 * placed:.1f}% placed, core {core_area:.0f} um2")
    findings.item("utilization_placed", target["utilization"] - UTILIZATION_TOLERANCE <= placed
                  <= target["utilization"] + PLACED_GROWTH,
                  f"{100 * placed:.1f}% placed, within {100 * target['utilization']:.0f}% and "
                  f"{100 * (target['utilization'] + PLACED_GROWTH):.0f}%")
    return core


def check_layers(findings, level, design, settings):
    limits = tomllib.loads(checklib.existing(f"signoff/{level}.limits.toml", "limits file").read_text())
    top = layout.layer_number(limits["routing"]["top_layer"])
    supply = limits["routing"]["top_supply_layer"]
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            raise checklib.CannotRun(f"the flow settings have no {name}")
        low, _, high = settings[name].partition("-")
        findings.item(name, layout.layer_number(high or low) <= top and layout.layer_number(low) >= 1,
                      f"{settings[name]}, top layer M{top}")
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    high = [pin.name for pin in signal if layout.layer_number(pin.layer) > top]
    findings.item("pin_layers", not high, f"{len(signal)} signal pins, {len(high)} above M{top}" +
                  (f" ({', '.join(high[:4])})" if high else ""))
    supplies = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    wrong = sorted({pin.name for pin in supplies for layer in pin.layers if layer != supply})
    findings.item("supply_pins", supplies and not wrong,
                  f"{len(supplies)} supply pins on {sorted({layer for pin in supplies for layer in pin.layers})}, "
                  f"required {supply}")


# ==============================================================================
# Pins
# ==============================================================================

def side_of(box, die):
    distances = {"W": abs(box[0] - die[0]), "E": abs(die[2] - box[2]), "S": abs(box[1] - die[1]), "N": abs(die[3] - box[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def mirror_name(name):
    for west, east in (("west_", "east_"), ("scan_in", "scan_out")):
        if name.startswith(west):
            return east + name[len(west):]
    return None


def expected_side(level, name):
    if level == "tile":
        if name.startswith(("west_", "scan_in")):
            return "W"
        if name.startswith(("east_", "scan_out")):
            return "E"
        return "S"
    if name.startswith(("net_", "core_")) or name == "scan_en":
        return "S"
    return "W"


def check_pins(findings, level, design):
    die = design.die
    core = design.core()
    width = die[2] - die[0]
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    wrong_side, wrong_layer, wrong_place = [], [], []
    for name, pin in signal.items():
        side = side_of(pin.box, die)
        if side != expected_side(level, name):
            wrong_side.append(f"{name} on {side}")
        centre_x = (pin.box[0] + pin.box[2]) / 2
        centre_y = (pin.box[1] + pin.box[3]) / 2
        if level == "tile":
            allowed = TARGETS["tile"]["chain_layers"] if side in ("W", "E") else {TARGETS["tile"]["south_layer"]}
            if pin.layer not in allowed:
                wrong_layer.append(f"{name} on {pin.layer}")
        elif side == "S" and not width / 4 <= centre_x - die[0] <= 3 * width / 4:
            wrong_place.append(f"{name} at x {centre_x:.1f}")
        elif side == "W" and not core[1] <= centre_y <= core[3]:
            wrong_place.append(f"{name} at y {centre_y:.1f}")
    findings.item("pin_sides", not wrong_side, f"{len(signal)} signal pins, {len(wrong_side)} on the wrong edge" +
                  (f" ({', '.join(wrong_side[:4])})" if wrong_side else ""))
    if level == "tile":
        findings.item("pin_layers_by_side", not wrong_layer, f"{len(wrong_layer)} off M4/M6 (W, E) or M5 (S)" +
                      (f" ({', '.join(wrong_layer[:4])})" if wrong_layer else ""))
        check_offsets(findings, design)
    else:
        findings.item("pin_regions", not wrong_place,
                      f"{len(wrong_place)} south pins off the middle half or west pins beyond the core's height" +
                      (f" ({', '.join(wrong_place[:4])})" if wrong_place else ""))


def check_offsets(findings, design):
    pairs = unmatched = 0
    misses = []
    for name, pin in design.pins.items():
        east = mirror_name(name)
        if east is None:
            continue
        pairs += 1
        other = design.pins.get(east)
        if other is None:
            unmatched += 1
            misses.append(f"{east} missing")
            continue
        offset = abs((pin.box[1] + pin.box[3]) / 2 - (other.box[1] + other.box[3]) / 2)
        if offset > OFFSET_TOLERANCE or pin.layer != other.layer:
            misses.append(f"{name} {pin.layer} vs {east} {other.layer}, {1000 * offset:.0f} nm apart")
    findings.item("chain_pin_offsets", pairs and not misses,
                  f"{pairs} west/east pairs, {len(misses)} apart in offset or layer" +
                  (f" ({'; '.join(misses[:3])})" if misses else ""))


# ==============================================================================
# Macros, tiles and keep-outs
# ==============================================================================

def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_macros(findings, level, design, masters, settings, core):
    blocks = {name: component for name, component in design.components.items() if masters[component.master].is_block}
    outlines = {name: layout.placed_outline(component, masters[component.master]) for name, component in blocks.items()}

    # Keep-outs
    halo_default = float(settings.get("macro_halo", "0") or 0)
    zones = []
    for name, component in blocks.items():
        left, bottom, right, top = component.halo if any(component.halo) else (halo_default,) * 4
        box = outlines[name]
        zones.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    zones += [(f"blockage {index}", box) for index, (soft, box) in enumerate(design.blockages) if not soft]
    intruders = []
    for name, component in design.components.items():
        master = masters[component.master]
        if master.is_block:
            continue
        box = layout.placed_outline(component, master)
        for zone, area in zones:
            if overlaps(box, area):
                intruders.append(f"{name} in {zone}")
                break
    findings.item("keep_outs", not intruders,
                  f"{len(zones)} keep-out zones (halo {halo_default:g} um where the DEF gives none), "
                  f"{len(intruders)} cells inside" + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    if level != "cluster":
        findings.item("macros", not blocks, f"{len(blocks)} macros in the tile")
        return

    # Tile row
    tiles = sorted((name for name, component in blocks.items() if component.master == "cgra_tile"), key=lambda name: outlines[name][0])
    target = TARGETS["cluster"]
    findings.item("tile_count", len(tiles) == target["tiles"], f"{len(tiles)} tiles")
    if not tiles:
        return
    rows = {round(outlines[name][1], 3) for name in tiles}
    orients = {blocks[name].orient for name in tiles}
    north = core[3] - max(outlines[name][3] for name in tiles)
    findings.item("tile_row", len(rows) == 1 and orients <= {"N", "FS"} and len(orients) == 1 and north <= target["channel_um"],
                  f"tiles at y {sorted(rows)}, orientations {sorted(orients)}, {north:.2f} um below the core's north edge")
    channels = [outlines[east][0] - outlines[west][2] for west, east in zip(tiles, tiles[1:])]
    findings.item("tile_channels", channels and all(0 < gap <= target["channel_um"] for gap in channels),
                  f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, at most {target['channel_um']:g}")
    check_row_pins(findings, tiles, blocks, masters)

    # SRAMs
    srams = [name for name, component in blocks.items() if component.master.startswith("fakeram")]
    south = min(outlines[name][1] for name in tiles)
    north_of_band = [name for name in srams if outlines[name][3] > south]
    findings.item("sram_band", srams and not north_of_band,
                  f"{len(srams)} SRAMs, {len(north_of_band)} reaching into the tile row")
    legal = [name for name in srams if blocks[name].orient not in ("N", "FN", "FS", "S")]
    blocked, facing = [], {"W": 0, "E": 0}
    for name in srams:
        component, master = blocks[name], masters[blocks[name].master]
        box = outlines[name]
        pin_side = sram_pin_side(component, master)
        facing[pin_side] += 1
        front = (box[0] - PIN_FRONT_UM, box[1], box[0], box[3]) if pin_side == "W" else (box[2], box[1], box[2] + PIN_FRONT_UM, box[3])
        if front[0] < core[0] or front[2] > core[2] or any(overlaps(front, outlines[other]) for other in blocks if other != name):
            blocked.append(name)
    findings.item("macro_orientation", not legal and not blocked,
                  f"{facing['W']} SRAMs with pins west, {facing['E']} east, {len(blocked)} facing a macro or the core edge, "
                  f"{len(legal)} turned" + (f" ({', '.join((legal + blocked)[:3])})" if legal or blocked else ""))


def sram_pin_side(component, master):
    xs = [(shape[0] + shape[2]) / 2 for pin in master.pins.values() if pin["use"] == "SIGNAL" for _, shape in pin["shapes"]]
    if not xs:
        raise checklib.CannotRun(f"{master.name} has no signal pin shapes in its LEF")
    west = sum(xs) / len(xs) < master.width / 2
    return "W" if west == (component.orient in ("N", "FS")) else "E"


def check_row_pins(findings, tiles, blocks, masters):
    master = masters["cgra_tile"]
    misses = pairs = 0
    for west_tile, east_tile in zip(tiles, tiles[1:]):
        for name, pin in master.pins.items():
            partner = mirror_name(name)
            if partner is None or partner not in master.pins or not pin["shapes"]:
                continue
            pairs += 1
            layer, shape = master.pins[partner]["shapes"][0]
            sent = layout.placed_pin_box(blocks[west_tile], master, shape)
            got_layer, got_shape = pin["shapes"][0]
            taken = layout.placed_pin_box(blocks[east_tile], master, got_shape)
            if abs((sent[1] + sent[3]) / 2 - (taken[1] + taken[3]) / 2) > OFFSET_TOLERANCE or layer != got_layer:
                misses += 1
    findings.item("row_pin_offsets", pairs and not misses, f"{pairs} facing pin pairs across {len(tiles) - 1} channels, {misses} apart")


# ==============================================================================
# Scan chains
# ==============================================================================

def check_chains(findings, level, design, masters, record):
    target = TARGETS[level]
    netlist = layout.Netlist(design, masters)
    chains = layout.trace_chains(netlist, design)
    complete = {index for index, (_, end, _) in chains.items() if end == f"scan_out[{index}]"}
    broken = {index: end for index, (_, end, _) in chains.items() if index not in complete}
    findings.item("chain_count", len(chains) == target["chains"] and not broken,
                  f"{len(complete)} of {target['chains']} chains from scan_in[i] to scan_out[i]" +
                  (f"; broken: {'; '.join(f'{index}: {end}' for index, end in sorted(broken.items()))}" if broken else ""))

    # Every flop in exactly one chain
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    stitched = [what for elements, _, _ in chains.values() for kind, what in elements if kind == "flop"]
    plain = sorted(name for name, component in design.components.items()
                   if PLAIN_FLOP.match(component.master) and not RESET_FLOP.match(component.master)
                   and not (LOCKUP.match(component.master) and name in {what for elements, _, _ in chains.values() for _, what in elements}))
    findings.item("chain_cover", len(stitched) == len(set(stitched)) == len(scan_flops) and not plain,
                  f"{len(set(stitched))} of {len(scan_flops)} scan flops stitched, {len(stitched) - len(set(stitched))} twice, "
                  f"{len(plain)} plain flops outside the reset synchronizers" + (f" ({', '.join(plain[:3])})" if plain else ""))

    # Clocks, lockups and order
    mixed, lockup_misses, order_misses, sync_ends = [], [], [], []
    lengths = {}
    for index, (elements, end, _) in sorted(chains.items()):
        roots = {netlist.clock_root(what[0] if kind == "tile" else what) for kind, what in elements}
        if len(roots) != 1 or None in roots:
            mixed.append(f"{index}: {sorted(str(root) for root in roots)}")
        lengths[index] = sum(1 for kind, _ in elements if kind == "flop")
        flops = [what for kind, what in elements if kind == "flop"]
        if flops and "stage1" in flops[-1]:
            sync_ends.append(f"{index}: {flops[-1]}")
        if target["lockups"]:
            if not elements or elements[-1][0] != "latch":
                lockup_misses.append(str(index))
        if level == "cluster":
            tiles = [what[0] for kind, what in elements if kind == "tile"]
            positions = [index_ for index_, (kind, _) in enumerate(elements) if kind == "tile"]
            expected = target["tiles"] if index < 4 else 0
            row = sorted(tiles, key=lambda name: design.components[name].x)
            contiguous = not positions or positions[-1] - positions[0] == len(positions) - 1
            if len(tiles) != expected or tiles != row or not contiguous:
                order_misses.append(f"{index}: {len(tiles)} tiles" + ("" if tiles == row else " out of row order") +
                                    ("" if contiguous else " with own flops between"))
            wanted = "ahb_hclk" if index == 4 else "core_clk"
            if roots != {wanted}:
                mixed.append(f"{index}: {sorted(str(root) for root in roots)} instead of {wanted}")
    findings.item("chain_clocks", not mixed, "no chain mixes clocks" if not mixed else "; ".join(mixed[:3]))
    findings.item("chain_ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage" +
                  (f" ({'; '.join(sync_ends)})" if sync_ends else ""))
    if target["lockups"]:
        findings.item("chain_lockups", not lockup_misses, f"{len(chains) - len(lockup_misses)} of {len(chains)} chains end in a lockup latch")
    if level == "cluster":
        findings.item("chain_order", not order_misses, "chains 0 to 3 pass tiles 0 to 7 in row order, chain 4 none"
                      if not order_misses else "; ".join(order_misses[:3]))
    print(f"  chain lengths (own flops): {', '.join(f'{index}: {length}' for index, length in sorted(lengths.items()))}")

    # The flow's record of the chains
    if record is not None:
        if not record.is_file():
            raise checklib.CannotRun(f"the flow's chain record {record} is missing")
        recorded = read_record(record)
        traced = {index: [what for kind, what in elements if kind != "tile"] for index, (elements, _, _) in chains.items()}
        differ = [str(index) for index in sorted(set(recorded) | set(traced)) if recorded.get(index) != traced.get(index)]
        findings.item("chain_record", not differ, f"{len(recorded)} recorded chains, {len(differ)} differ from the placed netlist" +
                      (f" ({', '.join(differ)})" if differ else ""))
    return lengths


def read_record(path):
    """Chains as the flow records them: chain, position, instance, cell and clock by tab."""
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise checklib.CannotRun(f"{path} does not start with the columns chain, position, instance")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:60]}")
        chains.setdefault(int(words[0]), []).append((int(words[1]), layout.unescape(words[2])))
    return {index: [name for _, name in sorted(rows)] for index, rows in chains.items()}


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on a placed level")
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/placed.def")
    parser.add_argument("--floorplan-report", help="default build/LEVEL/reports/1_floorplan.txt")
    parser.add_argument("--chain-record", help="the flow's chain record; default build/LEVEL/scan_chains.tsv")
    options = parser.parse_args()
    check = f"floorplan {checklib.layout_name(options.level)}"

    def body():
        root = checklib.ROOT
        def_file = checklib.path_of(options.def_file or f"build/{options.level}/placed.def")
        report = checklib.path_of(options.floorplan_report or f"build/{options.level}/reports/1_floorplan.txt")
        record = checklib.path_of(options.chain_record or f"build/{options.level}/scan_chains.tsv")

        settings = layout.flow_settings(options.level)
        masters = layout.read_lefs(layout.platform_views(settings, options.level))
        design = layout.Design(def_file, with_nets=True)
        if design.name != checklib.LEVELS[options.level]:
            raise checklib.CannotRun(f"{def_file} holds {design.name}, not {checklib.LEVELS[options.level]}")
        print(f"{check}: {def_file.relative_to(root) if def_file.is_relative_to(root) else def_file}, "
              f"{len(design.components)} components, {len(design.pins)} pins")

        findings = Findings()
        core = check_outline(findings, options.level, design, masters, settings, report)
        check_layers(findings, options.level, design, settings)
        check_pins(findings, options.level, design)
        check_macros(findings, options.level, design, masters, settings, core)
        check_chains(findings, options.level, design, masters, record)

        failed = findings.failed()
        summary = f"{len(findings.rows) - len(failed)} of {len(findings.rows)} items met"
        if failed:
            summary += f"; missed: {', '.join(failed)}"
        return not failed, summary

    checklib.guarded(check, body)


if __name__ == "__main__":
    main()
