#!/usr/bin/env python3
# ==============================================================================
# power_units.py  Power of a layout broken into the macros, the clock
#                 network and the logic by unit
# ==============================================================================

# Reads a table of instance power (instance, cell, internal, switching,
# leakage and total in W, one line an instance, as the idle power stage and
# sign-off's power check write it) and prints each group's cells and power
# in mW. The macros, their clock gates, the clock network and the spares are
# groups of their own; every other cell takes its unit as the unit picture
# gives it from the final DEF (unit_picture.py: by name, or for synthesized
# and repair cells from the cells that they drive). --macro-mw adds the
# specification's power of each macro instance on top of its Liberty power,
# as sign-off does.

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clkinv|ctrl_clk_delay|clknet)")


def read_units(def_path, lef_paths):
    macros, _ = unit_picture.read_lef(lef_paths)
    design = unit_picture.read_def(def_path)
    cells = {name: master for name, (master, _, _, _) in design["components"].items()
             if macros[master]["class"] != "BLOCK"
             and not macros[master]["class"].startswith(unit_picture.SKIPPED_CLASSES)}
    units = unit_picture.attribute(design, macros, cells)
    labels = [label for label, _, _ in unit_picture.UNITS]
    return {name.replace("\\", ""): (None if unit == unit_picture.REST else labels[unit])
            for name, unit in units.items()}


def group_of(instance, cell, units):
    name = instance.replace("\\", "")
    if cell.startswith("fakeram"):
        return "bank macros (Liberty)"
    if re.search(r"u_bank\.u_gate\.u_icg$", name):
        return "bank clock gates"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAMES.match(name) or cell.startswith("ICG"):
        return "clock network"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    unit = units.get(name)
    if unit is None:
        return "no unit (ports, resets, ties)"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instance power table, tab separated")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power added for each macro instance, in mW")
    parser.add_argument("--label", default="", help="name of the activity, for the heading")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the units")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    units = read_units(arguments.def_file, arguments.lef)

    groups = {}
    macros = 0
    try:
        with open(arguments.table) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        print(f"POWER FAIL cannot read {arguments.table}: {error.strerror}")
        return 1
    if not rows:
        print(f"POWER FAIL {arguments.table} holds no instance")
        return 1
    for row in rows:
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, TypeError, ValueError):
            print(f"POWER FAIL unparsed line of {arguments.table}: {row}")
            return 1
        group = group_of(row["instance"], row["cell"], units)
        if row["cell"].startswith("fakeram"):
            macros += 1
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value

    if arguments.macro_mw:
        groups["bank macros (added)"] = [macros, 0.0, 0.0, 0.0, macros * arguments.macro_mw]

    print(f"power by group{' on ' + arguments.label if arguments.label else ''}, mW")
    print(f"{'group':32s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"{group:32s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.3f} {entry[4]:9.3f}")
        total = [a + b for a, b in zip(total, entry)]
    print(f"{'total':32s} {total[0]:7d} {total[1]:9.3f} {total[2]:9.3f} {total[3]:9.3f} {total[4]:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
