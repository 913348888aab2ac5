#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_power_ratio.py : idle standard-cell power against full load
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil

import checklib
import check_scan_shift

RATIO = 0.15

# A window of the flat cluster dumps about 2 GB a microsecond, so each run's
# window is cut to its first microsecond of steady activity
WINDOW_NS = 1000.0
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.eE+]+)$", re.M)
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]

# Windows of the cluster bench's runs, by the figures that bound them
WINDOWS = {
    "+test=idle": ("idle_start_ns", "idle_end_ns"),
    "+test=workload": ("workload_start_ns", "workload_end_ns"),
}


def window_module(path, scopes):
    """A second top that dumps the netlist scopes and their cells' pins over the window that plusargs give, then ends
    the run."""
    dumps = "".join(f"      $dumpvars(2, {scope});\n" for scope in scopes)
    path.write_text(
        "module power_window;\n"
        "  timeunit 1ns;\n  timeprecision 1ps;\n\n"
        "  real from_ns;\n  real to_ns;\n  string dump_file;\n\n"
        "  initial begin\n"
        "    if ($value$plusargs(\"window_from_ns=%f\", from_ns) && $value$plusargs(\"window_to_ns=%f\", to_ns) &&\n"
        "        $value$plusargs(\"dump_file=%s\", dump_file)) begin\n"
        "      #(from_ns);\n"
        "      $dumpfile(dump_file);\n"
        f"{dumps}"
        "      #(to_ns - from_ns);\n"
        "      $display(\"power_window: %.1f to %.1f ns\", from_ns, to_ns);\n"
        "      $finish;\n"
        "    end\n"
        "  end\n"
        "endmodule\n")
    return path


def simulate(name, files, plusargs, folder, bench_top, minutes):
    filelist = folder / f"{name}.f"
    filelist.write_text("\n".join([*map(str, files), *plusargs]) + "\n")
    command = checklib.tool_command("POWER_SIM", top=bench_top, window="power_window", filelist=filelist)
    code, text = checklib.run(command, folder / f"{name}.log", minutes)
    return code, text


def standard_cell_mw(report):
    """Total less the macro and pad groups, in mW."""
    rows = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = float(words[4])
    if set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise checklib.CannotRun(f"{report} lacks a group of the power report")
    return 1000 * (rows["Total"] - rows["Macro"] - rows["Pad"]), 1000 * rows["Macro"]


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power of the cluster against its sustained workload")
    parser.add_argument("--idle-run", default="+test=idle", choices=WINDOWS, help="the idle run")
    parser.add_argument("--full-run", default="+test=workload", choices=WINDOWS, help="the sustained run")
    parser.add_argument("--minutes", type=float, default=120)
    options = parser.parse_args()
    runs = {"idle": options.idle_run, "full": options.full_run}

    def body():
        if shutil.which("sta") is None:
            raise checklib.CannotRun("sta is not installed")
        os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        design = checklib.design("cluster")
        bench = design["bench"]
        bench_files = [checklib.existing(name, "bench file") for name in bench["files"]]
        tile_netlist = checklib.existing("build/tile/final.v", "tile netlist")
        cluster_netlist = checklib.existing("build/cluster/final.v", "cluster netlist")
        tile_spef = checklib.existing("build/tile/final.spef", "tile parasitics")
        cluster_spef = checklib.existing("build/cluster/final.spef", "cluster parasitics")

        folder = checklib.build_folder("power_ratio")
        tiles = [name.lstrip("\\") for name in re.findall(r"^\s*cgra_tile\s+(\S+)\s*\(", cluster_netlist.read_text(), re.M)]
        if not tiles:
            raise checklib.CannotRun(f"{cluster_netlist} has no cgra_tile instance")
        dut = f"{bench['top']}.dut"
        window = window_module(folder / "power_window.sv", [dut, *(f"{dut}.\\{tile} " for tile in tiles)])
        no_window = window_module(folder / "power_window_rtl.sv", [])
        rtl = [checklib.ROOT / name for name in checklib.rtl_files("cluster")]
        models = ["tb/models/ICGx2_ASAP7_75t_L.sv", *MODELS]
        gates = [*check_scan_shift.cell_models(folder), *(checklib.ROOT / name for name in MODELS),
                 checklib.ROOT / "rtl/cgra_pkg.sv", tile_netlist, cluster_netlist]

        power = {}
        for run, plusarg in runs.items():
            start, end = WINDOWS[plusarg]
            # The RTL run gives the window, the netlist run its activity
            code, text = simulate(f"{run}_rtl", [*rtl, *(checklib.ROOT / name for name in models), *bench_files, no_window],
                                  [plusarg], folder, bench["top"], options.minutes)
            # Four-state runs end with exit 1 on assertions that fail on
            # unknown state before reset, so the bench's own verdict decides
            figures = dict(FIGURE.findall(text))
            if "BENCH PASS" not in text or start not in figures or end not in figures:
                raise checklib.CannotRun(f"the {run} run on RTL did not pass or gave no {start} and {end} (exit {code})")
            start_ns = float(figures[start])
            end_ns = min(float(figures[end]), start_ns + WINDOW_NS)
            if end_ns <= start_ns:
                raise checklib.CannotRun(f"the {run} window from {start_ns} to {end_ns} ns is empty")
            dump = folder / f"{run}.vcd"
            dump.unlink(missing_ok=True)
            code, text = simulate(f"{run}_netlist", [*gates, *bench_files, window],
                                  [plusarg, f"+window_from_ns={start_ns}", f"+window_to_ns={end_ns}",
                                   f"+dump_file={dump}"], folder, bench["top"], options.minutes)
            if "power_window:" not in text or not dump.is_file():
                raise checklib.CannotRun(f"the {run} run on the netlist dumped no window (exit {code}); see {folder}")

            report = folder / f"{run}_power.txt"
            os.environ.update({
                "POWER_NETLISTS": f"{tile_netlist} {cluster_netlist}", "POWER_TOP": "cgra_cluster",
                "POWER_SPEF": str(cluster_spef),
                "POWER_BLOCK_SPEFS": " ".join(f"{{{tile}}} {tile_spef}" for tile in tiles),
                "POWER_SDC": str(checklib.ROOT / "constraints/cluster_func.sdc"),
                "POWER_SCOPE": f"{bench['top']}/dut", "POWER_VCD": str(dump), "POWER_OUT": str(report),
            })
            code, _ = checklib.run(["sta", "-no_init", "-threads", "4", "-exit", "scripts/power.tcl"],
                                   folder / f"{run}_power.log", options.minutes)
            if code != 0 or not report.is_file():
                raise checklib.CannotRun(f"sta ended with {code} on the {run} activity; see {folder / f'{run}_power.log'}")
            power[run] = (*standard_cell_mw(report), end_ns - start_ns)
            dump.unlink()

        ratio = power["idle"][0] / power["full"][0]
        figures = (f"idle {power['idle'][0]:.2f} mW over {power['idle'][2]:.0f} ns, full load {power['full'][0]:.2f} mW "
                   f"over {power['full'][2]:.0f} ns, ratio {100 * ratio:.1f}% (at most {100 * RATIO:.0f}%); "
                   f"SRAMs {power['idle'][1]:.2f} and {power['full'][1]:.2f} mW left out")
        return ratio <= RATIO, figures

    checklib.guarded("power_ratio cluster", body)


if __name__ == "__main__":
    main()
