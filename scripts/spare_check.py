#!/usr/bin/env python3
# ==============================================================================
# spare_check.py  Spare cell groups checked on a layout
# ==============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Group content by the last part of the instance name
GROUP_CELLS = {
    "flop0": "SDFHx1",  "flop1": "SDFHx1",  "icg":   "ICGx1",
    "xor0":  "XOR2x1",  "xor1":  "XOR2x1",  "tiehi": "TIEHIx1", "tielo": "TIELOx1",
    "inv0":  "INVx1",   "inv1":  "INVx1",   "buf0":  "BUFx2",   "buf1":  "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0":  "NOR2x1",  "nor1":  "NOR2x1",
    "aoi":   "AOI22x1", "oai":   "OAI22x1",
}
SPARE_FLAVOR = "_ASAP7_75t_L"
FLOPS        = ("flop0", "flop1")
TIES         = ("tiehi", "tielo")
CLOCKS       = ("core_clk", "ctrl_clk")
SCAN_ENABLE  = "scan_en"
SPARE_NAME   = re.compile(r"spare_g(\d{2,})_(\w+)$")
TIE_NET      = re.compile(r"spare_g(\d{2,})_(hi|lo)$")
GATES        = ("xor0", "xor1", "inv0", "inv1", "buf0", "buf1",
                "nand0", "nand1", "nor0", "nor1", "aoi", "oai")
TIE_DRIVERS  = {"hi": ("tiehi", "H"), "lo": ("tielo", "L")}
TIE_CELLS    = ("TIEHI", "TIELO")
USED_HEADER  = ["instance", "cell", "group", "pins", "distance_um"]
DISTANCE     = re.compile(r"\d+\.\d{2}$")

# Cells that a clock, scan or enable path may pass, with the input followed
BUFFERS      = (("BUF", "A"), ("HB", "A"))
INVERTERS    = (("INV", "A"), ("CKINV", "A"))
CLOCK_GATES  = (("ICG", "CLK"),)

# Classes of placed cells that hold no logic
NON_LOGIC    = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER", "RING")

# DEF orientation of each database orientation
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

FAULTS_SHOWN = 10

faults = defaultdict(list)


def fault(item, text):
    faults[item].append(text)


def figure(name, value):
    print(f"OWN spares_{name} {value}")


def finish():
    for item in sorted(faults):
        for text in faults[item][:FAULTS_SHOWN]:
            print(f"OWN FAIL spares_{item} {text}")
        if len(faults[item]) > FAULTS_SHOWN:
            print(f"OWN FAIL spares_{item} and {len(faults[item]) - FAULTS_SHOWN} more")
    if faults:
        sys.exit(1)
    print("OWN spares PASS")
    sys.exit(0)


def read_text(path, label):
    if not path:
        fault("input", f"no {label} given")
        return None
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fault("input", f"cannot read {label} {path}: {error.strerror}")
        return None


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self):
        self.kind    = ""
        self.width   = 0.0
        self.height  = 0.0
        self.inputs  = []
        self.outputs = []
        self.boxes   = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        if text is None:
            continue
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], Macro())
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = [words[1], "", "SIGNAL"]
            elif pin is not None and words[0] == "DIRECTION":
                pin[1] = words[1]
            elif pin is not None and words[0] == "USE":
                pin[2] = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if words[0] == "RECT":
                    values = values[-4:]
                xs, ys = values[0::2], values[1::2]
                box = macro.boxes.get(pin[0])
                if box:
                    xs, ys = xs + [box[0], box[2]], ys + [box[1], box[3]]
                macro.boxes[pin[0]] = (min(xs), min(ys), max(xs), max(ys))
            elif pin is not None and words[0] == "END" and words[1:2] == [pin[0]]:
                if pin[2] not in ("POWER", "GROUND"):
                    if pin[1] == "INPUT":
                        macro.inputs.append(pin[0])
                    elif pin[1] == "OUTPUT":
                        macro.outputs.append(pin[0])
                pin = None
    return macros


# ------------------------------------------------------------------------------
# Floorplan list
# ------------------------------------------------------------------------------

