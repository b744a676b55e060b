#!/usr/bin/env python3
"""Run an OpenSTA script and fail on its exit status or on any warning or error in its log."""

import argparse
import os
import re
import subprocess
import sys

# OpenSTA warns of every pair of asynchronous clocks when it times them,
# although set_max_delay and set_false_path -hold replace that relation on
# every such path. Only this warning is let pass, and only after the
# constraints are read.
TIMING_ONLY = re.compile(r"^Warning( \d+)?: No common period was found between clocks \S+ and \S+\.$")
READ_DONE = "check: constraints read"

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("script")
arguments = parser.parse_args()

environment = dict(os.environ, CHECK_LOG=arguments.log)
with open(arguments.log, "w") as log:
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", arguments.threads, "-exit", arguments.script],
                            stdout=log, stderr=subprocess.STDOUT, env=environment)

read_done = False
faults = []
findings = []
verdict = None
with open(arguments.log) as log:
    for line in log:
        line = line.rstrip("\n")
        if line == READ_DONE:
            read_done = True
        if re.match(r"^(Warning|Error)\b", line) and not (read_done and TIMING_ONLY.match(line)):
            faults.append(line)
        if re.match(r"^\S+ .*: (PASS|FAIL)\b", line):
            verdict = line
        elif line.startswith("FAIL: "):
            findings.append(line)

for line in faults[:20]:
    print(f"  {line}")
if len(faults) > 20:
    print(f"  and {len(faults) - 20} more")
for line in findings:
    print(f"  {line}")
if verdict:
    print(verdict)
if result.returncode != 0 or faults or verdict is None or ": PASS" not in verdict:
    print(f"FAIL: {arguments.script} (exit {result.returncode}, {len(faults)} warnings or errors, log {arguments.log})")
    sys.exit(1)
