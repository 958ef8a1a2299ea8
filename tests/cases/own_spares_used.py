#!/usr/bin/env python3
# ==============================================================================
# own_spares_used.py  Spare NAND2 wired in as an inverter
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# The copies are read and measured by the spare check's own readers
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spare_check

PLAIN      = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
LOAD_CELLS = ("NAND2x", "NOR2x", "AND2x", "OR2x", "XOR2x", "XNOR2x")


def stop(text):
    print(f"CASE FAIL {text}")
    sys.exit(1)


def replace_once(text, old, new, label):
    if text.count(old) != 1:
        stop(f"{label}: '{old}' found {text.count(old)} times, not once")
    return text.replace(old, new)


# Start and end of a net's statement in the DEF text
def net_statement(text, net):
    match = re.search(r"^ *- " + re.escape(net) + r" ", text, re.M)
    if not match:
        stop(f"net {net} is not in the DEF")
    return match.start(), text.index(";\n", match.start()) + 1


def edit_net(text, net, old, new):
    start, end = net_statement(text, net)
    return text[:start] + replace_once(text[start:end], old, new, f"net {net}") + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare", default="spare_g00_nand0")
    parser.add_argument("--net", default="eco2_case_net", help="new net of the spare's output")
    parser.add_argument("--pins", default="A,B,Y", help="pins whose new connection is made")
    parser.add_argument("--out", required=True, help="path of the copies without .def and .v")
    parser.add_argument("--line", default="", help="file for the line of the used list")
    args = parser.parse_args()
    made = set(args.pins.split(","))

    # Layout as the spare check reads it
    macros = spare_check.read_lefs(args.lef)
    fillers = {master for master, macro in macros.items()
               if any(macro.kind.startswith(kind) for kind in spare_check.NON_LOGIC)}
    units, components = spare_check.read_def(args.def_file, fillers)
    netlist = spare_check.read_netlist(args.netlist, macros)
    ports, nets = spare_check.read_def_nets(args.def_file)
    if spare_check.faults:
        stop(f"the layout is not read cleanly: {dict(spare_check.faults)}")

    match = spare_check.SPARE_NAME.match(args.spare)
    if not match or match.group(2) not in ("nand0", "nand1"):
        stop(f"{args.spare} is no spare NAND2")
    prefix = f"spare_g{match.group(1)}_"
    low, high = prefix + "lo", prefix + "hi"
    if args.spare not in netlist.instances:
        stop(f"{args.spare} is not in the netlist")
    cell, pins = netlist.instances[args.spare]
    if pins != {"A": low, "B": low}:
        stop(f"{args.spare} is not tied as in the revision: {pins}")

    # The nearest input A of a two-input gate, which no scan or clock path
    # passes, on a net that a logic cell drives
    start = spare_check.pin_centre(macros, units, components, ports, args.spare, "Y")
    if start is None:
        stop(f"{args.spare} Y has no placed pin shape")
    best = None
    for instance, (master, load_pins) in netlist.instances.items():
        net = load_pins.get("A", "")
        if instance.startswith("spare_") or not master.startswith(LOAD_CELLS) or \
           not PLAIN.match(instance) or not PLAIN.match(net) or net.startswith(("clknet", "spare_")):
            continue
        driver = netlist.drivers.get(net)
        if driver is None or net in netlist.outputs or net in netlist.shared or \
           netlist.instances[driver[0]][0].startswith(spare_check.TIE_CELLS) or \
           driver[0].startswith(("spare_", "assign ")) or (instance, "A") not in nets.get(net, []):
            continue
        end = spare_check.pin_centre(macros, units, components, ports, instance, "A")
        if end is None:
            continue
        reach = abs(end[0] - start[0]) + abs(end[1] - start[1])
        if best is None or (reach, instance) < best[:2]:
            best = (reach, instance, net)
    if best is None:
        stop("no logic cell input to move onto the spare")
    reach, load, net = best
    print(f"CASE {args.spare} between {net} and {load} A, {reach:.2f} um")

    # Netlist
    text = Path(args.netlist).read_text()
    statement = re.compile(r"^( *)" + re.escape(cell) + " " + re.escape(args.spare) + r" \(.*?\);",
                           re.M | re.S)
    if len(statement.findall(text)) != 1:
        stop(f"{args.spare} has no single statement in the netlist")
    connections = [f".A({net if 'A' in made else low})", f".B({high if 'B' in made else low})"]
    if "Y" in made:
        connections.append(f".Y({args.net})")
    text = statement.sub(lambda found: f"{found.group(1)}{cell} {args.spare} (" +
                         ",\n    ".join(connections) + ");", text)
    if "Y" in made:
        load_statement = re.compile(r"^ *\S+ " + re.escape(load) + r" \(.*?\);", re.M | re.S)
        found = list(load_statement.finditer(text))
        if len(found) != 1:
            stop(f"{load} has no single statement in the netlist")
        edited = replace_once(found[0].group(0), f".A({net})", f".A({args.net})", load)
        text = text[:found[0].start()] + edited + text[found[0].end():]
        text = replace_once(text, f"\n wire {high};\n", f"\n wire {high};\n wire {args.net};\n",
                            "wire declarations")
    Path(args.out + ".v").write_text(text)

    # DEF
    text = Path(args.def_file).read_text()
    for pin in sorted(made & {"A", "B"}):
        start_index, end_index = net_statement(text, low)
        tied = text[start_index:end_index]
        edited, count = re.subn(r"\( " + re.escape(args.spare) + " " + pin + r" \) ?", "", tied)
        if count != 1:
            stop(f"{args.spare} {pin} is on {low} {count} times in the DEF, not once")
        text = text[:start_index] + edited + text[end_index:]
    if "B" in made:
        text = edit_net(text, high, f"- {high} ", f"- {high} ( {args.spare} B ) ")
    if "Y" in made:
        text = edit_net(text, net, f"( {load} A )", f"( {args.spare} A )" if "A" in made else "")
        text = replace_once(text, "\nEND NETS\n",
                            f"\n    - {args.net} ( {args.spare} Y ) ( {load} A ) + USE SIGNAL ;"
                            "\nEND NETS\n", "end of the nets")
        count = re.search(r"^NETS (\d+) ;", text, re.M)
        if not count:
            stop("the DEF has no NETS count")
        text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    elif "A" in made:
        text = edit_net(text, net, f"- {net} ", f"- {net} ( {args.spare} A ) ")
    Path(args.out + ".def").write_text(text)

    if args.line:
        Path(args.line).write_text(f"{args.spare} {cell} g{match.group(1)} "
                                   f"A={net},B={high},Y={args.net} {reach:.2f}\n")


if __name__ == "__main__":
    main()
