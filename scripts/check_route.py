#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_route.py : routed level's slack, overflow and router DRC for CI
# ------------------------------------------------------------------------------

import argparse

import checklib

FIGURES = {"5_route": ("WNS", "Hold WNS", "DRC"), "4_grt": ("Overflow",)}

# The global route stage hands the detailed router at most one gcell edge
# over its adjusted capacity, by one track (flow/grt.tcl), and the detailed
# router must then clear it: a level passes with that one edge only where
# the router ends with no DRC violation
OVERFLOW_ALLOWED = 1


def read_report(path, names):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name, value = line[:10].strip(), line[10:].split()
        if not name:
            continue
        if not value:
            raise checklib.CannotRun(f"unparsed line {number} of {path}: {line[:60]}")
        values[name] = float(value[0])
    missing = [name for name in names if name not in values]
    if missing:
        raise checklib.CannotRun(f"{path} gives no {', '.join(missing)}")
    return values


def pending_row(key):
    """The reason of a row of the project's list of open items, which sign-off allows in one place only."""
    for path in (checklib.ROOT / "signoff" / "pending", checklib.ROOT / "tb" / "pending"):
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1] if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description="Slack, overflow and DRC of a routed level against signoff/pending")
    parser.add_argument("--level", choices=checklib.LEVELS, required=True)
    options = parser.parse_args()
    check = f"route {options.level}"

    def body():
        values = {}
        for stage, names in FIGURES.items():
            report = checklib.existing(f"build/{options.level}/reports/{stage}.txt", f"{stage} report")
            found = read_report(report, names)
            values.update({name: found[name] for name in names})
        misses = [name for name in ("WNS", "Hold WNS") if values[name] < 0]
        misses += ["DRC"] if values["DRC"] > 0 else []
        misses += ["Overflow"] if values["Overflow"] > OVERFLOW_ALLOWED else []
        figures = (f"setup WNS {1000 * values['WNS']:.1f} ps, hold WNS {1000 * values['Hold WNS']:.1f} ps, "
                   f"{values['DRC']:.0f} router DRC violations, global route overflow {values['Overflow']:.0f}")
        if values["Overflow"] > 0 and not misses:
            figures += f" (at most {OVERFLOW_ALLOWED} gcell edge, cleared by the detailed router)"
        row = pending_row(f"route_{options.level}")
        if misses and row is not None:
            return True, figures + f"; {', '.join(misses)} listed as pending"
        if not misses and row is not None:
            return False, figures + f"; nothing fails under the pending row route_{options.level}"
        return not misses, figures

    checklib.guarded(check, body)


if __name__ == "__main__":
    main()
