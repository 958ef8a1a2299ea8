# ==============================================================================
# read_views.py  Read-back of the GDS, netlist and parasitics views
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

SESSIONS = ("lef", "lib_SS", "lib_FF")
CORNERS = ("SS", "FF")

# Inputs that the views' constraints hold static, so that no arc of the
# timing views starts or ends at them
STATIC_PINS = {"test_mode": "static test pin under case analysis in the SDC view",
               "scan_en": "scan enable, held at 0 by case analysis in the SDC view"}

# Reset inputs reach only their synchronizer. The SDC view bounds them with
# set_max_delay, which a Liberty view cannot carry.
RESET_PINS = {"core_rst_n": "asynchronous reset, bounded by set_max_delay in the SDC view",
              "ctrl_rst_n": "asynchronous reset, bounded by set_max_delay in the SDC view"}

lines = []
faults = 0


def note(check, text):
    lines.append(f"VIEWS {check} {text}")


def fault(check, text):
    global faults
    lines.append(f"VIEWS FAIL {check} {text}")
    faults += 1


def names(items, limit=12):
    items = sorted(items)
    shown = " ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Router and timer sessions
# ------------------------------------------------------------------------------

def read_sessions(work):
    global faults
    for session in SESSIONS:
        log = work / f"{session}.log"
        status_file = work / f"{session}.status"
        if not log.is_file() or not status_file.is_file():
            fault(session, f"the session left no log or status in {work}")
            continue
        status = status_file.read_text().strip()
        results = [line for line in log.read_text(errors="replace").splitlines()
                   if line.startswith("VIEWS ")]
        lines.extend(results)
        done = [line for line in results if line.startswith(f"VIEWS {session} done, ")]
        failed = any(line.startswith("VIEWS FAIL ") for line in results)
        if not done:
            fault(session, f"the session ended with status {status} before its result, see {log}")
        elif status != "0" and not failed:
            fault(session, f"the session ended with status {status} without a fault, see {log}")
        elif status == "0" and failed:
            fault(session, f"the session reported faults but ended with status 0, see {log}")
        if failed:
            faults += sum(line.startswith("VIEWS FAIL ") for line in results)


def read_lef_pins(work, check="lef"):
    pin_file = work / "lef_pins.txt"
    if not pin_file.is_file():
        fault(check, f"the router session wrote no pin list {pin_file}")
        return None
    size = None
    pins = defaultdict(lambda: {"direction": "", "use": "", "shapes": []})
    for line in pin_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "size" and len(fields) == 4:
            size = tuple(int(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            pins[name]["direction"] = direction.lower()
            pins[name]["use"] = use
            pins[name]["shapes"].append((layer, *(int(value) for value in fields[5:9])))
        else:
            fault(check, f"unparsed line of {pin_file}: {line}")
            return None
    if size is None:
        fault(check, f"{pin_file} gives no size")
        return None
    return size, dict(pins)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path, design):
    text = path.read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fault("netlist", f"{path.name} holds modules {' '.join(modules) or 'none'}, not one")
        return None
    note("name", f"netlist module {modules[0]}")
    if modules != [design]:
        fault("name", f"netlist module {modules[0]}, not {design}")
    declaration = r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;"
    ports = {}
    wires = set()
    for kind, msb, lsb, name in re.findall(declaration, text, re.M):
        for bit in bits(plain(name), msb or None, lsb or None):
            if kind == "wire":
                wires.add(bit)
            else:
                ports[bit] = kind
    connections = Counter()
    for net in re.findall(r"\.[A-Za-z_]\w*\s*\(\s*([^()\s,]+)\s*\)", text):
        connections[plain(net)] += 1
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        connections[plain(left)] += 1
        connections[plain(right)] += 1
    for port in ports:
        connections[port] += 1
    return ports, wires, connections


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def read_spef(path):
    text = path.read_text(errors="replace")
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    name_map = {}
    start = text.find("*NAME_MAP")
    end = text.find("*PORTS") if "*PORTS" in text else text.find("*D_NET")
    if start >= 0:
        name_map = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text[start:end], re.M))
    ports = set()
    if "*PORTS" in text:
        block = text[text.find("*PORTS") + 6:text.find("*D_NET")]
        ports = {plain(name_map.get(port[1:], port) if port.startswith("*") else port)
                 for port in re.findall(r"^(\S+)\s+[IOB]\b", block, re.M)}
    nets = []
    for net in re.findall(r"^\*D_NET\s+(\S+)", text, re.M):
        if net.startswith("*"):
            net = name_map.get(net[1:], net)
        nets.append(plain(net))
    return (design.group(1) if design else None), ports, nets


# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

def read_arcs(path):
    arcs = defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            fault("lib", f"unparsed line of {path}: {line}")
            return None
        role, source, target, source_edge, target_edge, value = fields
        try:
            arcs[(role, source, target, source_edge, target_edge)].append(float(value))
        except ValueError:
            fault("lib", f"no delay in line of {path}: {line}")
            return None
    return arcs


def interpolate(index, values, point):
    for position in range(len(index) - 1):
        if index[position] <= point <= index[position + 1]:
            span = index[position + 1] - index[position]
            share = (point - index[position]) / span if span else 0.0
            return values[position] + share * (values[position + 1] - values[position])
    return None


# The timer gives no figure of a block's clock tree path groups, so the
# early rising insertion of each clock is read from the view's own text at
# the clock slew of the setup arcs (an ideal clock, 0 ps)
def clock_insertion(path, clocks):
    text = path.read_text(errors="replace")
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(
                     r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    insertion = {}
    for clock in clocks:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            continue
        following = text.find("pin(", start + 5)
        group = re.search(r"timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{"
                          r'\s*values\("([^"]*)"\)', text[start:following if following > 0 else None])
        if group and group.group(1) in templates:
            values = [float(value) for value in group.group(2).split(",")]
            insertion[clock] = interpolate(templates[group.group(1)], values, 0.0)
    return insertion


def compare_corners(views, work, design, netlist, sdc_static):
    arcs = {}
    for corner in CORNERS:
        path = work / f"arcs_{corner}.txt"
        if not path.is_file():
            fault(f"lib_{corner}", f"the timer session wrote no arcs {path}")
            return
        arcs[corner] = read_arcs(path)
        if arcs[corner] is None:
            return
    slow, fast = arcs["SS"], arcs["FF"]
    if set(slow) != set(fast):
        only = [" ".join(key[:3]) for key in set(slow) ^ set(fast)]
        fault("lib_corners", f"{len(only)} arcs are in one view alone: {names(only)}")
    common = sorted(set(slow) & set(fast))

    # Delays and checks, the early and late figure of each arc
    clocks = sorted({key[1] for key in common if key[0] == "Reg_Clk_to_Q"})
    insertion = {corner: clock_insertion(views / f"{design}_{corner}.lib", clocks)
                 for corner in CORNERS}
    for corner in CORNERS:
        missing = [clock for clock in clocks if insertion[corner].get(clock) is None]
        if missing:
            fault(f"lib_{corner}", f"no early clock tree path of {' '.join(missing)}")
            return
        note(f"lib_{corner}", "early clock insertion " + ", ".join(
            f"{clock} {insertion[corner][clock]:.2f} ps" for clock in clocks))

    for role, label in (("Reg_Clk_to_Q", "clock to output"), ("setup", "setup"), ("hold", "hold"),
                        ("period", "minimum period"), ("width", "minimum pulse width")):
        keys = [key for key in common if key[0] == role]
        larger = [key for key in keys if min(slow[key]) > min(fast[key]) and max(slow[key]) > max(fast[key])]
        note("lib_corners", f"{label}: {len(larger)} of {len(keys)} arcs larger at SS than at FF")
        if role == "Reg_Clk_to_Q":
            smaller = [key for key in keys if key not in larger]
            if not keys:
                fault("lib_corners", "no clock to output arc")
            if smaller:
                fault("lib_corners", f"{len(smaller)} clock to output arcs not larger at SS, to "
                      f"{names({key[2] for key in smaller})}")
        if role == "setup":
            # A negative setup figure is the input path less the clock
            # insertion, and the insertion grows more than the path at SS, so
            # the path part alone is compared
            path_larger = [key for key in keys
                           if max(slow[key]) + insertion["SS"][key[1]] > max(fast[key]) + insertion["FF"][key[1]]]
            note("lib_corners", f"setup plus early clock insertion: {len(path_larger)} of {len(keys)} "
                 "arcs larger at SS than at FF")
            smaller = [key for key in keys if key not in path_larger]
            if not keys:
                fault("lib_corners", "no setup arc")
            if smaller:
                fault("lib_corners", f"{len(smaller)} setup arcs not larger at SS with the clock insertion, "
                      f"at {names({key[2] for key in smaller})}")

    # A sample arc, the interrupt output
    sample = [key for key in common if key[0] == "Reg_Clk_to_Q" and key[2] == "irq" and key[4] == "rise"]
    if sample:
        key = sample[0]
        note("lib_corners", f"{key[1]} to {key[2]} rising, early and late: SS {min(slow[key]):.2f} "
             f"{max(slow[key]):.2f} ps, FF {min(fast[key]):.2f} {max(fast[key]):.2f} ps")

    # Ports without an arc
    untimed = {}
    for corner in CORNERS:
        path = work / f"untimed_{corner}.txt"
        if not path.is_file():
            fault(f"lib_{corner}", f"the timer session wrote no port list {path}")
            return
        untimed[corner] = set(path.read_text().split())
    if untimed["SS"] != untimed["FF"]:
        fault("lib_corners", f"the views leave different ports untimed: "
              f"{names(untimed['SS'] ^ untimed['FF'])}")
    if netlist is None:
        fault("lib_ports", "the untimed ports can't be judged without the netlist")
        return
    ports, _, connections = netlist
    unused, static, unexplained = [], [], []
    for port in sorted(untimed["SS"] | untimed["FF"]):
        if port in (STATIC_PINS | RESET_PINS) and port in sdc_static:
            static.append(port)
        elif port in ports and port not in STATIC_PINS and port not in RESET_PINS and connections[port] <= 1:
            unused.append(port)
        else:
            unexplained.append(port)
    for port in static:
        note("lib_ports", f"{port} has no arc: {(STATIC_PINS | RESET_PINS)[port]}")
    if unused:
        note("lib_ports", f"{len(unused)} inputs have no arc because they drive no cell in the netlist: "
             f"{names(unused, 40)}")
    if unexplained:
        fault("lib_ports", f"{len(unexplained)} ports without an arc or check, neither static nor unused: "
              f"{names(unexplained)}")


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def read_sdc(path, design):
    text = path.read_text(errors="replace")
    current = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
    clocks = re.findall(r"^\s*create_clock\s+.*-name\s+(\S+)", text, re.M)
    static = set()
    for port in STATIC_PINS:
        if re.search(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]",
                     text, re.M):
            static.add(port)
    bounded = set()
    joined = text.replace("\\\n", " ")
    for port in RESET_PINS:
        if re.search(r"^\s*set_max_delay\s[^\n]*-from\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]",
                     joined, re.M):
            bounded.add(port)
    note("sdc", f"{path.name}: design {' '.join(current) or 'not named'}, clocks {' '.join(clocks) or 'none'}, "
         f"case analysis on {' '.join(sorted(static)) or 'no static pin'}, "
         f"max delay from {' '.join(sorted(bounded)) or 'no reset'}")
    static |= bounded
    if current and current != [design]:
        fault("sdc", f"{path.name} names the design {' '.join(current)}, not {design}")
    for clock in ("core_clk", "ctrl_clk"):
        if clock not in clocks:
            fault("sdc", f"{path.name} creates no clock {clock}")
    return static


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def layer_map(lyt):
    layers = {}
    for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", lyt.read_text()):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found):
            layers[name] = (int(layer), int(datatype))
    return layers


