# Accounting checks after a co-simulation

import struct

from device import BUFFERS

# each check given a wrong expected value by --fault
FAULTS = ("pool_total", "inflight_zero", "outstanding_zero", "window_back", "seg_granted",
          "completions", "return_accepted", "counter_zero", "high_water_floor",
          "high_water_window", "high_water_sent", "trace_match", "payload", "report_key",
          "connection_config", "ring_indexes", "trace_lost")


class PlantedFailure(Exception):
    pass


class Checker:
    def __init__(self, fault=None, stop_on=None):
        if fault is not None and fault not in FAULTS:
            raise ValueError("unknown fault %s, known: %s" % (fault, ", ".join(FAULTS)))
        self.fault = fault
        self.stop_on = stop_on
        self.failures = 0
        self.checked = 0
        self.failed = set()

    def flip(self, name):
        """True once for the check that --fault names."""
        return self.fault == name

    def expect(self, name, actual, expected, text):
        self.checked += 1
        if actual == expected:
            print("ok: %s: %s" % (name, text % {"actual": actual, "expected": expected}), flush=True)
            return True
        print("CHECK ERROR: %s: %s" % (name, text % {"actual": actual, "expected": expected}), flush=True)
        self.failures += 1
        self.failed.add(name)
        self.stop(name)
        return False

    def fail(self, name, text):
        self.checked += 1
        self.failures += 1
        self.failed.add(name)
        print("CHECK ERROR: %s: %s" % (name, text), flush=True)
        self.stop(name)

    def stop(self, name):
        """A run with a planted fault has shown what it must once that check fails."""
        if name == self.stop_on:
            raise PlantedFailure(name)


def report_value(checker, report, key, program):
    """A count from a program's key = value report, which must be there."""
    name = "report_key"
    if checker.flip(name):
        key = key + "_missing"
    if key not in report:
        checker.fail(name, "%s reported no %s" % (program, key))
        return None
    return int(report[key], 0)


def check_pool(checker, device):
    device.write("SNAPSHOT", 1)
    totals = device.read("FREE_TOTAL", "INFLIGHT_TOTAL")
    free, inflight = totals["FREE_TOTAL"], totals["INFLIGHT_TOTAL"]
    expected = BUFFERS + (1 if checker.flip("pool_total") else 0)
    checker.expect("pool_total", free + inflight, expected,
                   "free %d + in flight %d = %%(actual)d, expected %%(expected)d" % (free, inflight))
    checker.expect("inflight_zero", inflight, 1 if checker.flip("inflight_zero") else 0,
                   "%(actual)d buffers in flight after traffic, expected %(expected)d")


def check_connections(checker, device, plan, sent_per_connection):
    """Every window back, and the high-water marks within their bounds."""
    print("reading %d connection records" % len(plan), flush=True)
    records = device.read_connections(sorted(plan))
    first = min(plan)
    busy = [c for c in sorted(plan) if sent_per_connection.get(c, 0) > 0]
    wrong_config = outstanding = not_back = 0
    floor_bad = window_bad = sent_bad = 0
    for connection, setting in sorted(plan.items()):
        record = records[connection]
        window = setting["window"]
        port = setting["port"] ^ (1 if checker.flip("connection_config") and connection == first else 0)
        if (record["enable"], record["port"], record["consumer"], record["W"]) != \
                (1, port, setting["consumer"], window):
            wrong_config += 1
            if wrong_config <= 5:
                print("connection %d record %s, configured %s" % (connection, record, setting))

        # returned window: nothing outstanding and committed credit equal to W
        expected_outstanding = 1 if checker.flip("outstanding_zero") and connection == first else 0
        if record["O"] != expected_outstanding:
            outstanding += 1
            if outstanding <= 5:
                print("connection %d holds O = %d, expected %d" % (connection, record["O"], expected_outstanding))
        expected_window = window + (1 if checker.flip("window_back") and connection == first else 0)
        committed = ((record["L"] - record["E"]) & 0xFFFF) + record["O"]
        if committed != expected_window:
            not_back += 1
            if not_back <= 5:
                print("connection %d E %d L %d O %d: committed credit %d, expected W = %d"
                      % (connection, record["E"], record["L"], record["O"], committed, expected_window))

        # high-water bounds from the counts
        sent = sent_per_connection.get(connection, 0)
        marked = record["H"]
        floor = 1 if sent > 0 else 0
        ceiling = window
        if busy and connection == busy[0]:
            if checker.flip("high_water_floor"):
                floor = window + 1
            if checker.flip("high_water_window"):
                ceiling = 0
            if checker.flip("high_water_sent"):
                sent = marked - 1
        if marked < floor:
            floor_bad += 1
            if floor_bad <= 5:
                print("connection %d got %d segments but H = %d, below %d" % (connection, sent, marked, floor))
        if marked > ceiling:
            window_bad += 1
            if window_bad <= 5:
                print("connection %d H = %d above %d" % (connection, marked, ceiling))
        if marked > sent:
            sent_bad += 1
            if sent_bad <= 5:
                print("connection %d H = %d above the %d segments sent" % (connection, marked, sent))

    checker.expect("connection_config", wrong_config, 0,
                   "%(actual)d records differ from their configuration")
    checker.expect("outstanding_zero", outstanding, 0,
                   "%(actual)d connections with O not as expected (0)")
    checker.expect("window_back", not_back, 0,
                   "%%(actual)d of %d connections without their whole window back" % len(plan))
    checker.expect("high_water_floor", floor_bad, 0,
                   "%%(actual)d of %d connections that got segments have H below 1" % len(busy))
    checker.expect("high_water_window", window_bad, 0, "%(actual)d connections have H above W")
    checker.expect("high_water_sent", sent_bad, 0,
                   "%(actual)d connections have H above the segments sent on them")
    return records


