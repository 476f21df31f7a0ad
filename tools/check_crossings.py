#!/usr/bin/env python3
# Clock crossing delays after routing

import argparse
import collections
import json
import os
import re
import shutil
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD")
DATA_PORTS = ("M", "DI")
SYNC_SOURCE = "cell_sync.sv"
LOGIC_DEPTH = 12
LUT_RAM_CELL = "SDPRAME"
PAIRING_TOLERANCE = 0.005


class Unreadable(Exception):
    pass


# crossing tables of doc/clocks.rst

def table_columns(rule):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]


def split_line(line, columns, number, problems):
    line = line.rstrip()
    for (_, end), (start, _) in zip(columns, columns[1:]):
        if len(line) > end and line[end:start].strip():
            problems.append(f"line {number}: text crosses a column edge: {line.strip()}")
            break
    fields = []
    for index, (start, end) in enumerate(columns):
        stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
        fields.append(line[start:stop].strip())
    return fields


def read_tables(lines, problems, offset=0):
    """Yield (heading line number, heading, header, rows) for every simple table."""
    lines = [""] * offset + lines[offset:]
    number = offset
    while number < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[number].rstrip()):
            number += 1
            continue
        columns = table_columns(lines[number])
        start = number
        header = split_line(lines[number + 1], columns, number + 2, problems)
        if not re.fullmatch(r"=+( +=+)+", lines[number + 2].rstrip()):
            problems.append(f"line {number + 3}: table header not closed")
        number += 3
        body = []
        while number < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[number].rstrip()):
            if lines[number].strip():
                body.append((number + 1, split_line(lines[number], columns, number + 1, problems)))
            number += 1
        number += 1
        heading = ""
        for back in range(start - 1, max(start - 4, -1), -1):
            if lines[back].strip():
                heading = lines[back].strip()
                break
        yield start + 1, heading, header, body


def merge_rows(body):
    # A row starts where both Instance and From hold text. Instance lists that
    # wrap ("``u_a``," then "``u_b``") and notes such as "(``u_toggle``)" have
    # no From text and continue the row above.
    rows = []
    for number, fields in body:
        if fields[0] and fields[1] or not rows:
            rows.append({"line": number, "fields": [[text] for text in fields]})
        else:
            for index, text in enumerate(fields):
                rows[-1]["fields"][index].append(text)
    for row in rows:
        row["fields"] = [" ".join(text for text in parts if text) for parts in row["fields"]]
    return rows


def parse_bound(text, number, problems):
    match = re.fullmatch(r"at most (\d+(?:\.\d+)?) ns", text)
    if match:
        return float(match.group(1))
    match = re.fullmatch(r"(\d+(?:\.\d+)?) ns", text)
    if match:
        return float(match.group(1))
    if text == "timed by nextpnr":
        return None
    problems.append(f"line {number}: bound not understood: '{text}'")
    return None


