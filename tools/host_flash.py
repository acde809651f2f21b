#!/usr/bin/env python3
"""Configuration flash of the recorder: layout, boot records and update plans."""

import argparse
import struct
import sys
import zlib

import host_protocol as protocol

FLASH_BYTES = 16 * 1024 * 1024
SLOT_BASE = 0x400000
SLOT_BYTES = 0x400000
HEAD_BYTES = 0x1000
BLOCK_BYTES = 0x10000
PAGE_BYTES = 256
BOOT_BASE = 0x800000
RECORD_BYTES = 16
RECORDS = 256
MAGIC = 0x31424741

EMPTY, TRIAL, TRIED, CONFIRMED = 0, 1, 2, 3
STATE_NAMES = {"empty": EMPTY, "trial": TRIAL, "tried": TRIED, "confirmed": CONFIRMED}

COMMAND_READ, COMMAND_ERASE, COMMAND_PROGRAM, COMMAND_VERIFY = 1, 2, 3, 4
COMMAND_START, COMMAND_CONFIRM, COMMAND_REVOKE, COMMAND_ID = 5, 6, 7, 8


def boot_record(state, attempt=0, digest=0):
    body = struct.pack("<IBBHI", MAGIC, state, attempt, 0, digest)
    return body + struct.pack("<I", zlib.crc32(body))


def parse_record(entry):
    """Returns (state, attempt, digest) or None for a blank or damaged record."""
    magic, state, attempt, zero, digest, crc = struct.unpack("<IBBHII", entry)
    if magic != MAGIC or crc != zlib.crc32(entry[:12]) or state > 3 or attempt > 1 or zero != 0:
        return None
    return state, attempt, digest


def current_record(sector):
    """The last valid record counts, as the updater reads the sector."""
    found = None
    for index in range(RECORDS):
        record = parse_record(sector[index * RECORD_BYTES:(index + 1) * RECORD_BYTES])
        if record is not None:
            found = record
    return found


def slot_digest(image):
    return zlib.crc32(image)


def update_plan(image, first_seq=0):
    """FLASH packets that write an update: erase, body, first sector, verify."""
    if len(image) > SLOT_BYTES:
        raise ValueError(f"image of {len(image)} bytes does not fit the {SLOT_BYTES}-byte slot")
    blocks = (len(image) + BLOCK_BYTES - 1) // BLOCK_BYTES
    pages = [offset for offset in range(0, len(image), PAGE_BYTES)]
    order = [p for p in pages if p >= HEAD_BYTES] + [p for p in pages if p < HEAD_BYTES]
    seq = first_seq
    plan = [protocol.flash_packet(seq, COMMAND_ERASE, 0, blocks)]
    for offset in order:
        seq += 1
        data = image[offset:offset + PAGE_BYTES]
        plan.append(protocol.flash_packet(seq, COMMAND_PROGRAM, SLOT_BASE + offset, len(data), data))
    seq += 1
    plan.append(protocol.flash_packet(seq, COMMAND_VERIFY, len(image), slot_digest(image)))
    return plan


def flash_image(fallback, update=None, record=None):
    """A whole flash as the board would hold it, for flash models and programmers."""
    if len(fallback) > SLOT_BASE:
        raise ValueError("fallback image larger than its region")
    flash = bytearray(b"\xff" * FLASH_BYTES)
    flash[:len(fallback)] = fallback
    if update is not None:
        flash[SLOT_BASE:SLOT_BASE + len(update)] = update
    if record is not None:
        flash[BOOT_BASE:BOOT_BASE + RECORD_BYTES] = record
    return bytes(flash)


def self_test():
    failures = []
    if zlib.crc32(b"123456789") != 0xCBF43926:
        failures.append("CRC-32 check value")
    record = boot_record(CONFIRMED, 1, 0x12345678)
    if parse_record(record) != (CONFIRMED, 1, 0x12345678):
        failures.append("record round trip")
    damaged = bytearray(record)
    damaged[8] ^= 1
    if parse_record(bytes(damaged)) is not None:
        failures.append("damaged record accepted")
    sector = bytearray(b"\xff" * (RECORDS * RECORD_BYTES))
    sector[0:16] = boot_record(TRIAL)
    sector[16:32] = boot_record(TRIAL, 1)
    sector[32:48] = bytes(damaged)
    if current_record(bytes(sector)) != (TRIAL, 1, 0):
        failures.append("last valid record")
    image = bytes((i * 167 + 5) & 0xFF for i in range(8192 + 100))
    plan = protocol.Decoder().feed(b"".join(update_plan(image)))
    programs = [p for p in plan if p[2][0] == COMMAND_PROGRAM]
    addresses = [struct.unpack_from("<I", p[2])[0] >> 8 for p in programs]
    if addresses[-16:] != [SLOT_BASE + 256 * i for i in range(16)] or min(addresses[:-16]) < SLOT_BASE + HEAD_BYTES:
        failures.append("first sector last")
    if plan[0][2][0] != COMMAND_ERASE or plan[-1][2][0] != COMMAND_VERIFY:
        failures.append("erase first, verify last")
    if struct.unpack_from("<I", plan[-1][2], 4)[0] != zlib.crc32(image):
        failures.append("digest")
    for failure in failures:
        print("FAIL", failure)
    print("host_flash self-test", "PASS" if not failures else "FAIL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("self-test")
    plan = commands.add_parser("plan", help="write the FLASH packets that put an update into the slot")
    plan.add_argument("bitstream")
    plan.add_argument("--out", required=True)
    record = commands.add_parser("record", help="print a boot record in hex")
    record.add_argument("state", choices=sorted(STATE_NAMES))
    record.add_argument("--attempt", type=int, default=0, choices=(0, 1))
    record.add_argument("--digest", type=lambda v: int(v, 0), default=0)
    sector = commands.add_parser("sector", help="read the boot record sector from a hex dump")
    sector.add_argument("file")
    sector.add_argument("--expect", choices=sorted(STATE_NAMES))
    image = commands.add_parser("image", help="write a whole flash image")
    image.add_argument("fallback")
    image.add_argument("--update")
    image.add_argument("--state", choices=sorted(STATE_NAMES))
    image.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "self-test":
        return self_test()
    if args.command == "plan":
        with open(args.bitstream, "rb") as stream:
            packets = update_plan(stream.read())
        with open(args.out, "wb") as stream:
            stream.write(b"".join(packets))
        print(f"{len(packets)} packets")
    elif args.command == "sector":
        with open(args.file) as stream:
            data = bytes(int(line, 16) for line in stream.read().split())
        record = current_record(data)
        names = {value: name for name, value in STATE_NAMES.items()}
        print("no valid record" if record is None else
              f"state {names[record[0]]}, attempt {record[1]}, digest {record[2]:#010x}")
        if args.expect is not None and (record is None or record[0] != STATE_NAMES[args.expect]):
            return 1
    elif args.command == "record":
        print(boot_record(STATE_NAMES[args.state], args.attempt, args.digest).hex())
    elif args.command == "image":
        with open(args.fallback, "rb") as stream:
            fallback = stream.read()
        update = None
        entry = None
        if args.update:
            with open(args.update, "rb") as stream:
                update = stream.read()
        if args.state:
            entry = boot_record(STATE_NAMES[args.state], 0, slot_digest(update) if update else 0)
        with open(args.out, "wb") as stream:
            stream.write(flash_image(fallback, update, entry))
    return 0


if __name__ == "__main__":
    sys.exit(main())
