#!/usr/bin/env python3
# Hand-off tables and synthesis checks of rbm

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Timing figures. Only the cycle is given; the others are assumed, because there is no
# target library. One logic level is worth what lets the deepest register-to-register
# path just fit the cycle.
CYCLE = 20.0
UNCERTAINTY = 1.0
CLOCK_TO_OUTPUT = 0.3
SETUP = 0.2
STEP = 0.5

# The reset is released by the synchronizer outside the block; its input delay leaves
# half the cycle for the reset tree, which a generic netlist does not show.
RESET_INPUT_DELAY = 10.0

# Hold figures, all assumed. Every neighbour of the block is taken as a flip-flop on the
# same clock tree with no logic and no wire between it and the port, because that is the
# most it can be relied on to give.
CLOCK_TO_OUTPUT_MIN = 0.1
WIRE_MIN = 0.0
HOLD = 0.1
LOGIC_MIN = 0.0
INPUT_DELAY_MIN = CLOCK_TO_OUTPUT_MIN + WIRE_MIN
OUTPUT_DELAY_MIN = WIRE_MIN + LOGIC_MIN - HOLD

GATES = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_MUX_", "$_NOT_",
         "$_ANDNOT_", "$_ORNOT_", "$_BUF_"}
CLOCK_PINS = {"clk", "write_clk", "read_clk"}
CLOCK_OUTPUTS = {"gated_clk"}

PORT_GROUPS = [
    ("Clock, reset and test", ("clk", "rst_n", "test_mode")),
    ("APB slave", ("apb_",)),
    ("Segment requests and responses", ("segment", "response")),
    ("Completion descriptors", ("completion",)),
    ("Credit updates", ("credit_",)),
    ("Port down", ("port_down", "abort_done")),
    ("Arbiter port", ("memory_",)),
    ("Ring indexes", ("cq_", "rr_")),
    ("Status and events", ("ready", "reject_", "refused_")),
]


def fail(message):
    print(f"handoff: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not path.exists():
        fail(f"{path} is missing")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def load_json(path):
    if not path.exists():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def is_flop(kind):
    return kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH"))


def has_async_reset(cell):
    kind = cell["type"]
    if kind.startswith(("$_SDFF", "$_DLATCH")):
        return False
    return "R" in cell["connections"] or "S" in cell["connections"]


def bus_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Netlist:
    def __init__(self, design):
        self.design = design
        data = load_json(design / "netlist.json")
        if "rbm" not in data["modules"]:
            fail("netlist.json has no module rbm")
        self.modules = data["modules"]
        self.top = data["modules"]["rbm"]
        self.ports = self.top["ports"]
        self.cells = self.top["cells"]
        self.names = {}
        for name, net in sorted(self.top["netnames"].items(), key=lambda item: len(item[0])):
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit] = label
        self.port_of = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_of.setdefault(bit, (name, index))

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.modules.get(cell["type"])
        if module is None:
            fail(f"no port directions for cell type {cell['type']}")
        return {name: port["direction"] for name, port in module["ports"].items()}


# Synthesis checks

def check_synthesis(design):
    library = {line for line in read_lines(design / "fpga_library.txt") if "/" not in line}
    if len(library) < 50:
        fail("the ECP5 primitive list is short or empty")
    netlist = Netlist(design)
    failures = []

    latches = read_lines(design / "latches.txt")
    print(f"latch check: {len(latches)} latch cells outside the wrappers")
    for latch in latches:
        failures.append(f"latch outside a wrapper: {latch}")

    memories = read_lines(design / "memories.txt")
    print(f"memory check: {len(memories)} memories inferred outside the wrappers")
    for memory in memories:
        failures.append(f"memory inferred outside a wrapper: {memory}")

    kinds = defaultdict(int)
    for cell in netlist.cells.values():
        kinds[cell["type"]] += 1
    fpga = {kind: count for kind, count in kinds.items() if kind in library}
    other = {kind: count for kind, count in kinds.items()
             if kind not in library and kind not in GATES and not is_flop(kind)
             and not kind.startswith("cell_") and kind != "$scopeinfo"}
    print(f"FPGA cell check: {sum(fpga.values())} cells of the ECP5 library")
    for kind, count in sorted(fpga.items()):
        failures.append(f"FPGA cell in the netlist: {count} x {kind}")
    for kind, count in sorted(other.items()):
        failures.append(f"unexpected cell type in the netlist: {count} x {kind}")
    return netlist, failures


