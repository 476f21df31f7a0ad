#!/usr/bin/env python3
# Co-simulation of the host programs against rbm-sim

import argparse
import os
import random
import signal
import subprocess
import sys
import time

import accounting
from device import Device, REGISTERS
from simsocket import SimClient
from with_sim import Simulator

WINDOW = 7
RING_LOG2 = 12
TRACE_DEPTH = 12288
TRACED_CONSUMER = 2

# A sweep step every 48 core cycles walks the 1,024 records of an engine in about 1 ms, so the
# senders learn every limit again each millisecond, whenever they connect.
SWEEP_INTERVAL = 48

# Check names every run can flip with --fault, beside those of accounting.FAULTS
RUN_FAULTS = ("program_result", "sim_result", "fcs_errors", "frames_to_device", "credit_frames",
              "trace_overflow", "dropped_count", "access_error", "errors_moved", "refused",
              "via_counters", "core_resets", "lost_segment_credit", "rx_reset_sender",
              "usb_reset_consume", "usb_reset_prompt", "read_throughput", "reset_split", "sender_pause",
              "pause_lines", "pause_segments", "restart_sequence", "core_reset_line")

# a progress line of rbm-send
PROGRESS = " segments, "


def segments_per_connection(sent):
    """Segments per connection of (connection, message, segment, sequence, length, dropped)
    tuples, less those the PHY dropped."""
    per_connection = {}
    for connection, _message, _segment, _sequence, _length, dropped in sent:
        if not dropped:
            per_connection[connection] = per_connection.get(connection, 0) + 1
    return per_connection


def parse_report(text):
    report = {}
    for line in text.splitlines():
        if " = " in line and not line.startswith(" "):
            key, value = line.split(" = ", 1)
            report[key.strip()] = value.strip()
    return report


