#!/usr/bin/env python3
# Verdict of one netlist check from its simulation logs and exit codes
import os
import sys


def main():
    name = sys.argv[1]
    logs = sys.argv[2:]
    passes = []
    problems = []
    for log in logs:
        status_file = log + ".status"
        if not os.path.exists(log) or not os.path.exists(status_file):
            problems.append(f"{log}: no log or exit code, the simulation did not run")
            continue
        status = open(status_file).read().strip()
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line.startswith(f"{name} PASS") or line.startswith(f"{name} FAIL")]
        failures = [line for line in lines if line.startswith("FAIL")]
        if status != "0":
            problems.append(f"{log}: the simulator exited with {status}")
        problems.extend(failures[:10])
        if len(failures) > 10:
            problems.append(f"... {len(failures) - 10} more FAIL lines in {log}")
        if len(verdicts) != 1:
            problems.append(f"{log}: {len(verdicts)} verdict lines, expected one")
        elif verdicts[0].startswith(f"{name} FAIL"):
            problems.append(verdicts[0])
        elif status == "0" and not failures:
            passes.append(verdicts[0][len(f"{name} PASS: "):])
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"{name} FAIL: {len(problems)} problems in {len(logs)} runs, logs in {os.path.dirname(logs[0])}")
        sys.exit(1)
    print(f"{name} PASS: " + "; ".join(passes))


if __name__ == "__main__":
    main()