# Flip-flops without reset

def unreset_groups(netlist, paths):
    groups = defaultdict(int)
    for cell in netlist.cells.values():
        if not is_flop(cell["type"]) or has_async_reset(cell):
            continue
        name = netlist.name(cell["connections"]["Q"][0])
        instance, _, signal = name.rpartition(".")
        module = paths.get(instance, "rbm") if instance else "rbm"
        groups[(module, bus_name(re.sub(r"\[\d+\]$", "", signal)))] += 1
    return groups


def instance_modules(design):
    paths = {}
    for line in read_lines(design / "modules.txt"):
        if "/" in line or "$rbm" not in line:
            continue
        module, _, path = line.partition("$rbm")
        paths[path.lstrip(".")] = module
    return paths


# Logic levels

class Levels:
    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = []
        self.fanout = defaultdict(list)
        self.endpoints = defaultdict(list)
        self.starts = {}
        self.reset_pins = defaultdict(int)
        self.clock_bits = set()

        driver = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in GATES:
                inputs = [bit for pin, bits in cell["connections"].items() if pin != "Y"
                          for bit in bits if isinstance(bit, int)]
                output = cell["connections"]["Y"][0]
                self.gates.append((inputs, output))
                driver[output] = len(self.gates) - 1
            elif is_flop(kind):
                for pin, bits in cell["connections"].items():
                    if pin in ("D", "E"):
                        for bit in bits:
                            if isinstance(bit, int):
                                self.endpoints[bit].append((name, pin))
                    elif pin in ("R", "S"):
                        self.reset_pins[bits[0]] += 1
                    elif pin == "C":
                        self.clock_bits.add(bits[0])
                self.starts[cell["connections"]["Q"][0]] = name
            elif kind.startswith("cell_"):
                directions = netlist.directions(cell)
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        if pin in CLOCK_OUTPUTS:
                            self.clock_bits.update(bit for bit in bits if isinstance(bit, int))
                            continue
                        for bit in bits:
                            if isinstance(bit, int):
                                self.starts[bit] = name
                    elif pin in CLOCK_PINS:
                        continue
                    else:
                        for bit in bits:
                            if isinstance(bit, int):
                                self.endpoints[bit].append((name, pin))

        # order the gates so that every gate follows its drivers
        indegree = [0] * len(self.gates)
        for index, (inputs, _) in enumerate(self.gates):
            for bit in inputs:
                self.fanout[bit].append(index)
                if bit in driver:
                    indegree[index] += 1
        ready = [index for index, count in enumerate(indegree) if count == 0]
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(index)
            for follower in self.fanout[self.gates[index][1]]:
                indegree[follower] -= 1
                if indegree[follower] == 0:
                    ready.append(follower)
        if len(self.order) != len(self.gates):
            fail("the gate netlist has a combinational loop")
        self.rank = {index: position for position, index in enumerate(self.order)}
        self.output_bits = {bit for port in netlist.ports.values() if port["direction"] == "output"
                            for bit in port["bits"] if isinstance(bit, int)}

    def propagate(self, sources):
        level = {bit: 0 for bit in sources}
        previous = {}
        cone = set()
        stack = list(sources)
        seen = set(sources)
        while stack:
            bit = stack.pop()
            for index in self.fanout.get(bit, ()):
                if index not in cone:
                    cone.add(index)
                    output = self.gates[index][1]
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        for index in sorted(cone, key=self.rank.get):
            inputs, output = self.gates[index]
            best = None
            for bit in inputs:
                if bit in level and (best is None or level[bit] > level[best]):
                    best = bit
            if best is not None:
                level[output] = level[best] + 1
                previous[output] = best
        return level, previous

    def shortest(self, sources):
        level = {bit: 0 for bit in sources}
        frontier = list(sources)
        while frontier:
            following = []
            for bit in frontier:
                for index in self.fanout.get(bit, ()):
                    output = self.gates[index][1]
                    if output not in level:
                        level[output] = level[bit] + 1
                        following.append(output)
            frontier = following
        return level

    def path(self, previous, bit):
        names = [bit]
        while bit in previous:
            bit = previous[bit]
            names.append(bit)
        return [self.netlist.name(item) for item in reversed(names)]


