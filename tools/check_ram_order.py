#!/usr/bin/env python3
# Pin order of the 36-bit RAM tiles against Yosys's own mapping

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CLOCK_NAME = "clk"

# categories that fail the check, and those only reported
FAILING = ("data", "address", "enable", "clock", "mode")
REPORTED = ("wiring", "unused", "setting")


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        tail = open(log_path, errors="replace").read().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} ended with {result.returncode}, see {log_path}:\n" + "\n".join(tail))


def yosys_version(yosys):
    return subprocess.run([yosys, "-V"], capture_output=True, text=True, check=True).stdout.strip()


def parameter_value(value):
    # Yosys writes integers as bit strings and pads a string that looks like one with a space
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return value[:-1] if re.fullmatch(r"[01xz]+ ", value) else value


def primitive_defaults(path):
    text = open(path).read()
    body = re.search(r"^module DP16KD\(.*?^endmodule", text, re.S | re.M)
    if not body:
        raise RuntimeError(f"no DP16KD in {path}")
    defaults = {}
    for name, value in re.findall(r"parameter\s+(\w+)\s*=\s*([^;]+);", body.group(0)):
        value = value.strip()
        sized = re.fullmatch(r"\d*'([bdh])([0-9a-fA-F_]+)", value)
        if value.startswith('"'):
            defaults[name] = value.strip('"')
        elif sized:
            defaults[name] = int(sized.group(2).replace("_", ""), {"b": 2, "d": 10, "h": 16}[sized.group(1)])
        else:
            defaults[name] = int(value, 0)
    if "DATA_WIDTH_A" not in defaults:
        raise RuntimeError(f"no DP16KD parameters read from {path}")
    return defaults


# Survey

