#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py  Windows covered by sign-off's DRC draws
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(text):
    print(f"WINDOWS FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def(path, names):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text, re.M):
        if match.group(1) in names:
            places[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    return (x1 - x0, y1 - y0), places


# Each window's GDS holds the wires clipped to the window with a halo of
# about 0.6 um, and whole cells and straps that reach into it. The largest
# layer box that is no larger than a window with its halo is the clip box,
# and its centre names the window.
def window_of(path, pitch, count):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    clip = None
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > pitch[0] + 1.6 or box.height() > pitch[1] + 1.6:
            continue
        if clip is None or box.area() > clip.area():
            clip = box
    if clip is None:
        fail(f"{path} holds no layer clipped to the window")
    return (min(count[0] - 1, int(clip.center().x // pitch[0])),
            min(count[1] - 1, int(clip.center().y // pitch[1])))


# Boxes in um of the changed shapes that def_layers.py lists
def read_boxes(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[-4:] != ["x0_um", "y0_um", "x1_um", "y1_um"]:
        fail(f"{path} has no header line of boxes")
    boxes = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[-4:])
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
        if len(fields) != 8:
            fail(f"unparsed line {number} of {path}: {line}")
        boxes.append((x0, y0, x1, y1))
    return boxes


# Windows that a box overlaps, a box on a window's edge counted in the
# windows on both sides
def windows_of(box, pitch, count):
    def span(low, high, axis):
        first = min(count[axis] - 1, max(0, int(low // pitch[axis])))
        last = min(count[axis] - 1, max(first, math.ceil(high / pitch[axis]) - 1))
        return range(first, last + 1)
    return [(column, row) for column in span(box[0], box[2], 0) for row in span(box[1], box[3], 1)]


# ------------------------------------------------------------------------------
# Draws
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--cells", default="", help="file of cell names to count in the windows")
    parser.add_argument("--boxes", default="", help="file of changed boxes from def_layers.py")
    parser.add_argument("--list-undrawn", action="store_true",
                        help="list every window that no draw covered")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    names = set()
    if args.cells:
        names = {line.split()[0] for line in Path(args.cells).read_text().splitlines() if line.strip()}
    size, places = read_def(args.def_file, names)
    missing = names - set(places)
    if missing:
        fail(f"{len(missing)} listed cells are not placed in {args.def_file}, first {sorted(missing)[0]}")
    count = tuple(math.ceil(side / args.window - 1e-9) for side in size)
    pitch = tuple(side / number for side, number in zip(size, count))
    total = count[0] * count[1]

    covered = set()
    for draw in args.draws:
        files = sorted(Path(draw).glob("window*.gds"))
        if not files:
            fail(f"{draw} holds no window")
        windows = {window_of(path, pitch, count) for path in files}
        if len(windows) != len(files):
            fail(f"{draw} names {len(files)} windows but {len(windows)} places")
        covered |= windows
        print(f"WINDOWS draw {draw} {len(windows)} of {total}")

    print(f"WINDOWS grid {count[0]} x {count[1]} of {pitch[0]:.3f} x {pitch[1]:.3f} um")
    print(f"WINDOWS union {len(covered)} of {total}")
    if args.list_undrawn:
        for row in range(count[1]):
            for column in range(count[0]):
                if (column, row) not in covered:
                    print(f"WINDOWS undrawn {column} {row} at {column * pitch[0]:.3f} "
                          f"{row * pitch[1]:.3f} um")
    if names:
        inside = sum(1 for x, y in places.values()
                     if (min(count[0] - 1, int(x // pitch[0])), min(count[1] - 1, int(y // pitch[1])))
                     in covered)
        print(f"WINDOWS cells {inside} of {len(names)} listed cells lie in a covered window")
    if args.boxes:
        changed = {}
        boxes = read_boxes(args.boxes)
        for box in boxes:
            for window in windows_of(box, pitch, count):
                changed[window] = changed.get(window, 0) + 1
        for column, row in sorted(set(changed) - covered):
            print(f"WINDOWS uncovered {column} {row} at {column * pitch[0]:.3f} {row * pitch[1]:.3f} um "
                  f"with {changed[(column, row)]} changed boxes")
        print(f"WINDOWS boxes {len(boxes)} changed boxes in {len(changed)} windows, "
              f"{len(set(changed) & covered)} of them covered")


if __name__ == "__main__":
    main()
