#!/usr/bin/env python3
# Planted-fault runner

"""Draw planted faults into tests/mutants.tsv, or run them.

  mutants.py draw --count N --seed S --files GLOB...   add N rows
      [--changed-since COMMIT]                          only lines added since COMMIT
  mutants.py run [ID...]                               every row must be caught
"""

import argparse
import concurrent.futures
import csv
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "anchor", "operator", "before", "after", "note"]

# fixed operator list: name, pattern, replacement, files it applies to
OPERATORS = [
    ("equal-to-not-equal", r"==", "!=", "*.sv"),
    ("not-equal-to-equal", r"!=", "==", "*.sv"),
    ("and-to-or", r"&&", "||", "*.sv"),
    ("or-to-and", r"\|\|", "&&", "*.sv"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<=", "*.sv"),
    ("greater-equal-to-greater", r">=", ">", "*.sv"),
    ("plus-to-minus", r"(?<=\w) \+ (?=\w)", " - ", "*.sv"),
    ("drop-negation", r"!(?=[\w(])", "", "*.sv"),
    ("one-to-zero", r"1'b1", "1'b0", "*.sv"),
    ("frequency-change", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ",
     lambda match: f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) * 0.8:g} MHZ", "*.lpf"),
    ("io-standard-swap", r"LVCMOS25", "LVCMOS33", "*.lpf"),
    ("io-standard-swap-33", r"LVCMOS33", "LVCMOS25", "*.lpf"),
]

# checks in order of cost; a fault counts as caught at the first failing check
CHECKS = [
    ("pins", ["make", "pins"]),
    ("lint", ["make", "lint"]),
    ("unit", ["make", "unit"]),
    ("top-smoke", ["make", "top-smoke"]),
]


def load():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path):
    found = []
    lines = open(path).read().splitlines()
    stripped_lines = [line.strip() for line in lines]
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue

        # keep only lines that the anchor can find again
        if stripped_lines.count(stripped) != 1:
            continue
        for name, pattern, replacement, glob in OPERATORS:
            if not fnmatch.fnmatch(os.path.basename(path), glob):
                continue
            code = line.split("//")[0]
            match = re.search(pattern, code)
            if match:
                found.append((number, name, match))
    return found, lines


def apply_operator(line, name):
    for operator, pattern, replacement, _ in OPERATORS:
        if operator == name:
            code, _, comment = line.partition("//")
            mutated, count = re.subn(pattern, replacement, code, count=1)
            if count != 1:
                return None
            return mutated + ("//" + comment if comment else "")
    raise SystemExit(f"mutants: unknown operator {name}")


def added_lines(path, commit):
    diff = subprocess.run(["git", "diff", "-U0", commit, "--", path], capture_output=True,
                          text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.MULTILINE):
        start, count = int(match.group(1)), int(match.group(2) or "1")
        numbers.update(range(start - 1, start - 1 + count))

    # a line that was only moved or indented again is not new
    removed = {line[1:].strip() for line in diff.splitlines()
               if line.startswith("-") and not line.startswith("---")}
    lines = open(path).read().splitlines()
    return {number for number in numbers if lines[number].strip() not in removed}


def draw(args):
    rows = load()
    generator = random.Random(args.seed)
    files = sorted({path for glob in args.files for path in
                    subprocess.run(["git", "ls-files", glob], capture_output=True, text=True).stdout.split()})
    if not files:
        raise SystemExit("mutants: no file matches")
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    added = 0
    while added < args.count:
        path = generator.choice(files)
        found, lines = candidates(path)
        if args.changed_since:
            new_lines = added_lines(path, args.changed_since)
            found = [item for item in found if item[0] in new_lines]
            if not any(candidates_left(rows, path, lines, found)):
                files.remove(path)
                if not files:
                    raise SystemExit("mutants: no new candidate line left")
                continue
        if not found:
            continue
        number, name, _ = generator.choice(found)
        anchor = lines[number].strip()
        if any(row["file"] == path and row["anchor"] == anchor for row in rows):
            continue
        after = apply_operator(lines[number], name)
        rows.append({"id": str(next_id), "file": path, "anchor": anchor, "operator": name,
                     "before": lines[number].strip(), "after": after.strip(), "note": ""})
        print(f"drawn {next_id}: {path}: {anchor} [{name}]")
        next_id += 1
        added += 1
    save(rows)
    return 0


def candidates_left(rows, path, lines, found):
    for number, _, _ in found:
        yield not any(row["file"] == path and row["anchor"] == lines[number].strip() for row in rows)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split("\n")
    for path in filter(None, files):
        if path.startswith("build/") or not os.path.exists(path):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def plant(root, row):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        return f"anchor found {len(matches)} times"
    indent = lines[matches[0]][:len(lines[matches[0]]) - len(lines[matches[0]].lstrip())]
    mutated = apply_operator(lines[matches[0]], row["operator"])
    if mutated is None or mutated.strip() != row["after"]:
        return "operator no longer gives the recorded fault"
    lines[matches[0]] = indent + mutated.strip()
    open(path, "w").write("\n".join(lines))
    return None


def try_fault(row):
    root = os.path.join("build", "mutants", row["id"])
    copy_tree(root)
    problem = plant(root, row)
    if problem:
        return [f"fault {row['id']}: FAIL, cannot plant ({problem}): {row['file']}: {row['anchor']}"], False
    report = [f"fault {row['id']}: {row['file']}: {row['before']}  ->  {row['after']}"]
    for name, command in CHECKS:
        start = time.time()
        result = subprocess.run(command, cwd=root, capture_output=True, text=True)
        report.append(f"  check {name}: exit {result.returncode} after {time.time() - start:.0f} s")
        if result.returncode != 0:
            evidence = [line for line in (result.stdout + result.stderr).splitlines()
                        if re.search(r"FAIL|ERROR|Error|failed|mismatch", line)]
            report += [f"    {line.strip()[:160]}" for line in evidence[:3]]
            report.append(f"fault {row['id']}: caught by {name}")
            return report, True
    report.append(f"fault {row['id']}: MISSED by every check")
    return report, False


def run(args):
    rows = load()
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    if len(rows) < 3:
        print(f"FAIL: {len(rows)} planted faults listed, at least three are needed")
        return 1

    # Run the faults side by side, each in its own copy, and print each report whole
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(try_fault, row): row for row in rows}
        for future in concurrent.futures.as_completed(futures):
            report, caught = future.result()
            print("\n".join(report), flush=True)
            missed += 0 if caught else 1
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--changed-since", help="draw only from lines added since this commit")
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
