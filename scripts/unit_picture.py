#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py  Placement picture with the cells coloured by unit
# ==============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Legend order, colour, and the top-level instances of each unit
UNITS = [
    ("report parser",            0x1f5fa8, ["u_report_parser"]),
    ("coefficient store",        0x5fa2dd, ["u_coefficient_store"]),
    ("basis expansion",          0xf08a1c, ["u_basis_expansion"]),
    ("normalizer",               0x9c5b2e, ["u_normalizer"]),
    ("table loader",             0x8e44ad, ["u_table_loader"]),
    ("read scheduler, crossbar", 0x2ca02c, ["u_read_scheduler", "u_gather_crossbar"]),
    ("MAC lanes, adder tree",    0xd62728, ["g_lane", "u_adder_tree"]),
    ("output stage",             0xe377c2, ["u_output_stage"]),
    ("register file",            0xbcad00, ["u_control_regs"]),
    ("bank pin registers",       0x17a2b8, ["g_bank"]),
    ("rest",                     0xa0a0a0, []),
]
REST = len(UNITS) - 1
UNIT_OF_INSTANCE = {instance: index for index, (_, _, instances) in enumerate(UNITS)
                    for instance in instances}

# Synthesized logic and repair buffers carry no unit in their names, so each
# is given the unit of the cells that it drives, or failing that of its
# drivers. Clock, port and reset cells stay grey.
ATTRIBUTED = re.compile(r"^(_\d+_|hold\d+|rebuffer\d+|remap\d+|load_slew\d+)$")

# Fillers, taps and end caps
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

INK      = 0x202020
CORE_INK = 0x707070
MARK_INKS = [0x000000, 0xd000d0]


def unit_of(name):
    name = name.replace("\\", "")
    top = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    if "." in name and top in UNIT_OF_INSTANCE:
        return UNIT_OF_INSTANCE[top]
    if ATTRIBUTED.match(name):
        return None
    return REST


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = name = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                    macros[name] = macro
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    macro = name = None
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None and macro is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return macros, sites


def read_def(path):
    design = {"components": {}, "rows": [], "nets": []}
    section = None
    statement = ""
    connecting = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                continue

            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[0] in ("PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS"):
                    section = "skip"

            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.endswith(";"):
                    add_component(design, statement)
                    statement = ""

            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    connecting = True
                if connecting:
                    head = re.split(r"[+;]", line, maxsplit=1)
                    net.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                    if len(head) > 1:
                        connecting = False
    return design


