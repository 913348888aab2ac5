#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_power_ratio.py : idle standard-cell power against full load
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shutil

import checklib
import check_scan_shift

RATIO = 0.15
CORNER = "typical"

# A window of the flat cluster dumps about 2 GB a microsecond, so each run's
# window is cut to its first microsecond of steady activity
WINDOW_NS = 1000.0
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.eE+]+)$", re.M)
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TILE = re.compile(r"^(gen_tile\[\d+\]\.u_tile)/")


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


def power_groups(report):
    """Internal, switching, leakage and total of each group of the power report, in mW."""
    rows = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in GROUPS:
            try:
                rows[words[0]] = [1000 * float(word) for word in words[1:5]]
            except ValueError:
                raise checklib.CannotRun(f"unparsed line of {report}: {line[:80]}")
    if set(rows) != set(GROUPS):
        raise checklib.CannotRun(f"{report} lacks a group of the power report")
    return rows


def owner_of(instance):
    """A tile instance, or the top's unit that a flat cell name starts with."""
    instance = instance.replace("\\", "")
    match = TILE.match(instance)
    if match:
        return match[1]
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    return head if head.startswith("u_") else "top clock tree and glue"


def power_by_owner(path):
    owners = {}
    rows = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"[-0-9.eE+]+", words[0]):
            continue
        owner = owner_of(words[4])
        owners[owner] = owners.get(owner, 0.0) + 1000 * float(words[3])
        rows += 1
    if not rows:
        raise checklib.CannotRun(f"{path} lists no instance")
    return owners


def clocked_registers(path):
    """Registers by owner whose clock pin toggled in the window, against all registers."""
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "END":
        raise checklib.CannotRun(f"{path} ends early")
    counts = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if len(words) != 3 or words[0] != "CLOCK":
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
        try:
            density = float(words[2])
        except ValueError:
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:80]}")
        owner = owner_of(words[1])
        total, toggled = counts.get(owner, (0, 0))
        counts[owner] = (total + 1, toggled + (density > 0))
    return counts


def describe_idle(groups, owners, clocks):
    cells = {name: values for name, values in groups.items() if name not in ("Macro", "Pad", "Total")}
    total = sum(values[3] for values in cells.values())
    parts = sorted(((values[3], name) for name, values in cells.items()), reverse=True)
    kinds = [sum(values[index] for values in cells.values()) for index in range(3)]
    shares = ", ".join(f"{name.lower()} {100 * value / total:.0f}%" for value, name in parts)
    kind_text = ", ".join(f"{name} {100 * value / total:.0f}%" for name, value in zip(("internal", "switching", "leakage"), kinds))
    tiles = sum(value for owner, value in owners.items() if TILE.match(owner + "/"))
    top = sorted(((value, owner) for owner, value in owners.items() if not TILE.match(owner + "/")), reverse=True)[:3]
    tile_regs = [counts for owner, counts in clocks.items() if TILE.match(owner + "/")]
    tile_total = sum(total for total, _ in tile_regs)
    tile_clocked = sum(clocked for _, clocked in tile_regs)
    top_total = sum(total for owner, (total, _) in clocks.items() if not TILE.match(owner + "/"))
    top_clocked = sum(clocked for owner, (_, clocked) in clocks.items() if not TILE.match(owner + "/"))
    busiest = sorted(((clocked, owner) for owner, (_, clocked) in clocks.items() if not TILE.match(owner + "/") and clocked),
                     reverse=True)[:4]
    return (f"idle power by group: {shares}; by kind: {kind_text}; tiles {tiles:.2f} mW, top's largest "
            f"{', '.join(f'{owner} {value:.2f}' for value, owner in top)} mW; clocked in idle: {tile_clocked} of {tile_total} "
            f"tile registers and {top_clocked} of {top_total} of the top's "
            f"({', '.join(f'{owner} {clocked}' for clocked, owner in busiest)})")


