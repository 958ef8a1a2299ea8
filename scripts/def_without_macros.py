#!/usr/bin/env python3
# =============================================================================
# def_without_macros.py  DEF copy without the instances of one macro
# =============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_without_macros: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.def_file).read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")

    # Components of the macro
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None or end < start:
        fail(f"{args.def_file} has no COMPONENTS section")
    kept = []
    dropped = set()
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = entry[0].split()
        if len(words) < 3 or words[0] != "-":
            fail(f"unparsed component line: {entry[0].strip()}")
        if words[2] == args.master:
            dropped.add(words[1])
        else:
            kept.extend(entry)
        entry = []
    if entry:
        fail("the COMPONENTS section ends inside an entry")
    if not dropped:
        fail(f"{args.def_file} holds no instance of {args.master}")
    declared = int(lines[start].split()[1])
    count = declared - len(dropped)
    lines[start:end] = [f"COMPONENTS {count} ;"] + kept

    # Their pins in the nets
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    removed = 0

    def unhook(match):
        nonlocal removed
        if match.group(1) in dropped:
            removed += 1
            return ""
        return match.group(0)

    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            inside = True
        elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            inside = False
        elif inside and "(" in line:
            lines[index] = connection.sub(unhook, line)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"def_without_macros: {len(dropped)} instances of {args.master} and {removed} of their "
          f"net pins left out of {args.def_file}")


if __name__ == "__main__":
    main()
