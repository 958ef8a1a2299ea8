#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py  Gcell demand against capacity from routing guides
# ==============================================================================

import argparse
import math
import os
import re
import sys

import numpy as np

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_grid(path):
    grid = {"layers": {}, "macros": [], "power": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the grid file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        key, _, rest = line.partition(" ")
        fields = rest.split()
        try:
            if key in ("stage", "routing"):
                grid[key] = rest.strip()
            elif key == "dbu":
                grid["dbu"] = int(fields[0])
            elif key == "die":
                grid["die"] = [int(value) for value in fields]
            elif key == "adjustment":
                grid["adjustment"] = float(fields[0])
            elif key == "layers":
                grid["range"] = fields[0].split("-")
            elif key in ("gcell_x", "gcell_y"):
                grid[key] = np.array([int(value) for value in fields], dtype=np.int64)
            elif key == "layer":
                name, direction, pitch, width, spacing = fields[:5]
                patterns = [[int(value) for value in pattern.split()]
                            for pattern in " ".join(fields[5:]).split(",")]
                tracks = np.unique(np.concatenate(
                    [origin + step * np.arange(count) for origin, count, step in patterns]))
                if direction not in ("horizontal", "vertical"):
                    raise ValueError(direction)
                grid["layers"][name] = {"direction": direction, "pitch": int(pitch),
                                        "width": int(width), "spacing": int(spacing),
                                        "tracks": tracks}
            elif key == "power":
                grid["power"].append((fields[0], *(int(value) for value in fields[1:5])))
            elif key == "macro":
                name, master = fields[:2]
                box = [int(value) for value in fields[2:6]]
                pins = [int(value) for value in fields[6:10]]
                if len(pins) != 4:
                    raise ValueError("pin box")
                grid["macros"].append({"name": name, "master": master, "box": box, "pins": pins})
            else:
                raise ValueError(key)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot parse '{line[:60]}'")
    for key in ("stage", "routing", "dbu", "die", "adjustment", "range", "gcell_x", "gcell_y"):
        if key not in grid:
            fail(f"{path}: no '{key}' line")
    names = list(grid["layers"])
    if not all(name in names for name in grid["range"]):
        fail(f"{path}: routing layers {'-'.join(grid['range'])} are not among {names}")
    low, high = sorted(names.index(name) for name in grid["range"])
    grid["order"] = names[low:high + 1]
    if names.index(grid["range"][0]) > names.index(grid["range"][1]):
        grid["order"].reverse()
    x0, y0, x1, y1 = grid["die"]
    grid["bounds_x"] = np.append(grid["gcell_x"], x1)
    grid["bounds_y"] = np.append(grid["gcell_y"], y1)
    if (np.diff(grid["bounds_x"]) <= 0).any() or (np.diff(grid["bounds_y"]) <= 0).any():
        fail(f"{path}: gcell lines are not rising within the die")
    return grid


def read_guides(path, layer_index, known):
    """Guide boxes as arrays of net, layer, x0, y0, x1, y1"""
    rows = []
    nets = 0
    net = None
    inside = False
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read the guides {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text == "(":
                if net is None or inside:
                    fail(f"{path}:{number}: '(' without a net name")
                inside = True
            elif text == ")":
                if not inside:
                    fail(f"{path}:{number}: ')' without '('")
                inside = False
                net = None
            elif inside:
                fields = text.split()
                if len(fields) != 5:
                    fail(f"{path}:{number}: cannot parse guide '{text[:60]}'")
                try:
                    box = [int(value) for value in fields[:4]]
                except ValueError:
                    fail(f"{path}:{number}: cannot parse guide '{text[:60]}'")
                if fields[4] in layer_index:
                    rows.append((nets - 1, layer_index[fields[4]], *box))
                elif fields[4] not in known:
                    fail(f"{path}:{number}: guide on the unknown layer {fields[4]}")
            else:
                if net is not None or " " in text:
                    fail(f"{path}:{number}: cannot parse '{text[:60]}'")
                net = text
                nets += 1
    if inside or net is not None:
        fail(f"{path}: ends inside the guides of net {net}")
    if not rows:
        fail(f"{path}: holds no guide on the routing layers")
    return nets, np.array(rows, dtype=np.int64)


def read_def(path):
    """Rows and placed components of a DEF"""
    design = {"rows": [], "components": {}}
    section = None
    statement = ""
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error.strerror}")
    with file:
        for line in file:
            text = line.strip()
            if text.startswith("ROW "):
                fields = text.split()
                design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]),
                                       int(fields[9]), int(fields[11])))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    fields = statement.split()
                    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if placed:
                        design["components"][fields[1]] = (fields[2], int(placed.group(1)),
                                                           int(placed.group(2)), placed.group(3))
                    statement = ""
    if "dbu" not in design or not design["rows"]:
        fail(f"{path}: no units or no rows")
    return design


