# ==============================================================================
# def_hold.py  Held wiring for a metal-only route, and its splice
# ==============================================================================

import argparse
import re
import sys


def read_widths(lef_files):
    widths = {}
    layer = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_WIDTHTABLE":
                    layer = words[1]
                elif words[:1] == ["END"]:
                    layer = None
                elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
    return widths


def read_rules(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"]:
            rules[name][words[2]] = int(words[4])
    return rules


# ------------------------------------------------------------------------------
# Net entries
# ------------------------------------------------------------------------------

def sections(text):
    """Lines before NETS, the net entries, and lines from END NETS on."""
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    header_end = text.index("\n", start) + 1
    body = text[header_end:end]
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        raise SystemExit("HOLD FAIL the NETS section ends inside an entry")
    return text[:start], text[start:header_end], entries, text[end:]


def net_name(entry):
    words = entry.split(None, 2)
    if words[0] != "-":
        raise SystemExit(f"HOLD FAIL unparsed net entry: {entry[:80]!r}")
    return words[1]


def split_entry(entry):
    """Connection part and wiring part of a net entry."""
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    return entry[:match.start()], entry[match.start():].rstrip().rstrip(";")


# ------------------------------------------------------------------------------
# Regular wiring as special wiring
# ------------------------------------------------------------------------------

def special_wiring(wiring, widths, rule):
    """Every wire and patch as a path of its exact extent, every via as is."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    out = []
    index = 0
    layer = None
    width = None
    x = y = None
    previous = None
    after_via = False

    def number(token, old):
        return old if token == "*" else int(token)

    # A special wire's width must be even, so an odd patch grows by one
    def path(layer_name, box):
        x1, y1, x2, y2 = box
        if x2 - x1 >= y2 - y1:
            size = y2 - y1 + (y2 - y1) % 2
            out.append(f"{layer_name} {size} ( {x1} {y1 + size // 2} ) ( {x2} {y1 + size // 2} )")
        else:
            size = x2 - x1 + (x2 - x1) % 2
            out.append(f"{layer_name} {size} ( {x1 + size // 2} {y1} ) ( {x1 + size // 2} {y2} )")

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
            layer = tokens[index + 1]
            index += 2
            width = rule.get(layer, widths[layer])
            if index < len(tokens) and tokens[index] == "TAPER":
                width = widths[layer]
                index += 1
            elif index < len(tokens) and tokens[index] == "TAPERRULE":
                raise SystemExit("HOLD FAIL TAPERRULE wiring is not handled")
            previous = None
            after_via = False
            x = y = None
            continue
        if token == "(":
            if after_via:
                raise SystemExit("HOLD FAIL a wire continues after a via")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = number(values[0], x)
            y = number(values[1], y)
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                (x1, y1, e1), (x2, y2, e2) = previous, point
                if x1 == x2:
                    low, high = sorted(((y1, e1), (y2, e2)))
                    box = (x1 - width // 2, low[0] - low[1], x1 + width // 2, high[0] + high[1])
                elif y1 == y2:
                    low, high = sorted(((x1, e1), (x2, e2)))
                    box = (low[0] - low[1], y1 - width // 2, high[0] + high[1], y1 + width // 2)
                else:
                    raise SystemExit("HOLD FAIL diagonal wire")
                path(layer, box)
            previous = point
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            path(layer, (x + dx1, y + dy1, x + dx2, y + dy2))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index + 1)
            values = tokens[index + 2:close]
            x = number(values[0], x)
            y = number(values[1], y)
            previous = None
            index = close + 1
            continue
        if token == "MASK":
            raise SystemExit("HOLD FAIL masked wiring is not handled")
        # A via at the current point
        out.append(f"{layer} 0 ( {x} {y} ) {token}")
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise SystemExit("HOLD FAIL rotated via is not handled")
        previous = (x, y, width // 2)
        after_via = True
    return out


def hold(arguments):
    text = open(arguments.def_file).read()
    changed = set(open(arguments.changed).read().split())
    widths = read_widths(arguments.lef)
    rules_start = text.find("\nNONDEFAULTRULES ")
    rules = {}
    if rules_start >= 0:
        rules_end = text.index("\nEND NONDEFAULTRULES", rules_start)
        rules = read_rules(text[rules_start:rules_end].splitlines())

    before, nets_header, entries, after = sections(text)
    kept = []
    held = []
    found = set()
    for entry in entries:
        name = net_name(entry)
        connections, wiring = split_entry(entry)
        if name in changed:
            found.add(name)
            kept.append(connections.rstrip() + " ;\n")
            continue
        if not wiring:
            kept.append(entry)
            continue
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
        rule = rules[rule_match.group(1)] if rule_match else {}
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections)
        paths = special_wiring(wiring, widths, rule)
        lines = [connections.rstrip()]
        lines += [("      + ROUTED " if number == 0 else "      NEW ") + item
                  for number, item in enumerate(paths)]
        held.append("\n".join(lines) + " ;\n")
    missing = changed - found
    if missing:
        raise SystemExit(f"HOLD FAIL changed nets not in the DEF: {' '.join(sorted(missing))}")

    special_start = before.index("\nSPECIALNETS ") + 1
    special_header_end = before.index("\n", special_start) + 1
    special_end = before.index("\nEND SPECIALNETS", special_start) + 1
    special_count = int(before[special_start:special_header_end].split()[1])
    before = (before[:special_start] + f"SPECIALNETS {special_count + len(held)} ;\n" +
              before[special_header_end:special_end] + "".join(held) + before[special_end:])
    with open(arguments.out, "w") as out:
        out.write(before + f"NETS {len(kept)} ;\n" + "".join(kept) + after)
    print(f"hold: {len(held)} nets held as special wiring, {len(found)} changed nets to route, "
          f"{len(kept) - len(found)} nets without wiring")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(arguments):
    base = open(arguments.base).read()
    routed = open(arguments.routed).read()
    changed = open(arguments.changed).read().split()
    _, _, routed_entries, _ = sections(routed)
    routed_by_name = {net_name(entry): entry for entry in routed_entries}
    missing = [name for name in changed if name not in routed_by_name]
    if missing:
        raise SystemExit(f"SPLICE FAIL routed DEF lacks {' '.join(missing)}")

    before, _, entries, after = sections(base)
    replaced = set()
    out_entries = []
    for entry in entries:
        name = net_name(entry)
        if name in routed_by_name and name in changed:
            out_entries.append(routed_by_name[name])
            replaced.add(name)
        else:
            out_entries.append(entry)
    added = [name for name in changed if name not in replaced]
    out_entries += [routed_by_name[name] for name in added]
    with open(arguments.out, "w") as out:
        out.write(before + f"NETS {len(out_entries)} ;\n" + "".join(out_entries) + after)
    print(f"splice: {len(replaced)} nets replaced, {len(added)} nets added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