def add_component(design, statement):
    words = statement.split()
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            design["components"][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                              words[at + 5])
            return
    sys.exit(f"unit_picture: component {words[1]} is not placed")


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def attribute(design, macros, cells):
    components = design["components"]
    units = {name: unit_of(name) for name in components}

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net in design["nets"]:
        pins = [(instance, pin in macros[components[instance][0]]["outputs"])
                for instance, pin in net if instance in components]
        sources = [instance for instance, output in pins if output]
        sinks = [instance for instance, output in pins if not output]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    # Waves back from the named cells through the loads, then forward through
    # the drivers for logic that feeds only ports and grey cells. The nearest
    # cells with a unit vote, and the most common unit wins.
    open_cells = [name for name in cells if units[name] is None]
    for neighbours in (loads, drivers):
        while open_cells:
            wave = {}
            for name in open_cells:
                votes = collections.Counter(units[other] for other in neighbours[name]
                                            if units[other] not in (None, REST))
                if votes:
                    wave[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not wave:
                break
            units.update(wave)
            open_cells = [name for name in open_cells if name not in wave]

    for name in open_cells:
        units[name] = REST
    return {name: units[name] for name in cells}


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def placed_box(macros, master, x, y, orient, dbu):
    width, height = (round(size * dbu) for size in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# The font's capitals take seven eighths of its design height
def text_region(layout, text, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, layout.dbu, height / (generator.dheight() * 0.875))


def add_text(layout, cell, layer, text, x, y, height):
    region = text_region(layout, text, height)
    cell.shapes(layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


def show_layer(view, layer, colour, filled=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def draw(args, design, macros, sites, cells, units, counts):
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("units")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    ink_layer = layout.layer(100, 0)
    core_layer = layout.layer(101, 0)
    bank_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)
    mark_layers = [layout.layer(104 + index, 0) for index in range(len(args.marks))]

    # Standard cells
    for name, master in cells.items():
        _, x, y, orient = design["components"][name]
        top.shapes(unit_layers[units[name]]).insert(placed_box(macros, master, x, y, orient, dbu))

    # Marked cells, each in a frame that shows at the picture's scale, one
    # colour for each list
    for (_, marked), mark_layer in zip(args.marks, mark_layers):
        for name in marked:
            master = cells[name]
            _, x, y, orient = design["components"][name]
            box = placed_box(macros, master, x, y, orient, dbu)
            if args.around_marked <= 0:
                top.shapes(mark_layer).insert(box)
            inner, outer = (0.1, 0.25) if args.around_marked > 0 else (1.4, 2.0)
            frame = db.Region(box.enlarged(round(outer * dbu))) - db.Region(box.enlarged(round(inner * dbu)))
            top.shapes(mark_layer).insert(frame)

    # Outlines of the die, the core and the banks
    x0, y0, x1, y1 = design["die"]
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
    row_boxes = db.Region()
    for site, x, y, count, step in design["rows"]:
        row_boxes.insert(db.Box(x, y, x + count * step, y + round(sites[site][1] * dbu)))
    top.shapes(core_layer).insert(row_boxes.bbox())

    for name, (master, x, y, orient) in design["components"].items():
        if macros[master]["class"] != "BLOCK":
            continue
        box = placed_box(macros, master, x, y, orient, dbu)
        top.shapes(bank_layer).insert(box)
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        label = f"bank {bank.group(1)}" if bank else name
        region = text_region(layout, label, 4.5).transformed(db.Trans.R90)
        top.shapes(ink_layer).insert(region.moved(box.center() - region.bbox().center()))

    # Title
    text_height = 4.0
    add_text(layout, top, ink_layer, args.title, x0 / dbu, y1 / dbu + 4.0, text_height)

    # Legend in two columns, centred under the die
    pitch = 7.0
    swatch = 9.0
    gap = 8.0
    entries = [f"{label}  {counts[index]:,}" for index, (label, _, _) in enumerate(UNITS)]
    for label, marked in args.marks:
        entries.append(f"{label}  {len(marked):,}")
    rows = -(-len(entries) // 2)
    widths = [swatch + max(text_region(layout, entry, text_height).bbox().width() * layout.dbu
                           for entry in entries[column * rows:(column + 1) * rows])
              for column in range(2)]
    left = (x0 + x1) / 2 / dbu - (sum(widths) + gap) / 2
    for index, entry in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * (widths[0] + gap)
        y = y0 / dbu - 9.0 - row * pitch
        swatch_layer = unit_layers[index] if index < len(UNITS) else mark_layers[index - len(UNITS)]
        top.shapes(swatch_layer).insert(db.DBox(x, y, x + 6.0, y + text_height)
                                        .to_itype(layout.dbu))
        add_text(layout, top, ink_layer, entry, x + swatch, y, text_height)
    note = "cells without a unit in their name take the unit of their loads, else of their drivers"
    add_text(layout, top, ink_layer, note, left, y0 / dbu - 9.0 - rows * pitch, 2.8)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (_, colour, _) in enumerate(UNITS):
        show_layer(view, index + 1, colour)
    show_layer(view, 101, CORE_INK, filled=False, width=1)
    show_layer(view, 102, INK, filled=False, width=2)
    show_layer(view, 103, INK, filled=False, width=2)
    for index in range(len(args.marks)):
        show_layer(view, 104 + index, MARK_INKS[index % len(MARK_INKS)])
    show_layer(view, 100, INK)

    world = top.dbbox().enlarged(4.0)
    if args.around_marked > 0:
        world = db.DBox()
        for name in args.marked:
            _, x, y, orient = design["components"][name]
            world += placed_box(macros, cells[name], x, y, orient, dbu).to_dtype(layout.dbu)
        world = world.enlarged(args.around_marked)
    side = max(world.width(), world.height())
    view.zoom_box(db.DBox(world.center().x - side / 2, world.center().y - side / 2,
                          world.center().x + side / 2, world.center().y + side / 2))
    view.save_image_with_options(args.png, args.size, args.size, 0, 3, 0.0, db.DBox(), False)


# ------------------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------------------

# Cell area over row area, in square bins and in the channels of the bank
# rows. A bin belongs to the unit that holds most of its cell area, and a
# cell counts in the bin or channel that holds its centre.
BIN = 5.0


def densities(design, macros, sites, cells, units):
    dbu = design["dbu"]
    rows = db.Region()
    for site, x, y, count, step in design["rows"]:
        rows.insert(db.Box(x, y, x + count * step, y + round(sites[site][1] * dbu)))
    rows.merge()

    boxes = {name: placed_box(macros, master, *design["components"][name][1:], dbu)
             for name, master in cells.items()}
    size = round(BIN * dbu)
    bins = collections.defaultdict(lambda: collections.Counter())
    for name, box in boxes.items():
        centre = box.center()
        bins[(centre.x // size, centre.y // size)][units[name]] += box.area()

    print(f"\n{'unit':<26} {'area um2':>9} {'bins':>5} {'mean':>6} {'max':>6}")
    by_unit = collections.defaultdict(list)
    for (column, row), areas in bins.items():
        window = db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size)
        free = (rows & db.Region(window)).area()
        if free > 0.25 * size * size:
            unit = areas.most_common(1)[0][0]
            by_unit[unit].append(sum(areas.values()) / free)
    for index, (label, _, _) in enumerate(UNITS):
        area = sum(box.area() for name, box in boxes.items() if units[name] == index) / dbu ** 2
        values = by_unit.get(index, [])
        mean = sum(values) / len(values) if values else 0.0
        print(f"{label:<26} {area:>9.1f} {len(values):>5} {mean:>6.2f} "
              f"{max(values, default=0.0):>6.2f}")

    # Channels between neighbouring banks of each row, west to east
    banks = sorted((placed_box(macros, master, x, y, orient, dbu)
                    for master, x, y, orient in design["components"].values()
                    if macros[master]["class"] == "BLOCK"),
                   key=lambda box: (box.bottom, box.left))
    print(f"\n{'channel':<22} {'width um':>8} {'area um2':>9} {'density':>8}")
    for left, right in zip(banks, banks[1:]):
        if left.bottom != right.bottom:
            continue
        channel = db.Box(left.right, left.bottom, right.left, left.top)
        free = (rows & db.Region(channel)).area()
        area = sum(box.area() for box in boxes.values() if channel.contains(box.center()))
        label = f"x {left.right / dbu:.1f}, y {left.bottom / dbu:.1f}"
        density = area / free if free else 0.0
        print(f"{label:<22} {channel.width() / dbu:>8.2f} {area / dbu ** 2:>9.1f} {density:>8.2f}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--title", default="precoder_engine  final placement by unit")
    parser.add_argument("--mark", action="append", default=[],
                        help="file of cell names to draw framed, one colour each")
    parser.add_argument("--mark-label", action="append", default=[])
    parser.add_argument("--around-marked", type=float, default=0.0,
                        help="draw only the marked cells' box, widened by this margin in um")
    args = parser.parse_args()

    macros, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({master for master, _, _, _ in design["components"].values()} - set(macros))
    if missing:
        sys.exit(f"unit_picture: no LEF macro {', '.join(missing)}")
    missing = sorted({row[0] for row in design["rows"]} - set(sites))
    if missing or not design["rows"]:
        sys.exit(f"unit_picture: no rows, or no LEF site {', '.join(missing)}")
    if not design["nets"]:
        sys.exit("unit_picture: the DEF has no nets")

    cells = {name: master for name, (master, _, _, _) in design["components"].items()
             if macros[master]["class"] != "BLOCK"
             and not macros[master]["class"].startswith(SKIPPED_CLASSES)}
    if len(args.mark_label) > len(args.mark):
        sys.exit("unit_picture: more mark labels than mark files")
    args.marks = []
    for index, mark in enumerate(args.mark):
        with open(mark) as file:
            marked = [line.strip() for line in file if line.strip()]
        unknown = [name for name in marked if name not in cells]
        if unknown or not marked:
            sys.exit(f"unit_picture: {len(unknown)} marked cells of {mark} are not in the DEF, "
                     f"the first {unknown[:1]}, or none is marked")
        label = args.mark_label[index] if index < len(args.mark_label) else "marked cells"
        args.marks.append((label, marked))
    args.marked = [name for _, marked in args.marks for name in marked]
    named = {name: unit_of(name) for name in cells}
    units = attribute(design, macros, cells)

    counts = collections.Counter(units.values())
    by_name = collections.Counter(unit for unit in named.values() if unit is not None)
    print(f"{'unit':<26} {'cells':>7} {'named':>8} {'attributed':>10}")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:<26} {counts[index]:>7} {by_name[index]:>8} "
              f"{counts[index] - by_name[index]:>10}")
    print(f"{'total':<26} {len(cells):>7}")
    densities(design, macros, sites, cells, units)

    draw(args, design, macros, sites, cells, units, counts)


if __name__ == "__main__":
    main()
