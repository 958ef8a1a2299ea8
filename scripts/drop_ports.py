#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py  Netlist copy with some output ports turned into wires
# ==============================================================================

import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()

    header_end = text.index(");")
    header_start = text.index("(", text.index("module ")) + 1
    names = [name.strip() for name in text[header_start:header_end].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: no port {', '.join(sorted(missing))} in the netlist")
    kept = [name for name in names if name not in ports]
    text = text[:header_start] + ",\n    ".join(kept) + text[header_end:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                       text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
