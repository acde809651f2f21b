#!/usr/bin/env python3
"""Packets of the host port: framing, CRC-16 and the payloads of each type."""

import argparse
import struct
import sys

SYNC = 0xA5

WRITE, READ, FLASH, POLL = 0x01, 0x02, 0x03, 0x04
ACK, DATA, FLASH_STATUS, LIVE, OFFLOAD, ERROR = 0x81, 0x82, 0x83, 0x84, 0x85, 0x8F

STATUS_TEXT = {0: "done", 1: "domain in reset", 2: "unmapped"}
ERROR_TEXT = {1: "CRC mismatch", 2: "unknown type", 3: "bad length or count", 4: "time-out"}

FLASH_STATUS_ADDRESS = 0x0303


def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE, as the bridge computes it over type, sequence, length and payload."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def encode(packet_type, seq, payload=b""):
    head = struct.pack("<BBH", packet_type, seq & 0xFF, len(payload))
    crc = crc16(head + payload)
    return bytes([SYNC]) + head + payload + struct.pack("<H", crc)


def write_packet(seq, address, words):
    if not 1 <= len(words) <= 64:
        raise ValueError("a WRITE carries 1 to 64 words")
    payload = struct.pack("<HBB", address, len(words), 0) + b"".join(struct.pack("<I", w) for w in words)
    return encode(WRITE, seq, payload)


def read_packet(seq, address, count):
    if not 1 <= count <= 64:
        raise ValueError("a READ asks for 1 to 64 words")
    return encode(READ, seq, struct.pack("<HBB", address, count, 0))


def flash_packet(seq, command, address, argument, data=b""):
    if len(data) > 256:
        raise ValueError("a FLASH packet carries at most 256 bytes")
    data = data + bytes((-len(data)) % 4)
    payload = struct.pack("<I", (command & 0xF) | (address & 0xFFFFFF) << 8) + struct.pack("<I", argument) + data
    return encode(FLASH, seq, payload)


def poll_packet(seq):
    return encode(POLL, seq)


class Decoder:
    """Turns the byte stream from the image into (type, seq, payload) tuples."""

    def __init__(self):
        self.buffer = bytearray()
        self.junk = 0
        self.crc_errors = 0

    def feed(self, data):
        self.buffer += data
        packets = []
        while True:
            while self.buffer and self.buffer[0] != SYNC:
                del self.buffer[0]
                self.junk += 1
            if len(self.buffer) < 5:
                return packets
            length = struct.unpack_from("<H", self.buffer, 3)[0]
            if len(self.buffer) < 7 + length:
                return packets
            frame = bytes(self.buffer[1:5 + length])
            crc = struct.unpack_from("<H", self.buffer, 5 + length)[0]
            if crc16(frame) != crc:
                self.crc_errors += 1
                del self.buffer[0]
                continue
            del self.buffer[:7 + length]
            packets.append((frame[0], frame[1], frame[4:]))


def parse_access(payload):
    """First word of ACK, DATA and FLASH_STATUS, then the words after it."""
    address, done, status = struct.unpack_from("<HBB", payload)
    words = [struct.unpack_from("<I", payload, 4 + 4 * i)[0] for i in range((len(payload) - 4) // 4)]
    return address, done, status, words


def parse_live(payload):
    drops, _ = struct.unpack_from("<HH", payload)
    return drops, bytes(payload[4:20])


def parse_offload(payload):
    return struct.unpack_from("<I", payload)[0], bytes(payload[4:])


def describe(packet):
    packet_type, seq, payload = packet
    if packet_type in (ACK, DATA, FLASH_STATUS):
        address, done, status, words = parse_access(payload)
        text = f"type {packet_type:#04x} seq {seq} address {address:#06x} done {done} status {status} ({STATUS_TEXT.get(status, '?')})"
        return text + "".join(f" {w:#010x}" for w in words)
    if packet_type == ERROR:
        return f"ERROR seq {seq}: {ERROR_TEXT.get(payload[0], '?')} in a packet of type {payload[1]:#04x}"
    if packet_type == LIVE:
        drops, record = parse_live(payload)
        return f"LIVE seq {seq} drops {drops} record {record.hex()}"
    if packet_type == OFFLOAD:
        block, data = parse_offload(payload)
        return f"OFFLOAD seq {seq} block {block} bytes {len(data)}"
    return f"type {packet_type:#04x} seq {seq} payload {payload.hex()}"


def self_test():
    """Checks against fixed values, then shows that a damaged packet is refused."""
    failures = []
    if crc16(b"123456789") != 0x29B1:
        failures.append("CRC-16 check value")
    packet = read_packet(7, 0x1010, 4)
    if packet[:-2].hex() != "a5020704001010040" + "0" or packet[-2:] != struct.pack("<H", crc16(packet[1:-2])):
        failures.append("READ framing")
    decoder = Decoder()
    reply = encode(DATA, 7, struct.pack("<HBB", 0x1010, 1, 0) + struct.pack("<I", 0x11112222))
    got = decoder.feed(b"\x00\x13" + reply)
    if got != [(DATA, 7, reply[5:-2])] or decoder.junk != 2:
        failures.append("decoder round trip")
    if parse_access(got[0][2]) != (0x1010, 1, 0, [0x11112222]):
        failures.append("access payload")
    damaged = bytearray(reply)
    damaged[7] ^= 0x40
    if Decoder().feed(bytes(damaged)):
        failures.append("damaged packet accepted")
    flash = flash_packet(1, 3, 0x400100, 256, bytes(range(256)))
    if len(flash) != 7 + 8 + 256 or flash[5] != 0x03 or flash[6:9] != b"\x00\x01\x40":
        failures.append("FLASH layout")
    for failure in failures:
        print("FAIL", failure)
    print("host_protocol self-test", "PASS" if not failures else "FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("self-test")
    write = commands.add_parser("write", help="print a WRITE packet in hex")
    write.add_argument("address", type=lambda v: int(v, 0))
    write.add_argument("words", nargs="+", type=lambda v: int(v, 0))
    write.add_argument("--seq", type=int, default=0)
    read = commands.add_parser("read", help="print a READ packet in hex")
    read.add_argument("address", type=lambda v: int(v, 0))
    read.add_argument("count", type=int)
    read.add_argument("--seq", type=int, default=0)
    decode = commands.add_parser("decode", help="describe the packets in a captured byte file")
    decode.add_argument("file")
    decode.add_argument("--hex", action="store_true", help="the file holds one byte in hex a line")
    decode.add_argument("--quiet", action="store_true", help="print only the counts")
    args = parser.parse_args()

    if args.command == "self-test":
        return self_test()
    if args.command == "write":
        print(write_packet(args.seq, args.address, args.words).hex())
    elif args.command == "read":
        print(read_packet(args.seq, args.address, args.count).hex())
    elif args.command == "decode":
        decoder = Decoder()
        with open(args.file, "rb") as stream:
            raw = stream.read()
        if args.hex:
            raw = bytes(int(line, 16) for line in raw.split())
        packets = decoder.feed(raw)
        counts = {}
        for packet in packets:
            counts[packet[0]] = counts.get(packet[0], 0) + 1
            if not args.quiet:
                print(describe(packet))
        print(f"{len(packets)} packets, by type " +
              ", ".join(f"{t:#04x}: {n}" for t, n in sorted(counts.items())) +
              f"; {decoder.crc_errors} CRC errors, {decoder.junk} stray bytes, {len(decoder.buffer)} left over")
        if decoder.crc_errors or decoder.junk or decoder.buffer or not packets:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
