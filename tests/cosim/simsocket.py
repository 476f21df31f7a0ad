# Client side of the simulator sockets

import socket
import struct
import time

TIME, WORDS, FRAME, PHY, REFUSED, WAIT = 1, 2, 3, 4, 5, 6
HEADER = struct.Struct("<IIQ")


class SimClient:
    def __init__(self, path, wall_limit=600.0):
        self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.sock.connect(path)
        self.buffer = b""
        self.now_ps = 0
        self.wall_limit = wall_limit

    def send(self, kind, payload=b""):
        self.sock.sendall(HEADER.pack(kind, len(payload), 0) + payload)

    def send_words(self, words):
        self.send(WORDS, struct.pack("<%dI" % len(words), *words))

    def receive(self):
        """Next message as (kind, time_ps, payload), or None once the simulator closes."""
        deadline = time.monotonic() + self.wall_limit
        while True:
            if len(self.buffer) >= HEADER.size:
                kind, length, stamp = HEADER.unpack_from(self.buffer)
                if len(self.buffer) >= HEADER.size + length:
                    payload = self.buffer[HEADER.size:HEADER.size + length]
                    self.buffer = self.buffer[HEADER.size + length:]
                    self.now_ps = max(self.now_ps, stamp)
                    return kind, stamp, payload
            self.sock.settimeout(max(0.1, deadline - time.monotonic()))
            try:
                chunk = self.sock.recv(65536)
            except socket.timeout:
                raise TimeoutError("no message from the simulator in %.0f s" % self.wall_limit)
            if not chunk:
                return None
            self.buffer += chunk

    def wait_until(self, time_ps):
        """Skip messages until the simulated time reaches time_ps, keeping any words."""
        words = []
        self.send(WAIT, struct.pack("<Q", time_ps))
        while self.now_ps < time_ps:
            message = self.receive()
            if message is None:
                raise ConnectionError("simulator closed the socket")
            if message[0] == WORDS:
                words += struct.unpack("<%dI" % (len(message[2]) // 4), message[2])
        return words

    def read_words(self, count, limit_ps):
        """Collect count bridge words, giving up at simulated time limit_ps."""
        words = []
        self.send(WAIT, struct.pack("<Q", limit_ps))
        while len(words) < count and self.now_ps < limit_ps:
            message = self.receive()
            if message is None:
                raise ConnectionError("simulator closed the socket")
            if message[0] == WORDS:
                words += struct.unpack("<%dI" % (len(message[2]) // 4), message[2])
        return words

    def close(self):
        self.sock.close()
