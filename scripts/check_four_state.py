#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_four_state.py : no unknown control output after reset
# ------------------------------------------------------------------------------

import argparse
import re

import checklib

MODELS = {
    "tile":    ["tb/models/ICGx2_ASAP7_75t_L.sv"],
    "cluster": ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"],
}
CONTROLS = {"tile": 7, "cluster": 6}
SUMMARY = re.compile(r"^four_state: cycles (\d+) outputs (\d+) unknown (\d+)$", re.M)
UNKNOWN = re.compile(r"four_state: (\w+) unknown (\d+) cycles after reset")
RELEASE = re.compile(r"^four_state: reset released at (\d+) ps$", re.M)
ASSERTION = re.compile(r"concurrent assertion failed\s+Time: (\d+)\s+Scope: (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Four-state run of one level from unknown registers")
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design description's")
    parser.add_argument("--minutes", type=float, default=10)
    options = parser.parse_args()
    check = f"four_state {options.level}"

    def body():
        rtl = options.rtl or checklib.rtl_files(options.level)
        harness = f"scripts/four_state_{options.level}.sv"
        files = [*rtl, *MODELS[options.level], harness]
        for name in files:
            checklib.existing(name, "source")

        folder = checklib.build_folder(f"four_state_{options.level}")
        filelist = folder / "files.f"
        filelist.write_text("\n".join(str(checklib.ROOT / name) for name in files) + "\n")
        command = checklib.tool_command("FOUR_STATE_SIM", top=f"four_state_{options.level}", filelist=filelist)
        code, text = checklib.run(command, folder / "run.log", options.minutes)

        summary = SUMMARY.search(text)
        if summary is None:
            raise checklib.CannotRun(f"the run printed no summary (exit {code}); see {folder / 'run.log'}")
        cycles, outputs, unknown = map(int, summary.groups())
        if outputs != CONTROLS[options.level] or cycles == 0:
            raise checklib.CannotRun(f"the harness checked {outputs} outputs over {cycles} cycles")

        release = RELEASE.search(text)
        if release is None:
            raise checklib.CannotRun("the run printed no reset release")
        released = int(release[1])

        # Assertions of the RTL may fail on unknown state while reset is still
        # on its way through the registered reset tree, but not after it
        failures = [(int(time), scope) for time, scope in ASSERTION.findall(text)]
        late = [(time, scope) for time, scope in failures if time > released]
        other = len(re.findall(r"^ERROR", text, re.M)) - len(failures) - unknown
        if other:
            raise checklib.CannotRun(f"{other} errors other than assertions and unknown outputs; see {folder / 'run.log'}")

        first = {}
        for name, cycle in UNKNOWN.findall(text):
            first.setdefault(name, int(cycle))
        named = ", ".join(f"{name} from cycle {cycle}" for name, cycle in first.items())
        figures = f"{outputs} control outputs over {cycles} cycles after reset, {unknown} unknown samples"
        if named:
            figures += f" ({named})"
        figures += f"; {len(failures)} RTL assertion failures before the reset release at {released} ps, {len(late)} after"
        if late:
            figures += f" (first {late[0][1]} at {late[0][0]} ps)"
        return unknown == 0 and not late, figures

    checklib.guarded(check, body)


if __name__ == "__main__":
    main()
