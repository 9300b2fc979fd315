#!/usr/bin/env python3
import argparse
import json
import struct
import sys
import zlib

PROTOCOLS = {"tcp": 6, "udp": 17, "icmp": 1, "gre": 47}

# Traffic of every port. Hosts, destinations, protocols and source ports
# cycle through lists of coprime length, so a five-tuple repeats every 420
# frames.
DESTINATIONS = ["10.1.2.3", "10.1.9.9", "10.7.0.1", "192.168.4.4", "172.16.0.9", "172.16.0.10", "8.8.8.8"]
PROTOCOL_CYCLE = ["udp", "tcp", "udp", "icmp", "gre"]
SOURCE_HOSTS = 3


def address_bytes(text):
    return bytes(int(octet) for octet in text.split("."))


def with_fcs(body):
    return body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def ipv4_checksum(header):
    total = sum(struct.unpack("!%dH" % (len(header) // 2), header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_frame(source, destination, protocol, source_port, destination_port, ident, length=64):
    """Ethernet II frame of `length` bytes with its FCS."""
    payload_room = length - 4 - 14 - 20
    if protocol in (6, 17):
        transport = struct.pack("!HH", source_port, destination_port)
        transport += bytes(max(0, payload_room - 4))
    else:
        transport = bytes(max(0, payload_room))
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(transport), ident & 0xFFFF, 0, 64, protocol, 0,
                         address_bytes(source), address_bytes(destination))
    header = header[:10] + struct.pack("!H", ipv4_checksum(header)) + header[12:]
    ethernet = bytes([0x02, 0, 0, 0, 0, 0x10, 0x02, 0, 0, 0, 0, 0x20]) + b"\x08\x00"
    return with_fcs(ethernet + header + transport)


def traffic_frame(port, index):
    """Frame `index` of a port's stream, with its five-tuple."""
    source = "10.0.%d.%d" % (port, 1 + index % SOURCE_HOSTS)
    destination = DESTINATIONS[index % len(DESTINATIONS)]
    protocol = PROTOCOLS[PROTOCOL_CYCLE[index % len(PROTOCOL_CYCLE)]]
    source_port = 1024 + index % 4
    destination_port = 80
    return ipv4_frame(source, destination, protocol, source_port, destination_port, ident=index)


def arp_frame():
    body = bytes([0xFF] * 6 + [0x02, 0, 0, 0, 0, 0x30]) + b"\x08\x06" + bytes(46)
    return with_fcs(body)


def vlan_frame(ident):
    good = traffic_frame(0, ident)[:-4]
    tagged = good[:12] + b"\x81\x00\x00\x05" + good[12:]
    return with_fcs(tagged[:60])


def bad_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x5A])


def runt(ident):
    """A 60-byte frame with a good FCS, counted as a runt."""
    return with_fcs(traffic_frame(0, ident)[:56])


# PCAP FILES
def write_pcap(path, frames, gap_ns=672):
    with open(path, "wb") as out:
        out.write(struct.pack("<IHHiIII", 0xA1B23C4D, 2, 4, 0, 0, 65535, 1))
        for number, frame in enumerate(frames):
            time_ns = number * gap_ns
            out.write(struct.pack("<IIII", time_ns // 1000000000, time_ns % 1000000000, len(frame), len(frame)))
            out.write(frame)


def read_pcap(path):
    with open(path, "rb") as source:
        data = source.read()
    if len(data) < 24:
        raise ValueError("%s: no pcap header" % path)
    magic = struct.unpack_from("<I", data)[0]
    if magic not in (0xA1B2C3D4, 0xA1B23C4D):
        raise ValueError("%s: not a little-endian pcap file" % path)
    frames = []
    at = 24
    while at < len(data):
        if at + 16 > len(data):
            raise ValueError("%s: record header cut short" % path)
        length = struct.unpack_from("<I", data, at + 8)[0]
        frames.append(data[at + 16:at + 16 + length])
        if len(frames[-1]) != length:
            raise ValueError("%s: frame %d cut short" % (path, len(frames) - 1))
        at += 16 + length
    return frames


# OUTCOMES
def outcome(frame):
    """Receive-side outcome of a frame that reaches its end, in the parser's order."""
    if len(frame) < 64:
        return "runt"
    if len(frame) > 1522:
        return "oversize"
    if zlib.crc32(frame[:-4]) & 0xFFFFFFFF != struct.unpack("<I", frame[-4:])[0]:
        return "bad_fcs"
    if frame[12:14] != b"\x08\x00" or frame[14] >> 4 != 4 or frame[14] & 0xF < 5:
        return "non_ipv4"
    return "good"


# SCENARIOS
def short_mix(frames):
    """Minimum frames on four ports with one runt, one bad FCS and two non-IPv4 frames among them."""
    ports = []
    for port in range(4):
        stream = [traffic_frame(port, index) for index in range(frames)]
        ports.append(stream)
    middle = frames // 2
    ports[0][middle] = runt(middle)
    ports[1][middle] = bad_fcs(ports[1][middle])
    ports[3][middle] = arp_frame()
    ports[3][middle + 1] = vlan_frame(middle + 1)
    return ports


def plain(frames):
    return [[traffic_frame(port, index) for index in range(frames)] for port in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=["mix", "plain"])
    parser.add_argument("--frames", type=int, required=True, help="frames a port")
    parser.add_argument("--out", required=True, help="prefix of the port files, P.pcap is added")
    arguments = parser.parse_args()

    ports = short_mix(arguments.frames) if arguments.scenario == "mix" else plain(arguments.frames)
    summary = {}
    for port, stream in enumerate(ports):
        write_pcap("%s%d.pcap" % (arguments.out, port), stream)
        counts = {}
        for frame in stream:
            counts[outcome(frame)] = counts.get(outcome(frame), 0) + 1
        summary[port] = counts
    json.dump(summary, sys.stdout, sort_keys=True)
    print()


if __name__ == "__main__":
    main()
