#!/usr/bin/env python3
# ==============================================================================
# sram128_mutants.py  Mutants of the 128-word bank wrapper
# ==============================================================================

import argparse
import sys
from pathlib import Path

SELECT_LINE = "      rd_upper_q <= addr_q[7];\n"
SELECT_LOAD_LINE = "    if (ce_q & ~we_q) begin\n"
LOWER_ENABLE_LINE = "      ce_lower_q <= (rd_en | wr_en) & ~upper;\n"
UPPER_ENABLE_LINE = "      ce_upper_q <= (rd_en | wr_en) & upper;\n"
HALF_LINE = "  assign upper = rd_en ? rd_addr[7] : wr_addr[7];\n"
LOWER_GATE_LINE = "    .enable    (ce_lower_q),\n"
GATE_REGISTER_ANCHOR = "  logic        rd_upper_q;\n"

LATE_ENABLE_REGISTER = """  logic        ce_lower_late_q;

  always_ff @(posedge clk) begin
    ce_lower_late_q <= ce_lower_q;
  end
"""


def mutants():
    yield ("select_bit6", [(SELECT_LINE, "      rd_upper_q <= addr_q[6];\n")])
    yield ("select_on_write", [(SELECT_LOAD_LINE, "    if (ce_q) begin\n")])
    yield ("enable_both", [(LOWER_ENABLE_LINE, "      ce_lower_q <= rd_en | wr_en;\n"),
                           (UPPER_ENABLE_LINE, "      ce_upper_q <= rd_en | wr_en;\n")])
    yield ("write_other_half", [(HALF_LINE, "  assign upper = rd_en ? rd_addr[7] : ~wr_addr[7];\n")])
    yield ("gate_open", [(LOWER_GATE_LINE, "    .enable    (1'b1),\n")])
    yield ("gate_closed", [(LOWER_GATE_LINE, "    .enable    (1'b0),\n")])
    yield ("upper_idle", [(UPPER_ENABLE_LINE, "      ce_upper_q <= upper;\n")])
    yield ("gate_late", [(GATE_REGISTER_ANCHOR, GATE_REGISTER_ANCHOR + LATE_ENABLE_REGISTER),
                         (LOWER_GATE_LINE, "    .enable    (ce_lower_late_q),\n")])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="patched bank_sram.sv")
    parser.add_argument("--out", required=True, help="folder of the mutants")
    arguments = parser.parse_args()
    text = Path(arguments.rtl).read_text()
    anchors = (SELECT_LINE, SELECT_LOAD_LINE, LOWER_ENABLE_LINE, UPPER_ENABLE_LINE, HALF_LINE,
               LOWER_GATE_LINE, GATE_REGISTER_ANCHOR)
    missing = [line.strip() for line in anchors if text.count(line) != 1]
    if missing:
        print(f"MUTANTS FAIL {arguments.rtl} does not hold exactly one line {missing[0]!r}")
        return 1
    for name, edits in mutants():
        mutant = text
        for old, new in edits:
            mutant = mutant.replace(old, new)
        folder = Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "bank_sram.sv").write_text(mutant)
        print(name)
    return 0

if __name__ == "__main__":
    sys.exit(main())
