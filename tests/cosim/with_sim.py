#!/usr/bin/env python3
# Run a command against a fresh rbm-sim

import argparse
import os
import signal
import subprocess
import sys
import time


def read_report(path):
    """The key = value lines after the simulator's report title."""
    report = {}
    seen = False
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("rbm-sim report"):
                seen = True
                continue
            if seen and " = " in line:
                key, value = line.rstrip("\n").split(" = ", 1)
                report[key] = value
    return report


class Simulator:
    def __init__(self, binary, work, time_limit_ms, options=()):
        self.sockets = os.path.join(work, "sockets")
        self.log_path = os.path.join(work, "rbm-sim.log")
        os.makedirs(self.sockets, exist_ok=True)
        for name in ("bridge", "port0", "port1"):
            if os.path.exists(os.path.join(self.sockets, name)):
                os.unlink(os.path.join(self.sockets, name))
        self.log = open(self.log_path, "w")
        command = [binary, "--sockets", self.sockets, "--time-limit-ms", str(time_limit_ms)]
        command += list(options)
        print("starting: " + " ".join(command), flush=True)
        self.started = time.monotonic()
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT)
        deadline = time.monotonic() + 30.0
        while not all(os.path.exists(os.path.join(self.sockets, name))
                      for name in ("bridge", "port0", "port1")):
            if self.process.poll() is not None or time.monotonic() > deadline:
                raise RuntimeError("rbm-sim did not open its sockets, see " + self.log_path)
            time.sleep(0.05)

    def stop(self):
        """Stop the simulator and return its report."""
        if self.process.poll() is None:
            self.process.send_signal(signal.SIGTERM)
        try:
            self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()
        self.log.close()
        report = read_report(self.log_path)
        report["exit"] = str(self.process.returncode)
        report["run_wall_s"] = "%.1f" % (time.monotonic() - self.started)
        return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--time-limit-ms", type=float, default=20.0)
    parser.add_argument("--sim-option", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = [part.replace("{sockets}", os.path.join(arguments.work, "sockets"))
               for part in arguments.command if part != "--"]

    simulator = Simulator(arguments.sim, arguments.work, arguments.time_limit_ms,
                          arguments.sim_option)
    print("running: " + " ".join(command), flush=True)
    status = subprocess.call(command)
    report = simulator.stop()
    print("rbm-sim: %s us simulated in %s s (%s us/s), result %s" % (
        report.get("simulated_us", "?"), report.get("wall_s", "?"),
        report.get("speed_us_per_s", "?"), report.get("result", "missing")), flush=True)
    if report.get("result") != "PASS":
        print("FAIL: rbm-sim reported %s, see %s" % (report.get("result", "nothing"),
                                                    simulator.log_path))
        return 1
    return 1 if status != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