def survey(design_path):
    modules = json.load(open(design_path))["modules"]
    parents = {}
    for name, module in modules.items():
        for instance, cell in module.get("cells", {}).items():
            parents.setdefault(cell["type"], []).append((name, instance, cell))

    def net_name(module, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = [n for n, net in modules[module]["netnames"].items() if bit in net["bits"]]
        plain = sorted(n for n in names if not n.startswith("$"))
        return plain[0] if plain else "(logic)"

    found = []
    for name, module in sorted(modules.items()):
        if not name.startswith("cell_ram_dp16kd"):
            continue
        tiles = [c for c in module.get("cells", {}).values() if c["type"] == "DP16KD"]
        if not tiles:
            raise RuntimeError(f"{name} holds no DP16KD")
        tile_width = parameter_value(tiles[0]["parameters"].get("DATA_WIDTH_A", "18"))
        output_mode = parameter_value(tiles[0]["parameters"].get("REGMODE_B", "NOREG"))
        width = len(module["ports"]["write_data"]["bits"])
        address_width = len(module["ports"]["write_address"]["bits"])

        # walk up to the wrapper and the unit that uses it
        wrapper = parents[name][0][0]
        user, _, user_cell = parents[wrapper][0]
        if wrapper.startswith("cell_ram_1r1w"):
            clocks = {"write": net_name(user, user_cell["connections"]["clk"][0])}
            clocks["read"] = clocks["write"]
        else:
            clocks = {side: net_name(user, user_cell["connections"][f"{side}_clk"][0]) for side in ("write", "read")}
        found.append({
            "path": name.split("$", 1)[1].rsplit(".u_tiles", 1)[0],
            "wrapper": wrapper.split("$")[0],
            "width": width,
            "address_width": address_width,
            "tiles": len(tiles),
            "tile_width": tile_width,
            "output": output_mode,
            "clocks": clocks,
            "write_enable": net_name(user, user_cell["connections"]["write_enable"][0]),
            "read_enable": net_name(user, user_cell["connections"]["read_enable"][0]),
        })
    if not found:
        raise RuntimeError(f"no cell_ram_dp16kd found in {design_path}")
    return found


# Netlist tracing

class Netlist:
    def __init__(self, path, top, defaults):
        modules = json.load(open(path))["modules"]
        if top not in modules:
            raise RuntimeError(f"no module {top} in {path}")
        module = modules[top]
        self.defaults = defaults
        self.port_of = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and info["direction"] == "input":
                    self.port_of[bit] = (port, index)
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                output = directions.get(pin) == "output" or (cell["type"] == "DP16KD" and pin.startswith("DO"))
                if output:
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.tiles = sorted(n for n, c in self.cells.items() if c["type"] == "DP16KD")
        if not self.tiles:
            raise RuntimeError(f"no DP16KD in {path}")

    def parameter(self, tile, name):
        parameters = self.cells[tile]["parameters"]
        if name in parameters:
            return parameter_value(parameters[name])
        return self.defaults.get(name)

    # Follow a bit back through buffers and inverters to a port or a constant
    def source(self, bit, inverted=False, depth=0):
        if isinstance(bit, str):
            if bit in ("0", "1") and inverted:
                return ("const", "1" if bit == "0" else "0")
            return ("const", bit)
        if bit in self.port_of:
            port, index = self.port_of[bit]
            return ("port", f"{'~' if inverted else ''}{port}[{index}]")
        if bit not in self.driver or depth > 16:
            return ("logic", "undriven" if bit not in self.driver else "loop")
        name, pin, _ = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if kind in ("$_BUF_", "$_NOT_", "INV"):
            single = cell["connections"]["A"][0]
            return self.source(single, inverted ^ (kind != "$_BUF_"), depth + 1)
        if kind == "LUT4":
            return self.through_lut(cell, inverted, depth)
        return ("logic", f"{kind}.{pin}")

    def through_lut(self, cell, inverted, depth):
        table = parameter_value(cell["parameters"]["INIT"])
        inputs = {pin: cell["connections"].get(pin, ["0"])[0] for pin in "ABCD"}
        variables = [pin for pin, bit in inputs.items() if not isinstance(bit, str)]
        if any(bit not in ("0", "1") for bit in inputs.values() if isinstance(bit, str)):
            return ("logic", "LUT4")
        if len(variables) != 1:
            return ("logic", "LUT4")

        def evaluate(value):
            index = 0
            for position, pin in enumerate("ABCD"):
                level = value if pin == variables[0] else int(inputs[pin])
                index |= level << position
            return (table >> index) & 1

        low, high = evaluate(0), evaluate(1)
        if low == high:
            return ("const", str(low ^ int(inverted)))
        return self.source(inputs[variables[0]], inverted ^ (low == 1), depth + 1)

    def pin(self, tile, pin):
        bits = self.cells[tile]["connections"].get(pin)
        found = self.source(bits[0]) if bits else ("const", "unconnected")
        mux = self.parameter(tile, f"{pin}MUX")
        if mux is None or mux == pin:
            return found
        if mux == "INV":
            if found[0] == "port":
                name = found[1]
                return ("port", name[1:] if name.startswith("~") else "~" + name)
            if found[1] in ("0", "1"):
                return ("const", "1" if found[1] == "0" else "0")
            return found
        return ("mux", str(mux))


def describe(source):
    return source[1] if source[0] in ("port", "const") else f"{source[0]}:{source[1]}"


def strobe(sources):
    # AND of the pins: a constant 0 disables, a constant 1 drops out
    terms = set()
    for source in sources:
        if source == ("const", "0"):
            return "never"
        if source == ("const", "1"):
            continue
        terms.add(describe(source))
    return " & ".join(sorted(terms)) if terms else "always"


def byte_lanes(width):
    return 4 if width == 36 else 2 if width == 18 else 1


def selected(netlist, tile, port):
    # chip select as a term: decode string against the CS pins
    decode = str(netlist.parameter(tile, f"CSDECODE_{port}"))
    match = re.fullmatch(r"0b([01]{3})", decode)
    if not match:
        return [("mux", f"CSDECODE_{port}={decode}")]
    wanted = match.group(1)
    terms = []
    for index in range(3):
        level = wanted[2 - index]
        source = netlist.pin(tile, f"CS{port}{index}")
        if source[0] == "const" and source[1] in ("0", "1"):
            terms.append(("const", "1" if source[1] == level else "0"))
        elif source[0] == "port" and level == "0":
            name = source[1]
            terms.append(("port", name[1:] if name.startswith("~") else "~" + name))
        else:
            terms.append(source)
    return terms


def extract(netlist, width):
    """Map every logical signal of the RAM to the tile pins it reaches."""
    # number the tiles by the lowest write-data bit they hold
    lowest = {}
    for tile in netlist.tiles:
        for pin in [f"DI{side}{i}" for side in "AB" for i in range(18)]:
            source = netlist.pin(tile, pin)
            if source[0] == "port" and source[1].lstrip("~").startswith("write_data["):
                index = int(re.search(r"\[(\d+)\]", source[1]).group(1))
                lowest[tile] = min(lowest.get(tile, index), index)
    order = sorted(netlist.tiles, key=lambda t: (lowest.get(t, 1 << 30), t))
    column = {tile: number for number, tile in enumerate(order)}

    items = {}

    def put(key, category, value):
        items[key] = (category, value)

    put(("mode", "tiles"), "mode", str(len(order)))
    for tile in order:
        c = column[tile]
        width_a = netlist.parameter(tile, "DATA_WIDTH_A")

        # mode settings that change what the pins mean
        for name in ("DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B"):
            put((f"column {c}", name), "mode", str(netlist.parameter(tile, name)))

        # clocks
        for pin in ("CLKA", "CLKB"):
            put((f"column {c}", pin), "clock", describe(netlist.pin(tile, pin)))

        # data inputs, kept by logical bit, and unused data inputs
        for side in "AB":
            for i in range(18):
                pin = f"DI{side}{i}"
                source = netlist.pin(tile, pin)
                if source[0] == "port" and "write_data[" in source[1]:
                    key = ("write_data", source[1])
                    previous = items.get(key, ("data", ""))[1]
                    put(key, "data", (previous + " " if previous else "") + f"column {c} {pin}")
                else:
                    put((f"column {c}", pin), "unused", describe(source))

        # addresses, with the byte enables of the write port taken out
        lanes_a = byte_lanes(width_a)
        enables_a = lanes_a if lanes_a > 1 else 0
        for i in range(14):
            if i >= enables_a:
                put((f"column {c}", f"ADA{i}"), "address", describe(netlist.pin(tile, f"ADA{i}")))
            put((f"column {c}", f"ADB{i}"), "address", describe(netlist.pin(tile, f"ADB{i}")))

        # the enable pins themselves, reported, since only the strobes they make must agree
        for pin in ["CEA", "WEA", "CEB"] + [f"ADA{lane}" for lane in range(enables_a)]:
            put((f"column {c}", pin), "wiring", describe(netlist.pin(tile, pin)))

        # write strobe of each byte lane on port A
        common = [netlist.pin(tile, "CEA"), netlist.pin(tile, "WEA")] + selected(netlist, tile, "A")
        for lane in range(lanes_a):
            terms = common + ([netlist.pin(tile, f"ADA{lane}")] if lanes_a > 1 else [])
            put((f"column {c}", f"write lane {lane}"), "enable", strobe(terms))

        # read strobe on port B, and port B must never write
        read_terms = [netlist.pin(tile, "CEB")] + selected(netlist, tile, "B")
        put((f"column {c}", "read strobe"), "enable", strobe(read_terms))
        put((f"column {c}", "WEB"), "enable", describe(netlist.pin(tile, "WEB")))
        for port in "AB":
            put((f"column {c}", f"RST{port}"), "enable", describe(netlist.pin(tile, f"RST{port}")))

        # output clock enables matter only with the output register
        for port in "AB":
            oce = describe(netlist.pin(tile, f"OCE{port}"))
            regmode = netlist.parameter(tile, f"REGMODE_{port}")
            put((f"column {c}", f"OCE{port}"), "enable" if regmode == "OUTREG" else "setting", oce)

        # settings that change no pin meaning here
        for name in ("GSR", "RESETMODE", "ASYNC_RESET_RELEASE", "WRITEMODE_A", "WRITEMODE_B", "INIT_DATA"):
            put((f"column {c}", name), "setting", str(netlist.parameter(tile, name)))
        initial = sorted({str(netlist.parameter(tile, f"INITVAL_{i:02X}")) for i in range(64)})
        zero = all(re.fullmatch(r"(0x)?0*", value) or value == "0" for value in initial)
        put((f"column {c}", "INITVAL"), "setting", "zero" if zero else "loaded")

    # read data, each bit back to the tile output that drives it
    for index, bit in enumerate(netlist.ports["read_data"]["bits"]):
        value = "constant " + bit if isinstance(bit, str) else None
        if value is None:
            driver = netlist.driver.get(bit)
            if driver and netlist.cells[driver[0]]["type"] == "DP16KD":
                value = f"column {column[driver[0]]} {driver[1]}"
            else:
                value = describe(netlist.source(bit))
        put(("read_data", f"read_data[{index}]"), "data", value)

    # every write-data bit must reach a tile
    for index in range(width):
        key = ("write_data", f"write_data[{index}]")
        if key not in items:
            put(key, "data", "nowhere")

    # a reset or reset mode counts only when a reset pin is driven
    resets = [v for k, (cat, v) in items.items() if k[1] in ("RSTA", "RSTB")]
    if any(value != "0" for value in resets):
        for key, (category, value) in list(items.items()):
            if key[1] in ("RESETMODE", "ASYNC_RESET_RELEASE"):
                items[key] = ("enable", value)
    return items


# Reference and wrapper sources

def reference_source(width, depth):
    address = max(1, (depth - 1).bit_length())
    return f"""// Inferred {depth} x {width} RAM for the pin-order reference

module ram_order_reference (
  input                    {CLOCK_NAME},
  input                    write_enable,
  input      [{address - 1}:0]      write_address,
  input      [{width - 1}:0]     write_data,
  input                    read_enable,
  input      [{address - 1}:0]      read_address,
  output reg [{width - 1}:0]     read_data
);

  // Leave a read of the address being written undefined, as the RAM cell does,
  // and ask for block RAM, which Yosys would not pick for a shallow memory.
  (* no_rw_check, ram_style = "block" *)
  reg [{width - 1}:0] memory [0:{depth - 1}];

  always @(posedge {CLOCK_NAME}) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always @(posedge {CLOCK_NAME}) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
"""


def wrapper_source(width, depth):
    address = max(1, (depth - 1).bit_length())
    return f"""// RAM cell at {depth} x {width} for the pin-order check

module ram_order_cell (
  input  logic             {CLOCK_NAME},
  input  logic             write_enable,
  input  logic [{address - 1}:0]       write_address,
  input  logic [{width - 1}:0]      write_data,
  input  logic             read_enable,
  input  logic [{address - 1}:0]       read_address,
  output logic [{width - 1}:0]      read_data
);

  cell_ram_1r1w #(.WIDTH({width}), .DEPTH({depth})) u_ram (.*);

endmodule
"""


def synthesize_reference(yosys, folder, width, depth, version):
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "reference.v")
    netlist = os.path.join(folder, "reference.json")
    script = (f"read_verilog {source}; synth_ecp5 -nowidelut -top ram_order_reference; "
              f"flatten; opt_clean -purge; write_json {netlist}")
    text = reference_source(width, depth)
    stamp = os.path.join(folder, "reference.stamp")
    key = "\n".join((version, script, text))

    # reuse the reference when neither Yosys, the script nor the source changed
    if os.path.exists(netlist) and os.path.exists(stamp) and open(stamp).read() == key:
        return netlist, True
    for stale in (netlist, stamp):
        if os.path.exists(stale):
            os.remove(stale)
    open(source, "w").write(text)
    run([yosys, "-q", "-p", script], os.path.join(folder, "reference.log"))
    open(stamp, "w").write(key)
    return netlist, False


