#!/usr/bin/env python3
# Port delay check of the block SDC

import fnmatch
import re
import sys
from collections import defaultdict

USAGE = "usage: check_sdc.py SDC BUDGET"

KNOWN = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_transition",
    "set_clock_latency", "set_clock_gating_check", "set_input_delay", "set_output_delay",
    "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_input_transition", "set_load", "set_ideal_network",
}

# An exception on the reset would drop its recovery and removal checks.
RESET = "rst_n"
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_case_analysis"}

PORTS = re.compile(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
KINDS = ("max", "min")


def commands(path):
    # join continued lines, drop comments and keep the number of each first line
    pending, start = "", 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            yield start, line
    if pending:
        yield start, pending.strip()


def port_patterns(line):
    patterns = []
    for item in PORTS.findall(line):
        patterns.extend(item.strip("{}").split())
    return patterns


def matches(pattern, name):
    base = pattern[:-3] if pattern.endswith("[*]") else pattern
    return fnmatch.fnmatchcase(name, base.replace("[", "[[]"))


def parse_delay(line):
    # return clock, kinds and value, or a reason why the line is refused
    words = PORTS.sub(" ", line).split()[1:]
    clock, kinds, values = None, set(), []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "-clock" and index + 1 < len(words):
            clock = words[index + 1]
            index += 2
            continue
        if word in ("-max", "-min"):
            kinds.add(word[1:])
        elif NUMBER.match(word):
            values.append(float(word))
        else:
            return None, f"unparsed word {word}"
        index += 1
    if len(values) != 1:
        return None, "no single delay value"
    if len(kinds) != 1:
        return None, "one value for both -max and -min, each figure needs its own line"
    return (clock, kinds.pop(), values[0]), None


def main(argv):
    if len(argv) != 3:
        sys.exit(USAGE)
    sdc, budget_path = argv[1], argv[2]
    budget = {}
    for line in open(budget_path):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"check_sdc: FAIL: unparsed budget line: {line.rstrip()}")
        name, direction, largest, smallest = fields
        budget[name] = (direction, {"max": float(largest), "min": float(smallest)})
    if not budget:
        sys.exit("check_sdc: FAIL: the port budget is empty")

    errors = []
    clocks = {}
    delays = defaultdict(list)
    for number, line in commands(sdc):
        command = line.split()[0]
        if command not in KNOWN:
            errors.append(f"line {number}: unknown command {command}")
            continue
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            ports = port_patterns(line)
            if not name or not period or not ports:
                errors.append(f"line {number}: create_clock without name, period or port")
                continue
            clocks[name.group(1)] = (float(period.group(1)), ports)
            continue
        if command in EXCEPTIONS and re.search(rf"(?<![\w\[]){RESET}(?![\w\[])", line):
            errors.append(f"line {number}: {command} names {RESET}, which drops its recovery and removal checks")
            continue
        if command not in ("set_input_delay", "set_output_delay"):
            continue

        direction = "input" if command == "set_input_delay" else "output"
        parsed, reason = parse_delay(line)
        if reason:
            errors.append(f"line {number}: {command} with {reason}")
            continue
        clock, kind, value = parsed
        if clock not in clocks:
            errors.append(f"line {number}: {command} on an undefined clock")
            continue
        patterns = port_patterns(line)
        if not patterns:
            errors.append(f"line {number}: {command} names no port")
        for pattern in patterns:
            hits = [name for name in budget if matches(pattern, name)]
            if not hits:
                errors.append(f"line {number}: {pattern} matches no port of the block")
            for name in hits:
                delays[name].append((direction, kind, value, number))

    clock_ports = {port for _, ports in clocks.values() for port in ports}
    if not clocks:
        errors.append("no clock is created")
    for name, (period, _) in clocks.items():
        print(f"sdc: clock {name}, period {period} ns")

    # compare each port's -max and -min figures with the budget
    counted = 0
    for name, (direction, expected) in budget.items():
        found = delays.get(name, [])
        for item in found:
            if item[0] != direction:
                errors.append(f"{item[0]} delay on {direction} port {name} (line {item[3]})")
        figures = {}
        for kind in KINDS:
            items = [item for item in found if item[0] == direction and item[1] == kind]
            if not items:
                errors.append(f"no {direction} -{kind} delay for port {name}")
            elif len(items) > 1:
                lines = ", ".join(str(item[3]) for item in items)
                errors.append(f"{len(items)} {direction} -{kind} delays for port {name} (lines {lines})")
            else:
                figures[kind] = items[0]
        if len(figures) == 2 and figures["min"][2] > figures["max"][2]:
            errors.append(f"{direction} -min {figures['min'][2]} above -max {figures['max'][2]} for port {name}"
                          f" (lines {figures['min'][3]}, {figures['max'][3]})")
        good = len(figures) == 2
        for kind, item in figures.items():
            if abs(item[2] - expected[kind]) > 1e-6:
                errors.append(f"{direction} -{kind} delay {item[2]} for port {name}, the budget gives {expected[kind]}")
                good = False
        counted += good
    for port in clock_ports:
        if port in budget:
            errors.append(f"clock port {port} is also in the delay budget")

    print(f"sdc: {counted} of {len(budget)} ports with one -max and one -min delay from the budget")
    for error in errors:
        print(f"check_sdc: {error}")
    if errors:
        print(f"check_sdc: FAIL: {len(errors)} error(s) in {sdc}")
        return 1
    print(f"check_sdc: PASS: {sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