def read_gds(path, layout, lyt, design, size, pins):
    layers = layer_map(lyt)
    if not layers:
        fault("gds", f"no layer map in {lyt}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fault("gds", f"top cells {' '.join(tops) or 'none'}, not one")
        return
    note("name", f"gds top cell {tops[0]}")
    if tops != [design]:
        fault("name", f"gds top cell {tops[0]}, not {design}")
    top = layout.top_cell()
    width, height, lef_units = size
    box = top.dbbox()
    note("gds", f"{path.name}: top cell {top.name}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} "
         f"{box.top:.3f} um, LEF {width / lef_units:.3f} x {height / lef_units:.3f} um at 0 0")
    if (round(box.left * lef_units), round(box.bottom * lef_units),
            round(box.right * lef_units), round(box.top * lef_units)) != (0, 0, width, height):
        fault("gds", "the top cell's box differs from the LEF's size and origin")

    # Labels and pin shapes of the top cell by layer
    labels = defaultdict(list)
    shapes = defaultdict(list)
    for metal in sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]}):
        for purpose, store in ((".LABEL", labels), (".PIN", shapes)):
            if metal + purpose not in layers:
                fault("gds", f"the layer map of {lyt.name} has no {metal}{purpose}")
                continue
            index = layout.find_layer(*layers[metal + purpose])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if purpose == ".LABEL" and shape.is_text():
                    text = shape.dtext
                    store[metal].append((text.string, text.x, text.y))
                elif purpose == ".PIN" and not shape.is_text():
                    store[metal].append(shape.dbbox())

    found, missing = 0, []
    for name, pin in sorted(pins.items()):
        ok = False
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            lef_box = db.DBox(x0 / lef_units, y0 / lef_units, x1 / lef_units, y1 / lef_units)
            for string, x, y in labels[layer]:
                point = db.DPoint(x, y)
                if string == name and lef_box.contains(point) and any(
                        pin_box.contains(point) for pin_box in shapes[layer]):
                    ok = True
                    break
            if ok:
                break
        if ok:
            found += 1
        else:
            missing.append(name)
    note("gds", f"{found} of {len(pins)} LEF pins have a label and a pin shape on their layer "
         "inside their LEF shape")
    if missing:
        fault("gds", f"{len(missing)} LEF pins have no matching label and pin shape: {names(missing)}")


