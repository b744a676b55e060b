#!/usr/bin/env python3
"""Power of a sign-off run by clock domain, from its instance table and the final netlist."""

import argparse
import json
import re
import sys
import time

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CONTROLLERS = {"u_smp_ctrl.u_out_gate": "smp", "u_dec_ctrl.u_out_gate": "dec"}
CONTROLLER_PREFIXES = ("u_smp_ctrl.", "u_dec_ctrl.")
HCLK_PORT = "hclk"
HCLK_MUX = "u_hclk_mux.u_cell"
CONTROLLER_PORTS = ("smp_clk", "dec_clk", "test_clk")
DOMAINS = ("smp", "dec", "hclk")

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?df\w+|e?s?edf\w+)_\d+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__(dlx\w+|dlrt\w+|dlrb\w+)_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
ANTENNA = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
PHYSICAL = re.compile(r"^sky130_(fd_sc_hd__fill|fd_sc_hd__tapvpwrvgnd|fd_sc_hd__decap|ef_sc_hd__decap|ef_sc_hd__fill)\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "LO", "HI", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([.(){},;]))")

COLUMNS = ("sram", "clock", "registers", "logic")
ROWS = ("smp", "dec", "hclk", "crossing", "port", "controllers", "none")
ROW_NAMES = {
    "smp": "smp",
    "dec": "dec",
    "hclk": "hclk",
    "crossing": "crossing (several domains)",
    "port": "input ports only",
    "controllers": "clock controllers, test_clk",
    "none": "tie, antenna, fill, tap",
}