# ------------------------------------------------------------------------------
# Demand and capacity
# ------------------------------------------------------------------------------


def gcell_span(bounds, low, high):
    """First and last gcell that a box from low to high covers"""
    first = np.searchsorted(bounds, low, side="right") - 1
    last = np.searchsorted(bounds, high, side="left") - 1
    return np.clip(first, 0, len(bounds) - 2), np.clip(last, 0, len(bounds) - 2)


def expand(first_x, last_x, first_y, last_y):
    """Every gcell of each box, as the box's index and the gcell's x and y"""
    widths = last_x - first_x + 1
    heights = last_y - first_y + 1
    counts = widths * heights
    owner = np.repeat(np.arange(len(counts)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    return owner, first_x[owner] + offset // heights[owner], first_y[owner] + offset % heights[owner]


def demand(grid, guides):
    """Nets across each gcell edge, as the router counts usage, and nets
    whose guide covers each gcell. A net counts once an edge or a gcell on a
    layer. The edge array of a layer holds at [x, y] the edge from that
    gcell to its east neighbour (horizontal) or north neighbour (vertical)."""
    order = grid["order"]
    nx, ny = len(grid["gcell_x"]), len(grid["gcell_y"])
    net, layer, x0, y0, x1, y1 = guides.T
    first_x, last_x = gcell_span(grid["bounds_x"], x0, x1)
    first_y, last_y = gcell_span(grid["bounds_y"], y0, y1)
    if (last_x < first_x).any() or (last_y < first_y).any():
        fail("a guide box is empty or lies outside the die")

    owner, gx, gy = expand(first_x, last_x, first_y, last_y)
    size = len(order) * nx * ny
    cell = (layer[owner] * nx + gx) * ny + gy
    covered = np.bincount(np.unique(net[owner] * size + cell) % size, minlength=size)

    horizontal = np.array([grid["layers"][name]["direction"] == "horizontal" for name in order])
    inner = np.where(horizontal[layer[owner]], gx < last_x[owner], gy < last_y[owner])
    edges = np.bincount(np.unique(net[owner][inner] * size + cell[inner]) % size, minlength=size)
    return edges.reshape(len(order), nx, ny), covered.reshape(len(order), nx, ny)


def edge_usage(grid, edges, tracks):
    """Worst edge of each gcell along each layer's direction, as the larger
    ratio of nets to the smaller capacity of the two gcells it joins"""
    ratio = np.zeros(edges.shape)
    demand = np.zeros(edges.shape, dtype=np.int64)
    for index, name in enumerate(grid["order"]):
        axis = 0 if grid["layers"][name]["direction"] == "horizontal" else 1
        used = np.moveaxis(edges[index], axis, 0)[:-1]
        cap = np.moveaxis(tracks[index], axis, 0)
        cap = np.minimum(cap[:-1], cap[1:])
        with np.errstate(divide="ignore", invalid="ignore"):
            edge_ratio = np.where(cap > 0, used / cap, np.where(used > 0, np.inf, 0.0))
        pad = np.zeros((1,) + used.shape[1:])
        before = np.concatenate([pad, edge_ratio])
        after = np.concatenate([edge_ratio, pad])
        np.moveaxis(ratio[index], axis, 0)[:] = np.maximum(before, after)
        padded = np.zeros((1,) + used.shape[1:], dtype=np.int64)
        np.moveaxis(demand[index], axis, 0)[:] = np.maximum(np.concatenate([padded, used]),
                                                           np.concatenate([used, padded]))
    return ratio, demand


def capacity(grid):
    """Tracks through each gcell, less blocked tracks and the adjusted share.
    A track counts as free in a gcell for the share of its length there that
    no blockage reaches. Where blockages overlap on a track, the largest of
    their shares is taken."""
    order = grid["order"]
    bounds_x, bounds_y = grid["bounds_x"], grid["bounds_y"]
    nx, ny = len(bounds_x) - 1, len(bounds_y) - 1
    boxes = {name: [] for name in order}
    for macro in grid["macros"]:
        x0, y0, x1, y1 = macro["box"]
        # Gcells that a macro covers in part keep their tracks, because the
        # router reaches the macro's pins there
        inner = [bounds_x[np.searchsorted(bounds_x, x0)], bounds_y[np.searchsorted(bounds_y, y0)],
                 bounds_x[np.searchsorted(bounds_x, x1, side="right") - 1],
                 bounds_y[np.searchsorted(bounds_y, y1, side="right") - 1]]
        for name in order:
            if name in MACRO_LAYERS:
                boxes[name].append(inner)
    for name, *box in grid["power"]:
        if name in boxes:
            boxes[name].append(box)

    result = np.zeros((len(order), nx, ny))
    for index, name in enumerate(order):
        layer = grid["layers"][name]
        horizontal = layer["direction"] == "horizontal"
        tracks = layer["tracks"]
        across, along = (bounds_y, bounds_x) if horizontal else (bounds_x, bounds_y)
        count = np.diff(np.searchsorted(tracks, across, side="left")).astype(float)
        free = np.tile(count, (len(along) - 1, 1))

        if boxes[name]:
            block = np.array(boxes[name], dtype=np.int64)
            a0, a1, c0, c1 = (block[:, 0], block[:, 2], block[:, 1], block[:, 3]) if horizontal \
                else (block[:, 1], block[:, 3], block[:, 0], block[:, 2])
            # A track is blocked where a wire on it would come closer than
            # the spacing to the blockage, and beside straps and macros (wide
            # across the track and longer than a gcell) where it would come
            # closer than a pitch. With the spacing alone beside the M6
            # straps, one track was left free where the router had none.
            wide = (c1 - c0 > 2 * layer["width"]) & (a1 - a0 > np.diff(along).max())
            reach = layer["width"] // 2 + np.where(wide, layer["pitch"], layer["spacing"])
            low = np.searchsorted(tracks, c0 - reach, side="right")
            high = np.searchsorted(tracks, c1 + reach, side="left")
            keep = high > low
            a0, a1, low, high = a0[keep], a1[keep], low[keep], high[keep]
            first, last = gcell_span(along, a0, a1)

            # Every blocked track of every box in every gcell along the box
            owner, track, gcell = expand(low, high - 1, first, last)
            share = (np.minimum(along[gcell + 1], a1[owner]) - np.maximum(along[gcell], a0[owner])) \
                / np.diff(along)[gcell]
            blocked = np.zeros((len(tracks), len(along) - 1))
            np.maximum.at(blocked, (track, gcell), np.clip(share, 0.0, 1.0))
            row = np.searchsorted(across, tracks, side="right") - 1
            lost = np.zeros((len(across) - 1, len(along) - 1))
            np.add.at(lost, np.clip(row, 0, len(across) - 2), blocked)
            free -= lost.T
        free = np.floor(np.clip(free, 0, None) * (1.0 - grid["adjustment"]) + 1e-9)
        result[index] = free if horizontal else free.T
    return result


MACRO_LAYERS = ("M1", "M2", "M3", "M4")


# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------


def channels(grid):
    """Gaps between stacked macro pairs whose pin edges face each other"""
    stacks = []
    for macro in sorted(grid["macros"], key=lambda macro: (macro["box"][0], macro["box"][1])):
        x0, y0, x1, y1 = macro["box"]
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", macro["name"])
        label = bank.group(1) if bank else macro["name"]
        stack = next((stack for stack in stacks if stack["box"][0] == x0 and stack["box"][2] == x1
                      and (stack["box"][3] == y0 or stack["box"][1] == y1)), None)
        if stack is None:
            stacks.append({"box": [x0, y0, x1, y1], "pins": list(macro["pins"]), "label": label})
        else:
            stack["box"] = [x0, min(y0, stack["box"][1]), x1, max(y1, stack["box"][3])]
            stack["pins"] = [min(stack["pins"][0], macro["pins"][0]),
                             min(stack["pins"][1], macro["pins"][1]),
                             max(stack["pins"][2], macro["pins"][2]),
                             max(stack["pins"][3], macro["pins"][3])]

    found = []
    for west in stacks:
        for east in stacks:
            wx0, wy0, wx1, wy1 = west["box"]
            ex0, ey0, ex1, ey1 = east["box"]
            if ex0 <= wx1 or min(wy1, ey1) <= max(wy0, ey0):
                continue
            between = [stack for stack in stacks if stack["box"][0] >= wx1
                       and stack["box"][2] <= ex0 and min(stack["box"][3], wy1) > max(stack["box"][1], wy0)]
            facing = west["pins"][0] >= (wx0 + wx1) / 2 and east["pins"][2] <= (ex0 + ex1) / 2
            if facing and not between:
                found.append({"label": f"banks {west['label']}/{east['label']}",
                              "box": [wx1, max(wy0, ey0), ex0, min(wy1, ey1)]})
    return sorted(found, key=lambda channel: channel["label"])


def region_mask(grid, box, margin):
    """Gcells that overlap a box, and margin gcells more on its left and right"""
    bounds_x, bounds_y = grid["bounds_x"], grid["bounds_y"]
    x0, y0, x1, y1 = box
    first_x, last_x = gcell_span(bounds_x, x0, x1)
    first_y, last_y = gcell_span(bounds_y, y0, y1)
    mask = np.zeros((len(bounds_x) - 1, len(bounds_y) - 1), dtype=bool)
    mask[max(first_x - margin, 0):last_x + margin + 1, first_y:last_y + 1] = True
    return mask


# ------------------------------------------------------------------------------
# Router's own figures
# ------------------------------------------------------------------------------


def router_table(path):
    """Resource and demand by layer from the final congestion report"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the router's log {path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail(f"{path}: no final congestion report")
    table = {}
    for line in lines[starts[-1] + 1:]:
        row = re.match(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$",
                       line)
        if row:
            table[row.group(1)] = (int(row.group(2)), int(row.group(3)), int(row.group(5)))
        elif table and not line.startswith("-"):
            break
    if "Total" not in table:
        fail(f"{path}: cannot parse the final congestion table")
    return table


def router_edges(path, overflow):
    """Overflowing gcell edges of the router's congestion report, which the
    router writes only where some are left"""
    if overflow == 0 and not os.path.exists(path):
        return []
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the router's congestion report {path}: {error.strerror}")
    edges = []
    for entry in re.split(r"(?m)^violation type: ", text)[1:]:
        found = re.match(r"(Horizontal|Vertical) congestion", entry)
        usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", entry)
        if not (found and usage and box):
            fail(f"{path}: cannot parse the entry '{entry.splitlines()[0][:60]}'")
        edges.append({"direction": found.group(1).lower(), "capacity": int(usage.group(1)),
                      "usage": int(usage.group(2)),
                      "box": [float(value) for value in box.groups()[:4]], "layer": box.group(5)})
    if text.strip() and not edges:
        fail(f"{path}: cannot parse the report")
    return edges


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Upper bound of each colour step of the usage ratio
STEPS = [
    (0.2,      0xeef3f8),
    (0.4,      0xc7dcef),
    (0.6,      0x8fc1de),
    (0.8,      0xfed976),
    (0.9,      0xfd8d3c),
    (1.0,      0xe31a1c),
    (math.inf, 0x67000d),
]
INK = 0x202020


def draw(path, grid, design, worst, title, size):
    import klayout.db as db
    import klayout.lay as lay

    dbu = grid["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    step_layers = [layout.layer(index + 1, 0) for index in range(len(STEPS))]
    ink_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    generator = db.TextGenerator.default_generator()

    def add_text(text, x, y, height):
        region = generator.text(text, layout.dbu, height / (generator.dheight() * 0.875))
        top.shapes(ink_layer).insert(region.moved(round(x * dbu), round(y * dbu)))

    # Gcells by the step of their worst layer
    bounds_x, bounds_y = grid["bounds_x"], grid["bounds_y"]
    limits = np.array([limit for limit, _ in STEPS])
    step_of = np.searchsorted(limits, worst, side="left")
    for ix in range(len(bounds_x) - 1):
        for iy in range(len(bounds_y) - 1):
            if np.isnan(worst[ix, iy]):
                continue
            top.shapes(step_layers[step_of[ix, iy]]).insert(
                db.Box(int(bounds_x[ix]), int(bounds_y[iy]), int(bounds_x[ix + 1]), int(bounds_y[iy + 1])))

    # Die, core and macro outlines
    x0, y0, x1, y1 = grid["die"]
    top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))
    rows = db.Region()
    for x, y, count, step, _ in design["rows"]:
        rows.insert(db.Box(x, y, x + count * step, y + 1))
    top.shapes(outline_layer).insert(rows.bbox())
    for macro in grid["macros"]:
        top.shapes(outline_layer).insert(db.Box(*macro["box"]))

    # Title and legend
    text_height = 4.0
    add_text(title, x0 / dbu, y1 / dbu + 4.0, text_height)
    left = x0 / dbu
    labels = []
    lower = 0
    for limit, _ in STEPS:
        labels.append(f"{lower:.0f}-{limit * 100:.0f}%" if limit != math.inf else f"over {lower:.0f}%")
        lower = limit * 100
    for index, label in enumerate(labels):
        x = left + index * 23.0
        y = y0 / dbu - 9.0
        top.shapes(step_layers[index]).insert(db.DBox(x, y, x + 6.0, y + text_height).to_itype(layout.dbu))
        top.shapes(outline_layer).insert(db.DBox(x, y, x + 6.0, y + text_height).to_itype(layout.dbu))
        add_text(label, x + 7.5, y, 3.0)
    note = (f"worst usage over {grid['order'][0]} to {grid['order'][-1]} in each gcell, "
            f"nets against tracks less {grid['adjustment'] * 100:.0f}%; macros outlined")
    add_text(note, left, y0 / dbu - 16.0, 2.8)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (_, colour) in enumerate(STEPS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for layer, width in ((101, 2), (100, 1)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = INK
        node.frame_color = INK
        node.dither_pattern = 1 if layer == 101 else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    world = top.dbbox().enlarged(4.0)
    side = max(world.width(), world.height())
    view.zoom_box(db.DBox(world.center().x - side / 2, world.center().y - side / 2,
                          world.center().x + side / 2, world.center().y + side / 2))
    view.save_image_with_options(path, size, size, 0, 3, 0.0, db.DBox(), False)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def usage_lines(name, mask, order, ratio, used):
    lines = [name]
    lines.append(f"  {'layer':<6} {'gcells':>7} {'largest':>8} {'mean':>7} {'>90%':>6} {'>100%':>6}")
    for index, layer in enumerate(order):
        values = ratio[index][mask & used[index]]
        if values.size == 0:
            lines.append(f"  {layer:<6} {0:>7} {'-':>8} {'-':>7} {0:>6} {0:>6}")
            continue
        largest = values.max()
        finite = values[np.isfinite(values)]
        lines.append(f"  {layer:<6} {values.size:>7} "
                     f"{'no tracks' if math.isinf(largest) else f'{largest * 100:.1f}%':>8} "
                     f"{finite.mean() * 100 if finite.size else 0:>6.1f}% "
                     f"{int((values > 0.9).sum()):>6} {int((values > 1.0).sum()):>6}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--grid", required=True, help="layers, gcells and macros of the stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--rpt", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--size", type=int, default=1400)
    parser.add_argument("--router-log", help="log of the stage's global route")
    parser.add_argument("--router-report", help="the router's congestion report of the stage")
    args = parser.parse_args()

    grid = read_grid(args.grid)
    order = grid["order"]
    nets, guides = read_guides(args.guides, {name: index for index, name in enumerate(order)},
                               set(grid["layers"]))
    design = read_def(args.def_file)
    if design["dbu"] != grid["dbu"]:
        fail(f"the DEF has {design['dbu']} units a micron, the grid file {grid['dbu']}")
    placed = {name: component for name, component in design["components"].items()
              if component[0] in {macro["master"] for macro in grid["macros"]}}
    for macro in grid["macros"]:
        component = placed.get(macro["name"])
        if component is None or component[1:3] != tuple(macro["box"][:2]):
            fail(f"macro {macro['name']} is not placed in {args.def_file} as the stage has it")
    if len(placed) != len(grid["macros"]):
        fail(f"{args.def_file} holds {len(placed)} macros, the stage {len(grid['macros'])}")

    edges, covered = demand(grid, guides)
    tracks = capacity(grid)
    ratio, demand_gcells = edge_usage(grid, edges, tracks)
    demand_edges = edges.sum(axis=(1, 2))
    used = (tracks > 0) | (demand_gcells > 0)
    worst = np.where(used.any(axis=0), np.where(used, ratio, -1.0).max(axis=0), np.nan)

    # Map
    bounds_x, bounds_y = grid["bounds_x"] / grid["dbu"], grid["bounds_y"] / grid["dbu"]
    with open(args.csv, "w") as out:
        out.write("x0_um,y0_um,x1_um,y1_um,layer,demand,capacity,guides\n")
        for index, layer in enumerate(order):
            for ix in range(len(bounds_x) - 1):
                for iy in range(len(bounds_y) - 1):
                    out.write(f"{bounds_x[ix]:.3f},{bounds_y[iy]:.3f},{bounds_x[ix + 1]:.3f},"
                              f"{bounds_y[iy + 1]:.3f},{layer},{demand_gcells[index, ix, iy]},"
                              f"{int(tracks[index, ix, iy])},{covered[index, ix, iy]}\n")

    # Summary
    lines = [f"stage      {grid['stage']} ({grid['routing']})",
             f"guides     {nets} nets, {len(guides)} boxes on {order[0]} to {order[-1]}",
             f"gcells     {len(bounds_x) - 1} x {len(bounds_y) - 1}, "
             f"{(bounds_x[1] - bounds_x[0]):.2f} um",
             f"usage      nets over capacity on the worse edge of the gcell along the layer",
             f"capacity   tracks less {grid['adjustment'] * 100:.0f}%, less tracks blocked by the "
             f"power grid, none over macros on {MACRO_LAYERS[0]} to {MACRO_LAYERS[-1]}",
             ""]
    found = channels(grid)
    if not found:
        fail(f"no pin channel between the {len(grid['macros'])} macros")
    lines.append("A pin channel holds the gcells over the gap between macros whose pins face each "
                 "other, over the height\nthat both span, with one gcell more on each side for "
                 "the pins.")
    for channel in found:
        x0, y0, x1, y1 = (value / grid["dbu"] for value in channel["box"])
        mask = region_mask(grid, channel["box"], 1)
        lines += usage_lines(f"\nchannel {channel['label']}, x {x0:.2f}-{x1:.2f} um, y {y0:.2f}-{y1:.2f} um",
                             mask, order, ratio, used)
    whole = np.ones(ratio.shape[1:], dtype=bool)
    lines += usage_lines("\ndie", whole, order, ratio, used)

    over = np.argwhere(used & (ratio > 1.0))
    lines.append(f"\nGcells above 100%: {len(over)}")
    for index, ix, iy in over:
        lines.append(f"  ({bounds_x[ix]:.2f}, {bounds_y[iy]:.2f}) - ({bounds_x[ix + 1]:.2f}, "
                     f"{bounds_y[iy + 1]:.2f}) {order[index]} demand {demand_gcells[index, ix, iy]} "
                     f"capacity {int(tracks[index, ix, iy])}")

    # Agreement with the router
    status = 0
    if args.router_log or args.router_report:
        if not (args.router_log and args.router_report):
            fail("give both --router-log and --router-report")
        table = router_table(args.router_log)
        lines.append("\nAgainst the router's final congestion table")
        lines.append(f"  {'layer':<6} {'capacity':>9} {'router':>9} {'ratio':>6} {'guides':>8} "
                     f"{'edges':>8} {'router':>8} {'ratio':>6}")
        for index, layer in enumerate(order):
            if layer not in table:
                fail(f"{args.router_log}: no row for {layer}")
            resource, used_edges, _ = table[layer]
            lines.append(f"  {layer:<6} {int(tracks[index].sum()):>9} {resource:>9} "
                         f"{tracks[index].sum() / resource if resource else 0:>6.3f} "
                         f"{int(covered[index].sum()):>8} {demand_edges[index]:>8} {used_edges:>8} "
                         f"{demand_edges[index] / used_edges if used_edges else 0:>6.3f}")

        edges = router_edges(args.router_report, table["Total"][2])
        if len(edges) != table["Total"][2]:
            fail(f"{args.router_report} holds {len(edges)} edges, the router's table "
                 f"{table['Total'][2]}")
        lines.append(f"\nThe router's {len(edges)} overflowing gcell edges in the map")
        for edge in edges:
            ex0, ey0, ex1, ey1 = edge["box"]
            ix = int(np.searchsorted(bounds_x, (ex0 + ex1) / 2) - 1)
            iy = int(np.searchsorted(bounds_y, (ey0 + ey1) / 2) - 1)
            layers = [index for index, layer in enumerate(order)
                      if grid["layers"][layer]["direction"] == edge["direction"]
                      and edge["layer"] in ("-", layer)]
            neighbours = [(ix, iy), (ix + 1, iy) if edge["direction"] == "horizontal" else (ix, iy + 1)]
            hits = [f"{order[index]} at ({bounds_x[x]:.2f}, {bounds_y[y]:.2f}) "
                    f"{demand_gcells[index, x, y]}/{int(tracks[index, x, y])}"
                    for index in layers for x, y in neighbours
                    if x < ratio.shape[1] and y < ratio.shape[2] and ratio[index, x, y] > 1.0]
            # The router also lists an edge whose usage it gives within
            # capacity. Such an edge is shown but does not fail the map.
            if hits:
                found_text = ", ".join(hits)
            elif edge["usage"] <= edge["capacity"]:
                found_text = "not above 100% in the map, and within capacity by the router's figures"
            else:
                found_text = "NOT above 100% in the map"
                status = 1
            lines.append(f"  ({ex0:.2f}, {ey0:.2f}) {edge['direction']} {edge['usage']}/{edge['capacity']}: "
                         + found_text)

    report = "\n".join(lines) + "\n"
    with open(args.rpt, "w") as out:
        out.write(report)
    print(report, end="")

    title = args.title or f"{grid['stage']}  global route usage by gcell"
    draw(args.png, grid, design, worst, title, args.size)
    print(f"congestion map: {args.csv}, {args.png}, {args.rpt}")
    if status:
        fail("an overflowing edge of the router is not above 100% in the map")


if __name__ == "__main__":
    main()