LOSS_COUNTERS = ("SEG_LATE", "SEG_OVERRUN", "SEG_ORPHAN", "PORT0_RX_DOWN_DROPS", "PORT1_RX_DOWN_DROPS",
                 "PORT0_RX_OVERFLOW", "PORT1_RX_OVERFLOW")


def check_counters(checker, device, granted, completions, returns, zero_counters, baseline=None,
                   losses=False):
    """The block's counters, less a baseline, against the programs' counts. With losses, a
    segment may also have been dropped by a reset, so SEG_GRANTED lies between the senders'
    count less every counted loss and the senders' count."""
    names = ["SEG_GRANTED", "COMPLETIONS", "RETURN_ACCEPTED", "EMU0_COMPLETIONS", "EMU1_COMPLETIONS",
             "EMU0_RETURNED", "EMU1_RETURNED"] + list(LOSS_COUNTERS) + list(zero_counters)
    names = list(dict.fromkeys(names))
    counters = device.read(*names)
    for name in names:
        counters[name] = (counters[name] - (baseline or {}).get(name, 0)) & 0xFFFFFFFF
        print("  %-20s %d" % (name, counters[name]), flush=True)

    expected = granted + (1 if checker.flip("seg_granted") else 0)
    if losses:
        # Frames that arrive while a port's receive side is held in reset are not counted
        # anywhere, so only the upper bound is exact here.
        lost = sum(counters[name] for name in LOSS_COUNTERS)

        # A bound one higher would still hold, so the planted bound lies just below the count.
        if checker.flip("seg_granted"):
            expected = counters["SEG_GRANTED"] - 1
        checker.expect("seg_granted", counters["SEG_GRANTED"] <= expected, True,
                       "SEG_GRANTED %d at most the senders' %d (%d more counted as lost): %%(actual)s"
                       % (counters["SEG_GRANTED"], expected, lost))
    else:
        checker.expect("seg_granted", counters["SEG_GRANTED"], expected,
                       "SEG_GRANTED %(actual)d, senders' segments less PHY drops %(expected)d")

    emulated = counters["EMU0_COMPLETIONS"] + counters["EMU1_COMPLETIONS"]
    expected = completions + emulated + (1 if checker.flip("completions") else 0)
    checker.expect("completions", counters["COMPLETIONS"], expected,
                   "COMPLETIONS %%(actual)d, rbm-consume %d + emulators %d = %%(expected)d"
                   % (completions, emulated))

    emulated = counters["EMU0_RETURNED"] + counters["EMU1_RETURNED"]
    expected = returns + emulated + (1 if checker.flip("return_accepted") else 0)
    checker.expect("return_accepted", counters["RETURN_ACCEPTED"], expected,
                   "RETURN_ACCEPTED %%(actual)d, rbm-consume %d + emulators %d = %%(expected)d"
                   % (returns, emulated))

    for position, name in enumerate(zero_counters):
        expected = 1 if checker.flip("counter_zero") and position == 0 else 0
        checker.expect("counter_zero", counters[name], expected,
                       name + " %(actual)d, expected %(expected)d")
    return counters


