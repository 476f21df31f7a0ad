#!/usr/bin/env python3
# Planted faults of a co-simulation, each in a run of its own

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

HERE = os.path.dirname(os.path.abspath(__file__))


def run_fault(arguments, case, fault):
    """Run one case with a wrong expected value, which must fail on that check and no other."""
    name = "negative_%s" % fault if fault else "negative_%s_in_run" % case
    work = os.path.join(arguments.work, name)
    log_path = work + ".log"
    command = [sys.executable, os.path.join(HERE, "cosim_run.py"), case, "--sim", arguments.sim,
               "--bin", arguments.bin, "--work", work, "--seed", str(arguments.seed)]
    command += ["--fault", fault] if fault else ["--negative"]
    if case == "release":
        command += ["--messages", "8"]
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    wall = time.monotonic() - started
    with open(log_path) as log:
        errors = [line.rstrip() for line in log if line.startswith("CHECK ERROR: ")]

    # The in-run negatives print their own check errors, and the run passes only if each was caught.
    if fault is None:
        with open(log_path) as log:
            text = log.read()
        caught = status == 0 and "PASS: cosim %s" % case in text
        negatives = text.count("ok: negative: ")
        return case + " --negative", caught, wall, "exit %d, %d wrong expected values caught" % (status, negatives)
    own = [line for line in errors if line.startswith("CHECK ERROR: %s:" % fault)]
    other = [line for line in errors if not line.startswith("CHECK ERROR: %s:" % fault)]
    if status == 0:
        return fault, False, wall, "the run passed"
    if not own:
        return fault, False, wall, "the run failed, but not on %s: %s" % (fault, other[:1])
    if other:
        return fault, False, wall, "other checks failed as well: %s" % other[0]
    return fault, True, wall, own[0][len("CHECK ERROR: "):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--bin", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--in-run", action="append", default=[],
                        help="case run once with --negative, which must pass")
    parser.add_argument("faults", nargs="+", help="CASE:FAULT")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    runs = [tuple(item.split(":", 1)) for item in arguments.faults]
    runs = [(case, None) for case in arguments.in_run] + runs
    started = time.monotonic()
    print("%d runs, %d at a time" % (len(runs), arguments.jobs), flush=True)
    missed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_fault, arguments, case, fault) for case, fault in runs]
        for future in as_completed(futures):
            name, caught, wall, text = future.result()
            missed += 0 if caught else 1
            print("%-6s %-22s %5.0f s  %s" % ("caught" if caught else "MISSED", name, wall, text), flush=True)

    wall = time.monotonic() - started
    print("negative runs: %d of %d caught in %.0f s wall" % (len(runs) - missed, len(runs), wall))
    if missed:
        print("FAIL: %d planted faults not seen to fail on their own check" % missed)
        return 1
    print("PASS: every planted fault failed its own check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
