#!/usr/bin/env python3
import struct
import sys


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(kind, text):
    return record(kind, 0x06, text.encode("ascii"))


stamp = struct.pack(">12h", 2026, 1, 1, 0, 0, 0, 2026, 1, 1, 0, 0, 0)
stream = b"".join([
    record(0x00, 0x02, struct.pack(">h", 600)),
    record(0x01, 0x02, stamp),
    name(0x02, "bad"),
    record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),
    record(0x05, 0x02, stamp),
    name(0x06, "fakeram_256x128"),
    record(0x07, 0x00),
    record(0x05, 0x02, stamp),
    name(0x06, "fae_slice"),
    record(0x0A, 0x00),
    name(0x12, "fakeram_256x128"),
    record(0x10, 0x03, struct.pack(">2i", 0, 0)),
    record(0x11, 0x00),
    record(0x07, 0x00),
    record(0x04, 0x00),
])
with open(sys.argv[1], "wb") as out:
    out.write(stream)
