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


def commands(path):
    # join continued lines and drop comments
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        yield number, line


def port_patterns(line):
    found = re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
    patterns = []
    for item in found:
        patterns.extend(item.strip("{}").split())
    return patterns


def matches(pattern, name):
    base = pattern[:-3] if pattern.endswith("[*]") else pattern
    return fnmatch.fnmatchcase(name, base.replace("[", "[[]"))


def main(argv):
    if len(argv) != 3:
        sys.exit(USAGE)
    sdc, budget_path = argv[1], argv[2]
    budget = {}
    for line in open(budget_path):
        name, direction, delay = line.split()
        budget[name] = (direction, float(delay))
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
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        direction = "input" if command == "set_input_delay" else "output"
        clock = re.search(r"-clock\s+(\S+)", line)
        value = re.search(r"\s(-?[\d.]+)\s+\[get_ports", line)
        if not clock or clock.group(1) not in clocks:
            errors.append(f"line {number}: {command} on an undefined clock")
            continue
        if not value:
            errors.append(f"line {number}: {command} without a delay value")
            continue
        if re.search(r"\s-(min|max)\s", line):
            errors.append(f"line {number}: {command} with -min or -max, one figure per port expected")
        for pattern in port_patterns(line):
            hits = [name for name in budget if matches(pattern, name)]
            if not hits:
                errors.append(f"line {number}: {pattern} matches no port of the block")
            for name in hits:
                delays[name].append((direction, float(value.group(1)), number))

    clock_ports = {port for _, ports in clocks.values() for port in ports}
    if not clocks:
        errors.append("no clock is created")
    for name, (period, _) in clocks.items():
        print(f"sdc: clock {name}, period {period} ns")

    counted = 0
    for name, (direction, expected) in budget.items():
        found = delays.get(name, [])
        kinds = [item for item in found if item[0] == direction]
        wrong = [item for item in found if item[0] != direction]
        for item in wrong:
            errors.append(f"{item[0]} delay on {direction} port {name} (line {item[2]})")
        if not kinds:
            errors.append(f"no {direction} delay for port {name}")
        elif len(kinds) > 1:
            lines = ", ".join(str(item[2]) for item in kinds)
            errors.append(f"{len(kinds)} {direction} delays for port {name} (lines {lines})")
        elif abs(kinds[0][1] - expected) > 1e-6:
            errors.append(f"{direction} delay {kinds[0][1]} for port {name}, the budget gives {expected}")
        else:
            counted += 1
    for port in clock_ports:
        if port in budget:
            errors.append(f"clock port {port} is also in the delay budget")

    print(f"sdc: {counted} of {len(budget)} ports with exactly one delay from the budget")
    for error in errors:
        print(f"check_sdc: {error}")
    if errors:
        print(f"check_sdc: FAIL: {len(errors)} error(s) in {sdc}")
        return 1
    print(f"check_sdc: PASS: {sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
