#!/usr/bin/env python3
# Smoke check of rbm-sim

import argparse
import os
import struct
import sys

from simsocket import FRAME, PHY, REFUSED, TIME, SimClient

REGISTER_WRITE = 0x01
REGISTER_READ = 0x02
CONN_INDEX = 0x040
CONN_CONFIG = 0x044
CONN_COMMAND = 0x048
PORT_RX_CRC_ERRORS = 0x1108
PORT_RX_BAD_HEADER = 0x1114
ID = 0x000
RESET_STATUS = 0x1004

parser = argparse.ArgumentParser()
parser.add_argument("--sockets", required=True)
parser.add_argument("--expect-id", type=lambda text: int(text, 0), default=0x52424D01)
parser.add_argument("--quiet-ms", type=float, default=1.5)
arguments = parser.parse_args()

failures = 0


def check(condition, text):
    global failures
    print(("ok: " if condition else "CHECK ERROR: ") + text, flush=True)
    if not condition:
        failures += 1


bridge_path = os.path.join(arguments.sockets, "bridge")
bridge = SimClient(bridge_path)

# take three TIME messages and check their spacing
stamps = []
while len(stamps) < 3:
    message = bridge.receive()
    if message and message[0] == TIME:
        stamps.append(message[1])
steps = [later - earlier for earlier, later in zip(stamps, stamps[1:])]
check(all(step == 1000000 for step in steps), "TIME every 1 us, steps %s ps" % steps)

# leave the parser its quiet time after reset
quiet_ps = int(arguments.quiet_ms * 1e9)
print("waiting for %.1f ms of simulated time" % arguments.quiet_ms, flush=True)
stray = bridge.wait_until(quiet_ps)
check(not stray, "no bridge words before the first command (%d seen)" % len(stray))
check(bridge.now_ps >= quiet_ps, "WAIT answered at %.3f us" % (bridge.now_ps / 1e6))

# a second client is refused while the first holds the bridge
second = SimClient(bridge_path, wall_limit=60.0)
message = second.receive()
check(message is not None and message[0] == REFUSED,
      "second bridge client refused: %s" % (message[2].decode() if message and message[0] == REFUSED else message))
check(second.receive() is None, "second bridge client closed by the simulator")
second.close()

# read ID and the PLL lock
start = bridge.now_ps
bridge.send_words([REGISTER_READ << 24 | ID, REGISTER_READ << 24 | RESET_STATUS])
words = bridge.read_words(2, start + 100_000_000)
check(len(words) == 2, "two response words within 100 us (%d)" % len(words))
if len(words) == 2:
    print("response after %.3f us" % ((bridge.now_ps - start) / 1e6), flush=True)
    check(words[0] == arguments.expect_id, "ID reads 0x%08X, expected 0x%08X" % (words[0], arguments.expect_id))
    check(words[1] & 0x100 != 0, "RESET_STATUS reads 0x%08X with the PLL locked" % words[1])

# the first client still holds the bridge after the refusal
bridge.send_words([REGISTER_READ << 24 | ID])
words = bridge.read_words(1, bridge.now_ps + 100_000_000)
check(words == [arguments.expect_id], "second ID read after the refusal gives %s" % ["0x%08X" % w for w in words])

# a window write sends a credit frame on the bound port
ports = [SimClient(os.path.join(arguments.sockets, "port%d" % port)) for port in range(2)]
for port, connection in enumerate((5, 6)):
    bridge.send_words([REGISTER_WRITE << 24 | CONN_INDEX, connection,
                       REGISTER_WRITE << 24 | CONN_CONFIG, 16 << 16 | port << 1 | 1,
                       REGISTER_WRITE << 24 | CONN_COMMAND, 1])
for port, connection in enumerate((5, 6)):
    client = ports[port]
    limit_ps = bridge.now_ps + 200_000_000
    credit = None
    while credit is None and client.now_ps < limit_ps:
        message = client.receive()
        if message is None:
            break
        if message[0] == FRAME and len(message[2]) >= 34 and message[2][14] == 3:
            credit = message[2]
    check(credit is not None, "credit frame on port %d within 200 us" % port)
    if credit is not None:
        pair = struct.unpack(">HH", credit[30:34])
        check(len(credit) >= 60 and credit[12:14] == b"\x88\xb5" and pair == (connection, 16),
              "port %d credit frame of %d bytes gives connection %d limit %d"
              % (port, len(credit), pair[0], pair[1]))


def read_registers(addresses):
    bridge.send_words([REGISTER_READ << 24 | address for address in addresses])
    return bridge.read_words(len(addresses), bridge.now_ps + 100_000_000)


# a frame with an undefined transport type, then one corrupted and one dropped by the PHY
before = read_registers([PORT_RX_CRC_ERRORS, PORT_RX_BAD_HEADER])
frame = bytes([2] * 12) + b"\x88\xb5" + bytes([9]) + bytes(45)
ports[0].send(FRAME, frame)
ports[0].send(PHY, struct.pack("<II", 2, 1))
ports[0].send(FRAME, frame)
ports[0].send(PHY, struct.pack("<II", 1, 1))
ports[0].send(FRAME, frame)
ports[0].wait_until(ports[0].now_ps + 20_000_000)
after = read_registers([PORT_RX_CRC_ERRORS, PORT_RX_BAD_HEADER])
check(len(before) == 2 and len(after) == 2, "port 0 counters read")
if len(before) == 2 and len(after) == 2:
    check(after[0] - before[0] == 1, "port 0 RX_CRC_ERRORS moved by %d, expected 1" % (after[0] - before[0]))
    check(after[1] - before[1] == 1, "port 0 RX_BAD_HEADER moved by %d, expected 1" % (after[1] - before[1]))
for client in ports:
    client.close()
bridge.close()

print("PASS: rbm-sim smoke" if failures == 0 else "FAIL: rbm-sim smoke, %d checks failed" % failures)
sys.exit(1 if failures else 0)
