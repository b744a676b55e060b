#!/usr/bin/env python3
"""Sequential equivalence of the metric FIFO against a copy with a lost write pointer reset"""

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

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


def make_mutant(source, case, out):
    pointer_block, open_hold = CASES[case]
    fifo = (source / "rtl/ppmr_fifo.sv").read_text()

    mutant = replace_once(fifo, "module ppmr_fifo (", "module ppmr_fifo_mutant (", "ppmr_fifo.sv")
    mutant, count = re.subn(r"^ *write_bin +<= [^;]*;\n", "", mutant, flags=re.M)
    if count != 3:
        raise SystemExit(f"ppmr_fifo.sv: expected three write_bin assignments, found {count}")
    mutant = replace_once(mutant, POINTER_STEP, pointer_block + POINTER_STEP, "ppmr_fifo.sv")
    (out / "ppmr_fifo_mutant.sv").write_text(mutant)

    # An open hold goes into both copies, so that only the pointer reset differs.
    hold_file = source / "rtl/ppmr_fifo_hold.sv"
    if open_hold:
        hold = replace_once(hold_file.read_text(), "assign block = hold | ~released;",
                            "assign block = 1'b0;", "ppmr_fifo_hold.sv")
        hold_file = out / "ppmr_fifo_hold.sv"
        hold_file.write_text(hold)
    return hold_file


def write_script(source, hold_file, out):
    files = [HERE / "clock_gate_cell.v", source / "rtl/ppmr_clock_gate.sv", source / "rtl/ppmr_sync.sv",
             hold_file, source / "rtl/ppmr_fifo.sv", out / "ppmr_fifo_mutant.sv"]
    script = f"""read_verilog -sv {' '.join(str(f) for f in files)}
hierarchy -check
proc
flatten
opt_clean
select -assert-any ppmr_fifo/t:$adff %co:+[Q] ppmr_fifo/w:write_bin %i
select -assert-none ppmr_fifo_mutant/t:$adff %co:+[Q] ppmr_fifo_mutant/w:write_bin %i

# Both clocks and every reset become free inputs, sampled at each step of one
# global clock. Every flop starts at zero but the mutant's pointer, which may
# start anywhere.
clk2fflogic
opt_clean
setundef -init -zero
select -assert-count 1 ppmr_fifo_mutant/w:*sample_data$\\write_bin#sampled*
setattr -unset init ppmr_fifo_mutant/w:*sample_data$\\write_bin#sampled*

miter -equiv -flatten ppmr_fifo ppmr_fifo_mutant miter
hierarchy -top miter
opt_clean
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -map {out}/miter.map {out}/miter.aig
"""
    (out / "miter.ys").write_text(script)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        log.write_text(f"{command[0]} not found\n")
        return None, ""
    except subprocess.TimeoutExpired:
        log.write_text(f"{command[0]} stopped after {timeout} s\n")
        return None, ""
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=pathlib.Path)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--expect", required=True, choices=["equal", "differ"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--label", default="")
    parser.add_argument("--timeout", type=int, default=100)
    args = parser.parse_args()

    label = f"{args.label or args.source} {args.case}"
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("miter.aig", "miter.map", "yosys.log", "abc.log"):
        (out / stale).unlink(missing_ok=True)

    hold_file = make_mutant(args.source.resolve(), args.case, out)
    write_script(args.source.resolve(), hold_file, out)

    status, _ = run(["yosys", "-q", "-l", str(out / "yosys.log"), str(out / "miter.ys")],
                    out / "yosys.stdout", args.timeout)
    if status != 0 or not (out / "miter.aig").is_file():
        print(f"FIFO_RESET FAIL {label}: miter not built (yosys exit {status}), see {out}")
        return 1

    # The miter's one output is the property: BMC, then register correspondence
    # by induction, then PDR on what is left. Retiming is off, which takes the
    # good case from a minute to a second, and so is interpolation, which took
    # most of the 40 s of the first bad case.
    status, text = run(["yosys-abc", "-c", f"read_aiger {out}/miter.aig; print_stats; dprove -r -m -j -v"],
                       out / "abc.log", args.timeout)
    verdicts = re.findall(r"^Networks are (equivalent|not equivalent|undecided)", text, flags=re.M | re.I)
    if status != 0 or len(verdicts) != 1:
        verdict = "undecided"
        detail = f"no verdict (exit {status})"
    else:
        verdict = {"equivalent": "equal", "not equivalent": "differ"}.get(verdicts[0].lower(), "undecided")
        detail = f"networks are {verdicts[0].lower()}"
    frame = re.search(r"^Output \d+ of miter .* was asserted in frame (\d+)", text, flags=re.M)
    if frame:
        detail += f", outputs differ in step {frame.group(1)}"

    if verdict == args.expect:
        print(f"FIFO_RESET PASS {label}: {detail}, as expected")
        return 0
    print(f"FIFO_RESET FAIL {label}: {detail}, expected {args.expect}; see {out}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
