# Register and memory access over the simulator's bridge socket

import os
import random
import struct

from simsocket import SimClient

REGISTER_WRITE, REGISTER_READ, MEMORY_READ, MEMORY_WRITE, TRACE_READ = 1, 2, 3, 4, 5

REGISTERS = {
    "ID": 0x000, "STATUS": 0x004, "CONTROL": 0x008, "SNAPSHOT": 0x00C, "FREE_TOTAL": 0x010,
    "INFLIGHT_TOTAL": 0x014, "WINDOW_SUM": 0x018, "SWEEP_INTERVAL": 0x01C,
    "CONN_INDEX": 0x040, "CONN_CONFIG": 0x044, "CONN_COMMAND": 0x048, "CONN_STATE0": 0x04C,
    "RETURN_MALFORMED": 0x100, "RETURN_NOT_GRANTED": 0x104, "RETURN_STALE": 0x108,
    "RETURN_ACCEPTED": 0x10C, "SEG_LATE": 0x110, "SEG_OVERRUN": 0x114, "SEG_DISABLED": 0x118,
    "SEG_WRONG_PORT": 0x11C, "SEG_ORPHAN": 0x120, "SEG_RETRY": 0x124, "SEG_GRANTED": 0x128,
    "SYNC_RECEIVED": 0x12C, "GAPS": 0x130, "MESSAGES_ABORTED": 0x134, "PORT_ABORTS": 0x138,
    "WINDOW_REFUSED": 0x13C, "FRAME_LOST": 0x140, "COMPLETIONS": 0x144, "CREDIT_UPDATES": 0x148,
    "RESET_CONTROL": 0x1000, "RESET_STATUS": 0x1004, "MEMORY_STATUS": 0x1010,
    "BRIDGE_COMMANDS": 0x1020, "BRIDGE_ERRORS": 0x1024, "BRIDGE_DROPPED": 0x1028,
    "BRIDGE_CORE_RESETS": 0x102C, "BRIDGE_SCRATCH": 0x1030,
    "TRACE_CONTROL": 0x1300, "TRACE_STATUS": 0x1304, "TRACE_COUNT": 0x1308,
    "TRACE_POST_TRIGGER": 0x130C, "TRACE_SOURCE_ENABLE": 0x1310, "TRACE_FILTER_SOURCES": 0x1314,
    "TRACE_FILTER_MASK": 0x1318, "TRACE_FILTER_VALUE": 0x131C,
}
for _port in range(2):
    for _offset, _name in enumerate(("LINK", "RX_FRAMES", "RX_CRC_ERRORS", "RX_OVERFLOW",
                                     "RX_DOWN_DROPS", "RX_BAD_HEADER", "TX_CREDIT_FRAMES")):
        REGISTERS["PORT%d_%s" % (_port, _name)] = 0x1100 + 0x40 * _port + 4 * _offset
for _emulator in range(2):
    for _offset, _name in enumerate(("CONTROL", "DELAY", "INJECT", "SEED", "RETURNED",
                                     "DUPLICATES", "STALE", "MALFORMED", "COMPLETIONS")):
        REGISTERS["EMU%d_%s" % (_emulator, _name)] = 0x1200 + 0x40 * _emulator + 4 * _offset
for _ring in range(4):
    for _offset, _name in enumerate(("CONTROL", "STATUS", "PRODUCER", "CONSUMER")):
        REGISTERS["CQ%d_%s" % (_ring, _name)] = 0x200 + 0x20 * _ring + 4 * _offset
for _ring in range(3):
    for _offset, _name in ((0, "CONTROL"), (8, "PRODUCER"), (12, "CONSUMER")):
        REGISTERS["RR%d_%s" % (_ring, _name)] = 0x280 + 0x20 * _ring + _offset

BUFFERS = 32768
CONNECTIONS = 4096
ACCESS_ERROR = 0xBADACCE5
TRACE_READ_ADDRESS = 0x1330


class BridgeError(Exception):
    pass