def analyse_ports(netlist, levels):
    registers = levels.propagate(list(levels.starts))
    register_level, register_previous = registers
    register_shortest = levels.shortest(list(levels.starts))

    deepest = (-1, None)
    for bit in levels.endpoints:
        if bit in register_level and register_level[bit] > deepest[0]:
            deepest = (register_level[bit], bit)
    if deepest[1] is None:
        fail("no register-to-register path found")

    inputs = {}
    for name, port in netlist.ports.items():
        if port["direction"] != "input" or name == "clk":
            continue
        bits = [bit for bit in port["bits"] if isinstance(bit, int)]
        level, _ = levels.propagate(bits)
        to_endpoint = [level[bit] for bit in level if bit in levels.endpoints]
        nearest = levels.shortest(bits)
        to_nearest = [nearest[bit] for bit in nearest if bit in levels.endpoints]
        reached = {}
        for output, port_out in netlist.ports.items():
            if port_out["direction"] == "output":
                found = [level[bit] for bit in port_out["bits"] if isinstance(bit, int) and bit in level]
                if found:
                    reached[output] = max(found)
        resets = sum(levels.reset_pins.get(bit, 0) for bit in bits)
        if resets:
            to_nearest.append(0)
        inputs[name] = {
            "bits": len(port["bits"]),
            "levels": max(to_endpoint) if to_endpoint else None,
            "shortest": min(to_nearest) if to_nearest else None,
            "through": reached,
            "resets": resets,
            "clocks": any(bit in levels.clock_bits for bit in level),
        }

    outputs = {}
    for name, port in netlist.ports.items():
        if port["direction"] != "output":
            continue
        bits = [bit for bit in port["bits"] if isinstance(bit, int)]
        found = [register_level[bit] for bit in bits if bit in register_level]
        nearest = [register_shortest[bit] for bit in bits if bit in register_shortest]
        outputs[name] = {
            "bits": len(port["bits"]),
            "levels": max(found) if found else None,
            "shortest": min(nearest) if nearest else None,
            "constant": len(bits) < len(port["bits"]),
        }
    return deepest, register_previous, inputs, outputs


def round_up(value):
    return math.ceil(value / STEP - 1e-9) * STEP


def budget(deepest, inputs, outputs):
    level_time = (CYCLE - UNCERTAINTY - CLOCK_TO_OUTPUT - SETUP) / deepest
    delays = {}
    for name, port in inputs.items():
        logic = (port["levels"] or 0) * level_time
        share = round_up(UNCERTAINTY + SETUP + logic)
        delays[name] = ["input", CYCLE - share, INPUT_DELAY_MIN]
    delays["rst_n"][1] = min(delays["rst_n"][1], RESET_INPUT_DELAY)
    for name, port in outputs.items():
        logic = (port["levels"] or 0) * level_time
        share = round_up(UNCERTAINTY + CLOCK_TO_OUTPUT + logic)
        delays[name] = ["output", CYCLE - share, OUTPUT_DELAY_MIN]

    # split a path from an input to an output evenly between the two delays
    for name, port in inputs.items():
        for output, count in port["through"].items():
            limit = math.floor((CYCLE - UNCERTAINTY - count * level_time) / 2 / STEP) * STEP
            delays[name][1] = min(delays[name][1], limit)
            delays[output][1] = min(delays[output][1], limit)
    return level_time, delays