def plan_connections():
    """rbmctl's spread: port c mod 2, consumer c mod 4, window 7 (28,672 in all)."""
    return {c: {"port": c & 1, "consumer": c & 3, "window": WINDOW} for c in range(4096)}


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.work = os.path.abspath(arguments.work)
        os.makedirs(self.work, exist_ok=True)
        self.bin = arguments.bin
        self.checker = accounting.Checker(arguments.fault if arguments.fault in accounting.FAULTS else None,
                                          stop_on=arguments.fault)
        self.run_fault = arguments.fault if arguments.fault in RUN_FAULTS else None
        self.simulator = None
        self.processes = []
        self.started = time.monotonic()
        self.reports = {}
        self.exits = {}
        self.trace_entries = []

    # programs
    def path(self, name):
        return os.path.join(self.work, name)

    def bridge(self):
        return "sim:" + os.path.join(self.simulator.sockets, "bridge")

    def port(self, port):
        return "sim:" + os.path.join(self.simulator.sockets, "port%d" % port)

    def program(self, name):
        binary = os.path.join(self.bin, name)
        if not os.access(binary, os.X_OK):
            raise RuntimeError("%s is not built (%s)" % (name, binary))
        return binary

    def rbmctl(self, *arguments, expect_status=0):
        command = [self.program("rbmctl")]
        if "--via" not in arguments and "--bridge" not in arguments:
            command += ["--bridge", self.bridge()]
        command += list(arguments)
        print("$ " + " ".join(command[1:]), flush=True)
        result = subprocess.run(command, capture_output=True, text=True, timeout=self.arguments.wall_limit)
        with open(self.path("rbmctl.log"), "a") as log:
            log.write("$ %s\n%s%s\n" % (" ".join(command), result.stdout, result.stderr))
        if expect_status is not None and result.returncode != expect_status:
            print(result.stdout + result.stderr)
            raise RuntimeError("rbmctl %s exited with %d" % (" ".join(arguments), result.returncode))
        return result

    def start(self, name, arguments, log_name):
        command = [self.program(name)] + arguments
        print("starting: %s %s" % (name, " ".join(arguments)), flush=True)
        log = open(self.path(log_name), "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True)
        process.log_name = log_name
        process.log = log
        process.name = name
        self.processes.append(process)
        return process

    def finish(self, process, key):
        try:
            process.wait(timeout=self.arguments.wall_limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            print("CHECK ERROR: program_result: %s did not end within %d s" % (key, self.arguments.wall_limit))
            self.checker.failures += 1
        process.log.close()
        with open(self.path(process.log_name)) as log:
            report = parse_report(log.read())
        self.reports[key] = report
        self.exits[key] = process.returncode
        self.program_checks([key])
        return report

    def program_checks(self, keys=None):
        expected = "fail" if self.run_fault == "program_result" else "pass"
        for key in keys or sorted(self.exits):
            self.checker.expect("program_result", self.reports[key].get("result", "missing"), expected,
                                "%s result %%(actual)s, exit %d, expected %%(expected)s" % (key, self.exits[key]))

    def start_sim(self, time_limit_ms, options=()):
        self.simulator = Simulator(self.arguments.sim, self.work, time_limit_ms,
                                   ["--seed", str(self.arguments.seed)] + list(options))

    def stop_sim(self):
        report = self.simulator.stop()
        self.reports["rbm-sim"] = report
        print("rbm-sim: %s us simulated in %s s, %s us/s" % (
            report.get("simulated_us"), report.get("wall_s"), report.get("speed_us_per_s")), flush=True)
        self.sim_checks()
        return report

    def sim_checks(self):
        report = self.reports["rbm-sim"]
        expected = "FAIL" if self.run_fault == "sim_result" else "PASS"
        self.checker.expect("sim_result", report.get("result", "missing"), expected,
                            "rbm-sim result %%(actual)s, exit %s, expected %%(expected)s" % report.get("exit", "?"))

    def negative(self, checks, faults):
        """Repeat checks once per fault, each with its own wrong expected value, which must fail."""
        if not self.arguments.negative:
            return
        honest, honest_fault = self.checker, self.run_fault
        for fault in faults:
            print("negative: %s" % fault, flush=True)
            self.checker = accounting.Checker(fault if fault in accounting.FAULTS else None)
            self.run_fault = fault if fault in RUN_FAULTS else None
            checks()
            caught = fault in self.checker.failed
            honest.expect("negative", caught, True, "wrong expected value of %s caught: %%(actual)s" % fault)
        self.checker, self.run_fault = honest, honest_fault

    # bring-up over the bridge
    def wait_sim_us(self, microseconds):
        """Wait for a simulated time on port 1's socket, which no program holds yet."""
        client = SimClient(os.path.join(self.simulator.sockets, "port1"))
        client.wait_until(int(microseconds * 1e6))
        client.close()

    def bring_up(self, sweep_interval=None, via=None):
        bridge = ["--via", via] if via else []
        self.rbmctl(*bridge, "status")
        if sweep_interval is not None:
            self.rbmctl(*bridge, "reg", "write", "SWEEP_INTERVAL", str(sweep_interval))
        for ring in (0, 1):
            self.rbmctl(*bridge, "ring", "cq", str(ring), str(RING_LOG2))
            self.rbmctl(*bridge, "ring", "rr", str(ring), str(RING_LOG2))
        for emulator in (0, 1):
            self.rbmctl(*bridge, "emulator", str(emulator), "enable=1", "delay=600", "span=100",
                        "seed=0x%x" % (0x1234 + emulator))
        self.rbmctl(*bridge, "conn", "write", "0-4095", "enable=1", "port=spread", "consumer=spread",
                    "window=%d" % WINDOW)
        return plan_connections()

    def arm_trace(self):
        """Completions of consumer 2's connections (c mod 4 = 2, event bits 17:16) on both ports."""
        self.rbmctl("trace", "arm", "select=15", "sources=0xC", "filter-sources=0xC",
                    "filter-mask=0x00030000", "filter-value=0x%08X" % (TRACED_CONSUMER << 16))

    # traffic
    def senders(self, messages, extra=(), name="send", drain=True):
        processes = []
        for port in (0, 1):
            arguments = ["--port", self.port(port), "--connections", "%d-4095" % port, "--stride", "2",
                         "--messages", str(messages), "--segments", "1-3", "--length", "30-256",
                         "--window", str(WINDOW), "--seed", str(self.arguments.seed * 2 + port),
                         "--log", self.path("%s%d.segments" % (name, port)), "--progress", "2"]
            if drain:
                arguments += ["--drain", "--drain-timeout", "200"]
            arguments += list(extra[port] if extra else [])
            processes.append(self.start("rbm-send", arguments, "%s%d.log" % (name, port)))
        return processes

    def consumer(self, return_delay_us=20, idle_exit_ms=3):
        arguments = ["--bridge", self.bridge(), "--connections", "0-4095",
                     "--completion-log2", "16", "--return-log2", "15", "--return-delay-us", str(return_delay_us),
                     "--check-payload", "16", "--idle-exit", str(idle_exit_ms), "--log", self.path("consume.entries"),
                     "--control", self.path("control.sock"), "--progress", "2"]
        return self.start("rbm-consume", arguments, "consume.log")

    def sent_segments(self, name="send"):
        """Segments per connection from the senders' logs, less those the PHY dropped."""
        sent = []
        for port in (0, 1):
            with open(self.path("%s%d.segments" % (name, port))) as log:
                for line in log:
                    if line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) < 8:
                        continue
                    connection, message, segment, sequence, length, first, last, dropped = map(int, fields[:8])
                    sent.append((connection, message, segment, sequence, length, dropped))
        return segments_per_connection(sent), sent

    def segment_log(self, name):
        """A sender's log split at its markers: the segments above the first pause, those between
        a pause and the restart after it, and those below the last restart, with the markers in
        order and the lines that did not parse."""
        log = {"before": [], "paused": [], "after": [], "markers": [], "unparsed": 0}
        section = "before"
        with open(self.path(name)) as lines:
            for line in lines:
                fields = line.split()
                if line.startswith("# pause at ") and len(fields) == 5:
                    log["markers"].append("pause")
                    section = "paused"
                elif line.startswith("# restart at ") and len(fields) == 5:
                    log["markers"].append("restart")
                    section = "after"
                elif line.startswith("#"):
                    continue
                elif len(fields) == 8 and all(field.isdigit() for field in fields):
                    connection, message, segment, sequence, length, first, last, dropped = map(int, fields)
                    log[section].append((connection, message, segment, sequence, length, dropped))
                else:
                    log["unparsed"] += 1
        return log

    def consumed_sections(self):
        """rbm-consume's entries, split at its core reset lines."""
        sections = [[]]
        with open(self.path("consume.entries")) as log:
            for line in log:
                if line.startswith("# core reset at "):
                    sections.append([])
                    continue
                if line.startswith("#"):
                    continue
                fields = line.split()
                ring, index, handle, connection, length, first, last, status, check = fields[:9]
                sections[-1].append({"ring": int(ring), "index": int(index), "handle": int(handle, 0),
                                     "connection": int(connection), "length": int(length),
                                     "first": int(first), "last": int(last), "status": int(status),
                                     "check": check})
        return sections

    def consumed_entries(self):
        return [entry for section in self.consumed_sections() for entry in section]

    # checks after traffic
    def accounting(self, device, plan, zero_counters, trace=False, payload_sample=64, trace_stopped=False,
                   baseline=None, losses=False, entries=None, sent=None):
        """With entries, rbm-consume's counts are those entries, else its whole report. With
        sent, the senders' segments are those, else their whole logs and reports."""
        checker = self.checker
        accounting.check_pool(checker, device)
        granted = 0
        if sent is None:
            per_connection, sent = self.sent_segments()
            for port in (0, 1):
                report = self.reports["send%d" % port]
                segments = accounting.report_value(checker, report, "segments_sent", "rbm-send %d" % port)
                dropped = accounting.report_value(checker, report, "segments_dropped_by_phy", "rbm-send %d" % port)
                granted += (segments or 0) - (dropped or 0)
        else:
            per_connection = segments_per_connection(sent)
            granted = sum(per_connection.values())
        accounting.check_connections(checker, device, plan, per_connection)

        consume = self.reports["consume"]
        completions = accounting.report_value(checker, consume, "completions", "rbm-consume") or 0
        returns = accounting.report_value(checker, consume, "returns_written", "rbm-consume") or 0
        if entries is None:
            entries = self.consumed_entries()
        else:
            # aborts and port-down entries carry no handle and are never returned
            completions = len(entries)
            returns = sum(1 for entry in entries if entry["status"] in (0, 3) and entry["handle"] != 0)
        accounting.check_counters(checker, device, granted, completions, returns, zero_counters,
                                  baseline=baseline, losses=losses)

        ring_words = [(entry["handle"], entry["connection"] | entry["length"] << 12 | entry["first"] << 23 |
                       entry["last"] << 24 | entry["status"] << 25) for entry in entries]
        if trace:
            if not trace_stopped:
                device.write("TRACE_CONTROL", 0x10)
                count = device.read("TRACE_COUNT")["TRACE_COUNT"]
                self.trace_entries = device.read_trace(count) if count else []
            count = len(self.trace_entries)
            checker.expect("trace_overflow", count < TRACE_DEPTH, self.run_fault != "trace_overflow",
                           "trace holds %d entries, below its depth: %%(actual)s" % count)
            trace_entries = self.trace_entries
            print("trace: %d entries, %d completion events" % (
                count, len(accounting.completion_events(trace_entries)[0])), flush=True)
            # rbm-consume logs a payload-checked entry after the rest of its batch, so the ring's
            # order is taken from the index. The ring holds 65,536 entries and never wraps here.
            traced_ring = sorted((entry["index"], words) for words, entry in zip(ring_words, entries)
                                 if entry["ring"] == TRACED_CONSUMER)
            expected = list(range(len(traced_ring) + (1 if checker.flip("ring_indexes") else 0)))
            checker.expect("ring_indexes", [index for index, _ in traced_ring], expected,
                           "ring %d entries read at indexes 0 to %d, each once" % (TRACED_CONSUMER, len(traced_ring) - 1))
            ring = [words for _, words in traced_ring]
            accounting.check_trace(checker, trace_entries, ring, lambda connection: plan[connection]["port"])
        reused = len(sent) > accounting.BUFFERS
        sample = accounting.check_payloads(checker, device, ring_words, payload_sample, sent, reused)
        print("payload of %d buffers read back" % sample, flush=True)

    def sim_traffic_checks(self):
        """The PHY's counts against the senders' own."""
        report = self.reports["rbm-sim"]
        for port in (0, 1):
            sender = self.reports["send%d" % port]
            fcs = int(report.get("port%d_fcs_errors" % port, "-1")) + int(report.get("port%d_bad_frames" % port, "-1"))
            self.checker.expect("fcs_errors", fcs, 1 if self.run_fault == "fcs_errors" else 0,
                                "port %d frames with a bad FCS or cut short: %%(actual)d" % port)
            frames = int(sender.get("frames_sent", "-1"))
            expected = frames + (1 if self.run_fault == "frames_to_device" else 0)
            lost = int(report.get("port%d_phy_drops" % port, "0"))
            self.checker.expect("frames_to_device", int(report.get("port%d_frames_to_device" % port, "-1")) + lost,
                                expected, "port %d frames on the line %%(actual)d (with PHY drops), sent %%(expected)d" % port)
            # The sweep goes on sending credit frames after rbm-send has stopped reading.
            taken = int(sender.get("credit_frames", "-1")) + (10 ** 9 if self.run_fault == "credit_frames" else 0)
            passed = int(report.get("port%d_frames_from_device" % port, "-1"))
            self.checker.expect("credit_frames", 0 < taken <= passed, True,
                                "port %d credit frames passed %d, rbm-send took %d: %%(actual)s" % (port, passed, taken))

    def wait_log(self, process, text, count=1):
        """Wait in wall time for a line of a program's log, which it prints in transport time."""
        deadline = time.monotonic() + self.arguments.wall_limit
        while time.monotonic() < deadline:
            with open(self.path(process.log_name)) as log:
                if log.read().count(text) >= count:
                    return True
            if process.poll() is not None:
                break
            time.sleep(0.2)
        raise RuntimeError("%s never printed '%s'" % (process.name, text))

    def wait_progress(self, process):
        """Wait for the next progress line of rbm-send, printed after this call."""
        with open(self.path(process.log_name)) as log:
            count = log.read().count(PROGRESS)
        self.wait_log(process, PROGRESS, count + 1)

    def wait_sim_port(self, sender, microseconds):
        """Let simulated time pass, read from a sender's progress lines."""
        start = self.sim_time_of(sender)
        deadline = time.monotonic() + self.arguments.wall_limit
        while self.sim_time_of(sender) < start + microseconds / 1000.0 and time.monotonic() < deadline:
            if sender.poll() is not None:
                return
            time.sleep(0.2)

    def sim_time_of(self, process):
        with open(self.path(process.log_name)) as log:
            times = [float(line.split()[1]) for line in log
                     if line.startswith(process.name + ": ") and line.split()[1:2] and
                     line.split()[2:3] == ["ms,"]]
        return times[-1] if times else 0.0

    def device(self):
        device = Device(self.simulator.sockets)
        dropped = device.resync()
        print("bridge resynchronized at %.1f us, BRIDGE_DROPPED %d" % (device.now_ps / 1e6, dropped), flush=True)
        return device

    def elapsed(self):
        return time.monotonic() - self.started


SMOKE_ZERO_COUNTERS = ("SEG_LATE", "SEG_OVERRUN", "SEG_DISABLED", "SEG_WRONG_PORT", "SEG_ORPHAN",
                       "GAPS", "MESSAGES_ABORTED", "PORT_ABORTS", "WINDOW_REFUSED", "FRAME_LOST",
                       "RETURN_MALFORMED", "RETURN_NOT_GRANTED", "RETURN_STALE", "PORT0_RX_CRC_ERRORS",
                       "PORT1_RX_CRC_ERRORS", "PORT0_RX_BAD_HEADER", "PORT1_RX_BAD_HEADER")


def case_smoke(run):
    run.start_sim(150)
    run.wait_sim_us(1500)
    print("bring-up at %.0f s" % run.elapsed(), flush=True)
    plan = run.bring_up(sweep_interval=SWEEP_INTERVAL)
    run.arm_trace()

    consume = run.consumer()
    run.wait_log(consume, "ready")
    print("traffic at %.0f s" % run.elapsed(), flush=True)
    senders = run.senders(run.arguments.messages)
    for port, sender in enumerate(senders):
        run.finish(sender, "send%d" % port)
    run.finish(consume, "consume")

    print("accounting at %.0f s" % run.elapsed(), flush=True)
    device = run.device()
    run.accounting(device, plan, SMOKE_ZERO_COUNTERS, trace=True)
    run.negative(lambda: run.accounting(device, plan, SMOKE_ZERO_COUNTERS, trace=True, trace_stopped=True),
                 accounting.FAULTS + ("trace_overflow",))
    device.close()
    run.stop_sim()
    run.sim_traffic_checks()
    run.negative(lambda: (run.program_checks(), run.sim_checks(), run.sim_traffic_checks()),
                 ("program_result", "sim_result", "fcs_errors", "frames_to_device", "credit_frames"))


RECOVERY_ZERO_COUNTERS = ("SEG_DISABLED", "SEG_WRONG_PORT", "WINDOW_REFUSED", "RETURN_MALFORMED",
                          "RETURN_STALE", "PORT0_RX_CRC_ERRORS", "PORT1_RX_CRC_ERRORS",
                          "PORT0_RX_BAD_HEADER", "PORT1_RX_BAD_HEADER")
BASELINE_COUNTERS = ("SEG_GRANTED", "COMPLETIONS", "RETURN_ACCEPTED", "EMU0_COMPLETIONS", "EMU1_COMPLETIONS",
                     "EMU0_RETURNED", "EMU1_RETURNED") + accounting.LOSS_COUNTERS + RECOVERY_ZERO_COUNTERS


# After the core reset every count starts again from zero, so no loss is allowed
CORE_RESET_ZERO_COUNTERS = SMOKE_ZERO_COUNTERS + ("PORT0_RX_DOWN_DROPS", "PORT1_RX_DOWN_DROPS",
                                                  "PORT0_RX_OVERFLOW", "PORT1_RX_OVERFLOW")
CORE_RESET_FAULTS = ("reset_split", "sender_pause", "pause_lines", "pause_segments", "restart_sequence",
                     "core_resets", "core_reset_line", "pool_total", "inflight_zero", "outstanding_zero",
                     "window_back", "seg_granted", "completions", "return_accepted", "counter_zero",
                     "high_water_floor", "high_water_window", "high_water_sent", "payload", "report_key",
                     "connection_config", "ring_indexes")
CORE_RESET_HOLD_US = 5000
RINGS_READY = "and return ring 2"


def via_counters(run, via):
    result = run.rbmctl("--via", via, "counters", expect_status=None)
    report = parse_report(result.stdout)
    return result.returncode, int(report.get("SEG_GRANTED", "-1")), int(report.get("COMPLETIONS", "-1"))


def traffic_phase(run, phase, messages, plan, events, sender_extra=None):
    """rbm-consume and both senders, the phase's events under traffic, then the accounting."""
    device = run.device()
    baseline = device.read(*BASELINE_COUNTERS)
    device.close()
    consume = run.consumer()
    run.wait_log(consume, "ready")
    senders = run.senders(messages, sender_extra)
    via = run.path("control.sock")
    run.wait_log(senders[0], "segments")
    events(run, via, consume, senders)
    for port, sender in enumerate(senders):
        run.finish(sender, "send%d" % port)
    run.finish(consume, "consume")
    for name in ("send0", "send1", "consume"):
        os.replace(run.path(name + ".log"), run.path("%s_%s.log" % (phase, name)))
    print("%s: accounting at %.0f s" % (phase, run.elapsed()), flush=True)
    device = run.device()
    run.accounting(device, plan, RECOVERY_ZERO_COUNTERS, baseline=baseline, losses=True, payload_sample=16)
    device.close()
    for name in ("send0.segments", "send1.segments", "consume.entries"):
        os.replace(run.path(name), run.path("%s_%s" % (phase, name)))


def traffic_events(run, via, consume, senders):
    # a second bridge client while rbm-consume holds the bridge
    result = run.rbmctl("status", expect_status=None)
    text = (result.stdout + result.stderr).lower()
    run.checker.expect("refused", result.returncode != 0 and "refused" in text,
                       run.run_fault != "refused",
                       "second bridge client refused (exit %d): %%(actual)s" % result.returncode)

    # counters through rbm-consume, twice, while the senders run
    first = via_counters(run, via)
    run.wait_sim_port(senders[0], 300)
    second = via_counters(run, via)
    moved = first[0] == 0 and second[0] == 0 and second[1] > first[1] >= 0
    run.checker.expect("via_counters", moved, run.run_fault != "via_counters",
                       "rbmctl --via counters: SEG_GRANTED %d then %d: %%(actual)s" % (first[1], second[1]))

    # usb reset in the middle of rbm-consume's traffic
    before = via_counters(run, via)
    run.rbmctl("--via", via, "reset", "usb", expect_status=None)
    run.wait_sim_port(senders[0], 2000)
    after = via_counters(run, via)
    run.checker.expect("usb_reset_consume", after[0] == 0 and after[2] > before[2],
                       run.run_fault != "usb_reset_consume",
                       "completions %d before the usb reset, %d after: %%(actual)s" % (before[2], after[2]))

    # receive reset of port 1 in mid-traffic, after which its sender goes on
    run.rbmctl("--via", via, "reset", "assert", "rx1")
    run.wait_sim_port(senders[0], 200)
    run.rbmctl("--via", via, "reset", "release", "rx1")


def settled_grants(run, via, expected=None, polls=8):
    """SEG_GRANTED through rbm-consume, read until it reaches the expected count or stops moving."""
    values = []
    for _ in range(polls):
        status, granted, _completions = via_counters(run, via)
        if status != 0:
            raise RuntimeError("rbmctl --via counters exited with %d" % status)
        values.append(granted)
        if granted == expected or values[-3:] == [granted] * 3:
            break
        time.sleep(0.5)
    return values[-1]


def signal_senders(run, senders, number):
    """Signal both senders and wait for a progress line of each printed after it, by which
    time each has acted on it."""
    for sender in senders:
        sender.send_signal(number)
    for sender in senders:
        run.wait_progress(sender)


def core_reset_phase(run, plan):
    # start every record again, so that the senders begin at sequence 0
    run.rbmctl("reset", "core")
    run.bring_up(sweep_interval=SWEEP_INTERVAL)

    # Hold every handle for 5 ms and never stop on idle, so that rbm-consume still holds many
    # handles when the reset comes after the pause and runs on until it is told to stop.
    consume = run.consumer(return_delay_us=CORE_RESET_HOLD_US, idle_exit_ms=0)
    run.wait_log(consume, RINGS_READY)

    # One more message a connection than the other phases keeps each sender busy for about
    # 20 ms, far past the pause at 2 ms. Progress every 0.5 ms shows soon that a signal was
    # taken, well inside the hold.
    print("core_reset: traffic before the reset at %.0f s" % run.elapsed(), flush=True)
    progress = ["--progress", "0.5"]
    senders = run.senders(run.arguments.messages + 1, (progress, progress))
    for sender in senders:
        run.wait_log(sender, PROGRESS, count=4)

    # pause both, then read SEG_GRANTED once the ports are empty
    signal_senders(run, senders, signal.SIGUSR2)
    via = run.path("control.sock")
    granted_before = settled_grants(run, via)
    print("core_reset: senders paused, SEG_GRANTED %d" % granted_before, flush=True)

    # core reset while rbm-consume holds handles
    run.rbmctl("--via", via, "reset", "core")
    run.wait_log(consume, "core reset seen")
    run.wait_log(consume, RINGS_READY, count=2)

    # restart the senders from sequence 0, then configure the connections again
    signal_senders(run, senders, signal.SIGUSR1)
    print("core_reset: traffic after the reset at %.0f s" % run.elapsed(), flush=True)
    run.bring_up(sweep_interval=SWEEP_INTERVAL, via=via)

    # the senders end their messages and drain, then rbm-consume is stopped
    for port, sender in enumerate(senders):
        run.finish(sender, "send%d" % port)
    consume.send_signal(signal.SIGINT)
    run.finish(consume, "consume")
    for name in ("send0", "send1", "consume"):
        os.replace(run.path(name + ".log"), run.path("core_reset_%s.log" % name))

    logs = [run.segment_log("send%d.segments" % port) for port in (0, 1)]
    sections = run.consumed_sections()
    after = sections[-1] if len(sections) > 1 else []
    sent_after = logs[0]["after"] + logs[1]["after"]
    report = run.reports["consume"]
    print("core_reset: %d segments before the pause, %d after the restart; %d entries before the "
          "reset, %d after, %d handles dropped" % (
              len(logs[0]["before"]) + len(logs[1]["before"]), len(sent_after),
              sum(len(section) for section in sections[:-1]), len(after),
              int(report.get("handles_dropped_by_reset", "0"))), flush=True)
    print("core_reset: accounting at %.0f s" % run.elapsed(), flush=True)
    device = run.device()

    def checks():
        fault = run.run_fault
        pause_checks(run, logs, granted_before)
        run.checker.expect("core_resets", (report.get("core_resets"), int(report.get("handles_dropped_by_reset", "0")) > 0),
                           ("2" if fault == "core_resets" else "1", True),
                           "rbm-consume (core resets seen, handles dropped) %(actual)s, expected %(expected)s")

        # every entry below the one core reset line was read after the reset
        unchecked_below = sum(1 for entry in after if entry["check"] == "dropped_unchecked")
        run.checker.expect("core_reset_line", (len(sections) - 1, unchecked_below),
                           (2 if fault == "core_reset_line" else 1, 0),
                           "rbm-consume's log (core reset lines, dropped_unchecked entries below them) "
                           "%(actual)s, expected %(expected)s")
        for ring in (2, 3):
            indexes = sorted(entry["index"] for entry in after if entry["ring"] == ring)
            expected = list(range(len(indexes) + (1 if run.checker.flip("ring_indexes") else 0)))
            run.checker.expect("ring_indexes", indexes, expected,
                               "ring %d entries after the reset read at indexes 0 to %d, each once"
                               % (ring, len(indexes) - 1))
        run.accounting(device, plan, CORE_RESET_ZERO_COUNTERS, entries=after, sent=sent_after,
                       payload_sample=16)

    checks()
    run.negative(checks, CORE_RESET_FAULTS)
    device.close()


def pause_checks(run, logs, granted_before):
    """The senders' reports and logs across the pause, and SEG_GRANTED read before the reset."""
    fault = run.run_fault
    logged = sum(1 for log in logs for segment in log["before"] if not segment[5])
    expected = logged + (1 if fault == "reset_split" else 0)
    run.checker.expect("reset_split", granted_before, expected,
                       "SEG_GRANTED %(actual)d before the core reset, segments logged above the pause "
                       "lines %(expected)d")
    for port, log in enumerate(logs):
        report = run.reports["send%d" % port]
        paused = int(report.get("credit_pairs_paused", "0"))
        run.checker.expect("sender_pause", (report.get("pauses"), paused > 0),
                           ("2" if fault == "sender_pause" else "1", True),
                           "port %d sender (pauses, credit pairs dropped in the pause: %d) %%(actual)s, "
                           "expected %%(expected)s" % (port, paused))
        markers = ["pause", "restart"] + (["restart"] if fault == "pause_lines" else [])
        run.checker.expect("pause_lines", (log["markers"], log["unparsed"]), (markers, 0),
                           "port %d log (markers, unparsed lines) %%(actual)s, expected %%(expected)s" % port)
        run.checker.expect("pause_segments", len(log["paused"]), 1 if fault == "pause_segments" else 0,
                           "port %d segments logged between the pause and the restart %%(actual)d, "
                           "expected %%(expected)d" % port)

        # each connection numbers its segments from 0 again, with a message number above the old
        last_message = {}
        for connection, message, _segment, _sequence, _length, _dropped in log["before"]:
            last_message[connection] = message
        next_sequence = {}
        wrong = 0
        for connection, message, _segment, sequence, _length, _dropped in log["after"]:
            if connection not in next_sequence and message <= last_message.get(connection, -1):
                wrong += 1
            if sequence != next_sequence.get(connection, 0):
                wrong += 1
            next_sequence[connection] = sequence + 1
        run.checker.expect("restart_sequence", (wrong, len(next_sequence) > 0),
                           (1 if fault == "restart_sequence" else 0, True),
                           "port %d after the restart (segments out of order or reusing a message "
                           "number, %d connections sent) %%(actual)s, expected %%(expected)s"
                           % (port, len(next_sequence)))


def case_recovery(run):
    run.start_sim(1000)
    run.wait_sim_us(1500)
    plan = run.bring_up(sweep_interval=SWEEP_INTERVAL)

    # unmapped address and a truncated command, before any program holds the bridge
    device = run.device()
    errors = device.read("BRIDGE_ERRORS", "BRIDGE_DROPPED")
    value = device.run([("r", 0x1034)])[0]
    errors_after = device.read("BRIDGE_ERRORS")["BRIDGE_ERRORS"]
    run.checker.expect("access_error", value, 0xBADACCE5 + (1 if run.run_fault == "access_error" else 0),
                       "read of 0x1034 gives 0x%(actual)08X, expected 0x%(expected)08X")
    run.checker.expect("errors_moved", (errors_after - errors["BRIDGE_ERRORS"]) & 0xFFFFFFFF,
                       2 if run.run_fault == "errors_moved" else 1, "BRIDGE_ERRORS moved by %(actual)d, expected %(expected)d")
    device.client.send_words([1 << 24 | REGISTERS["BRIDGE_SCRATCH"]])
    device.sleep_us(100)
    device.close()
    result = run.rbmctl("resync")
    dropped = int(parse_report(result.stdout).get("dropped", "-1"))
    run.checker.expect("dropped_count", (dropped - errors["BRIDGE_DROPPED"]) & 0xFFFFFFFF,
                       2 if run.run_fault == "dropped_count" else 1,
                       "BRIDGE_DROPPED moved by %(actual)d after a truncated write, expected %(expected)d")

    # traffic with a lost last segment, a usb reset, a second client and an rx reset
    lost = ["--drop-last", "2:1"]
    traffic_phase(run, "traffic", run.arguments.messages + 2, plan, traffic_events, sender_extra=(lost, []))

    # rbm-consume resynchronized right after the usb reset, so none of its batches timed out
    report = run.reports["consume"]
    run.checker.expect("usb_reset_prompt", (report.get("batch_timeouts"), report.get("resyncs")),
                       ("1" if run.run_fault == "usb_reset_prompt" else "0", "1"),
                       "rbm-consume across the usb reset (batch time-outs, resyncs) %(actual)s, "
                       "expected %(expected)s")
    report = run.reports["send0"]
    run.checker.expect("lost_segment_credit",
                       (report.get("segments_dropped_by_phy"), report.get("connections_credit_short"),
                        report.get("drain")),
                       ("1", "1" if run.run_fault == "lost_segment_credit" else "0", "done"),
                       "port 0 sender (PHY drops, connections short of credit, drain) %(actual)s, expected %(expected)s")
    report = run.reports["send1"]
    run.checker.expect("rx_reset_sender", (report.get("drain"), report.get("result")),
                       ("done", "fail" if run.run_fault == "rx_reset_sender" else "pass"),
                       "port 1 sender after the rx reset (drain, result) %(actual)s, expected %(expected)s")

    core_reset_phase(run, plan)
    run.stop_sim()


def host_read_rate(device, words):
    """MB/s of one long memory read, from the command to the time stamp of its last word."""
    start = device.now_ps
    address = 0x4300000
    device.client.send_words([3 << 24 | min(words, 65535), address] +
                             sum(([3 << 24 | 65535, address + 4 * 65535 * k] for k in range(1, words // 65535)), []))
    count = 65535 * max(1, words // 65535)
    received = device.client.read_words(count, start + 200_000_000_000)
    if len(received) != count:
        raise RuntimeError("%d of %d words of the long read came back" % (len(received), count))
    return 4.0 * count / ((device.now_ps - start) * 1e-12) / 1e6, count, (device.now_ps - start) / 1e6


def case_release(run):
    run.start_sim(2000)
    run.wait_sim_us(1500)
    plan = run.bring_up(sweep_interval=SWEEP_INTERVAL)
    consume = run.consumer()
    run.wait_log(consume, "ready")
    senders = run.senders(run.arguments.messages)
    for port, sender in enumerate(senders):
        run.finish(sender, "send%d" % port)
    run.finish(consume, "consume")

    report = run.reports["consume"]
    seconds = int(report.get("transport_time_ns", "0")) * 1e-9
    if seconds > 0:
        print("rbm-consume: %.0f completions/s and %.0f returns/s of transport time over %.1f ms"
              % (int(report["completions"]) / seconds, int(report["returns_written"]) / seconds,
                 seconds * 1e3), flush=True)

    device = run.device()
    run.accounting(device, plan, SMOKE_ZERO_COUNTERS)
    rate, words, microseconds = host_read_rate(device, 4 * 65535)
    print("host read: %d words in %.1f us of simulated time, %.2f MB/s against the 60 MB/s cap"
          % (words, microseconds, rate), flush=True)
    cap = 60.0 * (0.5 if run.run_fault == "read_throughput" else 1.0)
    run.checker.expect("read_throughput", 30.0 < rate <= cap * 1.01, True,
                       "host read %.2f MB/s above 30 and within %.0f MB/s: %%(actual)s" % (rate, cap))
    device.close()
    run.stop_sim()
    run.sim_traffic_checks()


CASES = {"smoke": case_smoke, "recovery": case_recovery, "release": case_release}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--sim", required=True)
    parser.add_argument("--bin", required=True, help="folder of rbmctl, rbm-consume and rbm-send")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--messages", type=int, default=2)
    parser.add_argument("--wall-limit", type=int, default=1800, help="wall seconds for any one step")
    parser.add_argument("--negative", action="store_true",
                        help="after the checks, give each a wrong expected value in turn; each must fail")
    parser.add_argument("--fault", help="check given a wrong expected value: " +
                        ", ".join(accounting.FAULTS + RUN_FAULTS))
    arguments = parser.parse_args()
    if arguments.fault and arguments.fault not in accounting.FAULTS + RUN_FAULTS:
        parser.error("unknown fault " + arguments.fault)

    random.seed(arguments.seed)
    run = Run(arguments)
    try:
        CASES[arguments.case](run)
    except accounting.PlantedFailure as planted:
        print("stopping: the planted fault of %s has failed its check" % planted, flush=True)
    except Exception as error:
        print("CHECK ERROR: run: %s: %s" % (type(error).__name__, error), flush=True)
        run.checker.failures += 1

    # end whatever still runs, programs first
    for process in run.processes:
        if process.poll() is None:
            process.kill()
            process.wait()
    if run.simulator is not None and run.simulator.process.poll() is None:
        run.checker.stop_on = None
        run.stop_sim()
    wall = run.elapsed()
    simulated = run.reports.get("rbm-sim", {}).get("simulated_us", "?")
    print("cosim %s: %d checks, %d failed, %s us simulated, %.0f s wall"
          % (arguments.case, run.checker.checked, run.checker.failures, simulated, wall), flush=True)
    if run.checker.failures:
        print("FAIL: cosim %s" % arguments.case)
        return 1
    print("PASS: cosim %s" % arguments.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
