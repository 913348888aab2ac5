#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stamp_view.py : hand-off view headed with its generator and commit
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# What a level's layout is built from. The commit named is the last one that
# changed these, not the checkout's head, so that a commit that adds only
# the views leaves a fresh build's header equal to the committed one.
SOURCES = ["Makefile", "designs", "rtl", "constraints", "flow", "tools"]

DESCRIPTIONS = {
    ".lef": "abstract of the hard tile",
    ".lib": "timing model of the hard tile",
}


def source_commit():
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--abbrev=12", "--", *SOURCES],
                                cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", *SOURCES],
                                 cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside a git checkout"
    if not commit:
        return "outside a git checkout"
    return f"at commit {commit}" + (" with local changes" if changes else "")


def main():
    parser = argparse.ArgumentParser(description="Copies a view with the project's header in place of the tool's")
    parser.add_argument("view")
    parser.add_argument("out")
    options = parser.parse_args()

    source, out = pathlib.Path(options.view), pathlib.Path(options.out)
    if not source.is_file() or source.stat().st_size == 0:
        print(f"stamp_view: {source} is missing or empty")
        sys.exit(1)
    if source.suffix not in DESCRIPTIONS:
        print(f"stamp_view: no header for {source.suffix} files")
        sys.exit(1)
    lines = source.read_text().splitlines(keepends=True)

    # The writer's own first line names the tool and changes with its build
    if lines and re.match(r"^\s*(#|/\*)\s*generated-by:", lines[0]):
        lines = lines[1:]

    rule = "-" * 78
    text = [f"{out.name} : {DESCRIPTIONS[source.suffix]}", f"Written by make views (scripts/stamp_view.py) "
            f"from the sources {source_commit()}"]
    if source.suffix == ".lef":
        header = f"# {rule}\n# {text[0]}\n# {rule}\n# {text[1]}\n"
    else:
        header = f"/* {rule}\n   {text[0]}\n   {rule}\n   {text[1]} */\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(header + "".join(lines))
    print(f"{out}: {text[1]}")


if __name__ == "__main__":
    main()
