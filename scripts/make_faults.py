#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_faults.py : bad inputs for the project's own checks
# ------------------------------------------------------------------------------

import argparse
import gzip
import pathlib
import re
import sys

import checklib


def layer_pitch(tech_lef, layer):
    text = checklib.existing(tech_lef, "technology LEF").read_text(errors="replace")
    match = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", match[1], re.M) if match else None
    if pitch is None:
        raise checklib.CannotRun(f"{tech_lef} gives no pitch for {layer}")
    return float(pitch[1])


# ==============================================================================
# A chain pin moved by one track
# ==============================================================================

def moved_pin(options):
    source = checklib.existing(options.lef, "tile abstract")
    text = source.read_text()
    block = re.search(rf"^  PIN {re.escape(options.pin)}\n(.*?)^  END {re.escape(options.pin)}\n", text, re.M | re.S)
    if block is None:
        raise checklib.CannotRun(f"{source} has no pin {options.pin}")
    layer = re.search(r"LAYER (\S+) ;", block[1])
    rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", block[1])
    if layer is None or rect is None:
        raise checklib.CannotRun(f"pin {options.pin} of {source} has no layer or shape")
    pitch = layer_pitch(options.tech_lef, layer[1])
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1:g} {y1 + pitch:.3f} {x2:g} {y2 + pitch:.3f} ;"
    body = block[1][:rect.start()] + moved + block[1][rect.end():]
    start = block.start(1)
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:start] + body + text[block.end(1):])
    print(f"{out}: {options.pin} moved up by one {layer[1]} track ({pitch} um)")


# ==============================================================================
# One timing arc of a Liberty view shifted
# ==============================================================================

def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise checklib.CannotRun("unbalanced braces in the Liberty view")


def shifted_arc(options):
    source = checklib.existing(options.lib, "Liberty view")
    raw = source.read_bytes()
    text = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if unit is None:
        raise checklib.CannotRun(f"{source} has no time_unit of 1ps or 1ns")
    shift = options.ps if unit[1] == "ps" else options.ps / 1000.0

    pin_start = text.find(f'pin("{options.pin}")')
    if pin_start < 0:
        pin_start = text.find(f"pin({options.pin})")
    if pin_start < 0:
        raise checklib.CannotRun(f"{source} has no pin {options.pin}")
    pin_end = group_end(text, pin_start)
    timing = text.find("timing()", pin_start, pin_end)
    if timing < 0:
        timing = text.find("timing ()", pin_start, pin_end)
    if timing < 0:
        raise checklib.CannotRun(f"pin {options.pin} of {source} has no timing group")
    timing_end = group_end(text, timing)
    arc = text[timing:timing_end]
    kinds = re.findall(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", arc)
    if not kinds:
        raise checklib.CannotRun(f"the first arc of {options.pin} has no delay or constraint table")

    def raise_values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", lambda value: f"{float(value[0]) + shift:.4f}", match[2])
        return match[1] + numbers + match[3]

    shifted = re.sub(r"(\b(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\)\s*;)",
                     raise_values, arc, flags=re.S)
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:timing] + shifted + text[timing_end:])
    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
    print(f"{out}: {', '.join(sorted(set(kinds)))} of {options.pin} from {related[1] if related else '?'} "
          f"raised by {options.ps:g} ps")


def main():
    parser = argparse.ArgumentParser(description="Writes a bad input for one of the project's own checks")
    commands = parser.add_subparsers(dest="fault", required=True)
    pin = commands.add_parser("moved-pin", help="a tile abstract with one chain pin moved by one track")
    pin.add_argument("--lef", default="build/tile/views/cgra_tile.lef")
    pin.add_argument("--tech-lef", required=True)
    pin.add_argument("--pin", default="east_psum_valid")
    pin.add_argument("--out", required=True)
    arc = commands.add_parser("shifted-arc", help="a tile Liberty view with one arc later by some picoseconds")
    arc.add_argument("--lib", required=True)
    arc.add_argument("--pin", default="east_psum_valid")
    arc.add_argument("--ps", type=float, default=15.0)
    arc.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"moved-pin": moved_pin, "shifted-arc": shifted_arc}[options.fault](options)
    except checklib.CannotRun as reason:
        print(f"make_faults: {reason}")
        sys.exit(1)


if __name__ == "__main__":
    main()