# Memories and clock gates

def memory_rows(design, reasons):
    wrappers = load_json(design / "wrappers.json")["modules"]
    rows = []
    for module_name in sorted(wrappers, key=natural):
        module = wrappers[module_name]
        kind, _, path = module_name.partition("$rbm.")
        if not kind.startswith("cell_ram"):
            continue
        memories = [cell for cell in module["cells"].values() if cell["type"] == "$mem_v2"]
        if len(memories) != 1:
            fail(f"{module_name} holds {len(memories)} memories, expected one")
        memory = memories[0]
        parameters = {key: int(value, 2) if set(value) <= {"0", "1"} else value
                      for key, value in memory["parameters"].items()}
        granularity = write_granularity(module, memory)
        latency = read_latency(module, memory, parameters)
        key = generic_path(path)
        if key not in reasons:
            fail(f"no power-up entry in the document for memory {key}")
        rows.append({
            "path": path, "wrapper": kind, "words": parameters["SIZE"], "bits": parameters["WIDTH"],
            "ports": f"{parameters['RD_PORTS']}R {parameters['WR_PORTS']}W",
            "granularity": granularity, "latency": latency, "power_up": reasons[key],
        })
    if not rows:
        fail("wrappers.json lists no RAM")
    return rows


def write_granularity(module, memory):
    # a word write has every enable bit from one multiplexer select
    drivers = {}
    for cell in module["cells"].values():
        for bit in cell["connections"].get("Y", []):
            drivers[bit] = cell
    selects = set()
    for bit in memory["connections"]["WR_EN"]:
        cell = drivers.get(bit)
        if cell is None or cell["type"] not in ("$mux", "$pmux"):
            selects.add(str(bit))
        else:
            selects.add(str(cell["connections"]["S"]))
    return "word" if len(selects) == 1 else "bit"


def read_latency(module, memory, parameters):
    # count the registers between the read port and read_data
    producers = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["type"] == "$mem_v2" and pin == "RD_DATA" or pin in ("Y", "Q"):
                for bit in bits:
                    producers[bit] = cell
    target = module["ports"]["read_data"]["bits"][0]
    stages = 0
    for _ in range(50):
        cell = producers.get(target)
        if cell is None:
            fail("read_data of a RAM wrapper is not driven from its memory")
        if cell is memory:
            return stages + parameters["RD_CLK_ENABLE"]
        if "Q" in cell["connections"]:
            stages += 1
            target = cell["connections"]["D"][0]
        else:
            candidates = [bits[0] for pin, bits in cell["connections"].items()
                          if pin in ("A", "B") and isinstance(bits[0], int)
                          and bits[0] in producers]
            if not candidates:
                fail("read_data of a RAM wrapper is not driven from its memory")
            target = candidates[-1]
    fail("read path of a RAM wrapper is too long to follow")