# ------------------------------------------------------------------------------
# Macro names of the other levels
# ------------------------------------------------------------------------------

LEVELS = Path(__file__).resolve().parent.parent / "flow" / "levels"


def whole_name(name):
    return re.compile(rb"(?<![A-Za-z0-9_$])" + re.escape(name.encode()) + rb"(?![A-Za-z0-9_$])")


def level_list(levels):
    levels = sorted(levels)
    if len(levels) == 1:
        return f"level {levels[0]}"
    return f"levels {', '.join(levels[:-1])} and {levels[-1]}"


def level_settings(name):
    settings = {}
    for path in sorted(LEVELS.glob("*.tcl")):
        found = re.findall(r"^\s*set\s+" + name + r"\s+(\S+)\s*$", path.read_text(), re.M)
        if len(found) > 1:
            fault("other_names", f"{path.name} sets {name} {len(found)} times, not once")
        elif found:
            settings[path.stem] = found[0]
    return settings


# One level's macro name is a prefix of another's, so only whole identifiers
# count. The GDS is judged by its cell names. A revision carries the macro
# name of the level that it replaces, so the two share it and the names of
# all other levels are searched for.
def check_other_names(level, design, texts, layout, released):
    view_names = level_settings("view_name")
    for path in sorted(LEVELS.glob("*.tcl")):
        if path.stem not in view_names:
            fault("other_names", f"{path.name} sets no view_name")
    if view_names.get(level) != design:
        fault("other_names", f"level {level} names its views "
              f"{view_names.get(level, 'nothing')}, not {design}")
    for revision, replaced in sorted(released.items()):
        if replaced not in view_names:
            fault("other_names", f"level {revision} replaces {replaced}, which is no level with views")
        elif revision in view_names and view_names[revision] != view_names[replaced]:
            fault("other_names", f"level {revision} names its views {view_names[revision]}, "
                  f"not {view_names[replaced]} as the level {replaced} that it replaces")
    family = released.get(level, level)
    note("other_names", f"{design} is the macro of " + level_list(
        other for other in view_names if released.get(other, other) == family))
    others = defaultdict(list)
    for other, name in sorted(view_names.items()):
        if released.get(other, other) == family:
            continue
        if name == design:
            fault("other_names", f"level {other} names its views {name} too, and neither level replaces "
                  "the other")
        else:
            others[name].append(other)
    patterns = {name: whole_name(name) for name in others}
    named = set()
    for label, path in texts.items():
        data = path.read_bytes()
        for name, pattern in patterns.items():
            found = list(pattern.finditer(data))
            if found:
                named.add(name)
                line = data.count(b"\n", 0, found[0].start()) + 1
                fault("other_names", f"{label} names {name}, the macro of {level_list(others[name])}, "
                      f"first in line {line}, {len(found)} in all")
    cells = [cell.name for cell in layout.each_cell()] if layout else []
    for name, pattern in patterns.items():
        found = [cell for cell in cells if pattern.search(cell.encode())]
        if found:
            named.add(name)
            fault("other_names", f"gds has cells named after {name}, the macro of "
                  f"{level_list(others[name])}: {names(found)}")
        if name not in named:
            note("other_names", f"{name} of {level_list(others[name])} is named in none of the "
                 f"{len(texts) + bool(layout)} views read")


