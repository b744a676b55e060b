#!/usr/bin/env python3
# Table and verdict of the SRAM clock gating runs from their logs
import argparse
import os
import re
import sys

PINS = 14
PIN_LINE = re.compile(r"^GATING_PIN (\d+) (\S+) domain=(smp|dec) gate=(\S+)((?: \w+=\d+)+)$")
FIELDS = ("edges", "selected", "unselected", "unknown_select", "unknown_pin", "off_edge", "domain_edges",
          "domain_selected", "matched", "missing", "select_low", "test_edges", "test_domain_edges")
SHIFT_LINE = re.compile(r"^SHIFT_RUN DONE: (\d+) test_clk cycles")


def read_run(part, log):
    problems = []
    status_file = log + ".status"
    if not os.path.exists(log) or not os.path.exists(status_file):
        return None, [f"{part}: no log or exit code in {log}, the simulation did not run"]
    status = open(status_file).read().strip()
    if status != "0":
        problems.append(f"{part}: the simulator exited with {status}")
    lines = open(log, errors="replace").read().splitlines()

    pins = {}
    for line in lines:
        if not line.startswith("GATING_PIN"):
            continue
        match = PIN_LINE.match(line)
        if not match:
            problems.append(f"{part}: unparsed line: {line[:120]}")
            continue
        index, name, domain, gate, fields = match.groups()
        values = dict(item.split("=") for item in fields.split())
        if set(values) != set(FIELDS):
            problems.append(f"{part}: {name}: counts {sorted(values)}, expected {sorted(FIELDS)}")
            continue
        if int(index) in pins:
            problems.append(f"{part}: pin {index} reported twice")
        pins[int(index)] = {"name": name, "domain": domain, "gate": gate,
                            **{key: int(value) for key, value in values.items()}}
    if sorted(pins) != list(range(PINS)):
        problems.append(f"{part}: {len(pins)} pins reported, expected {PINS}")
    if sum(line.startswith("GATING_END") for line in lines) != 1:
        problems.append(f"{part}: the monitor did not report its end exactly once")

    run = {"pins": pins, "cycles": None}
    if part == "shift":
        done = [SHIFT_LINE.match(line) for line in lines if line.startswith("SHIFT_RUN")]
        if len(done) != 1 or not done[0]:
            problems.append(f"{part}: the shift bench did not finish its sequence")
        else:
            run["cycles"] = int(done[0].group(1))
    else:
        passes = sum(line.strip() == "BENCH PASS" for line in lines)
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            problems.extend(f"{part}: {line}" for line in failures[:5])
        if passes != 1:
            problems.append(f"{part}: {passes} BENCH PASS lines, expected one")
    time_file = log[:-len(".log")] + ".time" if log.endswith(".log") else log + ".time"
    run["seconds"] = open(time_file).read().strip() if os.path.exists(time_file) else "?"
    return run, problems


def judge(part, run):
    problems = []
    domain_test = {}
    for index in sorted(run["pins"]):
        pin = run["pins"][index]
        where = f"{part}: {pin['name']}"
        if pin["edges"] == 0:
            problems.append(f"{where}: no edge at all")
        if pin["domain_edges"] == 0:
            problems.append(f"{where}: no edge of the {pin['domain']} clock")
        for key, text in (("unknown_pin", "unknown values on the pin"), ("unknown_select", "edges with csb unknown"),
                          ("off_edge", "edges away from a domain clock edge")):
            if pin[key]:
                problems.append(f"{where}: {pin[key]} {text}")
        if part in ("func", "capture"):
            if pin["unselected"]:
                problems.append(f"{where}: {pin['unselected']} edges with the port unselected")
            if pin["missing"]:
                problems.append(f"{where}: {pin['missing']} missing edges (csb low, no edge)")
        if part == "capture":
            domain_test[pin["domain"]] = domain_test.get(pin["domain"], 0) + pin["test_domain_edges"]
        if part == "shift":
            if pin["selected"] or pin["select_low"]:
                problems.append(f"{where}: csb low in shift ({pin['select_low']} times, {pin['selected']} edges)")
            if not pin["edges"] == pin["matched"] == pin["domain_edges"]:
                problems.append(f"{where}: {pin['edges']} edges, {pin['matched']} on the {pin['domain_edges']} "
                                f"edges of the {pin['domain']} clock")
            if run["cycles"] is not None and pin["domain_edges"] != run["cycles"]:
                problems.append(f"{where}: {pin['domain_edges']} {pin['domain']} clock edges for "
                                f"{run['cycles']} test_clk cycles")
    for domain, edges in domain_test.items():
        if edges == 0:
            problems.append(f"{part}: no {domain} clock edge in test mode, the capture was not exercised")
    return problems


def table(part, log, run):
    print(f"{part}: {log} ({run['seconds']} s wall)")
    header = f"  {'pin':52} {'edges':>7} {'selected':>9} {'unselected':>11} {'missing':>8} {'domain':>7} " \
             f"{'select rate':>12} {'edge rate':>10}"
    print(header)
    for index in sorted(run["pins"]):
        pin = run["pins"][index]
        domain = pin["domain_edges"]
        select_rate = f"{pin['selected'] / domain:.3f}" if domain else "-"
        edge_rate = f"{pin['edges'] / domain:.3f}" if domain else "-"
        name = f"{pin['name']} ({pin['domain']})"
        print(f"  {name:52} {pin['edges']:>7} {pin['selected']:>9} {pin['unselected']:>11} {pin['missing']:>8} "
              f"{domain:>7} {select_rate:>12} {edge_rate:>10}")
    if part == "capture":
        pulses = {}
        for pin in run["pins"].values():
            pulses[pin["domain"]] = pin["test_domain_edges"]
        test_edges = sum(pin["test_edges"] for pin in run["pins"].values())
        print(f"  test mode: {pulses.get('smp', 0)} smp and {pulses.get('dec', 0)} dec clock edges, "
              f"{test_edges} SRAM pin edges in them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("runs", nargs="+", help="PART=LOG, PART one of func, capture, shift")
    args = parser.parse_args()

    problems = []
    parts = []
    for item in args.runs:
        part, _, log = item.partition("=")
        if part not in ("func", "capture", "shift") or not log:
            problems.append(f"argument {item!r} is not PART=LOG")
            continue
        run, found = read_run(part, log)
        problems.extend(found)
        if run is not None:
            table(part, log, run)
            problems.extend(judge(part, run))
            parts.append(part)
    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  ... {len(problems) - 40} more")
        count = f"{len(problems)} problem" + ("" if len(problems) == 1 else "s")
        print(f"SRAM_GATING FAIL: {count} on {args.netlist}, first: {problems[0]}")
        sys.exit(1)
    print(f"SRAM_GATING PASS: {', '.join(parts)} on {args.netlist}")


if __name__ == "__main__":
    main()