def read_document(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    lines = open(path).read().splitlines()
    problems = []

    # find the crossings section
    try:
        first = lines.index("Crossings")
    except ValueError:
        raise Unreadable(f"{path}: no 'Crossings' section")
    last = next((index for index in range(first + 2, len(lines) - 1)
                 if re.fullmatch(r"-{3,}", lines[index + 1]) and lines[index].strip()), len(lines))
    section = lines[:last]

    chain_bound = None
    related_margin = None
    storage_margin = None
    entries = []
    for number, heading, header, body in read_tables(section, problems, first):

        # read the bounds of each kind
        if header == ["Kind", "Bound"]:
            for row in merge_rows(body):
                kinds = [kind.strip() for kind in row["fields"][0].split(",") if kind.strip()]
                text = row["fields"][1]
                if "Level" in kinds:
                    absolute = re.search(r"flops of the chain: at most (\d+(?:\.\d+)?) ns", text)
                    relative = re.search(r"At most the destination period less (\d+(?:\.\d+)?) ns "
                                         r"between the two flops", text)
                    if relative:
                        chain_bound = ("less", float(relative.group(1)))
                    elif absolute:
                        chain_bound = ("at most", float(absolute.group(1)))
                    else:
                        problems.append(f"line {row['line']}: no chain bound for Level")
                if "FIFO" in kinds:
                    storage = re.search(r"Storage to the read-side output register: at most "
                                        r"(?:one read clock period|the read clock period less "
                                        r"(\d+(?:\.\d+)?) ns)", text)
                    if storage:
                        storage_margin = float(storage.group(1) or 0.0)
                    else:
                        problems.append(f"line {row['line']}: no storage bound for FIFO")
                if "Related" in kinds:
                    margin = re.search(r"less (\d+(?:\.\d+)?) ns", text)
                    if margin:
                        related_margin = float(margin.group(1))
                    else:
                        problems.append(f"line {row['line']}: no margin for Related")
            continue

        if header != ["Instance", "From", "To", "Kind", "What crosses", "Bound"]:
            problems.append(f"line {number}: table with unknown columns {header}")
            continue

        # read the instance prefixes from the line above the table
        prefixes = re.findall(r"``rbm_top\.([^`]+)``", heading)
        if not prefixes:
            problems.append(f"line {number}: no ``rbm_top...`` path above the table")
            continue
        prefixes = [re.escape(prefix).replace(r"\[p\]", r"\[\d+\]") for prefix in prefixes]

        for row in merge_rows(body):
            instance_text, source, destination, kind, what, bound_text = row["fields"]
            bound = parse_bound(bound_text, row["line"], problems)
            names = re.findall(r"``([^`]+)``", instance_text)
            leftover = re.sub(r"``[^`]+``|[,()\s]", "", instance_text)
            if not names or leftover:
                problems.append(f"line {row['line']}: instance not understood: '{instance_text}'")
                continue
            inner = " ".join(re.findall(r"\(([^)]*)\)", instance_text + " " + what))
            outer = re.sub(r"\([^)]*\)", "", instance_text)
            instances = re.findall(r"``(u_[^`]+)``", outer)
            notes = [name for name in re.findall(r"``([^`]+)``", instance_text)
                     if not name.startswith("u_")]

            # expand sub-instances named in parentheses
            subs = re.findall(r"``(u_[^`]+)``", inner)
            if subs and len(instances) != 1:
                problems.append(f"line {row['line']}: sub-instances of several instances")
                continue
            if subs:
                instances = [f"{instances[0]}.{name}" for name in subs]

            kinds = {part.strip() for part in kind.split(",")}
            for instance in instances:
                entries.append({
                    "line": row["line"], "instance": instance, "prefixes": prefixes,
                    "kinds": kinds, "bound": bound, "notes": notes,
                    "label": f"{instance}" + (f" ({', '.join(notes)})" if notes else ""),
                })

    if chain_bound is None:
        problems.append("no Level chain bound in the kinds table")
    if related_margin is None and any(related(entry) for entry in entries):
        problems.append("no Related bound in the kinds table")
    if storage_margin is None and any("FIFO" in entry["kinds"] for entry in entries):
        problems.append("no FIFO storage bound in the kinds table")
    if not entries:
        problems.append("no crossing table found")
    return entries, chain_bound, related_margin, storage_margin, problems


# routed netlist

class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"missing file {path}")
        design = json.load(open(path))
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise Unreadable(f"{path}: expected one flattened module, found {len(modules)}")
        top = next(iter(modules.values()))
        self.settings = top.get("settings", {})
        self.cells = top["cells"]
        self.names = {}
        self.net_bits = {}
        for name, net in top["netnames"].items():
            self.net_bits[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit] = name
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.loads[bit].append((cell_name, port))

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock(self, cell_name, port=None):
        """Clock net of a sequential cell, or of one output of a RAM."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            pin = "CLK"
        elif kind == "DP16KD":
            # In the 36-bit mode port A writes and port B reads all 36 bits,
            # so every output, DOA included, belongs to the read clock.
            width = str(cell["parameters"].get("DATA_WIDTH_A", "0"))
            width = int(width, 2) if set(width) <= {"0", "1"} else int(width)
            pin = "CLKB" if width == 36 or (port or "").startswith("DOB") else "CLKA"
        elif kind == "TRELLIS_COMB" and self.bit(cell_name, "WCK") is not None:
            pin = "WCK"
        else:
            return None
        bit = self.bit(cell_name, pin)
        return self.names.get(bit) if bit is not None else None

    def pll_output(self, clock_name):
        """PLL cell and output port behind a clock net, through its global buffer."""
        bits = self.net_bits.get(clock_name) or [None]
        bit = bits[0]
        for _ in range(4):
            if bit not in self.driver:
                return None
            cell_name, port = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if kind == "EHXPLLL":
                return self.cells[cell_name], port
            if kind != "DCCA":
                return None
            bit = self.bit(cell_name, "CLKI")
        return None

    def falling(self, cell_name):
        """True for a flip-flop on the falling clock edge. IDDR outputs change on the rising edge."""
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_FF" and cell["parameters"].get("CLKMUX") == "INV"

    def data_input(self, cell_name):
        for port in DATA_PORTS:
            bit = self.bit(cell_name, port)
            if bit is not None:
                return port, bit
        return None, None


def parameter_value(text):
    text = str(text)
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def pll_timing(cell, port):
    """Period and rising-edge offset in ns of one PLL output, or None."""
    frequency = cell["attributes"].get(f"FREQUENCY_PIN_{port}")
    parameters = cell["parameters"]
    if frequency is None or f"{port}_DIV" not in parameters:
        return None

    # CPHASE counts VCO cycles from DIV - 1, which is zero phase
    divider = parameter_value(parameters[f"{port}_DIV"])
    steps = parameter_value(parameters.get(f"{port}_CPHASE", "0")) \
        + parameter_value(parameters.get(f"{port}_FPHASE", "0")) / 8.0 - (divider - 1)
    period = 1000.0 / float(frequency)
    return period, (steps * period / divider) % period


def sync_instance(net_name):
    match = re.match(r"(.*)\.stage\[\d+\]$", net_name or "")
    return match.group(1) if match else None


def cone_sources(netlist, bit):
    """Registers and pins that reach a net through LUTs only."""
    sources = set()
    stack = [(bit, 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        driver, port = netlist.driver[net]
        cell = netlist.cells[driver]
        if cell["type"] != "TRELLIS_COMB" or netlist.clock(driver, port) is not None \
                or depth >= LOGIC_DEPTH:
            if not driver.startswith("$PACKER_"):
                sources.add((driver, port))
            continue
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) == "input" and bits \
                    and isinstance(bits[0], int):
                stack.append((bits[0], depth + 1))
    return sources


def source_label(cells, source):
    if source is None or source[0].startswith("$PACKER_"):
        return "reset"
    return "pin" if cells[source[0]]["type"] in ("TRELLIS_IO", "EHXPLLL") else None


def find_crossings(netlist, problems):
    """Return sync chains, direct crossings and crossings through logic."""
    cells = netlist.cells
    syncs = {name for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and SYNC_SOURCE in cell["attributes"].get("src", "")}
    if not syncs:
        problems.append("no cell_sync flip-flop in the routed netlist")

    # walk every synchronizer chain from its first stage
    follower = {}
    first_stages = []
    for name in syncs:
        port, bit = netlist.data_input(name)
        source = netlist.driver.get(bit) if bit is not None else None
        previous = source[0] if source and source[0] in syncs else None
        if previous and netlist.clock(previous) == netlist.clock(name):
            previous_instance = sync_instance(netlist.names.get(netlist.bit(previous, "Q")))
            own_instance = sync_instance(netlist.names.get(netlist.bit(name, "Q")))
            if previous_instance and own_instance in (None, previous_instance):
                follower[previous] = (name, port)
                continue
        first_stages.append((name, port, source))

    chains = []
    for name, port, source in sorted(first_stages):
        bit = netlist.data_input(name)[1]
        instance = sync_instance(netlist.names.get(netlist.bit(name, "Q")))
        if instance is None:
            problems.append(f"synchronizer stage {name} has no '.stage[...]' output net")
            continue
        stages = [(name, port)]
        while stages[-1][0] in follower:
            stages.append(follower[stages[-1][0]])
        if len(stages) < 2:
            problems.append(f"synchronizer {instance}: chain of one flop at {name}")
        source_clock = None
        logic = None
        if source and cells[source[0]]["type"] == "TRELLIS_COMB" \
                and netlist.clock(*source) is None:
            logic = cone_sources(netlist, bit)
            if len(logic) > 1:
                problems.append(f"synchronizer {instance}: logic before the first stage "
                                f"combines {len(logic)} sources and can glitch")
            clocks = {netlist.clock(*item) for item in logic} - {None}
            source_clock = clocks.pop() if len(clocks) == 1 else None
        elif source:
            source_clock = netlist.clock(*source)
        chains.append({
            "instance": instance, "stages": stages, "source": source,
            "source_clock": source_clock or source_label(cells, source), "clock": netlist.clock(name),
            "logic": logic,
        })

    # list plain flops fed straight from another clock
    chained = {stage for chain in chains for stage, _ in chain["stages"]}
    direct = []
    through_logic = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or name in chained:
            continue
        clock = netlist.clock(name)
        port, bit = netlist.data_input(name)
        if bit is None or bit not in netlist.driver:
            continue
        source = netlist.driver[bit]
        source_clock = netlist.clock(*source)
        if source_clock is not None:
            if source_clock != clock:
                direct.append({"destination": name, "port": port, "source": source,
                               "source_clock": source_clock, "clock": clock})
            continue

        # look through the logic cone for registers of another clock
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, depth = stack.pop()
            if net in seen or net not in netlist.driver:
                continue
            seen.add(net)
            driver, driver_port = netlist.driver[net]
            driver_clock = netlist.clock(driver, driver_port)
            if driver_clock is not None:
                if driver_clock != clock:
                    through_logic.append({"destination": name, "port": port,
                                          "source": (driver, driver_port),
                                          "source_clock": driver_clock, "clock": clock,
                                          "depth": depth})
                continue
            if cells[driver]["type"] != "TRELLIS_COMB" or depth >= LOGIC_DEPTH:
                continue
            for input_port, bits in cells[driver]["connections"].items():
                if cells[driver]["port_directions"].get(input_port) == "input" and bits \
                        and isinstance(bits[0], int) and input_port not in ("WCK", "WRE"):
                    stack.append((bits[0], depth + 1))

    return chains, direct, through_logic


# routed delays

def read_delays(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise Unreadable(f"{path}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    delays = {}
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delays[(net["driver"], endpoint["cell"], endpoint["port"])] = max(endpoint["delay"])
            pin = (endpoint["cell"], endpoint["port"])
            arrivals[pin] = max(arrivals.get(pin, 0.0), max(endpoint["delay"]))
    periods = {}
    for clock, value in report.get("fmax", {}).items():
        if value.get("constraint"):
            periods[clock] = 1000.0 / value["constraint"]
    return delays, arrivals, periods


def database_folder():
    program = shutil.which("ecppack")
    if program is None:
        return None
    return os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(program))),
                        "share", "trellis", "database")


def lut_ram_write_delay(settings, database):
    """Slowest write clock to output arc of a LUT RAM in the Trellis timing database, in ns."""
    speed = str(settings.get("arch.speed", "")).strip()
    if not speed:
        raise Unreadable("the routed netlist names no speed grade (arch.speed)")
    if database is None:
        raise Unreadable("no ecppack on the PATH to find the Trellis database by, give --trellis-database")
    suffix = "_5G" if str(settings.get("arch.type", "")).startswith("lfe5um5g") else ""
    path = os.path.join(database, "ECP5", "timing", f"speed_{speed}{suffix}", "cells.json")
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    arcs = [arc for arc in json.load(open(path)).get(LUT_RAM_CELL, [])
            if arc.get("type") == "IOPath" and arc.get("from_pin") == "WCK"
            and re.fullmatch(r"F\d", arc.get("to_pin", ""))]
    if not arcs:
        raise Unreadable(f"{path}: no WCK to F arc of {LUT_RAM_CELL}")
    return max(max(arc["rising"] + arc["falling"]) for arc in arcs) / 1000.0, path


def latest_arrival(timing, end, starts):
    """Latest arrival at a pin of the SDF from the start pins, through net and cell arcs.

    The walk goes back from the end through every arc, but not past a start,
    and returns None when no start reaches the end.
    """
    arrival = {}
    state = {}
    stack = [end]
    while stack:
        pin = stack[-1]
        if pin not in state:
            state[pin] = "open"
            if pin not in starts:
                for previous in timing.in_edges[pin]:
                    if previous not in state:
                        stack.append(previous)
                    elif state[previous] == "open":
                        raise Unreadable(f"combinational loop through {timing.pin_names[previous]}")
            continue
        stack.pop()
        if state[pin] == "done":
            continue
        state[pin] = "done"
        best = starts.get(pin)
        if pin not in starts:
            for previous in set(timing.in_edges[pin]):
                if arrival.get(previous) is None:
                    continue
                delay = max(high for target, _, high, _ in timing.out_edges[previous] if target == pin)
                if best is None or arrival[previous] + delay > best:
                    best = arrival[previous] + delay
        arrival[pin] = best
    return arrival.get(end)


# matching and checks

def short_clock(name):
    name = name or "logic"
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", name)


def under(path, prefix):
    return path == prefix or path.startswith(prefix + ".")


def match_entry(entries, paths):
    """Deepest table entry whose instance holds one of the paths."""
    best = None
    for entry in entries:
        for prefix in entry["prefixes"]:
            pattern = re.compile(f"^{prefix}\\.{re.escape(entry['instance'])}(\\.|$)")
            for path in paths:
                match = pattern.match(path)
                if match:
                    concrete = match.group(0).rstrip(".")
                    if best is None or len(concrete) > len(best[1]):
                        best = (entry, concrete)
    return best


def bus_entry(entries, source, destination):
    """Table entry of a bus crossing, named by its source first.

    A handshake's held bus or a FIFO's storage is read by registers that
    synthesis may name after a net of another listed instance, so the
    destination decides only when the source names no such entry.
    """
    found = match_entry(entries, [cell_path(source)])
    if found is None or not (found[0]["kinds"] & {"Handshake", "FIFO"} or related(found[0])):
        found = match_entry(entries, [cell_path(source), cell_path(destination)])
    return found


def related(entry):
    return any(kind.startswith("related") for kind in entry["kinds"])


def related_window(netlist, crossing):
    """Time from the launch edge to the next capture edge of two outputs of one PLL."""
    source = crossing["source"][0]
    outputs = [netlist.pll_output(crossing["source_clock"]), netlist.pll_output(crossing["clock"])]
    if None in outputs or outputs[0][0] is not outputs[1][0]:
        return None
    timings = [pll_timing(*output) for output in outputs]
    if None in timings or abs(timings[0][0] - timings[1][0]) > 0.001:
        return None
    period = timings[0][0]
    launch = timings[0][1] + (period / 2 if netlist.falling(source) else 0.0)
    capture = timings[1][1] + (period / 2 if netlist.falling(crossing["destination"]) else 0.0)
    window = (capture - launch) % period
    return window if window > 0.001 else period


def cell_path(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossing delays")
    parser.add_argument("report")
    parser.add_argument("routed", nargs="?")
    parser.add_argument("--clocks", default=os.path.join(REPOSITORY, "doc", "clocks.rst"))
    parser.add_argument("--sdf", help="SDF of the routed netlist (rbm_top.sdf beside the report)")
    parser.add_argument("--trellis-database", default=database_folder(),
                        help="Project Trellis database (found from ecppack)")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    folder = os.path.dirname(arguments.report)
    routed = arguments.routed or os.path.join(folder, "routed.json")
    sdf = arguments.sdf or os.path.join(folder, "rbm_top.sdf")

    # load the four inputs and the LUT RAM figure
    try:
        from check_hold import read_sdf  # here, because check_hold imports this module
        print(f"crossings: reading {arguments.clocks}")
        entries, chain_bound, related_margin, storage_margin, problems = read_document(arguments.clocks)
        print(f"crossings: {len(entries)} listed instances")
        print(f"crossings: reading {arguments.report}")
        delays, arrivals, periods = read_delays(arguments.report)
        print(f"crossings: reading {routed}")
        netlist = Netlist(routed)
        print(f"crossings: reading {sdf}")
        timing = read_sdf(sdf)
        lut_ram_delay, database = lut_ram_write_delay(netlist.settings, arguments.trellis_database)
        print(f"crossings: LUT RAM write clock to output {lut_ram_delay:.3f} ns "
              f"({LUT_RAM_CELL} WCK to F in {database})")
    except (Unreadable, OSError, json.JSONDecodeError, KeyError, ImportError) as error:
        print(f"FAIL: cannot run: {error}")
        return 2

    failures = [f"clocks.rst {problem}" for problem in problems]
    chains, direct, through_logic = find_crossings(netlist, failures)
    print(f"crossings: {len(chains)} synchronizer chains, {len(direct)} direct register "
          f"crossings, {len(through_logic)} crossings through logic")

    ports = sorted({int(index) for name in netlist.cells for index in re.findall(r"g_port\[(\d+)\]", name)})
    hits = collections.defaultdict(set)
    groups = collections.OrderedDict()
    windows = {}

    def delay_of(source, destination, port, what):
        value = delays.get((source, destination, port))
        if value is None:
            failures.append(f"{what}: no routed delay for {source} -> {destination}.{port}")
        return value

    # A LUT RAM output changes on its write clock, but nextpnr has no arc for
    # that and times it only from the read address. Its storage read is summed
    # from the database figure and the SDF arcs to the read register instead.
    launch_arcs = {}
    for _, output, _, high in timing.launches:
        launch_arcs[output] = max(launch_arcs.get(output, 0.0), high)
    paired = {}

    def storage_delay(source, source_port, destination, port, what):
        output = timing.pin_id.get(f"{source}/{source_port}")
        end = timing.pin_id.get(f"{destination}/{port}")
        if netlist.cells[source]["type"] == "TRELLIS_COMB":
            launch = lut_ram_delay
        else:
            launch = launch_arcs.get(output)
        if output is None or end is None or launch is None:
            failures.append(f"{what}: no SDF arcs for {source}.{source_port} -> {destination}.{port}")
            return None
        try:
            value = latest_arrival(timing, end, {output: launch})

            # keep the read-side arrival to compare with the report
            if end not in paired:
                paired[end] = (latest_arrival(timing, end, launch_arcs), arrivals.get((destination, port)),
                               f"{destination}.{port}")
        except Unreadable as error:
            failures.append(f"{what}: {error}")
            return None
        if value is None:
            failures.append(f"{what}: no path in the SDF from {source}.{source_port} to {destination}.{port}")
        return value

    def storage_bound(clock):
        return periods[clock] - storage_margin if periods.get(clock) and storage_margin is not None else None

    def record(key, entry, concrete, check, bound, value, source_clock, clock, arc):
        group = groups.setdefault(key, {
            "instance": concrete, "entry": entry, "check": check, "bound": bound,
            "worst": None, "arcs": 0, "worst_arc": None,
            "clocks": f"{short_clock(source_clock)}>{short_clock(clock)}"})
        group["arcs"] += 1
        if value is not None and (group["worst"] is None or value > group["worst"]):
            group["worst"] = value
            group["worst_arc"] = arc

    # check every synchronizer chain
    for chain in chains:
        found = match_entry(entries, [chain["instance"]])
        if found is None:
            failures.append(f"unlisted crossing: synchronizer {chain['instance']} "
                            f"({short_clock(chain['source_clock'])} to {short_clock(chain['clock'])})")
            continue
        entry, concrete = found
        hits[id(entry)].add(concrete)
        level_kind = entry["kinds"] & {"Level", "Pulse", "Reset"}
        if level_kind and entry["bound"] is not None:
            chain_limit = entry["bound"]
        elif chain_bound is None:
            chain_limit = None
        elif chain_bound[0] == "less" and periods.get(chain["clock"]):
            chain_limit = periods[chain["clock"]] - chain_bound[1]
        elif chain_bound[0] == "at most":
            chain_limit = chain_bound[1]
        else:
            chain_limit = None
        for (previous, _), (stage, port) in zip(chain["stages"], chain["stages"][1:]):
            value = delay_of(previous, stage, port, chain["instance"])
            record((chain["instance"], "chain"), entry, chain["instance"], "chain",
                   chain_limit, value, chain["source_clock"], chain["clock"], f"{previous} -> {stage}")

        # bound the source of a Gray pointer bit
        source = chain["source"]
        if "FIFO" in entry["kinds"] and source and chain["source_clock"] \
                and chain["source_clock"] != chain["clock"] and not level_kind \
                and (chain["logic"] is not None or netlist.cells[source[0]]["type"] in SEQUENTIAL):
            width = sum(1 for other in chains if other["instance"] == chain["instance"])
            if width > 1 and chain["logic"] is not None:
                failures.append(f"{chain['instance']}: Gray pointer bit reaches the first "
                                f"stage through logic")
            elif width > 1:
                stage, port = chain["stages"][0]
                value = delay_of(source[0], stage, port, chain["instance"])
                record((chain["instance"], "pointer"), entry, chain["instance"], "pointer",
                       entry["bound"], value, chain["source_clock"], chain["clock"],
                       f"{source[0]} -> {stage}")

    # check buses into plain registers
    for crossing in direct:
        source, destination = crossing["source"][0], crossing["destination"]
        found = bus_entry(entries, source, destination)
        clocks = f"{short_clock(crossing['source_clock'])} to {short_clock(crossing['clock'])}"
        if found is None:
            failures.append(f"unlisted crossing: {source} -> {destination} ({clocks})")
            continue
        entry, concrete = found
        hits[id(entry)].add(concrete)
        arc = f"{source} -> {destination}"
        if related(entry):
            value = delay_of(source, destination, crossing["port"], concrete)
            record((concrete, "related"), entry, concrete, "related", entry["bound"], value,
                   crossing["source_clock"], crossing["clock"], arc)
            window = related_window(netlist, crossing)
            if window is None:
                failures.append(f"{concrete}: cannot find the PLL phases of {clocks}")
            else:
                windows[concrete] = min(window, windows.get(concrete, window))
        elif "Handshake" in entry["kinds"]:
            value = delay_of(source, destination, crossing["port"], concrete)
            record((concrete, "bus"), entry, concrete, "bus", entry["bound"], value,
                   crossing["source_clock"], crossing["clock"], arc)
        elif "FIFO" in entry["kinds"] and netlist.cells[source]["type"] in ("TRELLIS_COMB", "DP16KD"):
            if netlist.cells[source]["type"] == "TRELLIS_COMB":
                value = storage_delay(source, crossing["source"][1], destination, crossing["port"], concrete)
            else:
                value = delay_of(source, destination, crossing["port"], concrete)
            record((concrete, "storage"), entry, concrete, "storage",
                   storage_bound(crossing["clock"]), value,
                   crossing["source_clock"], crossing["clock"], arc)
        else:
            failures.append(f"crossing into a plain register without a synchronizer in "
                            f"{entry['label']}: {arc} ({clocks})")

    # check storage read through a LUT RAM mux or other logic
    for crossing in through_logic:
        source, destination = crossing["source"][0], crossing["destination"]
        found = bus_entry(entries, source, destination)
        clocks = f"{short_clock(crossing['source_clock'])} to {short_clock(crossing['clock'])}"
        arc = f"{source} -> {destination}"
        storage = netlist.cells[source]["type"] in ("TRELLIS_COMB", "DP16KD")
        if found and "FIFO" in found[0]["kinds"] and storage:
            hits[id(found[0])].add(found[1])
            value = storage_delay(source, crossing["source"][1], destination, crossing["port"], found[1])
            record((found[1], "storage"), found[0], found[1], "storage",
                   storage_bound(crossing["clock"]), value,
                   crossing["source_clock"], crossing["clock"], arc)
        elif found and related(found[0]):
            hits[id(found[0])].add(found[1])
            failures.append(f"{found[0]['label']}: path through logic between related clocks, "
                            f"not bounded by this check: {arc} ({clocks})")
        else:
            failures.append(f"crossing through logic without a synchronizer: {arc} "
                            f"({clocks}, {crossing['depth']} logic levels)")

    # The SDF must time the read registers exactly as the report does, or it
    # belongs to another routing.
    unpaired = [(name, sdf_value, report_value) for sdf_value, report_value, name in paired.values()
                if sdf_value is None or report_value is None
                or abs(sdf_value - report_value) > PAIRING_TOLERANCE]
    if unpaired:
        name, sdf_value, report_value = unpaired[0]
        text = lambda value: "none" if value is None else f"{value:.3f} ns"
        print(f"FAIL: cannot run: the SDF and the report differ at {len(unpaired)} of {len(paired)} "
              f"register inputs (first {name}: SDF {text(sdf_value)}, report {text(report_value)}), "
              f"so they are not from one routing")
        return 2
    if paired:
        print(f"crossings: the SDF gives the report's arrival at all {len(paired)} register inputs "
              f"that read storage through it")

    # check each related bound against the routed PLL phases
    for concrete, window in sorted(windows.items()):
        group = groups[(concrete, "related")]
        if related_margin is None:
            continue
        limit = window - related_margin
        print(f"crossings: {concrete}: {window:.3f} ns from launch to the next capture edge at the "
              f"routed PLL phases, so the bound may be at most {limit:.3f} ns")
        if group["bound"] is not None and group["bound"] > limit + 0.0005:
            failures.append(f"{concrete}: clocks.rst bound {group['bound']:g} ns is more than "
                            f"the {limit:.3f} ns that the routed PLL phases leave")

    # every listed instance must be found, once per port
    for entry in entries:
        wanted = len(ports) if any("g_port" in prefix for prefix in entry["prefixes"]) else 1
        if len(hits[id(entry)]) < wanted:
            found = ", ".join(sorted(hits[id(entry)])) or "none"
            failures.append(f"listed instance without a crossing: {entry['label']} "
                            f"(clocks.rst line {entry['line']}, found in {found})")

    # print the table
    header = f"{'Instance':58} {'Listed as':28} {'Check':8} {'Clocks':17} {'Paths':>5} " \
             f"{'Worst':>7} {'Bound':>7} {'Margin':>7}  Result"
    print(header)
    print("-" * len(header))
    for group in groups.values():
        worst, bound = group["worst"], group["bound"]
        if worst is None:
            result, margin = "FAIL", None
        elif bound is None:
            result, margin = "FAIL", None
            failures.append(f"{group['instance']}: no bound for the {group['check']} check")
        else:
            margin = bound - worst
            result = "ok" if margin >= 0 else "FAIL"
            if margin < 0:
                failures.append(f"{group['instance']}: {group['check']} delay {worst:.3f} ns "
                                f"exceeds {bound:g} ns on {group['worst_arc']}")
        text = lambda value: "-" if value is None else f"{value:.3f}"
        print(f"{group['instance']:58} {group['entry']['label'][:28]:28} {group['check']:8} "
              f"{group['clocks']:17} {group['arcs']:5} {text(worst):>7} {text(bound):>7} "
              f"{text(margin):>7}  {result}")
        if arguments.verbose and group["worst_arc"]:
            print(f"    worst: {group['worst_arc']}")
    print()

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} crossing problems")
        return 1
    print(f"PASS: {len(groups)} crossing checks within their bounds, "
          f"{len(entries)} listed instances found")
    return 0


if __name__ == "__main__":
    # let the SDF reader of check_hold raise this module's Unreadable
    sys.modules.setdefault("check_crossings", sys.modules[__name__])
    sys.exit(main())