# ------------------------------------------------------------------------------
# Released views of a revision
# ------------------------------------------------------------------------------

def released_sessions(work):
    for session in SESSIONS:
        log = work / f"{session}.log"
        status_file = work / f"{session}.status"
        if not log.is_file() or not status_file.is_file():
            fault(f"released_{session}", f"the session left no log or status in {work}")
            continue
        done = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith(f"VIEWS {session} done, ")]
        if not done:
            fault(f"released_{session}", f"the session ended with status "
                  f"{status_file.read_text().strip()} before its result, see {log}")
        elif done[-1] != f"VIEWS {session} done, 0 faults":
            note(f"released_{session}", f"the read of the released view found faults of its own "
                 f"({done[-1].split(', ')[-1]}), see {log}")


def shape_text(shapes, units, limit=4):
    shapes = sorted(shapes)
    shown = ", ".join(f"{layer} " + " ".join(f"{value / units:.3f}" for value in box)
                      for layer, *box in shapes[:limit])
    return (shown or "no shape") + (f" and {len(shapes) - limit} more" if len(shapes) > limit else "")


def read_lib_pins(path, check):
    if not path.is_file():
        fault(check, f"the timer session wrote no pin list {path}")
        return None
    pins = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "pin":
            pins[fields[1]] = (fields[0], fields[2])
        elif len(fields) == 6 and fields[0] == "bus" and all(value.isdigit() for value in fields[3:]):
            pins[fields[1]] = ("bus", fields[2], *(int(value) for value in fields[3:]))
        else:
            fault(check, f"unparsed line of {path}: {line}")
            return None
    if not pins:
        fault(check, f"{path} lists no pin")
        return None
    return pins


def pin_text(pin):
    kind, direction, *bus = pin
    if kind == "bus":
        return f"{direction} bus [{bus[0]}:{bus[1]}] of {bus[2]} bits"
    return f"{direction} pin"