class Device:
    """One bridge client. Every call waits in simulated time, never in wall time."""

    def __init__(self, sockets):
        self.client = SimClient(os.path.join(sockets, "bridge"))
        self.stray = 0

    @property
    def now_ps(self):
        return self.client.now_ps

    def sleep_us(self, microseconds):
        self.stray += len(self.client.wait_until(self.client.now_ps + int(microseconds * 1e6)))

    def resync(self):
        """Quiet for 2 ms, then find a random scratch value in the response stream."""
        for attempt in range(3):
            self.sleep_us(2000)
            value = random.getrandbits(32)
            self.client.send_words([REGISTER_WRITE << 24 | REGISTERS["BRIDGE_SCRATCH"], value,
                                    REGISTER_READ << 24 | REGISTERS["BRIDGE_SCRATCH"],
                                    REGISTER_READ << 24 | REGISTERS["BRIDGE_DROPPED"]])
            words = self.client.read_words(2, self.client.now_ps + 10_000_000_000)
            while words and words[0] != value:
                words.pop(0)
                self.stray += 1
                if len(words) < 2:
                    words += self.client.read_words(2 - len(words), self.client.now_ps + 10_000_000_000)
            if len(words) >= 2:
                return words[1]
        raise BridgeError("bridge lost: scratch value never came back")

    def run(self, commands, limit_us=20000):
        """Run (op, ...) tuples as one stream and return the response words in order."""
        words = []
        owed = 0
        for command in commands:
            if command[0] == "w":
                words += [REGISTER_WRITE << 24 | command[1], command[2] & 0xFFFFFFFF]
            elif command[0] == "r":
                words.append(REGISTER_READ << 24 | command[1])
                owed += 1
            elif command[0] == "m":
                words += [MEMORY_READ << 24 | command[2], command[1]]
                owed += command[2]
            elif command[0] == "t":
                words.append(TRACE_READ << 24 | command[1])
                owed += 2 * command[1]
            else:
                raise ValueError(command)
        self.client.send_words(words)
        responses = self.client.read_words(owed, self.client.now_ps + int(limit_us * 1e6))
        if len(responses) != owed:
            raise BridgeError("%d of %d response words within %d us" % (len(responses), owed, limit_us))
        return responses

    def read(self, *names):
        values = self.run([("r", REGISTERS[name]) for name in names])
        return dict(zip(names, values))

    def write(self, name, value):
        self.run([("w", REGISTERS[name], value)])

    def read_connections(self, connections, chunk=256, polls=3):
        """E, L, O, W, enable, port, consumer, H of each connection. CONN_COMMAND is read a few
        times after each command, because the first read can come before the engine is done."""
        records = {}
        attempts = {}
        pending = list(connections)
        while pending:
            part, pending = pending[:chunk], pending[chunk:]
            commands = []
            for connection in part:
                commands += [("w", REGISTERS["CONN_INDEX"], connection), ("w", REGISTERS["CONN_COMMAND"], 2)]
                commands += [("r", REGISTERS["CONN_COMMAND"])] * polls
                commands += [("r", REGISTERS["CONN_STATE0"] + 4 * k) for k in range(5)]
            words = self.run(commands, limit_us=20000 + 20 * len(part))
            step = polls + 5
            for position, connection in enumerate(part):
                values = words[step * position:step * position + step]
                command = values[polls - 1]
                state0, state1, state2, _state3, state4 = values[polls:]
                if command & 0x80000000:
                    attempts[connection] = attempts.get(connection, 0) + 1
                    if attempts[connection] > 3:
                        raise BridgeError("read of connection %d still busy after %d tries"
                                          % (connection, attempts[connection]))
                    pending.append(connection)
                    continue
                records[connection] = {
                    "E": state0 & 0xFFFF, "L": state0 >> 16, "O": state1 & 0x7FFF,
                    "W": (state1 >> 16) & 0x7FFF, "enable": state2 & 1, "port": (state2 >> 1) & 1,
                    "consumer": (state2 >> 2) & 3, "H": state4 & 0x7FFF,
                }
        return records

    def read_memory(self, byte_address, count):
        commands = []
        while count > 0:
            length = min(count, 65535)
            commands.append(("m", byte_address, length))
            byte_address += 4 * length
            count -= length
        return self.run(commands, limit_us=20000 + count // 10)

    def read_trace(self, count):
        words = self.run([("t", count)], limit_us=20000 + count)
        return [words[2 * i] | (words[2 * i + 1] & 0xF) << 32 for i in range(count)]

    def close(self):
        self.client.close()
