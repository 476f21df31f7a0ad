#!/usr/bin/env python3
# Per-unit utilization against the estimates

import argparse
import re
import sys

# unit, instance path pattern, copies, LUT estimate, RAM estimate
UNITS = [
    ("Gigabit port", r"\.g_port\[\d\]\.", 2, 6000, 8),
    ("Credit and message engine", r"\.g_engine\[\d\]\.", 4, 14000, 24),
    ("Free-cache bank", r"\.g_bank\[\d\]\.", 8, 12000, 64),
    ("Allocator and bank networks", r"\.u_fabric\b", 1, None, None),
    ("Return-ring reclaim and completion writer", r"\.u_(reclaim|completion)\b", 1, 3500, 8),
    ("SDRAM controller with arbiter", r"\.u_(memory|payload_merge|emulator_merge)\b", 1, 3000, 8),
    ("Consumer emulator", r"\.g_emulator\[\d\]\.", 2, 5000, 8),
    ("Host bridge and register bus", r"\.u_(bridge|registers)\b", 1, 2500, 4),
    ("Triggered trace capture", r"\.u_trace\b", 1, 3000, 24),
]
COUNTED = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4")


def unit_totals(path):
    text = open(path).read()
    sections = re.split(r"^=== (.+) ===$", text, flags=re.MULTILINE)
    if len(sections) < 3:
        return None

    # sum local counts by instance path
    totals = {name: dict.fromkeys(COUNTED, 0) for name, *_ in UNITS}
    totals["Other"] = dict.fromkeys(COUNTED, 0)
    for name, body in zip(sections[1::2], sections[2::2]):
        if name.strip() == "design hierarchy":
            continue
        instance = name.split("$", 1)[1] if "$" in name else name
        instance = "." + instance + "."
        unit = next((unit for unit, pattern, *_ in UNITS if re.search(pattern, instance)), "Other")
        for cell in COUNTED:
            match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", body, re.MULTILINE)
            if match:
                totals[unit][cell] += int(match.group(1))
    return totals


def compare(totals, baseline_path, unit, growth):
    baseline = {}
    for line in open(baseline_path):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            baseline[fields[0]] = int(fields[1])
    missing = [cell for cell in COUNTED if cell not in baseline]
    if missing:
        print(f"FAIL: {baseline_path} has no figure for {', '.join(missing)}")
        return 1

    print(f"| {unit} | Baseline | Now | Growth | Limit |")
    print("|---|---|---|---|---|")
    failed = 0
    for cell in COUNTED:
        before, after = baseline[cell], totals[unit][cell]
        if before == 0:
            change = 0.0 if after == 0 else float("inf")
        else:
            change = (after - before) / before
        verdict = "" if change < growth else " MISS"
        failed += verdict != ""
        print(f"| {cell} | {before} | {after} | {100 * change:+.1f}% | {100 * growth:.0f}%{verdict} |")
    if failed:
        print(f"FAIL: {unit} grew by {100 * growth:.0f}% or more in {failed} cell types")
        return 1
    print(f"{unit}: every cell type grew by less than {100 * growth:.0f}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units")
    parser.add_argument("--baseline", help="cell counts of one unit, a name and a count a line")
    parser.add_argument("--unit", default="Credit and message engine")
    parser.add_argument("--growth", type=float, default=0.10)
    arguments = parser.parse_args()

    totals = unit_totals(arguments.units)
    if totals is None:
        print(f"FAIL: no module sections in {arguments.units}")
        return 1

    # print against the estimates
    print("| Unit | Copies | LUT4 | CCU2C | LUT4 equivalent | Estimate | FF | DP16KD | Estimate |")
    print("|---|---|---|---|---|---|---|---|---|")
    grand = dict.fromkeys(COUNTED, 0)
    for unit, _, copies, lut_estimate, ram_estimate in UNITS + [("Other", None, "-", None, None)]:
        counts = totals[unit]
        equivalent = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]
        for cell in COUNTED:
            grand[cell] += counts[cell]
        print(f"| {unit} | {copies} | {counts['LUT4']} | {counts['CCU2C']} | {equivalent} | "
              f"{lut_estimate if lut_estimate else '-'} | {counts['TRELLIS_FF']} | {counts['DP16KD']} | "
              f"{ram_estimate if ram_estimate is not None else '-'} |")
    equivalent = grand["LUT4"] + 2 * grand["CCU2C"] + 4 * grand["TRELLIS_DPR16X4"]
    print(f"| Total | | {grand['LUT4']} | {grand['CCU2C']} | {equivalent} | 49000 | "
          f"{grand['TRELLIS_FF']} | {grand['DP16KD']} | 148 |")
    if grand["LUT4"] == 0 or grand["TRELLIS_FF"] == 0:
        print("FAIL: no LUT4 or no flip-flop counted")
        return 1

    if arguments.baseline:
        print()
        return compare(totals, arguments.baseline, arguments.unit, arguments.growth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
