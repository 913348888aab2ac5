# ------------------------------------------------------------------------------
# layout.py : LEF, DEF and flow settings readers for the checks
# ------------------------------------------------------------------------------

import dataclasses
import os
import pathlib
import re
import shutil
import subprocess

from checklib import ROOT, CannotRun, path_of

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")


@dataclasses.dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = dataclasses.field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


@dataclasses.dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = ""
    halo: tuple = (0.0, 0.0, 0.0, 0.0)


@dataclasses.dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    layers: list = dataclasses.field(default_factory=list)
    box: tuple = (0.0, 0.0, 0.0, 0.0)


# ==============================================================================
# LEF
# ==============================================================================

def read_lefs(paths):
    """Masters by name: class, size and the direction and shapes of each pin."""
    masters = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise CannotRun(f"LEF {path} is missing")
        master = pin = layer = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = master.pins.setdefault(words[1], {"direction": "", "use": "SIGNAL", "shapes": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, tuple(numbers)))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master.pins:
                    pin = None
                elif words[1] == master.name:
                    master = pin = None
    return masters


# ==============================================================================
# DEF
# ==============================================================================

def unescape(name):
    return name.replace("\\", "")


class Design:
    """The parts of a DEF that the checks read. NETS is read only on request."""

    def __init__(self, path, with_nets=False):
        self.path = pathlib.Path(path)
        if not self.path.is_file() or self.path.stat().st_size == 0:
            raise CannotRun(f"DEF {path} is missing or empty")
        self.units = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.name = ""
        self._read(with_nets)
        if not self.units or self.die is None:
            raise CannotRun(f"DEF {path} has no UNITS or DIEAREA")

    def _read(self, with_nets):
        section = None
        statement = []
        with open(self.path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / self.units for word in words if _number(word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") or (words[0] == "NETS" and with_nets):
                        section = words[0]
                    elif words[0] == "NETS":
                        break
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";" or line.rstrip().endswith(";"):
                    getattr(self, "_" + section.lower())(statement)
                    statement = []

    def _row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / self.units if len(words) > 11 else 0.0
        self.rows.append((words[2], x, y, count_x, count_y, step_x))

    def _components(self, words):
        if words[0] != "-":
            return
        component = Component(unescape(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = float(words[index + 2]) / self.units
                component.y = float(words[index + 3]) / self.units
                component.orient = words[index + 5]
            elif word == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component.halo = tuple(float(value) / self.units for value in values)
        self.components[component.name] = component

    def _pins(self, words):
        if words[0] != "-":
            return
        pin = Pin(unescape(words[1]))
        shape = None
        origin = None
        orient = "N"
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
                if shape is None:
                    pin.layer = words[index + 1]
                    shape = _bracketed(words, index + 2, self.units)
            elif word in ("PLACED", "FIXED", "COVER") and origin is None:
                origin = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        if shape and origin:
            pin.box = _placed_box(shape, origin, orient)
        elif shape:
            pin.box = tuple(shape)
        self.pins[pin.name] = pin

    def _blockages(self, words):
        if words[0] != "-" or words[1] != "PLACEMENT":
            return
        soft = "SOFT" in words or "PARTIAL" in words
        for index, word in enumerate(words):
            if word == "RECT":
                self.blockages.append((soft, tuple(_bracketed(words, index + 1, self.units))))

    def _nets(self, words):
        if words[0] != "-":
            return
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            else:
                index += 1
        self.nets[name] = connections

    def core(self):
        """The rows' bounding box."""
        if not self.rows:
            raise CannotRun(f"DEF {self.path} has no rows")
        boxes = []
        for _, x, y, count_x, count_y, step_x in self.rows:
            boxes.append((x, y, x + count_x * step_x, y))
        row_height = _row_height(self.rows)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height)


def _number(word):
    return re.fullmatch(r"-?\d+(\.\d+)?", word) is not None


def _bracketed(words, start, units):
    """The first two points after start, in microns."""
    numbers = []
    inside = False
    for word in words[start:start + 16]:
        if word == "(":
            inside = True
        elif word == ")":
            inside = False
            if len(numbers) == 4:
                break
        elif inside and _number(word):
            numbers.append(float(word) / units)
    if len(numbers) != 4:
        raise CannotRun(f"unparsed shape near {' '.join(words[start:start + 8])}")
    return numbers


def _row_height(rows):
    heights = sorted({round(row[2], 4) for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    return min(steps) if steps else 0.27


def _placed_box(shape, origin, orient):
    x1, y1, x2, y2 = shape
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_outline(component, master):
    """A component's box; widths and heights swap for a quarter turn."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_pin_box(component, master, shape):
    """A master pin's shape in die coordinates, for the legal orientations of rows."""
    x1, y1, x2, y2 = shape
    width, height = master.width, master.height
    mirror_x = component.orient in ("FN", "S")
    mirror_y = component.orient in ("FS", "S")
    if mirror_x:
        x1, x2 = width - x2, width - x1
    if mirror_y:
        y1, y2 = height - y2, height - y1
    return (component.x + x1, component.y + y1, component.x + x2, component.y + y2)


# ==============================================================================
# Scan chains
# ==============================================================================

class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.roots = {}

    def master(self, instance):
        return self.masters[self.design.components[instance].master]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction if port else "", "INOUT")
        return self.master(instance).pins.get(pin, {}).get("direction", "")

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, []) if self.direction(instance, pin) == "INPUT"]

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.design.nets.get(net, []) if self.direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def output_net(self, instance, names):
        for name in names:
            if (instance, name) in self.net_of:
                return self.net_of[(instance, name)]
        return None

    def next_elements(self, net, inverted=False, depth=0):
        found = []
        if net is None or depth > 64:
            return found
        for instance, pin in self.sinks(net):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                continue
            cell = self.design.components[instance].master
            if self.master(instance).is_block and pin.startswith("scan_in"):
                found.append(("tile", (instance, pin), inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", instance, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                found += self.next_elements(self.output_net(instance, ["Y"]), inverted ^ bool(INVERTER.match(cell)), depth + 1)
        return found

    def clock_root(self, instance):
        pin = "CLK"
        if self.master(instance).is_block:
            pin = "core_clk"
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            if net in self.roots:
                return self.roots[net]
            source = self.driver(net)
            if source is None:
                return None
            driver, driver_pin = source
            if driver == "PIN":
                self.roots[net] = driver_pin
                return driver_pin
            cell = self.design.components[driver].master
            if CLOCK_GATE.match(cell):
                net = self.net_of.get((driver, "CLK"))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net_of.get((driver, "A"))
            else:
                return None
        return None


def trace_chains(netlist, design):
    chains = {}
    for port in sorted(design.pins):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if match is None:
            continue
        elements, net, inverted = [], design_net_of_port(design, port), False
        end = None
        while net is not None and len(elements) < 200000:
            found = netlist.next_elements(net, inverted)
            if len(found) != 1:
                end = f"{len(found)} scan sinks after {elements[-1][1] if elements else port}"
                break
            kind, what, inverted = found[0]
            if kind == "port":
                end = what
                break
            elements.append((kind, what))
            if kind == "tile":
                instance, pin = what
                net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
            else:
                net = netlist.output_net(what, ["QN", "Q"])
                inverted ^= netlist.output_net(what, ["QN"]) is not None
        chains[int(match[1])] = (elements, end, inverted)
    return chains


def design_net_of_port(design, port):
    for net, connections in design.nets.items():
        if ("PIN", port) in connections:
            return net
    return None


# ==============================================================================
# Flow settings
# ==============================================================================

def flow_settings(level):
    """Every scalar variable that the flow's platform and level settings set."""
    if shutil.which("tclsh") is None:
        raise CannotRun("tclsh is not installed")
    settings = ROOT / "flow" / f"{level}.tcl"
    if not settings.is_file():
        raise CannotRun(f"flow settings {settings.relative_to(ROOT)} are missing")
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    script = (
        "source flow/platform.tcl\n"
        f"source flow/{level}.tcl\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {![array exists ::$name] && $name ni {env argv argv0 argc tcl_interactive auto_path tcl_library "
        "tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} {\n"
        "    puts \"SETTING $name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "  }\n"
        "}\n"
    )
    done = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=60)
    if done.returncode != 0:
        raise CannotRun(f"the flow settings of {level} do not read: {done.stderr.strip()[:200]}")
    values = {}
    for line in done.stdout.splitlines():
        if not line.startswith("SETTING "):
            raise CannotRun(f"unparsed line from the settings: {line[:80]}")
        name, _, value = line[len("SETTING "):].partition("\t")
        values[name] = value
    return values


def platform_views(settings, level):
    """LEF files for reading a level's DEF."""
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["sram_lefs"].split()]
    if level == "cluster":
        lefs.append(str(path_of("build/tile/views/cgra_tile.lef")))
    return lefs


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if match is None:
        raise CannotRun(f"layer {name!r} is not a metal layer")
    return int(match[1])
