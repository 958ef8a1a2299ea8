#!/usr/bin/env python3
# ==============================================================================
# bank_mutants.py  Mutants of the gated bank wrappers
# ==============================================================================

# --kind sram128 mutates the 128-word bank derivative's wrapper, --kind rev3
# the third revision's gated bank and its capture at the center. Each mutant
# is a folder holding the mutated copies of the files that it changes, named
# as the originals; the caller takes every other file from the patched
# sources.

import argparse
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# 128-word bank derivative
# ------------------------------------------------------------------------------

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


def sram128_mutants():
    bank = "bank_sram.sv"
    yield ("select_bit6", {bank: [(SELECT_LINE, "      rd_upper_q <= addr_q[6];\n")]})
    yield ("select_on_write", {bank: [(SELECT_LOAD_LINE, "    if (ce_q) begin\n")]})
    yield ("enable_both", {bank: [(LOWER_ENABLE_LINE, "      ce_lower_q <= rd_en | wr_en;\n"),
                                  (UPPER_ENABLE_LINE, "      ce_upper_q <= rd_en | wr_en;\n")]})
    yield ("write_other_half", {bank: [(HALF_LINE,
                                        "  assign upper = rd_en ? rd_addr[7] : ~wr_addr[7];\n")]})
    yield ("gate_open", {bank: [(LOWER_GATE_LINE, "    .enable    (1'b1),\n")]})
    yield ("gate_closed", {bank: [(LOWER_GATE_LINE, "    .enable    (1'b0),\n")]})
    yield ("upper_idle", {bank: [(UPPER_ENABLE_LINE, "      ce_upper_q <= upper;\n")]})
    yield ("gate_late", {bank: [(GATE_REGISTER_ANCHOR, GATE_REGISTER_ANCHOR + LATE_ENABLE_REGISTER),
                                (LOWER_GATE_LINE, "    .enable    (ce_lower_late_q),\n")]})


# ------------------------------------------------------------------------------
# Third revision
# ------------------------------------------------------------------------------

GATE_ENABLE_LINE = "    .enable    (ce_q),\n"
CE_LINE = "      ce_q <= rd_en | wr_en;\n"
CLOCK_ANCHOR = "  logic clk_ram;\n"
CE_LATE_REGISTER = """  logic ce_late_q;

  always_ff @(posedge clk) begin
    ce_late_q <= ce_q;
  end
"""
CAPTURE_ENABLE_LINE = "    .enable    (capture_en),\n"
XBAR_ENABLE_LINE = "    .enable    (xbar_load),\n"
CAPTURE_ANCHOR = "  logic [BANKS-1:0][63:0] capture_row;\n"
CAPTURE_LATE_REGISTER = """  logic capture_en_late_q;

  always_ff @(posedge clk) begin
    capture_en_late_q <= capture_en;
  end
"""
XBAR_LATE_REGISTER = """  logic xbar_load_late_q;

  always_ff @(posedge clk) begin
    xbar_load_late_q <= xbar_load;
  end
"""


def rev3_mutants():
    bank = "bank_sram.sv"
    xbar = "gather_crossbar.sv"
    yield ("gate_open", {bank: [(GATE_ENABLE_LINE, "    .enable    (1'b1),\n")]})
    yield ("gate_closed", {bank: [(GATE_ENABLE_LINE, "    .enable    (1'b0),\n")]})
    yield ("gate_late", {bank: [(CLOCK_ANCHOR, CLOCK_ANCHOR + CE_LATE_REGISTER),
                                (GATE_ENABLE_LINE, "    .enable    (ce_late_q),\n")]})
    yield ("gate_request", {bank: [(GATE_ENABLE_LINE, "    .enable    (rd_en | wr_en),\n")]})
    yield ("idle_enable", {bank: [(CE_LINE, "      ce_q <= 1'b1;\n")]})
    yield ("capture_late", {xbar: [(CAPTURE_ANCHOR, CAPTURE_ANCHOR + CAPTURE_LATE_REGISTER),
                                   (CAPTURE_ENABLE_LINE, "    .enable    (capture_en_late_q),\n")]})
    yield ("capture_late_xbar", {xbar: [(CAPTURE_ANCHOR, CAPTURE_ANCHOR + CAPTURE_LATE_REGISTER +
                                         XBAR_LATE_REGISTER),
                                        (CAPTURE_ENABLE_LINE, "    .enable    (capture_en_late_q),\n"),
                                        (XBAR_ENABLE_LINE, "    .enable    (xbar_load_late_q),\n")]})


KINDS = {"sram128": sram128_mutants, "rev3": rev3_mutants}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    parser.add_argument("--rtl", required=True, nargs="+", help="patched sources that the mutants change")
    parser.add_argument("--out", required=True, help="folder of the mutants")
    arguments = parser.parse_args()
    sources = {Path(path).name: Path(path).read_text() for path in arguments.rtl}
    mutants = list(KINDS[arguments.kind]())
    # Every anchor must stand exactly once in its file, or a mutant would
    # change nothing or more than it says
    for name, files in mutants:
        for file, edits in files.items():
            if file not in sources:
                print(f"MUTANTS FAIL mutant {name} changes {file}, which --rtl does not give")
                return 1
            for old, _ in edits:
                if sources[file].count(old) != 1:
                    print(f"MUTANTS FAIL {file} does not hold exactly one line {old.strip()!r}")
                    return 1
    for name, files in mutants:
        folder = Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        for file, edits in files.items():
            text = sources[file]
            for old, new in edits:
                text = text.replace(old, new)
            (folder / file).write_text(text)
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
