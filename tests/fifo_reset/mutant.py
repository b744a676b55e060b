#!/usr/bin/env python3
"""Metric FIFO copies with the write pointer's asynchronous reset removed"""

import argparse
import pathlib
import re
import sys

POINTER_STEP = "  assign write_bin_next = write_bin + 3'd1;\n"

# write_bin with its asynchronous reset removed
LOST_RESET = """  always_ff @(posedge smp_clk) begin
    if (smp_block) begin
      write_bin <= 3'd0;
    end else if (push) begin
      write_bin <= write_bin_next;
    end
  end

"""

# the same, without the synchronous clear either
LOST_RESET_AND_CLEAR = """  always_ff @(posedge smp_clk) begin
    if (push) begin
      write_bin <= write_bin_next;
    end
  end

"""

CASES = {
    "lost_reset": (LOST_RESET, False),
    "lost_reset_and_clear": (LOST_RESET_AND_CLEAR, False),
    "lost_reset_open_hold": (LOST_RESET, True),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{where}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=pathlib.Path)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    pointer_block, open_hold = CASES[args.case]
    args.out.mkdir(parents=True, exist_ok=True)

    # mutant module
    fifo = (args.source / "rtl/ppmr_fifo.sv").read_text()
    mutant = replace_once(fifo, "module ppmr_fifo (", "module ppmr_fifo_mutant (", "ppmr_fifo.sv")
    mutant, count = re.subn(r"^ *write_bin +<= [^;]*;\n", "", mutant, flags=re.M)
    if count != 3:
        raise SystemExit(f"ppmr_fifo.sv: expected three write_bin assignments, found {count}")
    mutant = replace_once(mutant, POINTER_STEP, pointer_block + POINTER_STEP, "ppmr_fifo.sv")
    (args.out / "ppmr_fifo_mutant.sv").write_text(mutant)

    # The FIFO and the mutant both read this copy of the hold, so that an open
    # hold changes both and only the pointer reset differs.
    hold = (args.source / "rtl/ppmr_fifo_hold.sv").read_text()
    if open_hold:
        hold = replace_once(hold, "assign block = hold | ~released;", "assign block = 1'b0;",
                            "ppmr_fifo_hold.sv")
    (args.out / "ppmr_fifo_hold.sv").write_text(hold)
    return 0


if __name__ == "__main__":
    sys.exit(main())