def generic_path(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def clock_gate_rows(netlist, levels):
    rows = []
    for name, cell in netlist.cells.items():
        if not cell["type"].startswith("cell_clock_gate"):
            continue
        path = cell["type"].partition("$rbm.")[2]
        gated = cell["connections"]["gated_clk"][0]
        flops = sum(1 for other in netlist.cells.values()
                    if is_flop(other["type"]) and other["connections"].get("C") == [gated])
        rams = sum(1 for other in netlist.cells.values()
                   if other["type"].startswith("cell_ram") and other["connections"].get("clk") == [gated])
        logic = sum(1 for inputs, _ in levels.gates if gated in inputs)
        if logic:
            fail(f"the gated clock of {path} reaches {logic} gate inputs")
        enable = cell["connections"]["enable"][0]
        test = cell["connections"]["test_enable"][0]
        rows.append({
            "path": path, "enable": netlist.name(enable),
            "test": netlist.port_of.get(test, (netlist.name(test),))[0],
            "flops": flops, "rams": rams,
        })
    return sorted(rows, key=lambda row: natural(row["path"]))


# Compile order

def compile_order(design, root):
    used = {line.partition("$")[0] for line in read_lines(design / "modules.txt")
            if "/" not in line and (line == "rbm" or "$rbm" in line)}
    sources = [Path(line) for line in read_lines(design / "files.f")]
    declared = {}
    packages = {}
    texts = {}
    for source in sources:
        text = source.read_text()
        texts[source] = text
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            declared[module] = source
        for package in re.findall(r"^\s*package\s+(\w+)", text, re.M):
            packages[package] = source
    missing = used - set(declared)
    if missing:
        fail(f"no source declares {', '.join(sorted(missing))}")
    children = {module: {other for other in used if other != module and
                         re.search(rf"^\s*{other}\b", texts[declared[module]], re.M)}
                for module in used}
    order = []

    def visit(module):
        if declared[module] in order:
            return
        for child in sorted(children[module]):
            visit(child)
        order.append(declared[module])

    for module in sorted(used):
        visit(module)
    imported = [packages[name] for name in sorted(packages)
                if any(re.search(rf"\b{name}::", texts[source]) for source in order)]
    return [str(path.relative_to(root)) for path in imported + order]


# Document tables

def power_up_table(document):
    # rows of the hand-written table: name, state in one word, reason
    text = document.read_text()
    start = text.find("\nPower-up state\n")
    if start < 0:
        fail(f"{document} has no section 'Power-up state'")
    rows = {}
    borders = 0
    for line in text[start:].splitlines()[3:]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            borders += 1
            if borders == 3:
                break
            continue
        if borders == 2 and line.strip() and not line.startswith(" "):
            fields = re.split(r"\s{2,}", line.strip())
            if len(fields) < 3:
                fail(f"unparsed row in the power-up table: {line}")
            rows[fields[0].strip("`")] = fields[1]
    if borders < 3 or not rows:
        fail(f"the power-up table in {document} is empty or not closed")
    return rows


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(),
             border]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def port_group(name):
    for group, prefixes in PORT_GROUPS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return group
    fail(f"port {name} belongs to no interface group")


