#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan_shift.py : shift a pattern through every chain of a netlist
# ------------------------------------------------------------------------------

import argparse
import os
import pathlib
import re

import checklib
import layout

CHAINS = {"tile": 4, "cluster": 5}
FLAVOURS = {"L": "L", "SL": "SL"}
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
LINE = re.compile(r"^scan_shift: chain (\d+) length (\d+) samples (\d+) mismatches (\d+) unknown (\d+) polarity (-?\d+)$", re.M)


def cell_models(folder):
    """The kit's cell models, renamed for each threshold flavour the netlists use."""
    source = pathlib.Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    source = source / "verilog" / "stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")) + sorted(source.glob("empty.v"))
    if len(originals) < 2:
        raise checklib.CannotRun(f"no cell models in {source}")
    copies = []
    for flavour in FLAVOURS:
        for original in originals:
            text = original.read_text(errors="replace")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if flavour != "L":
                # Primitives are defined once, so only the first flavour keeps them
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            copy = folder / f"{original.stem}_{flavour}.v"
            copy.write_text(text)
            copies.append(copy)
    return copies


def chain_lengths(level, def_file, tile_def):
    settings = layout.flow_settings(level)
    masters = layout.read_lefs(layout.platform_views(settings, level))
    design = layout.Design(def_file, with_nets=True)
    chains = layout.trace_chains(layout.Netlist(design, masters), design)
    tile_lengths = chain_lengths("tile", tile_def, None) if level == "cluster" else {}
    lengths = {}
    for index, (elements, end, _) in chains.items():
        if end != f"scan_out[{index}]":
            raise checklib.CannotRun(f"chain {index} of {def_file} does not reach scan_out[{index}]: {end}")
        length = 0
        for kind, what in elements:
            if kind == "flop":
                length += 1
            elif kind == "tile":
                length += tile_lengths[int(re.search(r"\[(\d+)\]", what[1])[1])]
        lengths[index] = length
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a level's final netlist")
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    parser.add_argument("--netlist", help="default build/LEVEL/final.v")
    parser.add_argument("--def", dest="def_file", help="DEF whose chains give the lengths; default build/LEVEL/final.def")
    parser.add_argument("--lengths", help="chain lengths in place of those traced, as 0=N,1=N,...")
    parser.add_argument("--minutes", type=float, default=40)
    options = parser.parse_args()
    check = f"scan_shift {checklib.layout_name(options.level)}"

    def body():
        level = options.level
        netlist = checklib.existing(options.netlist or f"build/{level}/final.v", "netlist")
        files = ["rtl/cgra_pkg.sv"]
        if level == "cluster":
            files += [str(checklib.existing("build/tile/final.v", "tile netlist")), *MACRO_MODELS]
        files.append(str(netlist))

        if options.lengths:
            lengths = {int(key): int(value) for key, value in (pair.split("=") for pair in options.lengths.split(","))}
        else:
            def_file = checklib.existing(options.def_file or f"build/{level}/final.def", "DEF")
            tile_def = checklib.path_of("build/tile/final.def")
            lengths = chain_lengths(level, def_file, tile_def)
        if sorted(lengths) != list(range(CHAINS[level])):
            raise checklib.CannotRun(f"lengths for chains {sorted(lengths)}, expected 0 to {CHAINS[level] - 1}")

        folder = checklib.build_folder(f"scan_shift_{level}")
        models = cell_models(folder)
        filelist = folder / "files.f"
        entries = [str(model) for model in models] + [str(checklib.ROOT / name) for name in files]
        entries.append(str(checklib.ROOT / f"scripts/scan_shift_{level}.sv"))
        entries += [f"+length{index}={length}" for index, length in sorted(lengths.items())]
        filelist.write_text("\n".join(entries) + "\n")

        command = checklib.tool_command("SCAN_SHIFT_SIM", top=f"scan_shift_{level}", filelist=filelist)
        code, text = checklib.run(command, folder / "run.log", options.minutes)
        results = {int(row[0]): tuple(map(int, row[1:])) for row in LINE.findall(text)}
        if sorted(results) != sorted(lengths):
            raise checklib.CannotRun(f"the run reported chains {sorted(results)} (exit {code}); see {folder / 'run.log'}")

        failed = [index for index, (length, samples, mismatches, unknown, polarity) in results.items()
                  if mismatches or unknown or polarity < 0 or samples <= 0 or length != lengths[index]]
        figures = "; ".join(f"chain {index}: {length} flops, {samples} samples, {mismatches} wrong, {unknown} unknown, "
                            f"{'inverted' if polarity == 1 else 'true' if polarity == 0 else 'no data'}"
                            for index, (length, samples, mismatches, unknown, polarity) in sorted(results.items()))
        return code == 0 and not failed, figures

    checklib.guarded(check, body)


if __name__ == "__main__":
    main()