def read_list(path):
    text = read_text(path, "spare list")
    if text is None:
        return {}
    lines = text.splitlines()
    if not lines or not lines[0].startswith("instance"):
        fault("list", f"no header line in {path}")
        return {}

    spares = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        try:
            name, cell, x, y, orient, clock, grid = fields
            spares[name] = (cell, float(x), float(y), ORIENTS.get(orient, orient), clock, grid)
        except ValueError:
            fault("list", f"unparsed line in {path}: {line}")
    if not spares:
        fault("list", f"no spare cell in {path}")
    return spares


# ------------------------------------------------------------------------------
# Used spares list
# ------------------------------------------------------------------------------

# Used spares as name: (cell, group, {pin: net}, distance in um)
def read_used(path):
    text = read_text(path, "used spare list")
    if text is None:
        return None
    used = {}
    header = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if not header:
            if fields != USED_HEADER:
                fault("used_list", f"line {number} of {path} is not the header '{' '.join(USED_HEADER)}'")
                return None
            header = True
            continue
        if len(fields) != len(USED_HEADER):
            fault("used_list", f"unparsed line {number} of {path}: {line}")
            continue
        name, cell, group, pin_text, distance = fields
        pins = {}
        for item in pin_text.split(","):
            pin, equals, net = item.partition("=")
            if not equals or not pin or not net or pin in pins:
                fault("used_list", f"unparsed pins on line {number} of {path}: {pin_text}")
                pins = None
                break
            pins[pin] = net
        if pins is None:
            continue
        if not DISTANCE.match(distance):
            fault("used_list", f"distance {distance} of {name} in {path} is no figure in um "
                               "with 2 decimals")
            continue
        if name in used:
            fault("used_list", f"{name} is listed twice in {path}")
            continue
        used[name] = (cell, group, pins, float(distance))
    if not header:
        fault("used_list", f"no header line in {path}")
        return None
    return used


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text) if "\\" in text else text


# Components as name: (master, status, x, y, orient), in dbu. Cells of the
# given masters are left out unless they carry a spare name.
def read_def(path, skipped):
    units = 0
    components = {}
    if not path:
        fault("input", "no layout DEF given")
        return units, components
    try:
        file = open(path)
    except OSError as error:
        fault("input", f"cannot read layout DEF {path}: {error.strerror}")
        return units, components

    with file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        ended = False
        for line in file:
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fault("def", f"unparsed component in {path}: {' '.join(words)}")
                continue
            if words[2] in skipped and not words[1].startswith("spare_"):
                continue
            placement = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                    try:
                        placement = (word, int(words[index + 2]), int(words[index + 3]),
                                     words[index + 5])
                    except (IndexError, ValueError):
                        fault("def", f"unparsed placement in {path}: {' '.join(words)}")
                    break
            components[def_name(words[1])] = (words[2],) + (placement or ("UNPLACED", 0, 0, ""))
    if not units:
        fault("def", f"no UNITS DISTANCE MICRONS in {path}")
    if not ended:
        fault("def", f"no complete COMPONENTS section in {path}")
    return units, components


# Box of a port in dbu, the union of its shapes as placed
def port_box(words, path):
    shapes, boxes = [], []
    index = 0
    while index < len(words):
        if words[index:index + 2] == ["+", "LAYER"]:
            try:
                x0, y0, x1, y1 = (int(words[index + position]) for position in (4, 5, 8, 9))
            except (IndexError, ValueError):
                fault("def", f"unparsed pin shape in {path}: {' '.join(words)}")
                return None
            shapes.append((x0, y0, x1, y1))
            index += 11
            continue
        if words[index] == "+" and words[index + 1:index + 2] in (["PLACED"], ["FIXED"], ["COVER"]):
            try:
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                turn = PORT_TURNS[orient]
            except (IndexError, ValueError, KeyError):
                fault("def", f"unparsed pin placement in {path}: {' '.join(words)}")
                return None
            for x0, y0, x1, y1 in shapes:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                boxes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            shapes = []
            index += 7
            continue
        index += 1
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Port boxes in dbu, and the pins of each net as (instance, pin), a port
# being ("PIN", name)
def read_def_nets(path):
    ports, nets = {}, {}
    # An unreadable DEF is already a fault of read_def
    try:
        file = open(path)
    except OSError:
        return ports, nets

    sections = set()
    with file:
        section = None
        statement = []
        connecting = False
        for line in file:
            if section is None:
                if line.startswith("PINS ") or line.startswith("NETS "):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                sections.add(section)
                if section == "NETS":
                    break
                section = None
                continue
            if section == "NETS" and not connecting and not line.lstrip().startswith("- "):
                continue
            words = line.split()
            if section == "PINS":
                statement += words
                if words and words[-1] == ";":
                    if len(statement) < 2 or statement[0] != "-":
                        fault("def", f"unparsed pin in {path}: {' '.join(statement)[:120]}")
                    else:
                        box = port_box(statement, path)
                        if box:
                            ports[def_name(statement[1])] = box
                    statement = []
                continue
            if words[:1] == ["-"] and len(words) > 1:
                net = def_name(words[1])
                statement = nets.setdefault(net, [])
                words = words[2:]
                connecting = True
            if not connecting:
                continue
            index = 0
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    fault("def", f"unparsed connection of net {net} in {path}: {' '.join(words)[:120]}")
                    break
                statement.append((def_name(words[index + 1]), def_name(words[index + 2])))
                index += 4
            if index < len(words):
                connecting = False
    if "NETS" not in sections:
        fault("def", f"no complete NETS section in {path}")
    return ports, nets


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