def write_tables(arguments):
    design = Path(arguments.design)
    root = Path(arguments.root).resolve()
    netlist, failures = check_synthesis(design)
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        fail("the synthesis checks failed, no tables written")
    levels = Levels(netlist)
    (deepest, deepest_bit), previous, inputs, outputs = analyse_ports(netlist, levels)
    level_time, delays = budget(deepest, inputs, outputs)
    paths = instance_modules(design)
    power_up = power_up_table(Path(arguments.document))
    groups = unreset_groups(netlist, paths)
    for (module, signal) in groups:
        if f"{module}.{signal}" not in power_up:
            fail(f"flip-flops {module}.{signal} have no reset and no reason in the document")

    out = []
    out.append(f".. Generated by tools/handoff.py from the generic synthesis (make -f flow/handoff.mk"
               f" handoff-update).\n.. Do not edit.\n")

    out.append(".. _handoff-files:\n")
    out.append("\n".join(f"#. ``{path}``" for path in compile_order(design, root)) + "\n")

    out.append(".. _handoff-figures:\n")
    out.append(table(["Figure", "Value", "Source"], [
        ["Cycle", f"{CYCLE:.1f} ns", "core clock, 50 MHz"],
        ["Clock uncertainty", f"{UNCERTAINTY:.1f} ns", "assumed"],
        ["Clock to output of a flip-flop", f"{CLOCK_TO_OUTPUT:.1f} ns", "assumed"],
        ["Setup of a flip-flop", f"{SETUP:.1f} ns", "assumed"],
        ["Deepest register-to-register path", f"{deepest} levels", "generic synthesis"],
        ["Time of one level", f"{level_time:.3f} ns", "derived"],
        ["Step of the port budgets", f"{STEP:.1f} ns", "chosen"],
    ]) + "\n")
    trail = levels.path(previous, deepest_bit)
    out.append(f"The deepest path starts at ``{trail[0]}`` and ends at ``{trail[-1]}``.\n")

    out.append(".. _handoff-hold:\n")
    out.append(table(["Figure", "Value", "Source"], [
        ["Clock to output of the driving flip-flop, minimum", f"{CLOCK_TO_OUTPUT_MIN:.1f} ns",
         "assumed, fast corner"],
        ["Wire between a port and its neighbour, minimum", f"{WIRE_MIN:.1f} ns",
         "assumed, abutted"],
        ["Hold of the receiving flip-flop", f"{HOLD:.1f} ns", "assumed"],
        ["Logic in front of the receiving flip-flop, minimum", f"{LOGIC_MIN:.1f} ns",
         "assumed, none guaranteed"],
        ["Input delay, minimum", f"{INPUT_DELAY_MIN:.1f} ns", "derived"],
        ["Output delay, minimum", f"{OUTPUT_DELAY_MIN:.1f} ns", "derived"],
    ]) + "\n")

    out.append(".. _handoff-ports:\n")
    for group, _ in PORT_GROUPS:
        rows = []
        for name, port in netlist.ports.items():
            if port_group(name) != group:
                continue
            if name == "clk":
                rows.append([f"``{name}``", "in", port_bits(port), "clock", "", "", "", ""])
                continue
            if port["direction"] == "input":
                info = inputs[name]
                if name == "rst_n":
                    timing = f"asynchronous clear of {info['resets']} flip-flops, {info['levels']} levels"
                elif info["levels"] is None:
                    timing = "no timed load"
                elif info["levels"] == 0:
                    timing = "registered"
                else:
                    timing = f"{info['levels']} levels"
                for output, count in sorted(info["through"].items()):
                    timing += f", {count} levels to ``{output}``"
            else:
                info = outputs[name]
                if info["levels"] is None:
                    timing = "constant" if info["constant"] else "from inputs only"
                elif info["levels"] == 0:
                    timing = "registered"
                else:
                    timing = f"{info['levels']} levels"
            direction, delay, minimum = delays[name]
            share = CYCLE - delay
            shortest = "" if info["shortest"] is None else info["shortest"]
            rows.append([f"``{name}``", "in" if direction == "input" else "out", port_bits(port), timing,
                         shortest, f"{share:.1f}", f"{delay:.1f}", f"{minimum:.1f}"])
        out.append(f"{group}:\n")
        out.append(table(["Port", "Dir", "Bits", "Timing", "Shortest", "Block ns", "Max ns", "Min ns"],
                         rows) + "\n")

    # count port bits wired straight to a register behind a clock gate
    gated = {cell["connections"]["gated_clk"][0] for cell in netlist.cells.values()
             if cell["type"].startswith("cell_clock_gate")}

    def behind_gate(name):
        connections = netlist.cells[name]["connections"]
        return any(connections.get(pin, [None])[0] in gated for pin in ("C",) + tuple(CLOCK_PINS))

    straight = 0
    for name, port in netlist.ports.items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                straight += any(behind_gate(cell) for cell, _ in levels.endpoints.get(bit, ()))
            elif bit in levels.starts:
                straight += behind_gate(levels.starts[bit])
    out.append(f"Port bits wired with no logic to or from a register behind a clock gate: {straight}.\n")

    out.append(".. _handoff-memories:\n")
    rows = [[f"``{row['path']}``", row["wrapper"], row["words"], row["bits"], row["ports"],
             row["granularity"], row["latency"], row["power_up"]]
            for row in memory_rows(design, power_up)]
    out.append(table(["Instance", "Wrapper", "Words", "Bits", "Ports", "Write", "Latency",
                      "Power-up"], rows) + "\n")

    out.append(".. _handoff-clock-gates:\n")
    gates = clock_gate_rows(netlist, levels)
    rows = [[f"``{row['path']}``", f"``{row['enable']}``", f"``{row['test']}``", row["flops"], row["rams"]]
            for row in gates]
    out.append(table(["Instance", "Enable", "Test enable", "Flip-flops", "RAMs"], rows) + "\n")
    dividers = sum(1 for cell in netlist.cells.values() if cell["type"].startswith("cell_clock_divider"))
    out.append(f"Clock dividers in the block: {dividers}.\n")

    out.append(".. _handoff-reset:\n")
    flops = [cell for cell in netlist.cells.values() if is_flop(cell["type"])]
    reset_bit = netlist.ports["rst_n"]["bits"][0]
    cleared = sum(1 for cell in flops if cell["type"].endswith("0_") or cell["type"].endswith("0P_"))
    direct = sum(1 for cell in flops if has_async_reset(cell)
                 and cell["connections"].get("R", cell["connections"].get("S")) == [reset_bit])
    other = sum(1 for cell in flops if has_async_reset(cell)) - direct
    logic = sum(1 for inputs_, _ in levels.gates if reset_bit in inputs_)
    behind_gates = sum(1 for cell in flops if has_async_reset(cell)
                       and cell["connections"].get("R", cell["connections"].get("S")) == [reset_bit]
                       and cell["connections"]["C"][0] in gated)
    rows = [
        ["Flip-flops", len(flops)],
        ["Cleared to 0 by ``rst_n``", cleared],
        ["Set to 1 by ``rst_n``", direct - cleared],
        ["Reset by another net", other],
        ["Without reset", len(flops) - direct - other],
        ["Reset by ``rst_n`` behind a clock gate", behind_gates],
        ["Gate inputs fed by ``rst_n``", logic],
    ]
    out.append(table(["Reset", "Count"], rows) + "\n")

    out.append(".. _handoff-unreset:\n")
    if groups:
        rows = [[module, f"``{signal}``", count, power_up[f"{module}.{signal}"]]
                for (module, signal), count in sorted(groups.items())]
        out.append(table(["Module", "Register", "Flip-flops", "Power-up"], rows) + "\n")
    else:
        out.append("The generic netlist has no flip-flop without reset outside the wrappers.\n")

    Path(arguments.output).write_text("\n".join(out))
    with open(arguments.budget, "w") as handle:
        for name, (direction, delay, minimum) in delays.items():
            handle.write(f"{name} {direction} {delay:.1f} {minimum:.1f}\n")
    print(f"handoff: deepest path {deepest} levels, {level_time:.3f} ns a level")
    print(f"handoff: wrote {arguments.output} and {arguments.budget}")


def port_bits(port):
    return len(port["bits"])


def run_check(arguments):
    design = Path(arguments.design)
    _, failures = check_synthesis(design)
    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        fail(f"{len(failures)} synthesis check(s) failed in {design}")
    print(f"handoff: PASS: no latch, no memory and no FPGA cell outside the wrappers in {design}")


def main():
    parser = argparse.ArgumentParser(description="hand-off tables and checks of rbm")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("design")
    tables = commands.add_parser("tables")
    tables.add_argument("design")
    tables.add_argument("--document", required=True)
    tables.add_argument("--output", required=True)
    tables.add_argument("--budget", required=True)
    tables.add_argument("--root", default=".")
    arguments = parser.parse_args()
    if arguments.command == "check":
        run_check(arguments)
    else:
        write_tables(arguments)


if __name__ == "__main__":
    main()
