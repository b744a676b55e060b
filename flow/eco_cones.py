#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones whose function changed.

Synthesis of the patched RTL restructures logic far from the change, so the
cones are compared by function, not by structure. Both the routed database's
netlist and the patched RTL's netlist are simulated, bit-parallel, on the same
random values at every register output, macro output and input port (scan_en
and test_mode held at 0). A register input, macro input or output port whose
values differ, and every input of a new register, gets the patched netlist's
cone copied. The copy stops at any net whose values equal those of a net in
the database, which is used as it is. Equal values are no proof, so both
steps are then proved by SAT on a miter of the two netlists, with registers
paired by name (ABC): that every other endpoint is unchanged, and that the
patched database computes the patched netlist at every changed endpoint. A
counterexample joins the random values and the search runs again. The result
is a Tcl file of cells, connections and new registers for the ECO script, and
a summary.
"""

import argparse
import functools
import os
import random
import re
import subprocess
import sys
from collections import Counter

sys.setrecursionlimit(100000)

SRAM_OUTPUTS = ("dout0", "dout1")
BUFFER = re.compile(r"__(clk)?buf_\d+$")
CLOCK_PINS = ("CLK", "CLK_N", "clk0", "clk1")
SCAN_PINS = ("SCD", "SCE")
HELD_PORTS = ("scan_en", "test_mode")

# random values: a third each with ones at 50%, 12.5% and 87.5%
GROUP = 2048
# a net whose ones or zeros number fewer than this is not matched by value
MATCH_FLOOR = 16

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*(\..*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_concat(text):
    text = text.strip()
    if not text.startswith("{"):
        return [net_name(text)]
    names = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text[1:-1]):
        part = part.strip()
        if part and part != ",":
            names.append(net_name(part))
    return names


def family(master):
    """A cell's function: its name without the drive strength."""
    return re.sub(r"_\d+$", "", master)


def read_liberty(paths):
    """Output pins of every cell, the function of each combinational one, and
    the sequential cells."""
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = pin = direction = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pin, direction = found.group(1), None, None
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin, direction = found.group(2), None
                continue
            if cell and re.match(r"\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", line):
                sequential.add(cell)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                direction = found.group(1)
                if direction == "output":
                    outputs.setdefault(cell, set()).add(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin and direction == "output":
                functions[(cell, pin)] = found.group(1)
    for cell in sequential:
        for pin in outputs.get(cell, ()):
            functions.pop((cell, pin), None)
    return outputs, functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression, text, "eval")


@functools.lru_cache(maxsize=None)
def truth_rows(master, pin):
    """Onset of a cell output as BLIF rows over its input names."""
    names, code = FUNCTIONS[(master, pin)]
    rows = []
    for index in range(1 << len(names)):
        scope = {"MASK": 1}
        for position, name in enumerate(names):
            scope[name] = (index >> position) & 1
        if eval(code, scope) & 1:
            rows.append("".join(str((index >> position) & 1) for position in range(len(names))))
    return names, rows


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports_in = set()
        self.ports_out = set()
        text = open(path).read()
        module = text[text.index("module"):]
        for direction, bits, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
            for name in names.split(","):
                name = name.strip()
                members = [name]
                if bits:
                    high, low = map(int, bits[1:-1].split(":"))
                    members = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.ports_in if direction == "input" else self.ports_out).update(members)
        for match in INSTANCE.finditer(module):
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expr in CONNECTION.findall(body + ","):
                nets = split_concat(expr)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.ports_in:
            self.driver[port] = ("PORT", port)
        self.values = {}

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        return base in self.outputs.get(master, ()) or (master.startswith("sky130_sram_") and base in SRAM_OUTPUTS)

    def is_leaf(self, master):
        return master not in FUNCTION_CELLS

    def leaf(self, net):
        """The leaf that drives a net, as (instance, pin) or ("PORT", name), or
        None for logic."""
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return ("PORT", net) if driver else ("UNDRIVEN", net)
        master, pins = self.cells[driver[0]]
        if (master, driver[1]) not in FUNCTIONS:
            return driver
        return None

    def value(self, net, leaves, mask):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = 0 if leaf[0] == "UNDRIVEN" else leaves[leaf]
        else:
            inst, pin = self.driver[net]
            master, pins = self.cells[inst]
            names, code = FUNCTIONS[(master, pin)]
            scope = {"MASK": mask}
            for name in names:
                scope[name] = self.value(pins[name], leaves, mask) if name in pins else 0
            result = eval(code, scope) & mask
        self.values[net] = result
        return result


