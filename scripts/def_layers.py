#!/usr/bin/env python3
# ==============================================================================
# def_layers.py  Wiring of two DEFs compared layer by layer
# ==============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

WIRING       = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTE_PARTS  = ("SHAPE", "STYLE", "MASK")
NET_SHAPES   = ("RECT", "POLYGON", "VIA")
ORIENTS      = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FAULTS_SHOWN = 20

# LEF statements that open a block ending at END and their name
LEF_BLOCKS   = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS",
                "PROPERTYDEFINITIONS", "SPACING")

faults = []


def fault(text):
    faults.append(text)


def stop():
    for text in faults[:FAULTS_SHOWN]:
        print(f"LAYERS FAIL {text}")
    if len(faults) > FAULTS_SHOWN:
        print(f"LAYERS FAIL and {len(faults) - FAULTS_SHOWN} more")
    sys.exit(1)


def read_text(path, label):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fault(f"cannot read {label} {path}: {error.strerror}")
        return None


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# Routing and cut layers in the technology's order, their default widths,
# its vias and the pin boxes of its cells, all in um
class Technology:
    def __init__(self):
        self.layers  = []
        self.types   = {}
        self.widths  = {}
        self.vias    = {}
        self.macros  = {}


def read_lefs(paths):
    tech = Technology()
    for path in paths:
        text = read_text(path, "LEF")
        if text is None:
            continue
        block = None
        name = None
        pin = None
        shapes = None
        layer = None
        for line in text.splitlines():
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in LEF_BLOCKS:
                    block, name = words[0], words[1] if words[0] in LEF_BLOCKS[:6] else words[0]
                    if block == "VIA":
                        shapes = defaultdict(list)
                    elif block == "MACRO":
                        tech.macros[name] = {}
                        pin = None
                continue
            if words[0] == "END" and words[1:2] == [name]:
                if block == "VIA" and shapes:
                    tech.vias[name] = {layer: union(boxes) for layer, boxes in shapes.items()}
                block = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE" and name not in tech.types:
                    tech.types[name] = words[1]
                    if words[1] in ("ROUTING", "CUT"):
                        tech.layers.append(name)
                elif words[0] == "WIDTH" and len(words) == 2 and name not in tech.widths:
                    tech.widths[name] = float(words[1])
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(word) for word in words[-4:]]
                    shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])))
            elif block == "MACRO":
                if words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    values = [float(word) for word in words[-4:]]
                    box = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                    known = tech.macros[name].get(pin)
                    tech.macros[name][pin] = (known[0] | {layer}, union([known[1], box])) \
                        if known else ({layer}, box)
                elif words[0] == "SIZE" and len(words) >= 4:
                    tech.macros[name]["SIZE"] = (float(words[1]), float(words[3]))
    if not tech.layers:
        fault("the LEF files give no routing or cut layer")
    return tech


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text) if "\\" in text else text


def section(text, name, path):
    start = re.search(r"^" + name + r" \d+ ;\s*$", text, re.M)
    if not start:
        return None
    end = text.find("\nEND " + name, start.end())
    if end < 0:
        fault(f"{path} has no end of its {name} section")
        return None
    return text[start.end():end]


# Statements of a section as name: text, each text as written
def statements(body):
    chunks = {}
    if body is None:
        return chunks
    for chunk in re.split(r"\n\s*- ", "\n" + body)[1:]:
        chunks[chunk.split(None, 1)[0]] = chunk
    return chunks


class Layout:
    def __init__(self, path):
        self.path       = path
        self.units      = 0
        self.vias       = {}
        self.rules      = {}
        self.nets       = {}
        self.special    = {}
        self.ports      = {}
        self.text       = ""
        self.components = None