def window_of(text, test, run):
    """The window that the bench prints for a run as FIGURE TEST_start_ns and TEST_end_ns."""
    figures = dict(FIGURE.findall(text))
    start, end = f"{test}_start_ns", f"{test}_end_ns"
    if "BENCH PASS" not in text or start not in figures or end not in figures:
        raise checklib.CannotRun(f"the {run} run on RTL did not pass or gave no {start} and {end}")
    start_ns = float(figures[start])
    end_ns = min(float(figures[end]), start_ns + WINDOW_NS)
    if end_ns <= start_ns:
        raise checklib.CannotRun(f"the {run} window from {start_ns} to {end_ns} ns is empty")
    return start_ns, end_ns, float(figures[end])


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power of the cluster against its full load")
    parser.add_argument("--idle-run", default="+test=idle", help="the idle run")
    parser.add_argument("--full-run", default="+test=full_load", help="the full-load run, every unit firing each cycle")
    parser.add_argument("--reduction-run", default="+test=workload", help="the reduction workload, reported only")
    parser.add_argument("--jobs", type=int, default=2, help="power sessions side by side, 4 threads each")
    parser.add_argument("--minutes", type=float, default=120)
    parser.add_argument("--cluster-netlist", default="build/cluster/final.v")
    parser.add_argument("--cluster-spef", default="build/cluster/final.spef")
    options = parser.parse_args()
    runs = {"idle": options.idle_run, "full": options.full_run, "reduction": options.reduction_run}

    def body():
        if shutil.which("sta") is None:
            raise checklib.CannotRun("sta is not installed")
        os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        design = checklib.design("cluster")
        bench = design["bench"]
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        for run, plusarg in runs.items():
            if plusarg not in bench["plusargs"]:
                raise checklib.CannotRun(f"the cluster bench has no {plusarg} run for the {run} load")
        bench_files = [checklib.existing(name, "bench file") for name in bench["files"]]
        tile_netlist = checklib.existing("build/tile/final.v", "tile netlist")
        cluster_netlist = checklib.existing(options.cluster_netlist, "cluster netlist")
        tile_spef = checklib.existing("build/tile/final.spef", "tile parasitics")
        cluster_spef = checklib.existing(options.cluster_spef, "cluster parasitics")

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

        # Activity of each distinct run: the RTL run gives the window, the
        # netlist run its activity
        windows, sessions = {}, {}
        for plusarg in dict.fromkeys(runs.values()):
            test = plusarg.split("=", 1)[1]
            code, text = simulate(f"{test}_rtl", [*rtl, *(checklib.ROOT / name for name in models), *bench_files, no_window],
                                  [plusarg, period], folder, bench["top"], options.minutes)
            # Four-state runs end with exit 1 on assertions that fail on
            # unknown state before reset, so the bench's own verdict decides
            start_ns, end_ns, steady_end = window_of(text, test, plusarg)
            windows[plusarg] = (start_ns, end_ns, steady_end)
            dump = folder / f"{test}.vcd"
            dump.unlink(missing_ok=True)
            code, text = simulate(f"{test}_netlist", [*gates, *bench_files, window],
                                  [plusarg, period, f"+window_from_ns={start_ns}", f"+window_to_ns={end_ns}",
                                   f"+dump_file={dump}"], folder, bench["top"], options.minutes)
            if "power_window:" not in text or not dump.is_file():
                raise checklib.CannotRun(f"the {plusarg} run on the netlist dumped no window (exit {code}); see {folder}")
            report = folder / f"{test}_power.txt"
            sessions[plusarg] = (report, dump, {
                "POWER_NETLISTS": f"{tile_netlist} {cluster_netlist}", "POWER_TOP": "cgra_cluster",
                "POWER_CORNER": CORNER, "POWER_SPEF": str(cluster_spef),
                "POWER_BLOCK_SPEFS": " ".join(f"{{{tile}}} {tile_spef}" for tile in tiles),
                "POWER_SDC": str(checklib.ROOT / "constraints/cluster_func.sdc"),
                "POWER_SCOPE": f"{bench['top']}/dut", "POWER_VCD": str(dump), "POWER_OUT": str(report),
            })

        def analyse(plusarg):
            report, dump, environment = sessions[plusarg]
            log = folder / f"{report.stem}.log"
            code, _ = checklib.run(["sta", "-no_init", "-threads", "4", "-exit", "scripts/power.tcl"], log,
                                   options.minutes, environment)
            if code != 0 or not report.is_file():
                raise checklib.CannotRun(f"sta ended with {code} on {plusarg}; see {log}")
            dump.unlink()
            return plusarg, report

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            reports = dict(pool.map(analyse, sessions))

        power = {}
        for run, plusarg in runs.items():
            groups = power_groups(reports[plusarg])
            cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
            power[run] = (cells, groups["Macro"][3], groups)
            start_ns, end_ns, steady_end = windows[plusarg]
            print(f"  {run:<10} {plusarg:<16} window {start_ns:.1f} to {end_ns:.1f} ns"
                  f"{f' (steady to {steady_end:.1f})' if steady_end > end_ns else ''}: "
                  f"standard cells {cells:.2f} mW, SRAMs {groups['Macro'][3]:.2f} mW left out")

        idle_report = reports[runs["idle"]]
        print("  " + describe_idle(power["idle"][2], power_by_owner(idle_report.with_name(idle_report.name + ".instances")),
                                   clocked_registers(idle_report.with_name(idle_report.name + ".clocks"))))
        ratio = power["idle"][0] / power["full"][0]
        figures = (f"at TT with extracted parasitics: idle {power['idle'][0]:.2f} mW, full load {power['full'][0]:.2f} mW "
                   f"({runs['full']}), ratio {100 * ratio:.1f}% (at most {100 * RATIO:.0f}%); reduction workload "
                   f"{power['reduction'][0]:.2f} mW ({100 * power['idle'][0] / power['reduction'][0]:.1f}% idle to it)")
        return ratio <= RATIO, figures

    checklib.guarded(f"power_ratio {checklib.layout_name('cluster')}", body)


if __name__ == "__main__":
    main()