def fail(message):
    print(f"power_domains: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as source:
            report = json.load(source)
        figures = report["checks"]["power"]["figures"]
        return figures["power_mw"]["value"], figures["macro_power_mw"]["value"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no power figures ({error})")


def read_instances(folder):
    path = f"{folder}/power/instances.tsv"
    power = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instance")
    return power


def parse_connections(text, widths, where):
    # .PIN(net), .PIN({net, net}), .PIN() up to the closing ");"
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"{where}: cannot parse {text[position:position + 60]!r}")
        position = match.end()
        escaped, plain, bit, constant, mark = match.groups()
        if escaped:
            tokens.append(("net", escaped[1:]))
        elif plain:
            tokens.append(("net", f"{plain}[{bit}]" if bit is not None else plain))
        elif constant:
            tokens.append(("const", constant))
        else:
            tokens.append(("mark", mark))

    pins = {}
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("mark", mark):
            fail(f"{where}: expected {mark!r} in the pin list")
        index += 1

    def expand(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while index < len(tokens) and tokens[index] == ("mark", "."):
        index += 1
        if index >= len(tokens) or tokens[index][0] != "net":
            fail(f"{where}: expected a pin name")
        pin = tokens[index][1]
        index += 1
        expect("(")
        nets = []
        if tokens[index] == ("mark", "{"):
            index += 1
            while True:
                kind, value = tokens[index]
                if kind == "net":
                    nets.extend(expand(value))
                elif kind == "const":
                    nets.append(None)
                else:
                    fail(f"{where}: unexpected {value!r} in a concatenation")
                index += 1
                if tokens[index] == ("mark", ","):
                    index += 1
                    continue
                expect("}")
                break
        elif tokens[index][0] == "net":
            nets.extend(expand(tokens[index][1]))
            index += 1
        elif tokens[index][0] == "const":
            nets.append(None)
            index += 1
        expect(")")
        pins[pin] = nets
        if index < len(tokens) and tokens[index] == ("mark", ","):
            index += 1
    expect(")")
    expect(";")
    if index != len(tokens):
        fail(f"{where}: text after the pin list")
    return pins


def read_netlist(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    # module header and its port list
    number = 0
    while number < len(lines) and not lines[number].strip():
        number += 1
    if number == len(lines) or not re.match(r"^module\s+\w+\s*\(", lines[number]):
        fail(f"{path}:{number + 1}: no module header")
    while not lines[number].rstrip().endswith(");"):
        number += 1
        if number == len(lines) or not re.match(r"^\s*[A-Za-z_][\w$]*\s*(,|\);)?\s*$", lines[number]):
            fail(f"{path}:{number + 1}: cannot parse the port list")
    number += 1

    ports = {}
    widths = {}
    instances = []
    ended = False
    statement = None
    for number in range(number, len(lines)):
        line = lines[number]
        if statement is not None:
            statement[3] += " " + line.strip()
        elif not line.strip():
            continue
        elif line.strip() == "endmodule":
            ended = True
            continue
        elif ended:
            fail(f"{path}:{number + 1}: text after endmodule")
        else:
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = name[1:] if name.startswith("\\") else name
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
                continue
            match = INSTANCE.match(line)
            if not match:
                fail(f"{path}:{number + 1}: cannot parse {line.strip()!r}")
            cell, name, rest = match.groups()
            statement = [number + 1, cell, name[1:] if name.startswith("\\") else name, rest]
        if statement is not None and statement[3].rstrip().endswith(";"):
            start, cell, name, text = statement
            pins = parse_connections(text, widths, f"{path}:{start}")
            instances.append((cell, name, pins))
            statement = None
    if statement is not None or not ended:
        fail(f"{path}: netlist ends inside a statement or without endmodule")
    if not instances:
        fail(f"{path}: no cell instance")

    # ports as single bits
    port_bits = {}
    for name, kind in ports.items():
        if name in widths:
            high, low = widths[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = kind
        else:
            port_bits[name] = kind
    return instances, port_bits


def is_sequential(cell):
    return cell == SRAM or bool(FLOP.match(cell) or LATCH.match(cell))


def clock_input(cell):
    # the pin a clock passes through, for cells that may sit on a clock path
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "A"
    if CLOCK_GATE.match(cell):
        return "CLK"
    return None


def classify(instances, ports):
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if not net:
                        continue
                    if net in driver or ports.get(net) == "input":
                        fail(f"net {net} has more than one driver")
                    driver[net] = index
    by_name = {name: index for index, (_, name, _) in enumerate(instances)}
    for name in (*CONTROLLERS, HCLK_MUX):
        if name not in by_name:
            fail(f"clock root cell {name} not in the netlist")
    if ports.get(HCLK_PORT) != "input":
        fail(f"no input port {HCLK_PORT}")

    roles = {}
    domain_of = {}

    # Walk back from a clock pin to a root. A gate is followed through CLK, the
    # hclk test multiplexer through A0 (hclk), since test_clk runs only in test.
    def trace(net, start):
        path = []
        while True:
            if net is None:
                cut = f"{instances[path[-1]][1]}'s clock input" if path else "its clock pin"
                fail(f"clock of {start} cannot be traced: {cut} is not connected")
            if net == HCLK_PORT:
                return "hclk", path
            if net in ports:
                fail(f"clock of {start} cannot be traced: it reaches port {net}, which is no root")
            index = driver.get(net)
            if index is None:
                fail(f"clock of {start} cannot be traced: net {net} has no driver")
            cell, name, pins = instances[index]
            if name in CONTROLLERS:
                return CONTROLLERS[name], path
            path.append(index)
            if len(path) > 100:
                fail(f"clock of {start} cannot be traced: more than 100 cells")
            if name == HCLK_MUX:
                net = (pins.get("A0") or [None])[0]
                continue
            pin = clock_input(cell)
            if pin is None:
                fail(f"clock of {start} cannot be traced: net {net} is driven by {name} ({cell})")
            net = pins[pin][0] if pins.get(pin) else None

    # registers, latches and macros by the clock at their clock pins
    for index, (cell, name, pins) in enumerate(instances):
        if not is_sequential(cell) or name.startswith(CONTROLLER_PREFIXES):
            continue
        clocks = [pin for pin in pins if pin in CLOCK_PINS]
        if cell == SRAM and sorted(clocks) != ["clk0", "clk1"]:
            fail(f"macro {name} lacks a clock pin")
        if not clocks:
            fail(f"register {name} ({cell}) has no clock pin")
        reached = set()
        for pin in clocks:
            domain, path = trace(pins[pin][0] if pins[pin] else None, f"{name}.{pin}")
            reached.add(domain)
            for step in path:
                previous = domain_of.get(step)
                domain_of[step] = domain if previous in (None, domain) else "crossing"
                roles[step] = "clock"
        domain_of[index] = reached.pop() if len(reached) == 1 else "crossing"
        roles[index] = "sram" if cell == SRAM else "registers"

    # clock cells that drive no register still belong to the tree they hang from
    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        pin = "A0" if name == HCLK_MUX else clock_input(cell)
        if pin and pins.get(pin) and pins[pin][0]:
            loads.setdefault(pins[pin][0], []).append(index)
    roots = [(instances[by_name[name]][2]["X"][0], domain) for name, domain in CONTROLLERS.items()]
    roots.append((HCLK_PORT, "hclk"))
    for net, domain in roots:
        stack = [net]
        while stack:
            for index in loads.get(stack.pop(), []):
                if index in roles:
                    continue
                roles[index] = "clock"
                domain_of[index] = domain
                stack.extend(net for pin, nets in instances[index][2].items() if pin in OUTPUT_PINS for net in nets if net)

    # controllers, their fast and test clock inputs, ties and physical cells
    stack = [port for port in CONTROLLER_PORTS if port in ports]
    while stack:
        for index in loads.get(stack.pop(), []):
            if index not in roles and (BUFFER.match(instances[index][0]) or INVERTER.match(instances[index][0])):
                roles[index] = "clock"
                domain_of[index] = "controllers"
                stack.append(instances[index][2]["X" if "X" in instances[index][2] else "Y"][0])
    for index, (cell, name, pins) in enumerate(instances):
        if index in roles:
            continue
        if name.startswith(CONTROLLER_PREFIXES):
            roles[index] = "registers" if is_sequential(cell) or CLOCK_GATE.match(cell) else "logic"
            domain_of[index] = "controllers"
        elif TIE.match(cell) or ANTENNA.match(cell) or PHYSICAL.match(cell):
            roles[index] = "logic"
            domain_of[index] = "none"
        elif is_sequential(cell) or CLOCK_GATE.match(cell):
            fail(f"{name} ({cell}) is off every clock tree")

    # combinational cells by the sources of their fan-in cone
    sources = {}

    def inputs_of(index):
        return [net for pin, nets in instances[index][2].items() if pin not in OUTPUT_PINS for net in nets if net]

    def known(index):
        if index in sources:
            return sources[index]
        domain = domain_of.get(index)
        if domain is None:
            return None
        return frozenset() if domain == "none" else frozenset([domain])

    def net_sources(net):
        if net in ports:
            return frozenset(["port"]) if ports[net] == "input" else frozenset()
        if net not in driver:
            fail(f"net {net} has no driver")
        return known(driver[net])

    # Depth-first, so that a deep cone needs no recursion.
    def cone(start):
        stack = [(start, False)]
        open_cells = set()
        while stack:
            index, expanded = stack.pop()
            if index in sources:
                continue
            if expanded:
                found = frozenset()
                for net in inputs_of(index):
                    found |= net_sources(net)
                sources[index] = found
                open_cells.discard(index)
                continue
            if index in open_cells:
                fail(f"combinational loop through {instances[index][1]}")
            open_cells.add(index)
            stack.append((index, True))
            for net in inputs_of(index):
                upstream = driver.get(net)
                if upstream is not None and known(upstream) is None:
                    stack.append((upstream, False))
        return sources[start]

    for index in range(len(instances)):
        if index in roles:
            continue
        found = cone(index)
        roles[index] = "logic"
        if not found:
            domain_of[index] = "none"
        elif len(found) == 1:
            domain_of[index] = next(iter(found))
        else:
            domain_of[index] = "crossing"
    return roles, domain_of, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of one configuration")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    started = time.monotonic()

    total, macro = read_report(args.signoff)
    power = read_instances(args.signoff)
    instances, ports = read_netlist(args.netlist)

    # both sides must list the same cells
    names = {name for _, name, _ in instances}
    missing = sorted(set(power) - names)
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    unlisted = sorted(name for cell, name, _ in instances if name not in power and not PHYSICAL.match(cell))
    if unlisted:
        fail(f"{len(unlisted)} netlist cells have no power figure, first {unlisted[0]}")
    for cell, name, _ in instances:
        if name in power and power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist, {power[name][0]} in the power table")

    roles, domain_of, sources = classify(instances, ports)

    table = {row: dict.fromkeys(COLUMNS, 0.0) for row in ROWS}
    macros = [index for index, (cell, _, _) in enumerate(instances) if cell == SRAM]
    if not macros:
        fail(f"{args.netlist}: no {SRAM} instance")
    liberty = sum(power[instances[index][1]][4] for index in macros)
    stated = (macro - 1e3 * liberty) / len(macros)
    for index, (cell, name, _) in enumerate(instances):
        if name not in power:
            continue
        table[domain_of[index]][roles[index]] += 1e3 * power[name][4]
    for index in macros:
        table[domain_of[index]]["sram"] += stated

    counted = sum(sum(row.values()) for row in table.values())
    if abs(counted - total) > 0.01 * total:
        fail(f"domains add up to {counted:.2f} mW, sign-off's total is {total:.2f} mW")

    counts = {}
    for index in range(len(instances)):
        key = (domain_of[index], roles[index])
        counts[key] = counts.get(key, 0) + 1

    print(f"power by clock domain {args.label}".rstrip())
    print(f"  {'domain':30s} {'SRAM':>8s} {'clock':>8s} {'regs':>8s} {'logic':>8s} {'total':>8s} {'share':>6s}")
    for row in ROWS:
        values = table[row]
        line = sum(values.values())
        print(f"  {ROW_NAMES[row]:30s} " + " ".join(f"{values[column]:8.2f}" for column in COLUMNS)
              + f" {line:8.2f} {100 * line / total:5.1f}%")
    print(f"  {'sum':30s} " + " ".join(f"{sum(table[row][column] for row in ROWS):8.2f}" for column in COLUMNS)
          + f" {counted:8.2f} {100 * counted / total:5.1f}%")
    print(f"  sign-off total {total:.2f} mW; SRAM stated power {stated:.3f} mW per macro on {len(macros)} macros")
    print("cells by domain (macros, clock tree, registers, logic)")
    for row in ROWS:
        print(f"  {ROW_NAMES[row]:30s} " + " ".join(f"{counts.get((row, column), 0):8d}" for column in COLUMNS))
    mixes = {}
    for index, (cell, name, _) in enumerate(instances):
        if domain_of[index] == "crossing" and roles[index] == "logic" and name in power:
            key = " + ".join(sorted(sources[index]))
            count, value = mixes.get(key, (0, 0.0))
            mixes[key] = (count + 1, value + 1e3 * power[name][4])
    print("crossing logic by the sources of its cone (cells, mW)")
    for key, (count, value) in sorted(mixes.items(), key=lambda item: -item[1][1]):
        print(f"  {key:30s} {count:8d} {value:8.3f}")
    print(f"read and classified in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
