#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fu_count_tree.py : the sources and benches of the project at another FU_COUNT
# ------------------------------------------------------------------------------
"""Writes a tree in which the benches of both levels run at another FU_COUNT.

FU_COUNT is a constant of cgra_pkg, and the benches take no parameter
override, so a run at another value needs a copy of the sources. The tree
holds rtl/, tb/, model/, designs/, signoff/, doc/ and constraints/ as they
stand in the working tree (in CI, a clean clone), with the package's
FU_COUNT set to the value asked for, and the
bench vectors that model/make_cases.py writes for that value in
tests/cases/. The sign-off command then runs the benches from the tree's
root. With --plant, one line of one source file is replaced as well, which
gives the check its bad input.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "designs", "signoff", "doc", "constraints"]
PACKAGE = pathlib.Path("rtl/cgra_pkg.sv")
FU_COUNT_LINE = re.compile(r"^(\s*localparam\s+int\s+FU_COUNT\s*=\s*)(\d+)(\s*;.*)$", re.M)
ACCEPTED = range(2, 7)


def fail(message):
    print(f"FAIL fu_count_tree: {message}", file=sys.stderr)
    sys.exit(1)


def set_fu_count(tree, count):
    path = tree / PACKAGE
    text = path.read_text()
    matches = FU_COUNT_LINE.findall(text)
    if len(matches) != 1:
        fail(f"{PACKAGE} sets FU_COUNT {len(matches)} times, not once")
    path.write_text(FU_COUNT_LINE.sub(lambda match: f"{match.group(1)}{count}{match.group(3)}", text))


def plant(tree, relative, old, new):
    path = tree / relative
    lines = path.read_text().split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == old.strip()]
    if len(found) != 1:
        fail(f"{relative} holds the line to replace {len(found)} times, not once")
    line = lines[found[0]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[found[0]] = indent + new.strip()
    path.write_text("\n".join(lines))
    print(f"{relative}:{found[0] + 1}: {old.strip()} -> {new.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fu-count", type=int, required=True)
    parser.add_argument("--out", required=True, help="the tree's folder, emptied first")
    parser.add_argument("--plant", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="replace the one line of FILE that reads OLD by NEW")
    args = parser.parse_args()

    if args.fu_count not in ACCEPTED:
        fail(f"FU_COUNT {args.fu_count} is outside the accepted range 2 to 6")
    tree = pathlib.Path(args.out).resolve()
    if tree == ROOT or tree in ROOT.parents or any(tree == ROOT / folder for folder in COPIED + ["tests"]):
        fail(f"emptying {tree} would remove the project's files")
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, tree / folder)
    (tree / "tests" / "cases").mkdir(parents=True)

    set_fu_count(tree, args.fu_count)
    if args.plant:
        plant(tree, *args.plant)

    result = subprocess.run([sys.executable, str(tree / "model" / "make_cases.py")], cwd=tree,
                            capture_output=True, text=True)
    (tree / "make_cases.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the model could not write the vectors at FU_COUNT {args.fu_count}; see {tree / 'make_cases.log'}")
    written = sorted(path.name for path in (tree / "tests" / "cases").glob("*.hex"))
    expected = sorted(path.name for path in (ROOT / "tests" / "cases").glob("*.hex"))
    if written != expected:
        fail(f"the model wrote {len(written)} vector files, the project holds {len(expected)}")
    print(f"fu_count_tree: {tree} at FU_COUNT {args.fu_count}, {len(written)} vector files")


if __name__ == "__main__":
    main()