STATEMENT  = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
DECLARE    = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?"
                        r"(\\\S+|[A-Za-z_][\w$]*)\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
PIN_OPEN   = re.compile(r"\.\w+\s*\(")
ASSIGN     = re.compile(r"\s*assign\s+(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*"
                        r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*$")


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.drivers   = {}
        self.loads     = defaultdict(list)
        self.inputs    = set()
        self.outputs   = set()
        self.shared    = set()


def read_netlist(path, macros):
    netlist = Netlist()
    text = read_text(path, "layout netlist")
    if text is None:
        return netlist
    start = text.find(";", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fault("netlist", f"no module in {path}")
        return netlist

    missing = set()
    for statement in text[start + 1:end].split(";"):
        if not statement.strip() or statement.endswith("()") and "spare_" not in statement:
            continue
        declared = DECLARE.match(statement)
        if declared:
            direction, high, low, name = declared.groups()
            name = net_name(name)
            if high is None:
                bits = [name]
            else:
                low, high = sorted((int(low), int(high)))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            if direction == "input":
                netlist.inputs.update(bits)
            elif direction == "output":
                netlist.outputs.update(bits)
            continue
        # Before the port buffers, a port can be an alias of a net. It is
        # read as a buffer from the net to the port.
        assigned = ASSIGN.match(statement)
        if assigned:
            port, net = net_name(assigned.group(1)), net_name(assigned.group(2))
            alias = f"assign {port}"
            netlist.instances[alias] = ("BUF_assign", {"A": net, "Y": port})
            netlist.drivers[port] = (alias, "Y")
            netlist.loads[net].append((alias, "A"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("assign", "module"):
            fault("netlist", f"unparsed statement in {path}: {' '.join(statement.split())[:120]}")
            continue
        cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        connections = CONNECTION.findall(body)
        if len(connections) != len(PIN_OPEN.findall(body)):
            fault("netlist", f"unparsed connection of {instance} in {path}")
            continue
        if not connections and not instance.startswith("spare_"):
            continue

        macro = macros.get(cell)
        if macro is None:
            missing.add(cell)
            continue
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                items = [net_name(item) for item in net[1:-1].split(",")]
                for bit, item in enumerate(reversed(items)):
                    if item and "'" not in item:
                        pins[f"{pin}[{bit}]"] = item
            elif net.strip() and "'" not in net:
                pins[pin] = net_name(net)
        netlist.instances[instance] = (cell, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in macro.outputs or base in macro.outputs:
                if net in netlist.drivers:
                    netlist.shared.add(net)
                netlist.drivers[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    for cell in sorted(missing):
        fault("lef", f"no LEF macro for {cell} of the netlist")
    return netlist


# The port or cell pin where a backward walk through the given cells ends.
# A port reached through an odd number of inverters is named with a
# leading "!".
def trace_back(netlist, net, through):
    inverted = False
    for _ in range(10000):
        if not net:
            return None, "an open pin"
        if net in netlist.inputs:
            return ("port", "!" * inverted + net), None
        if net not in netlist.drivers:
            return None, f"net {net} without a driver"
        instance, pin = netlist.drivers[net]
        cell, pins = netlist.instances[instance]
        follow = next((input_pin for prefix, input_pin in through if cell.startswith(prefix)), None)
        if follow is None:
            return ("cell", instance, cell, pin), None
        inverted ^= any(cell.startswith(prefix) for prefix, _ in INVERTERS)
        net = pins.get(follow, "")
    return None, f"a loop at {net}"


# Scan inputs and output ports reached forward through buffers and
# inverters other than spares, and every other load met on the way
def trace_forward(netlist, net):
    scan_inputs, ports, others = [], [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            ports.append(net)
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if pin == "A" and not instance.startswith("spare_") and \
               any(cell.startswith(prefix) for prefix, _ in BUFFERS + INVERTERS):
                if pins.get("Y"):
                    pending.append(pins["Y"])
            elif pin == "SI" and cell.startswith("SDF"):
                scan_inputs.append(instance)
            else:
                others.append(f"{instance} {pin}")
    return sorted(scan_inputs), sorted(ports), sorted(others)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_groups(spares, macros):
    groups = defaultdict(dict)
    for name, (cell, _, _, _, clock, _) in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_CELLS:
            fault("list", f"{name} is no spare name of a group")
            continue
        prefix, kind = f"spare_g{match.group(1)}_", match.group(2)
        groups[prefix][kind] = name
        if cell != GROUP_CELLS[kind] + SPARE_FLAVOR:
            fault("group", f"{name} is {cell}, not {GROUP_CELLS[kind] + SPARE_FLAVOR}")
        if cell not in macros:
            fault("lef", f"no LEF macro for {cell} of {name}")
        expected_clock = CLOCKS if kind in FLOPS else ("-",)
        if clock not in expected_clock:
            fault("list", f"{name} has clock {clock}, not {' or '.join(expected_clock)}")

    numbers = sorted(int(prefix[7:-1]) for prefix in groups)
    if numbers != list(range(len(numbers))):
        fault("group", f"groups are not numbered from 00 without gaps ({len(numbers)} groups)")

    for prefix in sorted(groups):
        absent = [kind for kind in GROUP_CELLS if kind not in groups[prefix]]
        if absent:
            fault("group", f"{prefix} lacks {' '.join(absent)}")
        grid_names = {spares[name][5] for name in groups[prefix].values()}
        if len(grid_names) != 1:
            fault("group", f"{prefix} lies on grids {' '.join(sorted(grid_names))}")
    return groups


# Size of a cell as placed, in um
def placed_size(macro, orient):
    if orient in ("W", "E", "FW", "FE"):
        return macro.height, macro.width
    return macro.width, macro.height


# A point of a cell as placed, in the cell's lower left corner after the
# turn, and a point of a port's shape, turned about the port's origin
CELL_TURNS = {
    "N":  lambda x, y, width, height: (x, y),
    "S":  lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W":  lambda x, y, width, height: (height - y, x),
    "E":  lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (y, x),
    "FE": lambda x, y, width, height: (height - y, width - x),
}
PORT_TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# Centre in um of a cell pin's shapes as placed, or of a port's shapes
def pin_centre(macros, units, components, ports, instance, pin):
    if instance == "PIN":
        box = ports.get(pin)
        if box is None:
            return None
        return (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
    if instance not in components:
        return None
    master, status, x, y, orient = components[instance]
    macro = macros.get(master)
    if macro is None or pin not in macro.boxes or orient not in CELL_TURNS or status == "UNPLACED":
        return None
    x0, y0, x1, y1 = macro.boxes[pin]
    ax, ay = CELL_TURNS[orient]((x0 + x1) / 2, (y0 + y1) / 2, macro.width, macro.height)
    return x / units + ax, y / units + ay


def report_grids(spares, groups, macros):
    grids = []
    for name, fields in spares.items():
        if fields[5] not in grids:
            grids.append(fields[5])
    if "main" in grids:
        grids.remove("main")
        grids.insert(0, "main")
    else:
        fault("group", "no group on the main grid")

    for grid in grids + ["total"]:
        members = [name for name, fields in spares.items() if grid in ("total", fields[5])]
        mix = Counter(spares[name][0] for name in members)
        area = sum(macros[cell].width * macros[cell].height * count
                   for cell, count in mix.items() if cell in macros)
        count = sum(1 for prefix in groups
                    if grid == "total" or spares[next(iter(groups[prefix].values()))][5] == grid)
        figure(f"{grid}_groups", count)
        figure(f"{grid}_cells", len(members))
        figure(f"{grid}_area_um2", f"{area:.2f}")
        figure(f"{grid}_mix", " ".join(f"{cell}={mix[cell]}" for cell in sorted(mix)))


def check_placement(spares, units, components):
    if not units or not components:
        return
    placed = 0
    for name in sorted(spares):
        cell, x, y, orient, _, _ = spares[name]
        if name not in components:
            fault("removed", f"{name} is not in the layout")
            continue
        master, status, def_x, def_y, def_orient = components[name]
        good = True
        if master != cell:
            fault("resized", f"{name} is {master} in the layout, {cell} in the list")
            good = False
        if (def_x, def_y, def_orient) != (round(x * units), round(y * units), orient):
            fault("moved", f"{name} is at {def_x / units:.3f} {def_y / units:.3f} {def_orient} "
                           f"in the layout, {x:.3f} {y:.3f} {orient} in the list")
            good = False
        if status != "FIXED":
            fault("status", f"{name} is {status}, not FIXED")
            good = False
        placed += good
    for name in sorted(components):
        if name.startswith("spare_") and name not in spares:
            fault("extra", f"{name} ({components[name][0]}) is in the layout but not in the list")
    figure("placed", placed)


# Nearest group centre of a point. Each bin of the plane keeps the centres
# that can be nearest to some point of it, which are those no farther than
# the bound that the best centre gives for its farthest corner.
class Nearest:
    BIN = 5.0

    def __init__(self, centres):
        self.centres = centres
        self.bins = {}

    def candidates(self, column, row):
        x0, y0 = column * self.BIN, row * self.BIN
        x1, y1 = x0 + self.BIN, y0 + self.BIN
        bound = min(max(abs(gx - x0), abs(gx - x1)) ** 2 + max(abs(gy - y0), abs(gy - y1)) ** 2
                    for gx, gy, _ in self.centres)
        return [(gx, gy, prefix) for gx, gy, prefix in self.centres
                if (gx - min(max(gx, x0), x1)) ** 2 + (gy - min(max(gy, y0), y1)) ** 2 <= bound]

    def find(self, x, y):
        key = (int(x // self.BIN), int(y // self.BIN))
        if key not in self.bins:
            self.bins[key] = self.candidates(*key)
        square, prefix = min(((gx - x) ** 2 + (gy - y) ** 2, prefix)
                             for gx, gy, prefix in self.bins[key])
        return math.sqrt(square), prefix


# Distance from the centre of each logic cell to the centre of the nearest
# group's bounding box. Clock and hold buffers count as logic cells.
def check_distance(spares, groups, macros, units, components, limit):
    if not units or not components:
        return
    centres = {"main": [], "all": []}
    for prefix in sorted(groups):
        boxes = []
        for name in groups[prefix].values():
            cell, x, y, orient = spares[name][:4]
            if cell not in macros:
                continue
            width, height = placed_size(macros[cell], orient)
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            continue
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2, prefix)
        centres["all"].append(centre)
        if spares[next(iter(groups[prefix].values()))][5] == "main":
            centres["main"].append(centre)
    if not centres["main"]:
        return
    nearest = {grid: Nearest(centres[grid]) for grid in centres}
    logic_masters = {master for master, macro in macros.items()
                     if not any(macro.kind.startswith(kind) for kind in NON_LOGIC)}

    logic = 0
    over = 0
    unplaced = []
    farthest = {}
    for name, (master, status, x, y, orient) in components.items():
        if master not in logic_masters or name.startswith("spare_") or name in spares:
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        logic += 1
        width, height = placed_size(macros[master], orient)
        cx, cy = x / units + width / 2, y / units + height / 2
        for grid in ("main", "all"):
            distance, group = nearest[grid].find(cx, cy)
            if grid not in farthest or distance > farthest[grid][0]:
                farthest[grid] = (distance, name, master, cx, cy, group)
            if grid == "main" and distance > limit:
                over += 1

    figure("logic_cells", logic)
    if not logic:
        fault("distance", "no logic cell in the layout")
        return
    for grid in ("main", "all"):
        distance, name, master, cx, cy, group = farthest[grid]
        figure(f"distance_{grid}_um", f"{distance:.2f} {name} ({master}) at {cx:.3f} {cy:.3f}, "
                                      f"nearest group {group}")
    figure("distance_limit_um", f"{limit:.2f}")
    figure("distance_over", over)
    if over:
        distance, name = farthest["main"][:2]
        fault("distance", f"{over} logic cells farther than {limit:.2f} um from the main grid, "
                          f"the farthest {name} at {distance:.2f} um")
    for name in sorted(unplaced):
        fault("distance", f"logic cell {name} is not placed")


def check_gates(spares, netlist, macros, used):
    tied = 0
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_CELLS:
            continue
        prefix, kind = f"spare_g{match.group(1)}_", match.group(2)
        if name not in netlist.instances:
            fault("netlist", f"{name} is not in the netlist")
            continue
        cell, pins = netlist.instances[name]
        if cell != spares[name][0]:
            fault("netlist", f"{name} is {cell} in the netlist, {spares[name][0]} in the list")
            continue
        macro = macros[cell]
        if name in used:
            continue

        if kind in TIES:
            for pin in macro.outputs:
                for load, load_pin in netlist.loads.get(pins.get(pin, ""), []):
                    if not load.startswith(prefix):
                        fault("tie", f"{name} {pin} drives {load} {load_pin} outside its group")
                if pins.get(pin, "") in netlist.outputs:
                    fault("tie", f"{name} {pin} drives the port {pins[pin]}")
            continue
        if kind in FLOPS:
            continue

        good = True
        for pin in macro.inputs:
            net = pins.get(pin, "")
            driver = netlist.drivers.get(net)
            if driver != (prefix + "tielo", "L"):
                source = "nothing" if not net else f"net {net}"
                fault("gate_input", f"{name} {pin} is on {source}, not the tie-low of {prefix}")
                good = False
        for pin in macro.outputs:
            net = pins.get(pin, "")
            loads = len(netlist.loads.get(net, [])) + (net in netlist.outputs) if net else 0
            if loads:
                fault("gate_output", f"{name} {pin} drives net {net} "
                                     f"with {loads} load{'s' * (loads > 1)}")
                good = False
        tied += good
    figure("gates_tied", tied)


# Where a pin is connected when either layout differs from the list
def misplaced(listed, in_netlist, in_def):
    if in_netlist != listed and in_def != listed:
        if in_def == in_netlist:
            return f"{in_netlist or 'nothing'} in the netlist and the DEF"
        return f"{in_netlist or 'nothing'} in the netlist and {in_def or 'nothing'} in the DEF"
    if in_netlist != listed:
        return f"{in_netlist or 'nothing'} in the netlist"
    if in_def != listed:
        return f"{in_def or 'nothing'} in the DEF"
    return ""


# Largest Manhattan distance in um from an output pin to its loads in the DEF
def reach_of(macros, units, components, ports, nets, name, pin, net):
    start = pin_centre(macros, units, components, ports, name, pin)
    loads = [load for load in nets.get(net, []) if load != (name, pin)]
    if not loads:
        fault("used_output", f"{name} {pin} drives {net} with no load in the DEF")
        return None
    reach = 0.0
    for load in loads:
        end = pin_centre(macros, units, components, ports, *load)
        if start is None or end is None:
            fault("used_distance", f"{name} {pin} or its load {' '.join(load)} has no placed pin shape")
            return None
        reach = max(reach, abs(end[0] - start[0]) + abs(end[1] - start[1]))
    return reach


# Each used spare against its line of the list, in the netlist and the DEF
def check_used(used, spares, macros, netlist, units, components, ports, nets):
    connected = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                connected[(instance, pin)] = net
    tie_nets = set()
    farthest = None
    mix = Counter()

    for name in sorted(used):
        cell, group, pins, distance = used[name]
        match = SPARE_NAME.match(name)
        if name not in spares or not match:
            fault("used_list", f"{name} is not in the floorplan's list")
            continue
        prefix, kind = f"spare_g{match.group(1)}_", match.group(2)
        if kind not in GATES:
            fault("used_list", f"{name} is no spare logic gate, and only those can be used")
            continue
        if group != f"g{match.group(1)}":
            fault("used_list", f"{name} is listed in group {group}, not g{match.group(1)}")
        if cell != spares[name][0]:
            fault("used_list", f"{name} is listed as {cell}, the floorplan's list has {spares[name][0]}")
            continue
        mix[cell] += 1
        if name not in netlist.instances or cell not in macros:
            continue
        macro = macros[cell]
        signals = macro.inputs + macro.outputs
        if sorted(pins) != sorted(signals):
            fault("used_list", f"{name} lists pins {' '.join(sorted(pins))}, "
                               f"the cell has {' '.join(sorted(signals))}")
            continue

        for pin in signals:
            listed = pins[pin]
            in_netlist = netlist.instances[name][1].get(pin, "")
            where = misplaced(listed, in_netlist, connected.get((name, pin), ""))
            if where:
                fault("used_pin", f"{name} {pin} is on {where}, not {listed} as listed")

            # Tie nets
            if TIE_NET.match(listed):
                if pin in macro.outputs:
                    fault("used_tie", f"{name} output {pin} is listed on the tie net {listed}")
                elif not listed.startswith(prefix):
                    fault("used_tie", f"{name} {pin} is listed on {listed}, "
                                      f"not on a tie net of its group {prefix}")
                else:
                    tie_nets.add(listed)
                continue
            if where:
                continue

            # Functional inputs
            if pin in macro.inputs:
                driver = netlist.drivers.get(listed)
                if listed in netlist.inputs:
                    continue
                if driver is None:
                    fault("used_pin", f"{name} {pin} is on {listed}, which has no driver in the netlist")
                elif netlist.instances[driver[0]][0].startswith(TIE_CELLS):
                    fault("used_tie", f"{name} {pin} is on {listed}, which the tie cell {driver[0]} "
                                      "drives, and not on a tie net of its group as listed")
                continue

            # Output and its reach
            if not netlist.loads.get(listed) and listed not in netlist.outputs:
                fault("used_output", f"{name} {pin} drives {listed} with no load in the netlist")
            if listed in netlist.shared:
                fault("used_output", f"{name} {pin} drives {listed}, which another cell drives too")
            reach = reach_of(macros, units, components, ports, nets, name, pin, listed)
            if reach is None:
                continue
            # The list rounds to 2 decimals, so one step in the last place is
            # allowed for a different rounding of the same distance
            if abs(round(reach, 2) - distance) > 0.011:
                fault("used_distance", f"{name} {pin} reaches {reach:.2f} um in the DEF, "
                                       f"the list gives {distance:.2f} um")
            if farthest is None or reach > farthest[0]:
                farthest = (reach, name)

    for net in sorted(tie_nets):
        prefix, level = net[:net.rindex("_") + 1], net.rsplit("_", 1)[1]
        tie, pin = prefix + TIE_DRIVERS[level][0], TIE_DRIVERS[level][1]
        driver = netlist.drivers.get(net)
        if driver != (tie, pin) or net in netlist.shared:
            source = " ".join(driver) if driver else "nothing"
            fault("used_tie", f"{net} is driven by {source}{' and more' * (net in netlist.shared)} "
                              f"in the netlist, not {tie} {pin} alone")
        if (tie, pin) not in nets.get(net, []):
            fault("used_tie", f"{net} holds no {tie} {pin} in the DEF")

    figure("used", len(used))
    figure("used_mix", " ".join(f"{cell}={mix[cell]}" for cell in sorted(mix)) or "none")
    if farthest:
        figure("used_distance_max_um", f"{farthest[0]:.2f} {farthest[1]}")


def read_scan_report(path):
    text = read_text(path, "scan report")
    chains = {}
    if text is None:
        return chains
    for line in text.splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fault("chain", f"unparsed line in {path}: {line}")
            continue
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        fault("chain", f"no chain in {path}")
    return chains


def check_flops(spares, netlist, chains):
    flops = [name for name in sorted(spares)
             if name.rsplit("_", 1)[-1] in FLOPS and name in netlist.instances]
    clock_path = BUFFERS + INVERTERS + CLOCK_GATES
    scan_path  = BUFFERS + INVERTERS
    domains = Counter()

    for name in flops:
        prefix = name[:name.rindex("_") + 1]
        clock = spares[name][4]
        pins = netlist.instances[name][1]
        domains[clock] += 1

        end, stop = trace_back(netlist, pins.get("CLK", ""), clock_path)
        if end != ("port", clock):
            fault("flop_clock", f"{name} CLK comes from {stop or ' '.join(end[1:])}, "
                                f"not the {clock} tree")
        if netlist.drivers.get(pins.get("D", "")) != (prefix + "tielo", "L"):
            fault("flop_data", f"{name} D is on {pins.get('D') or 'nothing'}, "
                               f"not the tie-low of {prefix}")
        end, stop = trace_back(netlist, pins.get("SE", ""), scan_path)
        if end != ("port", SCAN_ENABLE):
            fault("flop_enable", f"{name} SE comes from {stop or ' '.join(end[1:])}, "
                                 f"not the {SCAN_ENABLE} tree")

        end, stop = trace_back(netlist, pins.get("SI", ""), scan_path)
        if stop or not (end[0] == "port" and end[1].lstrip("!").startswith("scan_in[") or
                        end[0] == "cell" and end[2].startswith("SDF") and end[3] in ("Q", "QN")):
            fault("flop_scan_in", f"{name} SI comes from {stop or ' '.join(end[1:])}, "
                                  "not a flop or a scan input")
        scan_inputs, ports, others = trace_forward(netlist, pins.get("QN", ""))
        scan_outs = [port for port in ports if port.startswith("scan_out[")]
        if len(scan_inputs) + len(scan_outs) != 1:
            fault("flop_scan_out", f"{name} QN reaches {len(scan_inputs)} scan inputs and "
                                   f"{len(scan_outs)} scan outputs, not one")
        for other in others + [port for port in ports if port not in scan_outs]:
            fault("flop_scan_out", f"{name} QN drives {other}")
    figure("flops", len(flops))
    for clock in CLOCKS:
        figure(f"flops_{clock}", domains[clock])

    # Each chain walked from its scan input to its scan output
    if not chains:
        return
    chained = {}
    for chain in sorted(chains):
        clock, length = chains[chain]
        net = f"scan_in[{chain}]"
        order = []
        broken = None
        while broken is None:
            scan_inputs, ports, _ = trace_forward(netlist, net)
            scan_outs = [port for port in ports if port.startswith("scan_out[")]
            if len(scan_inputs) == 1 and not scan_outs:
                if len(order) > len(netlist.instances):
                    broken = "a loop"
                    break
                order.append(scan_inputs[0])
                net = netlist.instances[scan_inputs[0]][1].get("QN", "")
            elif not scan_inputs and scan_outs == [f"scan_out[{chain}]"]:
                break
            else:
                broken = f"{len(scan_inputs)} scan inputs and " \
                         f"{' '.join(scan_outs) or 'no scan output'} after {len(order)} flops"
        spare_flops = [name for name in order if name in spares]
        figure(f"chain_{chain}", f"{len(spare_flops)} spare flops of {len(order)}, {clock}")
        if broken:
            fault("chain", f"chain {chain} ends at {broken}")
            continue
        if len(order) != length:
            fault("chain", f"chain {chain} holds {len(order)} flops, "
                           f"the scan report gives {length}")
        for name in spare_flops:
            chained[name] = chain
            if spares[name][4] != clock:
                fault("chain", f"{name} of {spares[name][4]} is on chain {chain} of {clock}")
    for name in flops:
        if name not in chained:
            fault("chain", f"{name} is on no chain from a scan input to its scan output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--scan-report", default="")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--used", default="")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    figure("layout", os.path.basename(arguments.def_file) or "none")
    figure("netlist", os.path.basename(arguments.netlist) or "none")

    macros = read_lefs(arguments.lef)
    spares = read_list(arguments.list)
    figure("listed", len(spares))
    if not spares:
        finish()
    groups = check_groups(spares, macros)
    report_grids(spares, groups, macros)

    fillers = {master for master, macro in macros.items()
               if any(macro.kind.startswith(kind) for kind in NON_LOGIC)}
    units, components = read_def(arguments.def_file, fillers)
    check_placement(spares, units, components)
    check_distance(spares, groups, macros, units, components, arguments.distance)

    netlist = read_netlist(arguments.netlist, macros)
    for name in sorted(netlist.instances):
        if name.startswith("spare_") and name not in spares:
            fault("extra", f"{name} ({netlist.instances[name][0]}) is in the netlist "
                           "but not in the list")
    used = {}
    if arguments.used:
        figure("used_list", os.path.basename(arguments.used))
        used = read_used(arguments.used) or {}
    check_gates(spares, netlist, macros, used)
    if arguments.used and units and components:
        ports, nets = read_def_nets(arguments.def_file)
        check_used(used, spares, macros, netlist, units, components, ports, nets)
    chains = read_scan_report(arguments.scan_report)
    check_flops(spares, netlist, chains)
    finish()


if __name__ == "__main__":
    main()
