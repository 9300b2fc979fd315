#!/usr/bin/env python3
import argparse
import socket
import struct
import sys
import time

TRACE_BASE = 0x3000
STATUS_BASE = 0x4000
READOUT_ADDRESS = TRACE_BASE + 0x14
READOUT_LENGTH = TRACE_BASE + 0x18
RECORD_COUNT = TRACE_BASE + 0x0C
RESET_PULSE = STATUS_BASE + 0x10
TRACE_READ_MAX = 16383


class LinkError(Exception):
    pass


def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


class Link:
    def __init__(self, path, timeout_s=60.0):
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.socket.connect(path)
        self.timeout_s = timeout_s
        self.buffer = bytearray()
        self.tag = 0x40

    def close(self):
        self.socket.close()

    def send(self, code, payload):
        self.tag = (self.tag + 1) & 0xFF
        body = bytes([code, self.tag]) + struct.pack("<H", len(payload)) + payload
        self.socket.sendall(b"\xA5" + body + bytes([crc8(body)]))
        return self.tag

    def fill(self, deadline):
        remaining = deadline - time.monotonic()
        if remaining <= 0:
            raise LinkError("no response within %.0f s" % self.timeout_s)
        self.socket.settimeout(remaining)
        try:
            chunk = self.socket.recv(1 << 16)
        except socket.timeout:
            raise LinkError("no response within %.0f s" % self.timeout_s)
        if not chunk:
            raise LinkError("link closed by the server")
        self.buffer += chunk

    def response(self, tag):
        """Next response frame with this tag. Frames that fail the check are errors here."""
        deadline = time.monotonic() + self.timeout_s
        while True:
            while 0x5A not in self.buffer:
                self.buffer.clear()
                self.fill(deadline)
            del self.buffer[:self.buffer.index(0x5A)]
            while len(self.buffer) < 5:
                self.fill(deadline)
            length = struct.unpack_from("<H", self.buffer, 3)[0]
            while len(self.buffer) < 6 + length:
                self.fill(deadline)
            frame = bytes(self.buffer[:6 + length])
            del self.buffer[:6 + length]
            if crc8(frame[1:-1]) != frame[-1]:
                raise LinkError("response with a bad check byte")
            if frame[2] != tag:
                raise LinkError("response tag %d, expected %d" % (frame[2], tag))
            if frame[1] == 0xE0:
                raise LinkError("error response to code 0x%02x, reason %d" % (frame[5], frame[6]))
            return frame[1], frame[5:-1]

    def echo(self, data=b"\x12\x34\x56\x78"):
        code, payload = self.response(self.send(0x00, data))
        if code != 0x80 or payload != data:
            raise LinkError("echo answered with code 0x%02x" % code)

    def write(self, address, value):
        code, _ = self.response(self.send(0x01, struct.pack("<HI", address, value)))
        if code != 0x81:
            raise LinkError("register write answered with code 0x%02x" % code)

    def pulse(self, domains):
        """RESET_PULSE write. An engine or USB pulse cuts its own response, so none is awaited then."""
        tag = self.send(0x01, struct.pack("<HI", RESET_PULSE, domains))
        if domains & 0b101 == 0:
            code, _ = self.response(tag)
            if code != 0x81:
                raise LinkError("register write answered with code 0x%02x" % code)

    def read(self, address):
        code, payload = self.response(self.send(0x02, struct.pack("<H", address)))
        if code != 0x82:
            raise LinkError("register read answered with code 0x%02x" % code)
        return struct.unpack("<I", payload)[0]

    def trace_words(self, first_word, count):
        """Words of the store from first_word, through one readout and trace reads."""
        self.write(READOUT_ADDRESS, first_word)
        self.write(READOUT_LENGTH, count)
        words = bytearray()
        while len(words) < 4 * count:
            asked = min(TRACE_READ_MAX, count - len(words) // 4)
            code, payload = self.response(self.send(0x04, struct.pack("<H", asked)))
            valid = struct.unpack_from("<H", payload, 4 * asked)[0]
            if code != 0x84 or valid != asked:
                raise LinkError("trace read of %d words gave %d" % (asked, valid))
            words += payload[:4 * asked]
        return bytes(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--timeout", type=float, default=120.0)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("read")
    command.add_argument("address", type=lambda text: int(text, 0))
    command = commands.add_parser("write")
    command.add_argument("address", type=lambda text: int(text, 0))
    command.add_argument("value", type=lambda text: int(text, 0))
    command = commands.add_parser("pulse")
    command.add_argument("domains", type=lambda text: int(text, 0))
    command = commands.add_parser("store")
    command.add_argument("records", type=int)
    command.add_argument("out")
    arguments = parser.parse_args()

    try:
        link = Link(arguments.sim, arguments.timeout)
        link.echo()
        if arguments.command == "read":
            print("0x%08x" % link.read(arguments.address))
        elif arguments.command == "write":
            link.write(arguments.address, arguments.value)
        elif arguments.command == "pulse":
            link.pulse(arguments.domains)
        else:
            with open(arguments.out, "wb") as out:
                out.write(link.trace_words(0, 3 * arguments.records))
        link.close()
    except (OSError, LinkError) as error:
        print("hostlink: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
