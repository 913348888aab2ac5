# ------------------------------------------------------------------------------
# checklib.py : common parts of the project's own checks
# ------------------------------------------------------------------------------

import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = {"tile": "cgra_tile", "cluster": "cgra_cluster"}

# Make passes its build folder, so that a check can judge a copy of a layout
# while the flow rebuilds the real one
BUILD = pathlib.Path(os.environ.get("CHECK_BUILD") or "build")
BUILD = BUILD if BUILD.is_absolute() else ROOT / BUILD
OUT = pathlib.Path(os.environ.get("CHECK_OUT") or BUILD / "checks")


class CannotRun(Exception):
    """A check that cannot run fails, with the reason."""


# ==============================================================================
# Verdicts
# ==============================================================================

def finish(check, passed, figures):
    print(f"{'PASS' if passed else 'FAIL'} {check}: {figures}")
    sys.exit(0 if passed else 1)


def guarded(check, body):
    """Runs body() and turns every way of not finishing into a FAIL line."""
    try:
        passed, figures = body()
    except CannotRun as reason:
        finish(check, False, f"cannot run: {reason}")
    except Exception as error:
        finish(check, False, f"cannot run: {type(error).__name__}: {error}")
    finish(check, passed, figures)


# ==============================================================================
# Inputs
# ==============================================================================

def path_of(name):
    """A project path, with a leading build/ taken as the build folder in use."""
    name = pathlib.Path(name)
    if not name.is_absolute() and name.parts and name.parts[0] == "build":
        return BUILD.joinpath(*name.parts[1:])
    return ROOT / name


def existing(path, what):
    path = path_of(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def design(level):
    path = existing(os.environ.get("CHECK_DESIGN") or f"designs/{level}.json", "design description")
    return json.loads(path.read_text())


def layout_name(level):
    """The name that verdicts give a layout: the level, or CHECK_LAYOUT for a variant such as an ECO."""
    return os.environ.get("CHECK_LAYOUT") or level


def rtl_files(level):
    files = design(level)["files"]
    for name in files:
        existing(name, "RTL file")
    return files


# ==============================================================================
# Tools
# ==============================================================================

def tool_command(name, **fields):
    """The command template NAME of tools/checks.mk, with its fields filled in."""
    if shutil.which("make") is None:
        raise CannotRun("make is not installed")
    query = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/checks.mk", f"print-{name}"],
                           cwd=ROOT, capture_output=True, text=True)
    template = query.stdout.strip()
    if query.returncode != 0 or not template:
        raise CannotRun(f"tools/checks.mk gives no {name}")
    command = shlex.split(template.format(**fields))
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    return command


def run(command, log, minutes, environment=None):
    """Runs a command from the project's root, keeps its output in log and returns (code, text)."""
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=minutes * 60,
                              env=None if environment is None else {**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} had not finished after {minutes} minutes")
    text = done.stdout + done.stderr
    log.write_text(text)
    if done.returncode < 0:
        raise CannotRun(f"{command[0]} ended on signal {-done.returncode}; see {log}")
    return done.returncode, text


def build_folder(name):
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder
