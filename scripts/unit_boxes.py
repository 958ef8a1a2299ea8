#!/usr/bin/env python3
# ==============================================================================
# unit_boxes.py  Boxes of the control units in a placement, for spare regions
# ==============================================================================

# Prints, in the form of a level file's spare_control_regions, the box of the
# 5th to 95th percentile of the origins of each control unit's cells in um,
# rounded outward to whole um, with the register file's box taken over all
# its cells. A unit's cells are those that carry its instance name, as the
# placement picture names them (scripts/unit_picture.py); synthesized logic
# without a name is left out.

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

# Region name, the unit's legend label in the picture, and whether the box
# takes all of its cells
REGIONS = [
    ("register_file", "register file",  True),
    ("report_parser", "report parser",  False),
    ("table_loader",  "table loader",   False),
    ("output_stage",  "output stage",   False),
]


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--low", type=float, default=0.05)
    parser.add_argument("--high", type=float, default=0.95)
    args = parser.parse_args()

    macros, _ = unit_picture.read_lef(args.lef)
    design = unit_picture.read_def(args.def_file)
    components = design["components"]
    missing = sorted({master for master, _, _, _ in components.values()} - set(macros))
    if missing or not components:
        sys.exit(f"unit_boxes: no LEF macro {', '.join(missing)}, or the DEF has no components")
    cells = {name: master for name, (master, _, _, _) in components.items()
             if macros[master]["class"] != "BLOCK"
             and not macros[master]["class"].startswith(unit_picture.SKIPPED_CLASSES)}
    labels = [label for label, _, _ in unit_picture.UNITS]
    dbu = design["dbu"]

    print(f"# {args.def_file}: box of the {100 * args.low:.0f}th to {100 * args.high:.0f}th "
          "percentile of each unit's named cells in um, rounded outward")
    print("#                          x0     y0     x1     y1")
    print("set spare_control_regions {")
    for region, label, whole in REGIONS:
        index = labels.index(label)
        centres = []
        for name in cells:
            if unit_picture.unit_of(name) != index:
                continue
            _, x, y, _ = components[name]
            centres.append((x / dbu, y / dbu))
        if not centres:
            sys.exit(f"unit_boxes: no cell of the {label}")
        low, high = (0.0, 1.0) if whole else (args.low, args.high)
        xs = [x for x, _ in centres]
        ys = [y for _, y in centres]
        box = (math.floor(percentile(xs, low)), math.floor(percentile(ys, low)),
               math.ceil(percentile(xs, high)), math.ceil(percentile(ys, high)))
        print(f"  {region:<21} {{ {box[0]:5.1f}  {box[1]:5.1f}  {box[2]:5.1f}  {box[3]:5.1f} }}"
              f"   ;# {len(centres)} cells")
    print("}")


if __name__ == "__main__":
    main()