def synthesize_cell(yosys, folder, width, depth, cells, library):
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "cell.sv")
    netlist = os.path.join(folder, "cell.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    open(source, "w").write(wrapper_source(width, depth))
    files = " ".join(os.path.join(cells, name) for name in ("cell_ram_1r1w.sv", "cell_ram_dp16kd.sv"))
    script = (f"read_slang -Wno-duplicate-definition -I {library} {library}/cells_sim.v "
              f"--blackboxed-module DP16KD {files} {source} --top ram_order_cell; "
              f"synth_ecp5 -nowidelut -top ram_order_cell; flatten; opt_clean -purge; write_json {netlist}")
    run([yosys, "-q", "-p", script], os.path.join(folder, "cell.log"))
    return netlist


# Comparison

def ranges(pairs):
    """Fold bit -> 'column c PINn' pairs into runs such as write_data[17:0] -> column 0 DIA17:0."""
    runs = []
    for index, place in pairs:
        match = re.fullmatch(r"column (\d+) ([A-Z]+)(\d+)", place)
        if not match:
            runs.append([index, index, place, None, None])
            continue
        head, number = f"column {match.group(1)} {match.group(2)}", int(match.group(3))
        last = runs[-1] if runs else None
        if last and last[3] == head and last[1] + 1 == index and last[4] + (index - last[0]) == number:
            last[1] = index
            continue
        runs.append([index, index, place, head, number])
    lines = []
    for first, last, place, head, number in runs:
        bits = f"[{last}:{first}]" if last != first else f"[{first}]"
        pins = f"{head}{number + last - first}:{number}" if head and last != first else place
        lines.append((bits, pins))
    return lines


def summary(items, name, width):
    pairs = []
    for index in range(width):
        value = items.get((name, f"{name}[{index}]"), ("data", "missing"))[1]
        pairs.append((index, value))
    return [f"{name}{bits} -> {pins}" for bits, pins in ranges(pairs)]


def address_summary(items):
    lines = []
    for name in ("write_address", "read_address"):
        pairs = []
        for (place, pin), (category, value) in items.items():
            match = re.fullmatch(name + r"\[(\d+)\]", value)
            if category == "address" and match:
                pairs.append((int(match.group(1)), f"{place} {pin}"))
        pairs.sort(key=lambda pair: (natural(pair[1].rsplit(" ", 1)[0]), pair[0]))
        lines += [f"{name}{bits} -> {pins}" for bits, pins in ranges(pairs)]
    for (place, what), (category, value) in sorted(items.items(), key=lambda i: (i[0][0], natural(i[0][1]))):
        if category == "enable" and ("strobe" in what or "lane" in what):
            lines.append(f"{place} {what}: {value}")
    return lines


def compare(reference, cell):
    rows = []
    for key in sorted(set(reference) | set(cell), key=lambda k: (k[0], natural(k[1]))):
        category, expected = reference.get(key, cell.get(key))[0], reference.get(key, (None, "absent"))[1]
        found = cell.get(key, (None, "absent"))[1]
        if expected == found:
            continue

        # an undefined or open input in the reference is one Yosys does not care about
        if category in ("unused", "address") and expected in ("x", "unconnected") and found in ("0", "1", "x"):
            category = "unused"
        rows.append((category, f"{key[0]} {key[1]}", expected, found))
    return rows


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def print_survey(instances):
    wide = [i for i in instances if i["tile_width"] == 36]
    print(f"ram-order: {len(instances)} DP16KD RAM cells, {len(wide)} in the 36-bit mode")
    print(f"  {'instance':44s} {'wrapper':14s} {'WIDTH':>5s} {'DEPTH':>6s} {'tiles':>5s}  clocks, enables")
    for instance in wide:
        depth = 1 << instance["address_width"]
        clocks = instance["clocks"]
        clocking = f"one clock {clocks['write']}" if clocks["write"] == clocks["read"] else \
                   f"write {clocks['write']}, read {clocks['read']}"
        print(f"  {instance['path']:44s} {instance['wrapper']:14s} {instance['width']:5d} {'<=' + str(depth):>6s} "
              f"{instance['tiles']:5d}  {clocking}, write {instance['write_enable']}, read {instance['read_enable']}, "
              f"REGMODE_B {instance['output']}")
    return wide


def main():
    parser = argparse.ArgumentParser(description="Check the pin order of the 36-bit RAM tiles against Yosys")
    parser.add_argument("--design", help="hierarchy of the whole design to survey, from read_slang --keep-hierarchy")
    parser.add_argument("--survey", required=True, help="RAM cells found, written with --design, read otherwise")
    parser.add_argument("--cells", help="folder with cell_ram_1r1w.sv and cell_ram_dp16kd.sv")
    parser.add_argument("--out", help="folder for the cell netlists")
    parser.add_argument("--reference", help="folder for the inferred reference netlists")
    parser.add_argument("--shape", action="append", default=["512x36"], help="DEPTHxWIDTH checked besides those found")
    parser.add_argument("--expect-mismatch", help="category that must differ in every shape (negative run)")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    # find every RAM cell in the 36-bit mode
    if args.design:
        print(f"ram-order: survey of {args.design}")
        instances = survey(args.design)
        json.dump(instances, open(args.survey, "w"), indent=1)
        print_survey(instances)
        return 0
    if not (args.cells and args.out and args.reference):
        parser.error("--cells, --out and --reference are needed to compare")
    instances = json.load(open(args.survey))
    wide = print_survey(instances)

    library = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                          check=True).stdout.strip(), "ecp5")
    defaults = primitive_defaults(os.path.join(library, "cells_sim.v"))
    version = yosys_version(args.yosys)
    print(f"ram-order: {version}")

    # a dual-clock or registered 36-bit cell would need a reference of its own
    uncovered = [i["path"] for i in wide if i["wrapper"] != "cell_ram_1r1w" or i["output"] != "NOREG"]
    if uncovered:
        print("FAIL: no reference for 36-bit RAM cells with two clocks or an output register: " + ", ".join(uncovered))
        return 1

    shapes = []
    for text in args.shape + [f"{1 << i['address_width']}x{i['width']}" for i in wide]:
        depth, width = (int(part) for part in text.split("x"))
        if (depth, width) not in shapes:
            shapes.append((depth, width))

    # synthesize every shape side by side, three at a time
    netlists = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for depth, width in shapes:
            name = f"{depth}x{width}"
            print(f"ram-order: {name}: synthesizing the inferred reference and the RAM cell from {args.cells}")
            reference = pool.submit(synthesize_reference, args.yosys, os.path.join(args.reference, name), width,
                                    depth, version)
            cell = pool.submit(synthesize_cell, args.yosys, os.path.join(args.out, name), width, depth, args.cells,
                               library)
            netlists[name] = (reference, cell)

    failures = {}
    for depth, width in shapes:
        name = f"{depth}x{width}"
        reference_path, reused = netlists[name][0].result()
        cell_path = netlists[name][1].result()
        print(f"ram-order: {name}: reference {'reused from' if reused else 'written to'} {reference_path}, "
              f"RAM cell {cell_path}")

        reference = extract(Netlist(reference_path, "ram_order_reference", defaults), width)
        cell = extract(Netlist(cell_path, "ram_order_cell", defaults), width)

        # the reference must itself be in the 36-bit mode, or it settles nothing
        modes = {v for k, (c, v) in reference.items() if k[1] in ("DATA_WIDTH_A", "DATA_WIDTH_B")}
        if modes != {"36"}:
            print(f"FAIL: {name}: Yosys did not map the reference to 36-bit tiles ({sorted(modes)})")
            return 1

        print(f"ram-order: {name}: Yosys mapping")
        for line in summary(reference, "write_data", width) + summary(reference, "read_data", width) + \
                address_summary(reference):
            print(f"    {line}")
        rows = compare(reference, cell)
        counts = {category: 0 for category in FAILING + REPORTED}
        for row in rows:
            counts[row[0]] += 1
        if rows:
            print(f"  {'category':9s} {'item':28s} {'Yosys':28s} RAM cell")
            for category, item, expected, found in rows:
                verdict = "" if category in REPORTED else "   <- differs"
                print(f"  {category:9s} {item:28s} {expected:28s} {found}{verdict}")
        failed = sum(counts[c] for c in FAILING)
        checked = sum(1 for key in reference if reference[key][0] in FAILING)
        print(f"ram-order: {name}: {checked} data, address, enable, clock and mode items compared, "
              f"{failed} differ; " + ", ".join(f"{c} {counts[c]}" for c in FAILING + REPORTED))
        failures[name] = counts

    if args.expect_mismatch:
        missed = [name for name, counts in failures.items() if counts.get(args.expect_mismatch, 0) == 0]
        if missed:
            print(f"FAIL: no {args.expect_mismatch} difference in " + ", ".join(missed))
            return 1
        print(f"PASS: every shape differs in {args.expect_mismatch}, as the planted fault requires")
        return 0

    bad = [name for name, counts in failures.items() if sum(counts[c] for c in FAILING)]
    if bad:
        print("FAIL: the RAM cell differs from Yosys's mapping in " + ", ".join(bad))
        return 1
    print(f"PASS: the RAM cell matches Yosys's mapping in {len(shapes)} shapes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.SubprocessError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