# The revision drops into its released macro's place, so its abstract must
# give the released outline, pins, layers and rectangles, supplies included,
# and each Liberty view the released pins, directions and bus ranges
def compare_released(work, released_work, released_views, released_level, revised):
    note("released_views", f"{released_views} of level {released_level}")
    released_sessions(released_work)
    released = read_lef_pins(released_work, "released_lef")
    if revised is None:
        fault("released_lef", "the revision's pin list can't be compared, it was not read")
    elif released is not None:
        (width, height, units), pins = revised
        (old_width, old_height, old_units), old_pins = released
        if (width, height, units) == (old_width, old_height, old_units):
            note("released_size", f"{width / units:.3f} x {height / units:.3f} um, as the released LEF")
        else:
            fault("released_size", f"{width / units:.3f} x {height / units:.3f} um, the released LEF "
                  f"{old_width / old_units:.3f} x {old_height / old_units:.3f} um")
        for check, supply in (("released_pins", False), ("released_supplies", True)):
            new = {name: pin for name, pin in pins.items() if (pin["use"] in ("POWER", "GROUND")) == supply}
            old = {name: pin for name, pin in old_pins.items()
                   if (pin["use"] in ("POWER", "GROUND")) == supply}
            if set(new) - set(old):
                fault(check, f"{len(set(new) - set(old))} pins are not in the released LEF: "
                      f"{names(set(new) - set(old))}")
            if set(old) - set(new):
                fault(check, f"{len(set(old) - set(new))} pins of the released LEF are missing: "
                      f"{names(set(old) - set(new))}")
            differing = 0
            for name in sorted(set(new) & set(old)):
                if (new[name]["direction"], new[name]["use"]) != (old[name]["direction"], old[name]["use"]):
                    differing += 1
                    fault(check, f"{name} {new[name]['direction']} {new[name]['use']}, the released LEF "
                          f"{old[name]['direction']} {old[name]['use']}")
                elif sorted(new[name]["shapes"]) != sorted(old[name]["shapes"]):
                    # Only the shapes that differ are shown
                    differing += 1
                    added = [shape for shape in new[name]["shapes"] if shape not in old[name]["shapes"]]
                    removed = [shape for shape in old[name]["shapes"] if shape not in new[name]["shapes"]]
                    fault(check, f"{name} {shape_text(added, units)} um, the released LEF "
                          f"{shape_text(removed, old_units)} um")
            common = set(new) & set(old)
            shapes = sum(len(new[name]["shapes"]) for name in common)
            if supply:
                layers = sorted({shape[0] for name in common for shape in new[name]["shapes"]})
                note(check, ", ".join(f"{name} {len(new[name]['shapes'])} shapes" for name in sorted(common))
                     + f" on {' '.join(layers) or 'no layer'}, {len(common) - differing} of {len(old)} "
                     "as the released LEF")
            else:
                note(check, f"{len(common) - differing} of {len(old)} signal pins with the released "
                     f"direction, layer and rectangles ({shapes} shapes)")

    for corner in CORNERS:
        check = f"released_lib_{corner}"
        new = read_lib_pins(work / f"lib_pins_{corner}.txt", check)
        old = read_lib_pins(released_work / f"lib_pins_{corner}.txt", check)
        if new is None or old is None:
            continue
        if set(new) - set(old):
            fault(check, f"{len(set(new) - set(old))} pins are not in the released view: "
                  f"{names(set(new) - set(old))}")
        if set(old) - set(new):
            fault(check, f"{len(set(old) - set(new))} pins of the released view are missing: "
                  f"{names(set(old) - set(new))}")
        common = sorted(set(new) & set(old))
        differing = [name for name in common if new[name] != old[name]]
        for name in differing:
            fault(check, f"{name} {pin_text(new[name])}, the released view {pin_text(old[name])}")
        same = [name for name in common if name not in differing]
        buses = [name for name in same if new[name][0] == "bus"]
        note(check, f"{len(same)} of {len(old)} pins as the released view, {len(same) - len(buses)} single "
             f"and {len(buses)} buses of {sum(new[name][4] for name in buses)} bits, with their directions "
             "and bus ranges")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--lyt", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--released-views", type=Path)
    parser.add_argument("--released-work", type=Path)
    parser.add_argument("--released-level")
    options = parser.parse_args()
    views, design = options.views, options.design

    note("views", str(views))
    read_sessions(options.work)

    files = {label: views / name for label, name in (
        ("gds", f"{design}.gds"), ("netlist", f"{design}.v"), ("sdc", f"{design}.sdc"),
        ("spef_SS", f"{design}_SS.spef"), ("spef_FF", f"{design}_FF.spef"))}
    present = {}
    for label, path in files.items():
        present[label] = path.is_file()
        if not present[label]:
            fault(label, f"no file {path}")
    lef = read_lef_pins(options.work)
    signals = {}
    if lef:
        signals = {name: pin["direction"] for name, pin in lef[1].items()
                   if pin["use"] not in ("POWER", "GROUND")}

    # Netlist against the LEF
    netlist = read_netlist(files["netlist"], design) if present["netlist"] else None
    if netlist and lef:
        ports = netlist[0]
        note("netlist", f"{len(ports)} ports, {len(netlist[1])} wires")
        absent = set(signals) - set(ports)
        extra = set(ports) - set(signals)
        turned = [name for name in set(signals) & set(ports) if signals[name] != ports[name]]
        supplies = sorted(set(lef[1]) - set(signals))
        if absent:
            fault("netlist", f"{len(absent)} LEF pins are no port of {design}: {names(absent)}")
        if extra:
            fault("netlist", f"{len(extra)} ports of {design} are no LEF pin: {names(extra)}")
        if turned:
            fault("netlist", f"{len(turned)} ports differ in direction from the LEF: {names(turned)}")
        if not (absent or extra or turned):
            note("netlist", f"the module's ports are the LEF's {len(signals)} signal pins, "
                 f"with their directions, and the supply pins {' '.join(supplies)} are left out")

    # Parasitics against the netlist
    counts = {}
    for corner in CORNERS:
        label = f"spef_{corner}"
        if not present[label]:
            continue
        name, spef_ports, nets = read_spef(files[label])
        counts[corner] = set(nets)
        note("name", f"{label} *DESIGN {name}")
        note(label, f"{len(nets)} *D_NET")
        if name != design:
            fault("name", f"{label} *DESIGN {name}, not {design}")
        if len(set(nets)) != len(nets):
            fault(label, f"{len(nets) - len(set(nets))} nets have more than one *D_NET")
        if signals and spef_ports != set(signals):
            fault(label, f"*PORTS differ from the LEF's signal pins in {names(spef_ports ^ set(signals))}")
        if netlist:
            ports, wires, connections = netlist
            known = wires | set(ports)
            strange = set(nets) - known
            wired = {net for net in known if connections[net] >= 2}
            bare = wired - set(nets)
            single = len(known - wired - set(nets))
            note(label, f"{len(wired)} netlist nets with two or more connections, each with a *D_NET; "
                 f"{single} nets with one connection have none")
            if strange:
                fault(label, f"{len(strange)} *D_NET name no net of the netlist: {names(strange)}")
            if bare:
                fault(label, f"{len(bare)} connected nets have no *D_NET: {names(bare)}")
    if len(counts) == 2 and counts["SS"] != counts["FF"]:
        fault("spef", f"the SS and FF parasitics hold different nets ({len(counts['SS'])} and "
              f"{len(counts['FF'])} *D_NET)")

    # Constraints, timing views and GDS
    sdc_static = read_sdc(files["sdc"], design) if present["sdc"] else set()
    compare_corners(views, options.work, design, netlist, sdc_static)
    layout = None
    if present["gds"]:
        layout = db.Layout()
        layout.read(str(files["gds"]))
    if lef and layout:
        read_gds(files["gds"], layout, options.lyt, design, lef[0], lef[1])

    # Each missing view is already a fault
    texts = {label: path for label, path in files.items() if label != "gds" and present[label]}
    texts.update({label: views / name for label, name in (
        ("lef", f"{design}.lef"), ("lib_SS", f"{design}_SS.lib"), ("lib_FF", f"{design}_FF.lib"))
        if (views / name).is_file()})
    released = level_settings("released_level")
    check_other_names(options.level, design, texts, layout, released)

    # A revision is read with the views of the level that it replaces, and a
    # speed grade, which takes a level's footprint and pins under a macro name
    # of its own, with the views of that level
    footprints = level_settings("footprint_level")
    given = (options.released_views, options.released_work, options.released_level)
    replaced = released.get(options.level) or footprints.get(options.level)
    if any(given) and not all(given):
        fault("released_views", "the released views, their session folder and level are given together")
    elif replaced and not any(given):
        fault("released_views", f"level {options.level} replaces {replaced}, whose views were not given")
    elif all(given):
        if options.released_level != replaced:
            fault("released_views", f"level {options.level} replaces {replaced or 'no level'}, "
                  f"not {options.released_level}")
        compare_released(options.work, options.released_work, options.released_views,
                         options.released_level, lef)

    lines.append(f"VIEWS FAIL {faults} faults" if faults else "VIEWS PASS")
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
