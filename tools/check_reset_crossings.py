#!/usr/bin/env python3
# Reset-domain crossings in the synthesized netlist

import argparse
import collections
import json
import os
import re
import sys

# output port: input ports that reach it through logic
COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"),
              "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "DCCA": {"CLKO": ("CLKI", "CE")},
    "DELAYG": {"Z": ("A",)},
    "$_TBUF_": {"Y": ("A", "E")},
}

# A LUT RAM reads through logic from its read address and holds its storage
# on the write clock, so its outputs are both a logic path and a source.
LUT_RAM = "TRELLIS_DPR16X4"
LUT_RAM_READ = ("RAD",)
LUT_RAM_WRITE = ("DI", "WAD", "WRE")

FLOP_PARAMETERS = {
    "CLKMUX": {"CLK", "INV"},
    "CEMUX": {"CE", "INV", "1", "0"},
    "LSRMUX": {"LSR", "INV"},
    "SRMODE": {"ASYNC", "LSR_OVER_CE", "CE_OVER_LSR"},
    "REGSET": {"RESET", "SET"},
    "GSR": {"DISABLED", "ENABLED"},
}
IGNORED = {"$scopeinfo"}
SYNC_SOURCE = "cell_sync.sv"


class Unreadable(Exception):
    pass


class Netlist:
    def __init__(self, path, top_name=None):
        if not os.path.isfile(path):
            raise Unreadable(f"missing file {path}")
        modules = json.load(open(path)).get("modules", {})
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if top_name:
            tops = [top_name] if top_name in modules else []
        if len(tops) != 1:
            raise Unreadable(f"{path}: expected one top module, found {len(tops)}")
        top = modules[tops[0]]
        self.cells = top["cells"]

        # keep every plain name of each bit
        self.aliases = collections.defaultdict(list)
        for name, net in top["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.aliases[bit].append(f"{name}[{index}]" if len(bits) > 1 else name)

        # name clocks after their shallowest net, the one the top level declares
        self.clock_names = {}
        for name, net in top["netnames"].items():
            if net.get("hide_name") or len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
                continue
            rank = (len(re.sub(r"\[[^]]*\]", "", name).split(".")), len(name), name)
            bit = net["bits"][0]
            if bit not in self.clock_names or rank < self.clock_names[bit][0]:
                self.clock_names[bit] = (rank, name)
        self.clock_names = {bit: value[1] for bit, value in self.clock_names.items()}

        # top-level inputs are pins
        self.pins = {}
        for name, port in top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.pins[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

    def bits(self, cell_name, port):
        return [bit for bit in self.cells[cell_name]["connections"].get(port, []) if isinstance(bit, int)]

    def bit(self, cell_name, port):
        bits = self.bits(cell_name, port)
        return bits[0] if bits else None

    def name(self, bit):
        names = self.aliases.get(bit)
        return min(names, key=len) if names else f"net {bit}"


class Design:
    """Sequential elements, their clocks and resets, and the logic between them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.problems = []
        self.flops = {}
        self.clock_cache = {}
        self.cone_cache = {}
        self.origin_cache = {}
        self.captures = []
        self.synchronizers = 0
        self.classify_cells()

    # classify every cell
    def classify_cells(self):
        netlist = self.netlist
        unknown = collections.Counter()
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in COMBINATIONAL or kind in IGNORED or kind in ("TRELLIS_IO", "EHXPLLL"):
                continue
            if kind == "TRELLIS_FF":
                self.read_flop(name, cell)
            elif kind == LUT_RAM:
                self.read_lut_ram(name, cell)
            elif kind == "DP16KD":
                self.read_block_ram(name, cell)
            elif kind in ("IDDRX1F", "ODDRX1F"):
                self.read_ddr(name, cell)
            else:
                unknown[kind] += 1
        for kind, count in sorted(unknown.items()):
            self.problems.append(f"{count} cells of type {kind} that the check does not know")

    def read_flop(self, name, cell):
        parameters = cell["parameters"]
        for key, value in parameters.items():
            allowed = FLOP_PARAMETERS.get(key)
            if allowed is None or str(value).strip() not in allowed:
                self.problems.append(f"{name}: TRELLIS_FF parameter {key}={value!r} not understood")
                return
        mode = parameters.get("SRMODE", "LSR_OVER_CE")
        reset_bit = self.netlist.bit(name, "LSR")
        inputs = [port for port in ("DI", "M") if self.netlist.bit(name, port) is not None]
        if str(parameters.get("CEMUX", "CE")).strip() in ("CE", "INV"):
            inputs.append("CE")
        if mode != "ASYNC" and reset_bit is not None:
            inputs.append("LSR")
        clock = self.clock(name, "CLK")
        self.flops[name] = {"clock": clock, "reset": reset_bit if mode == "ASYNC" else None}
        # A synchronizer takes an input that changes at any time by design, so
        # what reaches it is the crossing check's to judge.
        if SYNC_SOURCE in cell["attributes"].get("src", ""):
            self.synchronizers += 1
            return
        self.captures.append((name, clock, inputs, self.flops[name]["reset"]))

    def read_lut_ram(self, name, cell):
        for key, value in (("WCKMUX", "WCK"), ("WREMUX", "WRE")):
            if cell["parameters"].get(key, value) != value:
                self.problems.append(f"{name}: {LUT_RAM} parameter {key}={cell['parameters'][key]!r} "
                                     f"not understood")
        self.captures.append((name, self.clock(name, "WCK"), list(LUT_RAM_WRITE), None))

    def block_ram_clock(self, name, port):
        match = re.fullmatch(r"(AD|DI|CE|OCE|WE|CS)([AB])\d*", port)
        if match is None:
            self.problems.append(f"{name}: DP16KD input {port} not understood")
            return None
        return f"CLK{match.group(2)}"

    def read_block_ram(self, name, cell):
        for port in ("RSTA", "RSTB"):
            if self.netlist.bit(name, port) is not None:
                self.problems.append(f"{name}: DP16KD {port} driven by logic, which the check does not model")
        side = {"A": [], "B": []}
        for port, direction in cell["port_directions"].items():
            if direction == "input" and not port.startswith(("CLK", "RST")) \
                    and self.netlist.bit(name, port) is not None:
                side["A" if self.block_ram_clock(name, port) == "CLKA" else "B"].append(port)
        for letter, ports in side.items():
            if ports:
                self.captures.append((name, self.clock(name, f"CLK{letter}"), ports, None))

    def read_ddr(self, name, cell):
        if self.netlist.bit(name, "RST") is not None:
            self.problems.append(f"{name}: {cell['type']} RST driven by logic, which the check does not model")
        ports = ["D0", "D1"] if cell["type"] == "ODDRX1F" else ["D"]
        self.captures.append((name, self.clock(name, "SCLK"), ports, None))

    # clocks
    def clock(self, cell_name, port):
        """Root of a clock pin: a top-level pin or a PLL output, through global buffers."""
        bit = self.netlist.bit(cell_name, port)
        start = bit
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        root = None
        for _ in range(8):
            if bit is None:
                break
            if bit in self.netlist.pins:
                root = self.netlist.pins[bit]
                break
            driver = self.netlist.driver.get(bit)
            if driver is None:
                break
            kind = self.netlist.cells[driver[0]]["type"]
            if kind == "EHXPLLL" and driver[1].startswith("CLKO"):
                root = self.netlist.clock_names.get(bit, f"{driver[0]}.{driver[1]}")
                break
            if kind == "DCCA":
                bit = self.netlist.bit(driver[0], "CLKI")
            elif kind == "TRELLIS_IO":
                bit = self.netlist.bit(driver[0], "B")
            else:
                break
        if root is None:
            self.problems.append(f"{cell_name}: clock {port} from {self.netlist.name(start)} "
                                 f"does not come from a pin or a PLL output")
            root = f"unknown clock {self.netlist.name(start)}"
        self.clock_cache[start] = root
        return root

    # logic cones
    def sources(self, bit):
        """Sequential outputs and pins that reach a net through logic only."""
        if bit in self.cone_cache:
            return self.cone_cache[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.cone_cache and net != bit:
                found |= self.cone_cache[net]
                continue
            if net in self.netlist.pins:
                found.add(("pin", self.netlist.pins[net]))
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                self.problems.append(f"net {self.netlist.name(net)} has no driver")
                continue
            cell_name, port = driver
            cell = self.netlist.cells[cell_name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                inputs = COMBINATIONAL[kind].get(port)
                if inputs is None:
                    self.problems.append(f"{cell_name}: output {port} of {kind} not understood")
                    continue
                for input_port in inputs:
                    stack.extend(self.netlist.bits(cell_name, input_port))
            elif kind == LUT_RAM:
                found.add(("storage", cell_name))
                for input_port in LUT_RAM_READ:
                    stack.extend(self.netlist.bits(cell_name, input_port))
            elif kind == "TRELLIS_IO":
                found.add(("pin", cell_name))
            elif kind == "EHXPLLL":
                found.add(("pin", f"{cell_name}.{port}"))
            elif kind == "TRELLIS_FF":
                found.add(("flop", cell_name))
            elif kind in ("DP16KD", "IDDRX1F"):
                found.add(("storage", cell_name))
            else:
                self.problems.append(f"{cell_name}: {kind} output {port} not understood")
        found = frozenset(found)
        self.cone_cache[bit] = found
        return found

    # reset origins
    def origins(self, bit, active=()):
        """Flip-flops and pins whose change can assert a reset net, asynchronously or not."""
        if bit is None:
            return frozenset()
        if bit in self.origin_cache:
            return self.origin_cache[bit]
        result = set()
        for source in self.sources(bit):
            kind, name = source
            if kind == "flop":
                result.add(name)
                reset = self.flops[name]["reset"] if name in self.flops else None
                if reset is not None and reset not in active and reset != bit:
                    result |= self.origins(reset, active + (bit,))
            elif kind == "pin":
                result.add(f"pin {name}")
            else:
                result.add(name)
        result = frozenset(result)
        self.origin_cache[bit] = result
        return result

    def origin_clock(self, origin):
        if origin.startswith("pin "):
            return None
        if origin in self.flops:
            return self.flops[origin]["clock"]
        kind = self.netlist.cells[origin]["type"]
        if kind == LUT_RAM:
            return self.clock(origin, "WCK")
        if kind == "IDDRX1F":
            return self.clock(origin, "SCLK")
        self.problems.append(f"{origin}: {kind} output in a reset, which the check does not model")
        return None

    def flop_label(self, name):
        """Cell name, with the source line where synthesis made the name up."""
        label = name
        if re.search(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|DO)(_|$)", name) or "$" in name:
            source = self.netlist.cells[name]["attributes"].get("src", "").split("|")[0]
            match = re.match(r"(?:.*/)?([^/:]+):(\d+)", source)
            if match:
                label += f" ({match.group(1)}:{match.group(2)})"
        return label

    def reset_label(self, bit):
        """Reset synchronizers behind a reset net, which synthesis may have merged."""
        names = set()
        for kind, name in self.sources(bit):
            if kind != "flop":
                names.add(f"{kind} {name}")
                continue
            output = self.netlist.bit(name, "Q")
            synchronizers = {alias[:-len(".u_sync.q")] for alias in self.netlist.aliases.get(output, [])
                             if alias.endswith(".u_sync.q")}
            names |= synchronizers or {self.flop_label(name)}
        return compress(names)

    def reset_names(self, bit):
        """Synchronizer names behind a reset net and the plain names of the net."""
        names = set(self.reset_label(bit).split(", "))
        names |= {re.sub(r"\[\d+\]$", "", alias) for alias in self.netlist.aliases.get(bit, [])}
        return names

    def element_names(self, cell_name):
        """Cell name, and for a flip-flop the plain names of its output."""
        names = {cell_name}
        if cell_name in self.flops:
            output = self.netlist.bit(cell_name, "Q")
            names |= {re.sub(r"\[\d+\]$", "", alias) for alias in self.netlist.aliases.get(output, [])}
        return names

    def origin_label(self, origin):
        if origin.startswith("pin "):
            return origin
        clock = self.origin_clock(origin)
        name = self.reset_label(self.netlist.bit(origin, "Q")) if origin in self.flops else origin
        return f"{name} on {clock}"


WAIVER_TABLE = ".. list-table:: Reset crossing waivers"
WAIVER_FIELDS = ("Clock", "Sources reset by", "Destinations", "Reason")


class Waiver:
    def __init__(self, path, line, cells):
        self.place = f"{path}:{line}"
        clock, sources, destinations, reason = cells
        self.clock = single_literal(clock, self.place)
        self.sources = set(literals(sources, self.place))
        self.patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*"))
                         for pattern in literals(destinations, self.place)]
        self.reason = reason.replace("``", "")
        if not self.reason:
            raise Unreadable(f"{self.place}: waiver without a reason")
        self.used = False

    def label(self):
        return f"{self.clock} from {', '.join(sorted(self.sources))} ({self.place})"

    def covers(self, names):
        return any(pattern.fullmatch(name) for pattern in self.patterns for name in names)


def literals(text, place):
    items = [item.strip() for item in text.split(",")]
    if not items or any(not re.fullmatch(r"``[^`]+``", item) for item in items):
        raise Unreadable(f"{place}: expected names in double back quotes, found {text!r}")
    return [item[2:-2] for item in items]


def single_literal(text, place):
    items = literals(text, place)
    if len(items) != 1:
        raise Unreadable(f"{place}: expected one name, found {text!r}")
    return items[0]


def read_waivers(path):
    """Rows of the waiver list-table, each cell joined from its lines."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == WAIVER_TABLE]
    if len(starts) != 1:
        raise Unreadable(f"{path}: expected one '{WAIVER_TABLE}', found {len(starts)}")

    # collect rows of cells until the directive's indented body ends
    rows = []
    index = starts[0] + 1
    while index < len(lines):
        line = lines[index]
        if line and not line.startswith("   "):
            break
        body = line[3:]
        if not body.strip() or body.strip() == ":header-rows: 1":
            pass
        elif body.startswith("* - "):
            rows.append((index + 1, [body[4:].strip()]))
        elif body.startswith("  - ") and rows:
            rows[-1][1].append(body[4:].strip())
        elif body.startswith("    ") and rows:
            rows[-1][1][-1] = f"{rows[-1][1][-1]} {body.strip()}".strip()
        else:
            raise Unreadable(f"{path}:{index + 1}: waiver table line not understood: {line!r}")
        index += 1

    if not rows or tuple(rows[0][1]) != WAIVER_FIELDS:
        raise Unreadable(f"{path}: waiver table must begin with the row {', '.join(WAIVER_FIELDS)}")
    waivers = []
    for line, cells in rows[1:]:
        if len(cells) != len(WAIVER_FIELDS):
            raise Unreadable(f"{path}:{line}: waiver row with {len(cells)} cells, not {len(WAIVER_FIELDS)}")
        waivers.append(Waiver(path, line, cells))
    return waivers


def instance_of(name):
    # drop the register's own name and any bit index
    name = re.sub(r"\[\d+\]$", "", name)
    return name.rsplit(".", 1)[0] if "." in name else "top"


def compress(names):
    """u.x[0], u.x[1], u.x[3] as u.x[0-1,3]."""
    groups = collections.OrderedDict()
    for name in sorted(names, key=lambda text: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", text)]):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    parts = []
    for base, indexes in groups.items():
        numbers = sorted(index for index in indexes if index is not None)
        if None in indexes:
            parts.append(base)
        if numbers:
            runs = []
            for number in numbers:
                if runs and number == runs[-1][1] + 1:
                    runs[-1][1] = number
                else:
                    runs.append([number, number])
            text = ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in runs)
            parts.append(f"{base}[{text}]")
    return ", ".join(parts)


def find_crossings(design):
    """Return findings and counts of the pairs left to the crossing check."""
    findings = []
    other_clock = 0
    unsafe_cache = {}

    # An origin that asserts every reset in the design leaves the whole design
    # as at power-up, so a register without reset is no worse off after it.
    resets = {flop["reset"] for flop in design.flops.values() if flop["reset"] is not None}
    design.global_origins = frozenset.intersection(*[design.origins(reset) for reset in resets]) \
        if resets else frozenset()

    def unsafe_origins(source_reset, clock, reset):
        key = (source_reset, clock, reset)
        if key not in unsafe_cache:
            own = design.origins(reset)
            flagged = {origin for origin in design.origins(source_reset)
                       if origin not in own and origin not in design.global_origins
                       and design.origin_clock(origin) != clock}

            # keep the origins nearest the source's reset
            implied = set()
            for origin in flagged:
                if origin in design.flops and design.flops[origin]["reset"] is not None:
                    implied |= design.origins(design.flops[origin]["reset"])
            unsafe_cache[key] = frozenset(flagged - implied) or frozenset(flagged)
        return unsafe_cache[key] if unsafe_cache[key] else None

    for name, clock, ports, reset in design.captures:
        for port in ports:
            for bit in design.netlist.bits(name, port):
                for kind, source in design.sources(bit):
                    if kind != "flop" or design.flops[source]["reset"] is None:
                        continue
                    flop = design.flops[source]
                    if flop["clock"] != clock:
                        other_clock += 1
                        continue
                    flagged = unsafe_origins(flop["reset"], clock, reset)
                    if flagged:
                        findings.append({"source": source, "destination": name, "port": port,
                                         "clock": clock, "origins": flagged})
    return findings, other_clock


def unit_of(name):
    """The first two levels of an instance path."""
    return ".".join(instance_of(name.split(" ")[0]).split(".")[:2])


def destination_label(design, name):
    if name in design.flops:
        return design.flop_label(name)
    return f"{name} ({design.netlist.cells[name]['type']})"


def main():
    parser = argparse.ArgumentParser(description="Check reset-domain crossings in a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--verbose", action="store_true", help="list every flip-flop pair")
    parser.add_argument("--waivers", help="document holding the reset crossing waiver table")
    arguments = parser.parse_args()

    try:
        print(f"resets: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist, arguments.top)
        waivers = read_waivers(arguments.waivers) if arguments.waivers else []
        if arguments.waivers:
            print(f"resets: {len(waivers)} waivers in {arguments.waivers}")
    except (Unreadable, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL: cannot run: {error}")
        return 2

    design = Design(netlist)
    if not design.problems:
        async_flops = sum(1 for flop in design.flops.values() if flop["reset"] is not None)
        print(f"resets: {len(design.flops)} flip-flops, {async_flops} with an asynchronous reset, "
              f"{design.synchronizers} synchronizer flip-flops left to the crossing check, "
              f"{len(design.captures)} other capturing elements")
        findings, other_clock = find_crossings(design)
        print(f"resets: {other_clock} paths from a reset flip-flop on another clock left to the crossing check")
        print(f"resets: origins of every reset: "
              f"{', '.join(sorted(design.origin_label(origin) for origin in design.global_origins)) or 'none'}")

    # an element that the check does not understand stops it
    if design.problems:
        for problem in design.problems[:50]:
            print(f"FAIL: {problem}")
        print(f"FAIL: cannot run: {len(design.problems)} netlist elements not understood")
        return 2

    # group by the reset of each side, the clock and the origins
    groups = collections.OrderedDict()
    for finding in findings:
        source, destination = finding["source"], finding["destination"]
        destination_reset = design.flops[destination]["reset"] if destination in design.flops else None
        origins = tuple(sorted(design.origin_label(origin) for origin in finding["origins"]))
        key = (design.reset_label(design.flops[source]["reset"]),
               design.reset_label(destination_reset) if destination_reset is not None else "no reset",
               finding["clock"], origins)
        group = groups.setdefault(key, {"sources": set(), "source_names": set(), "cells": set(),
                                        "pairs": set()})
        group["sources"].add(design.flop_label(source))
        group["source_names"] |= design.reset_names(design.flops[source]["reset"])
        group["cells"].add(destination)
        group["pairs"].add((source, destination, finding["port"]))

    # apply the waivers, which only ever cover elements without a reset
    failing = 0
    failing_paths = 0
    waived = 0
    waiver_problems = 0
    for (source_reset, destination_reset, clock, origins), group in sorted(groups.items()):
        matching = [waiver for waiver in waivers
                    if waiver.clock == clock and waiver.sources <= group["source_names"]]
        covered = {}
        for cell in group["cells"]:
            for waiver in matching:
                if waiver.covers(design.element_names(cell)):
                    covered.setdefault(waiver, set()).add(cell)
        for waiver in covered:
            waiver.used = True
        summary = (f"{clock}: flip-flops reset by {source_reset} feed elements reset by "
                   f"{destination_reset}, and {' and '.join(origins)} asserts only the first")

        if destination_reset == "no reset" and covered and set().union(*covered.values()) == group["cells"]:
            waived += 1
            print(f"WAIVED: {summary}")
            for waiver in sorted(covered, key=lambda item: item.place):
                print(f"    reason ({waiver.place}): {waiver.reason}")
            report_group(design, group, group["cells"], arguments.verbose)
            continue

        if destination_reset != "no reset":
            for waiver in sorted(covered, key=lambda item: item.place):
                waiver_problems += 1
                print(f"FAIL: waiver {waiver.label()} names elements reset by {destination_reset}, "
                      f"which a waiver never covers")
            remaining = group["cells"]
        else:
            remaining = group["cells"] - set().union(set(), *covered.values())
        failing += 1
        failing_paths += sum(1 for pair in group["pairs"] if pair[1] in remaining)
        print(f"FAIL: {summary}")
        if remaining != group["cells"]:
            print(f"    waived in part, {len(group['cells']) - len(remaining)} destinations covered")
        report_group(design, group, remaining, arguments.verbose)

    for waiver in waivers:
        if not waiver.used:
            waiver_problems += 1
            print(f"FAIL: stale waiver {waiver.label()} matches no reset crossing")

    if waivers:
        print(f"resets: {waived} reset crossings waived by {sum(waiver.used for waiver in waivers)} "
              f"of {len(waivers)} waivers")
    if failing:
        print(f"FAIL: {failing} reset crossings, {failing_paths} flip-flop paths")
    if failing or waiver_problems:
        return 1
    print("PASS: no reset crossing" + (f" beyond the {waived} waived" if waived else ""))
    return 0


def report_group(design, group, cells, verbose):
    labels = {cell: destination_label(design, cell) for cell in cells}
    units = collections.Counter(unit_of(label) for label in labels.values())
    print(f"    sources ({len(group['sources'])}): {compress(group['sources'])}")
    print(f"    destinations ({len(labels)}): "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    print(f"    destination names: {compress(set(labels.values()))}")
    if verbose:
        pairs = {(design.flop_label(source), labels[destination], port)
                 for source, destination, port in group["pairs"] if destination in cells}
        for source_name, destination_name, port in sorted(pairs):
            print(f"    {source_name} -> {destination_name} {port}")


if __name__ == "__main__":
    sys.exit(main())