def completion_events(entries):
    """Completion events of trace sources 2 and 3 as (port, data), and the lost count."""
    events = []
    lost = 0
    for entry in entries:
        kind = entry >> 32
        data = entry & 0xFFFFFFFF
        if kind in (2, 3):
            events.append((kind - 2, data))
        elif kind == 14:
            lost += data & 0xFFFF
    return events, lost


def check_trace(checker, entries, ring_entries, port_of):
    """The trace's completion events of one ring against that ring's entries, port by port."""
    events, lost = completion_events(entries)
    checker.expect("trace_lost", lost, 1 if checker.flip("trace_lost") else 0, "%(actual)d trace events lost")
    for port in (0, 1):
        traced = [data for source, data in events if source == port]
        written = []
        for word0, word1 in ring_entries:
            connection = word1 & 0xFFF
            status = (word1 >> 25) & 7

            # aborts and port-down entries come from the engines, not from the port
            if port_of(connection) != port or status in (1, 2):
                continue
            written.append(status << 29 | (word1 >> 24 & 1) << 28 | connection << 16 |
                           (word1 >> 23 & 1) << 15 | (word0 & 0x7FFF))
        if checker.flip("trace_match") and port == 0 and written:
            written = written[1:]
        mismatch = next((i for i, (a, b) in enumerate(zip(traced, written)) if a != b), None)
        same = len(traced) == len(written) and mismatch is None
        if not same and mismatch is not None:
            print("port %d: trace event %d is %08x, ring entry gives %08x"
                  % (port, mismatch, traced[mismatch], written[mismatch]))
        checker.expect("trace_match", same, True,
                       "port %d: %d traced completions against %d ring entries read, same in order: %%(actual)s"
                       % (port, len(traced), len(written)))


def payload_byte(fields, offset):
    header = struct.pack(">HHHH", *fields)
    if offset < 8:
        return header[offset]
    return (fields[3] + offset) & 0xFF


def check_payloads(checker, device, ring_entries, sample, sent, reused=False):
    """Read back a sample of buffers rbm-consume was given and find each payload, byte for
    byte, among the segments in the senders' logs. Without reuse the segment must also be the
    one that the entry names. Once the pool has gone round, a buffer may since have carried a
    segment of an emulator's ring, so then only the copy is checked."""
    lengths = {}
    for connection, message, segment, sequence, length, dropped in sent:
        lengths[(connection, message, segment, sequence)] = length
    newest = {}
    for word0, word1 in ring_entries:
        if (word1 >> 25) & 7 == 0 and word0 != 0:
            newest[word0 & 0x7FFF] = (word0, word1)
    chosen = sorted(newest)[:: max(1, len(newest) // sample)][:sample]
    bad = other = 0
    for buffer in chosen:
        word0, word1 = newest[buffer]
        connection = word1 & 0xFFF
        length = (word1 >> 12) & 0x7FF
        words = device.read_memory(buffer * 2048, 1484 // 4 + 1)
        data = b"".join(struct.pack("<I", word) for word in words)
        fields = struct.unpack(">HHHH", data[:8])
        if checker.flip("payload") and buffer == chosen[0]:
            fields = (fields[0], fields[1], fields[2], fields[3] + 1)
        stored = length
        if fields[0] != connection and reused:
            stored = lengths.get(fields, 0)
            other += 1
        wrong = [i for i in range(stored) if data[i] != payload_byte(fields, i)]
        if lengths.get(fields) != stored or stored < 8:
            wrong.append("length")
        if (fields[0] != connection and not reused) or wrong:
            bad += 1
            if bad <= 5:
                print("buffer %d of connection %d, %d bytes: header %s, %d bytes wrong from %s"
                      % (buffer, connection, length, fields, len(wrong), wrong[:1]))
    if other:
        print("%d sampled buffers carried a later segment of another connection" % other)
    checker.expect("payload", bad, 0, "%%(actual)d of %d sampled buffers with a wrong payload" % len(chosen))
    return len(chosen)
