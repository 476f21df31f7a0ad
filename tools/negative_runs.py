#!/usr/bin/env python3
# Negative runs of a testbench, several at a time

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def parse_faults(text):
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if "|" not in line:
            raise SystemExit("negative runs: line %d of the fault list has no '|': %s" % (number, line))
        fault, message = line.split("|", 1)
        faults.append((fault.strip(), message))
    if not faults:
        raise SystemExit("negative runs: the fault list is empty")
    return faults


def run_one(folder, prefix, command, fault, message, fixed):
    log = os.path.join(folder, prefix + re.sub(r"[^A-Za-z0-9]", "_", fault) + ".log")
    with open(log, "w") as output:
        status = subprocess.run(["bash", "-c", command.replace("{fault}", fault)], cwd=folder,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as output:
        lines = output.read().splitlines()
    found = [line for line in lines if (message in line if fixed else re.search(message, line))]
    if status != 0 and found:
        return True, "caught %s: %s" % (fault, re.sub(r".*CHECK ERROR: ", "", found[0]))
    return False, "MISSED %s: exit %d, no '%s' in %s" % (fault, status, message, log)


def main():
    parser = argparse.ArgumentParser(description="Run each planted fault, which must fail with its own message.")
    parser.add_argument("--folder", required=True, help="folder the command runs in, and of the logs")
    parser.add_argument("--prefix", required=True, help="start of each log's name")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fixed", action="store_true", help="messages are plain text, not regular expressions")
    parser.add_argument("--fail", required=True, help="line printed when a fault is missed")
    parser.add_argument("--pass", dest="passed", required=True, help="line printed when every fault is caught")
    parser.add_argument("command", help="shell command, {fault} replaced by the fault's name")
    arguments = parser.parse_args()

    # fault|message lines on standard input
    faults = parse_faults(sys.stdin.read())
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_one, arguments.folder, arguments.prefix, arguments.command, fault, message,
                               arguments.fixed) for fault, message in faults]
        results = []
        for (fault, _message), future in zip(faults, futures):
            results.append(future.result())
            print(results[-1][1], flush=True)

    missed = sum(1 for caught, _line in results if not caught)
    if missed:
        print(arguments.fail.replace("{missed}", str(missed)))
        return 1
    print("%d of %d faults caught" % (len(results), len(results)))
    print(arguments.passed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