def read_def(path, tech):
    layout = Layout(path)
    text = read_text(path, "DEF")
    if text is None:
        return layout
    layout.text = text
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fault(f"{path} gives no UNITS DISTANCE MICRONS")
        return layout
    layout.units = int(units.group(1))

    for name, chunk in statements(section(text, "VIAS", path)).items():
        layout.vias[name] = def_via(chunk, tech, layout.units, path)
    for name, chunk in statements(section(text, "NONDEFAULTRULES", path)).items():
        words = chunk.split()
        layout.rules[name] = {words[index + 2]: int(words[index + 4])
                              for index in range(len(words) - 4)
                              if words[index:index + 2] == ["+", "LAYER"] and words[index + 3] == "WIDTH"}
    for name, chunk in statements(section(text, "PINS", path)).items():
        shape = port_box(chunk.split())
        if shape:
            layout.ports[def_name(name)] = shape

    nets = section(text, "NETS", path)
    if nets is None:
        fault(f"{path} has no NETS section")
    layout.nets = statements(nets)
    layout.special = statements(section(text, "SPECIALNETS", path))
    return layout


# Layers and boxes in dbu of a via of the DEF, from its rule or its shapes
def def_via(chunk, tech, units, path):
    words = chunk.split()
    shapes = defaultdict(list)
    values = {}
    index = 1
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "RECT":
            x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
            shapes[words[index + 2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
            continue
        if key == "POLYGON":
            end = index + 3
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            numbers = [int(word) for word in words[index + 3:end] if re.fullmatch(r"-?\d+", word)]
            shapes[words[index + 2]].append((min(numbers[0::2]), min(numbers[1::2]),
                                             max(numbers[0::2]), max(numbers[1::2])))
            index = end
            continue
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        values[key] = words[index + 2:end]
        index = end

    if "VIARULE" in values:
        try:
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            bottom, cut, top = values["LAYERS"]
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            enclosure = [int(value) for value in values["ENCLOSURE"]]
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            fault(f"unparsed via in {path}: {' '.join(words)[:160]}")
            return {}
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        array = (origin_x - width // 2, origin_y - height // 2,
                 origin_x + width - width // 2, origin_y + height - height // 2)
        shapes[cut].append(array)
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes[layer].append((array[0] - enclose_x + shift_x, array[1] - enclose_y + shift_y,
                                  array[2] + enclose_x + shift_x, array[3] + enclose_y + shift_y))
    if not shapes:
        fault(f"via {words[0]} of {path} has no shapes")
    return {layer: union(boxes) for layer, boxes in shapes.items()}


# A point of a port's shape, turned about the port's origin
PORT_TURNS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


# Layers and box in dbu of a port, the union of its shapes as placed
def port_box(words):
    shapes, boxes, layers = [], [], set()
    for index, word in enumerate(words):
        if word == "LAYER" and index + 9 < len(words) and words[index + 2] == "(":
            try:
                shapes.append(tuple(int(words[index + offset]) for offset in (3, 4, 7, 8)))
                layers.add(words[index + 1])
            except ValueError:
                continue
        elif word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and \
                words[index + 5] in PORT_TURNS:
            x, y = int(words[index + 2]), int(words[index + 3])
            turn = PORT_TURNS[words[index + 5]]
            for x0, y0, x1, y1 in shapes:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                boxes.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            shapes = []
    return (",".join(sorted(layers)), union(boxes)) if boxes else None


# Components as name: (master, x, y, orient), read when a connection changed
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                       re.M)


def components(layout):
    if layout.components is None:
        body = section(layout.text, "COMPONENTS", layout.path) or ""
        layout.components = {def_name(match.group(1)): (match.group(2), int(match.group(3)),
                                                        int(match.group(4)), match.group(5))
                             for match in COMPONENT.finditer(body)}
    return layout.components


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


# Layers and box in dbu of a connection's pin, or None for a pin of no shape
def pin_shape(layout, tech, instance, pin):
    if instance == "PIN":
        return layout.ports.get(pin)
    if instance == "*":
        return None
    placed = components(layout).get(instance)
    if placed is None:
        fault(f"{instance} of a changed connection is no placed component of {layout.path}")
        return None
    master, x, y, orient = placed
    macro = tech.macros.get(master, {})
    if pin not in macro or "SIZE" not in macro or orient not in CELL_TURNS:
        return None
    layers, (x0, y0, x1, y1) = macro[pin]
    width, height = macro["SIZE"]
    (ax, ay), (bx, by) = (CELL_TURNS[orient](px, py, width, height) for px, py in ((x0, y0), (x1, y1)))
    units = layout.units
    return (",".join(sorted(layers)), (x + round(min(ax, bx) * units), y + round(min(ay, by) * units),
                                       x + round(max(ax, bx) * units), y + round(max(ay, by) * units)))


# ------------------------------------------------------------------------------
# Net statements
# ------------------------------------------------------------------------------

# Connections, wiring statements and rule of a net. A statement is a tuple
# of its words, the leading ROUTED or NEW left out, so that an unchanged
# statement compares equal wherever it stands in its net.
def parse_net(name, chunk, special, path):
    try:
        return parse_words(name, chunk.replace(";", " ; ").split(), special, path)
    except (IndexError, ValueError):
        fault(f"unparsed net {name} in {path}: {' '.join(chunk.split())[:160]}")
        return [], [], None


def parse_words(name, words, special, path):
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append((def_name(words[index + 1]), def_name(words[index + 2])))
        index = end + 1

    wiring = []
    rule = None
    current = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            key = words[index + 1]
            if key in WIRING or key == "SHIELD":
                if current:
                    wiring.append(tuple(current))
                current = []
                index += 3 if key == "SHIELD" else 2
                continue
            if special and current is not None and key in ROUTE_PARTS:
                current += words[index + 1:index + 3]
                index += 3
                continue
            if current:
                wiring.append(tuple(current))
            current = None
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            if key in NET_SHAPES:
                wiring.append(tuple(words[index + 1:end]))
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
            index = end
            continue
        if word == "NEW" and current is not None:
            if current:
                wiring.append(tuple(current))
            current = []
            index += 1
            continue
        if current is None:
            fault(f"unparsed wiring of net {name} in {path}: {' '.join(words[index:index + 8])}")
            break
        current.append(word)
        index += 1
    if current:
        wiring.append(tuple(current))
    return connections, wiring, rule


def read_point(words, index, x, y):
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) < 2:
        raise ValueError
    new_x = x if values[0] == "*" else int(values[0])
    new_y = y if values[1] == "*" else int(values[1])
    if new_x is None or new_y is None:
        raise ValueError
    return new_x, new_y, end + 1


# Shapes of one statement as (kind, layers, box in dbu)
def statement_shapes(words, special, layout, tech, rule):
    def width_of(layer):
        if rule and layer in layout.rules.get(rule, {}):
            return layout.rules[rule][layer]
        return round(tech.widths.get(layer, 0) * layout.units)

    def via_of(via):
        if via in layout.vias:
            return layout.vias[via]
        if via in tech.vias:
            return {layer: tuple(round(value * layout.units) for value in box)
                    for layer, box in tech.vias[via].items()}
        return None

    shapes = []
    if words[0] in NET_SHAPES:
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if words[0] == "VIA":
            via = via_of(words[1])
            if via is None:
                raise KeyError(words[1])
            for x, y in zip(numbers[0::2], numbers[1::2]):
                shapes.append(("via", ordered(via, tech), shift(union(list(via.values())), x, y)))
        else:
            shapes.append((words[0].lower(), words[1], (min(numbers[0::2]), min(numbers[1::2]),
                                                       max(numbers[0::2]), max(numbers[1::2]))))
        return shapes

    layer = words[0]
    index = 1
    width = int(words[1]) if special else width_of(layer)
    index += special
    x = y = None
    joined = False
    last_via = None
    while index < len(words):
        word = words[index]
        if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            width = round(tech.widths.get(layer, 0) * layout.units)
            index += 1
        elif word == "VIRTUAL":
            x, y, index = read_point(words, index + 1, x, y)
            joined = False
        elif word == "(":
            new_x, new_y, index = read_point(words, index, x, y)
            if joined:
                half = width // 2
                shapes.append(("wire", layer, (min(x, new_x) - half, min(y, new_y) - half,
                                               max(x, new_x) + half, max(y, new_y) + half)))
            x, y, joined = new_x, new_y, True
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes.append(("wire", layer, (x + min(values[0], values[2]), y + min(values[1], values[3]),
                                           x + max(values[0], values[2]), y + max(values[1], values[3]))))
            index += 7
        elif word == "DO" and last_via is not None:
            columns, rows = int(words[index + 1]), int(words[index + 3])
            step_x, step_y = int(words[index + 5]), int(words[index + 6])
            kind, layers, box = shapes[last_via]
            shapes[last_via] = (kind, layers, (box[0], box[1], box[2] + (columns - 1) * step_x,
                                               box[3] + (rows - 1) * step_y))
            index += 7
        else:
            via = via_of(word)
            if via is None or x is None:
                raise KeyError(word)
            last_via = len(shapes)
            shapes.append(("via", ordered(via, tech), shift(union(list(via.values())), x, y)))
            metals = [name for name in tech.layers if name in via and tech.types.get(name) == "ROUTING"]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
                if not special:
                    width = width_of(layer)
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
    if not shapes and x is not None:
        half = width // 2
        shapes.append(("wire", layer, (x - half, y - half, x + half, y + half)))
    return shapes


def ordered(via, tech):
    return ",".join(name for name in tech.layers if name in via)


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Statements added and removed on each layer and their nets, connections
# added and removed and their nets, and the boxes of all of them
class Changes:
    def __init__(self, tech):
        self.tech            = tech
        self.added           = Counter()
        self.removed         = Counter()
        self.nets            = defaultdict(set)
        self.rewired         = set()
        self.connections     = Counter()
        self.connection_nets = set()
        self.boxes           = []
        self.lengths         = {}


def compare_net(name, start_chunk, final_chunk, special, start, final, changes):
    tech = changes.tech
    parsed = {}
    for label, layout, chunk in (("start", start, start_chunk), ("final", final, final_chunk)):
        parsed[label] = parse_net(name, chunk, special, layout.path) if chunk else ([], [], None)
    before, after = Counter(parsed["start"][1]), Counter(parsed["final"][1])

    # Wire length on the centre lines, and vias, before and after
    figures = []
    for label, layout in (("start", start), ("final", final)):
        length = 0
        vias = 0
        for words in parsed[label][1]:
            try:
                shapes = statement_shapes(words, special, layout, tech, parsed[label][2])
            except (KeyError, ValueError, IndexError):
                continue
            for kind, _, box in shapes:
                if kind == "via":
                    vias += 1
                elif kind == "wire" and words[0] not in NET_SHAPES and "RECT" not in words:
                    width = min(box[2] - box[0], box[3] - box[1])
                    length += max(box[2] - box[0], box[3] - box[1]) - width
        figures += [length / layout.units, vias]
    changes.lengths[name] = figures
    for change, layout, words_set, rule in (("removed", start, before - after, parsed["start"][2]),
                                            ("added", final, after - before, parsed["final"][2])):
        for words, count in words_set.items():
            try:
                shapes = statement_shapes(words, special, layout, tech, rule)
            except (KeyError, ValueError, IndexError) as error:
                fault(f"unparsed statement of net {name} in {layout.path}: {' '.join(words)[:160]} "
                      f"({type(error).__name__} {error})")
                continue
            layers = set()
            for kind, label, box in shapes:
                layers.update(label.split(","))
                changes.boxes.extend([(change, kind, label, name, box, layout.units)] * count)
            unknown = layers - set(tech.layers)
            if unknown:
                fault(f"statement of net {name} in {layout.path} is on {' '.join(sorted(unknown))}, "
                      "no routing or cut layer of the technology")
            for layer in layers:
                getattr(changes, change)[layer] += count
                changes.nets[layer].add(name)
            changes.rewired.add(name)

    connections_before = Counter(parsed["start"][0])
    connections_after = Counter(parsed["final"][0])
    for change, layout, pins in (("removed", start, connections_before - connections_after),
                                 ("added", final, connections_after - connections_before)):
        for (instance, pin), count in pins.items():
            changes.connections[change] += count
            changes.connection_nets.add(name)
            shape = pin_shape(layout, tech, instance, pin)
            if shape:
                changes.boxes.extend([(change, "pin", shape[0], name, shape[1], layout.units)] * count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--report", default="", help="file for the table")
    parser.add_argument("--boxes", default="", help="file for the boxes of every changed shape")
    parser.add_argument("--held", default="", help="layers that must not change, joined by commas")
    args = parser.parse_args()
    began = time.time()

    tech = read_lefs(args.lef)
    held = [layer for layer in args.held.split(",") if layer]
    for layer in held:
        if layer not in tech.layers:
            fault(f"held layer {layer} is no routing or cut layer of the technology")
    start = read_def(args.start, tech)
    final = read_def(args.final, tech)
    if start.units and final.units and start.units != final.units:
        fault(f"{args.start} has {start.units} dbu per um, {args.final} {final.units}")
    if faults:
        stop()

    changes = Changes(tech)
    count = 0
    for special, before, after in ((False, start.nets, final.nets), (True, start.special, final.special)):
        for name in sorted(set(before) | set(after)):
            count += 1
            if before.get(name) != after.get(name):
                compare_net(def_name(name), before.get(name), after.get(name), special,
                            start, final, changes)
    if faults:
        stop()

    lines = [f"LAYERS start {args.start}", f"LAYERS final {args.final}", ""]
    lines.append(f"{'layer':<6} {'changed':<7} {'added':>9} {'removed':>9} {'nets':>7}")
    changed = []
    for layer in tech.layers:
        moved = changes.added[layer] + changes.removed[layer]
        if moved:
            changed.append(layer)
        lines.append(f"{layer:<6} {'yes' if moved else 'no':<7} {changes.added[layer]:>9} "
                     f"{changes.removed[layer]:>9} {len(changes.nets[layer]):>7}")
    lines.append("")
    lines.append(f"LAYERS nets_rewired {len(changes.rewired)} of {count}")
    lines.append(f"LAYERS connections added {changes.connections['added']} removed {changes.connections['removed']} "
                 f"on {len(changes.connection_nets)} nets")
    lines.append(f"LAYERS changed {' '.join(changed) or 'none'}")
    lines.append("")
    lines.append(f"{'net':<32} {'start um':>9} {'final um':>9} {'start vias':>10} {'final vias':>10}")
    for name in sorted(changes.rewired):
        start_length, start_vias, final_length, final_vias = changes.lengths.get(name, (0, 0, 0, 0))
        lines.append(f"{name:<32} {start_length:>9.2f} {final_length:>9.2f} {start_vias:>10} {final_vias:>10}")
    lines.append("")

    if args.boxes:
        with open(args.boxes, "w") as file:
            file.write("change kind layers net x0_um y0_um x1_um y1_um\n")
            for change, kind, label, name, box, units in changes.boxes:
                file.write(f"{change} {kind} {label} {name} " +
                           " ".join(f"{value / units:.3f}" for value in box) + "\n")
        lines.append(f"LAYERS boxes {len(changes.boxes)} in {args.boxes}")
    if held:
        lines.append(f"LAYERS held {' '.join(held)}")
    failed = [layer for layer in held if layer in changed]
    lines += [f"LAYERS FAIL {layer} changed" for layer in failed]
    lines.append(f"LAYERS time {time.time() - began:.1f} s")
    if held and not failed:
        lines.append("LAYERS PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
