#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan chain expectations and verdict of the shift test
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8

# Output pins of the cells that can stand in a scan path
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"scan_shift: {message}")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")

    start = text.find(";", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"no module in {path}")

    drivers = {}
    for statement in text[start + 1:end].split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, instance = match.group(1), match.group(2).lstrip("\\")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, instance, pins)
    return drivers


def read_report(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read scan report {path}: {error.strerror}")

    chains = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    missing = [str(chain) for chain in range(CHAINS) if chain not in chains]
    if missing:
        fail(f"no chain {', '.join(missing)} in {path}")
    return chains


# Walks from scan_out back to scan_in through flops, buffers and inverters.
# Returns the flop count, the inversion and the net where the walk stopped.
def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = 0
    inverted = 0
    source = f"scan_in[{chain}]"
    for _ in range(1_000_000):
        if net == source:
            return flops, inverted, None
        if not net:
            return flops, inverted, "an open pin"
        if net not in drivers:
            return flops, inverted, net
        cell, instance, pins = drivers[net]
        if cell.startswith("SDFH") and pins.get("QN") == net:
            flops += 1
            inverted ^= 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            inverted ^= 1
            net = pins.get("A", "")
        else:
            return flops, inverted, f"{net} ({cell} {instance})"
    return flops, inverted, net


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def plan(arguments):
    if not arguments.netlist:
        fail("no layout netlist found, run make place or give OWN_NETLIST")
    chains = read_report(arguments.report)
    drivers = read_netlist(arguments.netlist)

    plusargs = []
    for chain in range(CHAINS):
        clock, length = chains[chain]
        flops, inverted, stop = trace(drivers, chain)
        if stop is None:
            print(f"OWN scan_chain_{chain}_traced {flops}")
        else:
            print(f"OWN scan_chain_{chain}_traced broken after {flops} flops at {stop}")
            inverted = length % 2
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}"]
        print(f"OWN scan_chain_{chain}_expected {length} {clock}")

    with open(arguments.out, "w") as file:
        file.write(" ".join(plusargs) + "\n")


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def verdict(arguments):
    chains = read_report(arguments.report)
    try:
        with open(arguments.log) as file:
            lines = [line.strip() for line in file if line.startswith("OWN ")]
    except OSError as error:
        fail(f"cannot read simulation log {arguments.log}: {error.strerror}")
    for line in lines:
        print(line)

    faults = []
    measured = {}
    for line in lines:
        match = re.fullmatch(r"OWN scan_chain_(\d+)_length (\d+|none)", line)
        if match:
            measured[int(match.group(1))] = match.group(2)
    for chain in range(CHAINS):
        length = chains[chain][1]
        if chain not in measured:
            faults.append(f"no measured length of chain {chain}")
        elif measured[chain] != str(length):
            faults.append(f"chain {chain} measured {measured[chain]}, expected {length}")
    # A level whose bank macros sit behind clock gates gives --macro-clocks,
    # and each macro clock pin must have seen one rising edge a shift cycle
    if arguments.macro_clocks:
        counted = {}
        for line in lines:
            match = re.fullmatch(r"OWN scan_macro_clock_(\d+) edges (\d+) shift_edges (\d+)", line)
            if match:
                counted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        for macro in range(arguments.macro_clocks):
            if macro not in counted:
                faults.append(f"no edge count of macro clock {macro}")
            elif counted[macro][1] == 0 or counted[macro][0] != counted[macro][1]:
                faults.append(f"macro clock {macro} saw {counted[macro][0]} rising edges "
                              f"in {counted[macro][1]} shift cycles")
    if "OWN scan_shift PASS" not in lines:
        faults.append("the testbench did not pass")
    if arguments.status != 0:
        faults.append(f"the simulation exited with {arguments.status}")

    for fault in faults:
        print(f"OWN FAIL {fault}")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--netlist", default="")
    plan_parser.add_argument("--report", required=True)
    plan_parser.add_argument("--out", required=True)

    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--report", required=True)
    verdict_parser.add_argument("--log", required=True)
    verdict_parser.add_argument("--status", type=int, required=True)
    verdict_parser.add_argument("--macro-clocks", type=int, default=0,
                                help="number of gated macro clock pins that must shift")

    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