class Miter:
    """A BLIF miter of nets from both netlists, for ABC's SAT solver."""

    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.signals = {}
        self.differences = []

    def input(self, leaf):
        if leaf[0] in HELD_PORTS or (leaf[0] == "PORT" and leaf[1] in HELD_PORTS) or leaf[0] == "UNDRIVEN":
            name = "zero"
            if name not in self.signals:
                self.signals[name] = name
                self.lines.append(".names zero")
            return name
        if leaf not in self.inputs:
            self.inputs[leaf] = f"i{len(self.inputs)}"
        return self.inputs[leaf]

    def net(self, netlist, tag, net):
        """Signal of a net of a netlist, its cone written on first use."""
        key = (tag, net)
        if key in self.signals:
            return self.signals[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.signals:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                self.signals[(tag, current)] = self.input(leaf)
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master, pins = netlist.cells[inst]
            names, rows = truth_rows(master, pin)
            missing = [pins[name] for name in names if name in pins and (tag, pins[name]) not in self.signals]
            if missing:
                stack.extend(missing)
                continue
            signal = f"{tag}{len(self.signals)}"
            inputs = [self.signals[(tag, pins[name])] if name in pins else self.input(("UNDRIVEN", "")) for name in names]
            self.write_gate(inputs, signal, rows)
            self.signals[(tag, current)] = signal
            stack.pop()
        return self.signals[key]

    def write_gate(self, inputs, output, rows):
        self.lines.append(".names " + " ".join(inputs + [output]))
        for row in rows:
            self.lines.append(f"{row} 1")

    def differ(self, left, right):
        output = f"x{len(self.differences)}"
        self.lines.append(f".names {left} {right} {output}")
        self.lines.append("10 1")
        self.lines.append("01 1")
        self.differences.append(output)

    def solve(self, folder):
        """None when no difference can be 1, else the inputs of one that is."""
        if not self.differences:
            return None
        path = os.path.join(folder, "miter.blif")
        with open(path, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(self.inputs.values()) + "\n.outputs any\n")
            out.write("\n".join(self.lines) + "\n")
            out.write(".names " + " ".join(self.differences) + " any\n")
            for index in range(len(self.differences)):
                out.write("-" * index + "1" + "-" * (len(self.differences) - index - 1) + " 1\n")
            out.write(".end\n")
        cex = os.path.join(folder, "cex.txt")
        if os.path.exists(cex):
            os.remove(cex)
        result = subprocess.run([ABC, "-c", f"read_blif {path}; strash; fraig; sat; write_cex -n {cex}"],
                                capture_output=True, text=True)
        if "UNSATISFIABLE" in result.stdout:
            return None
        if "SATISFIABLE" not in result.stdout or not os.path.exists(cex):
            sys.exit(f"eco_cones: the SAT run gave no verdict:\n{result.stdout}\n{result.stderr}")
        names = {name: leaf for leaf, name in self.inputs.items()}
        assignment = {}
        for line in open(cex):
            found = re.match(r"^(i\d+)\s*=\s*([01])", line.strip())
            if found:
                assignment[names[found.group(1)]] = int(found.group(2))
        return assignment


def tcl_word(text):
    return "{" + text + "}"


RANDOM = random.Random(1)
FUNCTIONS = {}
FUNCTION_CELLS = set()
ABC = os.environ.get("ABC", "yosys-abc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--work", help="folder for the SAT miters, by default eco_cones beside --tcl")
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    for (cell, pin), text in functions.items():
        FUNCTIONS[(cell, pin)] = compile_function(text)
        FUNCTION_CELLS.add(cell)
    patched = Netlist(args.patched, outputs)
    database = Netlist(args.database, outputs)

    # endpoints: data inputs of leaf cells, and output ports
    def endpoints(netlist):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if not netlist.is_leaf(master):
                continue
            for pin, net in pins.items():
                if netlist.is_output(master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[(name, pin)] = net
        for port in netlist.ports_out:
            found[("PORT", port)] = port
        return found

    database_ends = endpoints(database)
    patched_ends = endpoints(patched)
    new_registers = sorted(name for name, (master, pins) in patched.cells.items()
                           if patched.is_leaf(master) and name not in database.cells)
    removed_registers = sorted(name for name, (master, pins) in database.cells.items()
                               if database.is_leaf(master) and "$" in name and name not in patched.cells)
    missing = [end for end in patched_ends if end[0] not in new_registers and end not in database_ends]
    if missing:
        sys.exit("eco_cones: endpoints missing in the database: " + ", ".join(f"{i}/{p}" for i, p in missing[:20]))

    # every leaf of either netlist, random values and the counterexamples
    leaf_keys = set()
    for netlist in (database, patched):
        for net in netlist.driver:
            leaf = netlist.leaf(net)
            if leaf is not None:
                leaf_keys.add(leaf)
    base = {}
    for leaf in sorted(leaf_keys):
        held = leaf[0] == "PORT" and leaf[1] in HELD_PORTS
        words = [RANDOM.getrandbits(GROUP) for _ in range(7)]
        sparse = words[1] & words[2] & words[3]
        dense = words[4] | words[5] | words[6]
        base[leaf] = 0 if held else words[0] | sparse << GROUP | dense << (2 * GROUP)
    examples = []
    folder = args.work or os.path.join(os.path.dirname(os.path.abspath(args.tcl)), "eco_cones")
    os.makedirs(folder, exist_ok=True)

    for round_number in range(args.rounds):
        width = 3 * GROUP + len(examples)
        mask = (1 << width) - 1
        leaves = {}
        for leaf, bits in base.items():
            for index, example in enumerate(examples):
                bits |= example.get(leaf, 0) << (3 * GROUP + index)
            leaves[leaf] = bits
        for netlist in (database, patched):
            netlist.values = {}
            for net in netlist.driver:
                netlist.value(net, leaves, mask)

        changed = []
        unchanged = []
        for end, net in sorted(patched_ends.items()):
            if end[0] in new_registers:
                continue
            if patched.values[net] != database.value(database_ends[end], leaves, mask):
                changed.append(end)
            else:
                unchanged.append(end)

        # every endpoint that looks unchanged is proved so
        miter = Miter()
        for end in unchanged:
            miter.differ(miter.net(patched, "p", patched_ends[end]), miter.net(database, "d", database_ends[end]))
        example = miter.solve(folder)
        if example is not None:
            examples.append(example)
            print(f"eco_cones: round {round_number}: an endpoint taken as unchanged differs; {len(changed)} changed so far")
            continue

        # database nets by value: prefer nets driven by logic over buffer outputs
        by_value = {}
        for net, driver in database.driver.items():
            bits = database.values.get(net)
            if bits is None or driver[0] == "PORT":
                continue
            ones = bin(bits).count("1")
            if ones < MATCH_FLOOR or width - ones < MATCH_FLOOR:
                continue
            master = database.cells[driver[0]][0]
            rank = 1 if BUFFER.search(master) or "dly" in master else 0
            if bits not in by_value or rank < by_value[bits][0]:
                by_value[bits] = (rank, net)

        patch = build_patch(args.prefix, patched, database, patched_ends, changed, new_registers, by_value)
        cells, rewires, registers, copied_by_end, reused, register_nets = patch

        # the patched database computes the patched netlist at every changed
        # endpoint and every input of a new register
        miter = Miter()
        built = {}
        drivers = {}
        for name, master, connections in cells:
            pins = dict(zip(connections[0::2], connections[1::2]))
            for pin, net in pins.items():
                if patched.is_output(master, pin):
                    drivers[net] = (master, pin, pins)
        for register_net in register_nets.values():
            drivers[register_net] = ("REGISTER", register_net, None)
        register_leaves = {value: key for key, value in register_nets.items()}

        def built_net(net):
            if net in built:
                return built[net]
            if net in drivers:
                master, pin, pins = drivers[net]
                if master == "REGISTER":
                    signal = miter.net(patched, "p", register_leaves[net])
                else:
                    names, rows = truth_rows(master, pin)
                    inputs = [built_net(pins[name]) if name in pins else miter.input(("UNDRIVEN", "")) for name in names]
                    signal = f"c{len(built)}"
                    miter.write_gate(inputs, signal, rows)
            else:
                signal = miter.net(database, "d", net)
            built[net] = signal
            return signal

        for inst, pin, net in rewires:
            miter.differ(miter.net(patched, "p", patched_ends[(inst, pin)]), built_net(net))
        for name, master, clock_pin, reset_pins, connections, siblings in registers:
            pins = dict(zip(connections[0::2], connections[1::2]))
            for pin, net in pins.items():
                if not patched.is_output(master, pin):
                    miter.differ(miter.net(patched, "p", patched.cells[name][1][pin]), built_net(net))
        example = miter.solve(folder)
        if example is not None:
            examples.append(example)
            print(f"eco_cones: round {round_number}: a database net used by value differs")
            continue
        break
    else:
        sys.exit(f"eco_cones: no proved patch after {args.rounds} rounds")

    for end in changed:
        if end[0] == "PORT":
            sys.exit(f"eco_cones: output port {end[1]} changed, which the ECO script does not rewire")
    for name in new_registers + [end[0] for end in changed]:
        master = patched.cells[name][0]
        if name in database.cells:
            old = family(database.cells[name][0]).replace("__s", "__", 1)
            if old != family(master):
                sys.exit(f"eco_cones: {name} is {database.cells[name][0]} in the database and {master} now")

    with open(args.tcl, "w") as out:
        out.write(f"# Written by flow/eco_cones.py from {args.patched} and {args.database}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            out.write(f"    {{{name} {master} {{{' '.join(tcl_word(c) for c in connections)}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name, master, clock_pin, reset_pins, connections, siblings in registers:
            out.write(f"    {{{tcl_word(name)} {master} {clock_pin} {{{' '.join(reset_pins)}}} "
                      f"{{{' '.join(tcl_word(c) for c in connections)}}} "
                      f"{{{' '.join(tcl_word(s) for s in siblings)}}}}}\n")
        out.write("}\nset eco_rewires {\n")
        for inst, pin, net in rewires:
            out.write(f"    {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")

    types = Counter(master.split("__")[-1] for name, master, connections in cells)
    with open(args.summary, "w") as out:
        out.write(f"patched netlist: {len(patched.cells)} cells; database: {len(database.cells)} cells; "
                  f"{len(leaf_keys)} leaves at {3 * GROUP} random values and {len(examples)} counterexamples\n")
        out.write(f"endpoints compared: {len(changed) + len(unchanged)}, changed: {len(changed)}; "
                  f"the other {len(unchanged)} proved unchanged, and the patch proved at every changed endpoint\n")
        for end in changed:
            out.write(f"  {end[0]}/{end[1]}: {copied_by_end.get(end, 0)} cells copied\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for name, master, clock_pin, reset_pins, connections, siblings in registers:
            out.write(f"  {name} ({master}), {copied_by_end.get(name, 0)} cells copied, "
                      f"{len(siblings)} registers on its clock and reset\n")
        out.write(f"registers of the database not in the patched netlist: {len(removed_registers)}\n")
        for name in removed_registers:
            out.write(f"  {name}\n")
        out.write(f"cells copied: {len(cells)}" + "".join(f", {master} {count}" for master, count in sorted(types.items())) + "\n")
        out.write(f"database nets used by value: {len(reused)}\n")
    print(open(args.summary).read(), end="")


def build_patch(prefix, patched, database, patched_ends, changed, new_registers, by_value):
    """Cells to copy, register inputs to rewire and new registers."""
    def database_net(driver):
        inst, pin = driver
        if inst == "PORT":
            net = pin
            loads = database.loads.get(net, [])
            if len(loads) == 1 and BUFFER.search(database.cells[loads[0][0]][0]):
                master, pins = database.cells[loads[0][0]]
                net = next(n for p, n in pins.items() if database.is_output(master, p))
            return net
        net = database.cells[inst][1].get(pin)
        if net is None:
            sys.exit(f"eco_cones: {inst}/{pin} has no net in the database")
        return net

    cells = []
    new_nets = []
    resolved = {}
    copied_by_end = Counter()
    reused = set()

    register_nets = {}
    for name in new_registers:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if patched.is_output(master, pin):
                label = re.sub(r"[^\w]", "_", f"{name}_{pin}")
                register_nets[net] = f"{prefix}_{label}"
                resolved[net] = register_nets[net]
                new_nets.append(register_nets[net])

    def resolve(net, end):
        if net in resolved:
            return resolved[net]
        leaf = patched.leaf(net)
        bits = patched.values[net]
        if leaf is not None:
            if leaf[0] == "UNDRIVEN":
                sys.exit(f"eco_cones: {net} has no driver in the patched netlist")
            result = database_net(leaf)
        elif bits in by_value:
            result = by_value[bits][1]
            reused.add(result)
        else:
            master, pins = patched.cells[patched.driver[net][0]]
            result = f"{prefix}_net_{len(new_nets)}"
            new_nets.append(result)
            resolved[net] = result
            connections = []
            for pin, input_net in sorted(pins.items()):
                if patched.is_output(master, pin):
                    if input_net == net:
                        connections += [pin, result]
                else:
                    connections += [pin, resolve(input_net, end)]
            cells.append((f"{prefix}_cell_{len(cells)}", master, connections))
            copied_by_end[end] += 1
        resolved[net] = result
        return result

    rewires = []
    for end in changed:
        inst, pin = end
        rewires.append((inst, pin, resolve(patched_ends[end], end)))

    # new registers: clock and reset follow a sibling on the same nets
    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        connections = []
        clock_pin = next(p for p in CLOCK_PINS if p in pins)
        reset_pins = [p for p in ("RESET_B", "SET_B") if p in pins]
        for pin, net in sorted(pins.items()):
            if patched.is_output(master, pin):
                connections += [pin, register_nets[net]]
            elif pin != clock_pin and pin not in reset_pins:
                connections += [pin, resolve(net, name)]
        siblings = []
        for other, (other_master, other_pins) in patched.cells.items():
            if other in new_registers or other not in database.cells or not patched.is_leaf(other_master):
                continue
            if other_pins.get(clock_pin) == pins[clock_pin] and all(other_pins.get(p) == pins[p] for p in reset_pins):
                siblings.append(other)
        if not siblings:
            sys.exit(f"eco_cones: no register shares the clock and reset of {name}")
        registers.append((name, master, clock_pin, reset_pins, connections, sorted(siblings)))
    return cells, rewires, registers, copied_by_end, reused, register_nets


if __name__ == "__main__":
    main()
