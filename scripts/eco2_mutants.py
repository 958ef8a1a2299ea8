#!/usr/bin/env python3
# ==============================================================================
# eco2_mutants.py  Mutants of ECO 2's decode in the register file
# ==============================================================================

import argparse
import sys
from pathlib import Path

WRITE_LINE = "  assign write_mapped = (write_addr_q <= REG_REVISION);\n"
READ_LINE = "      REG_REVISION:         read_value = REVISION_VALUE;\n"
VALUE_LINE = "  localparam logic [31:0] REVISION_VALUE       = 32'h0000_0109;\n"


def mutants():
    for bit in range(10):
        word = 11 ^ (1 << bit)
        yield (f"write_word_bit{bit}", WRITE_LINE,
               f"  assign write_mapped = (write_addr_q <= 10'd{word});\n")
        yield (f"read_word_bit{bit}", READ_LINE,
               f"      10'd{word}:              read_value = REVISION_VALUE;\n")
    yield ("write_mapped_low", WRITE_LINE, "  assign write_mapped = 1'b0;\n")
    yield ("write_mapped_high", WRITE_LINE, "  assign write_mapped = 1'b1;\n")
    yield ("write_below", WRITE_LINE, "  assign write_mapped = (write_addr_q < REG_REVISION);\n")
    yield ("read_unmapped", READ_LINE,
           "      REG_REVISION:         begin read_value = REVISION_VALUE; read_mapped = 1'b0; end\n")
    for bit in range(32):
        value = 0x109 ^ (1 << bit)
        yield (f"value_bit{bit}", VALUE_LINE,
               f"  localparam logic [31:0] REVISION_VALUE       = 32'h{value >> 16:04x}_{value & 0xffff:04x};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="patched control_regs.sv")
    parser.add_argument("--out", required=True, help="folder of the mutants")
    arguments = parser.parse_args()
    text = Path(arguments.rtl).read_text()
    for line in (WRITE_LINE, READ_LINE, VALUE_LINE):
        if text.count(line) != 1:
            print(f"MUTANTS FAIL {arguments.rtl} does not hold exactly one line {line.strip()!r}")
            return 1
    for name, old, new in mutants():
        folder = Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "control_regs.sv").write_text(text.replace(old, new))
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
