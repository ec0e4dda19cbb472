#!/usr/bin/env python3
"""A one-cell GDS stream with one rectangle, dated at the time it is written."""

import struct
import sys
import time


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def dates():
    now = time.gmtime()
    stamp = struct.pack(">6H", now.tm_year, now.tm_mon, now.tm_mday, now.tm_hour, now.tm_min, now.tm_sec)
    return stamp + stamp


def ascii(text):
    data = text.encode()
    return data + (b"\0" if len(data) % 2 else b"")


def real8(value):
    # GDS eight-byte real: excess-64 exponent of 16, then a 56-bit fraction
    exponent = 64
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(value * 2 ** 56).to_bytes(7, "big")


stream = record(0x0002, struct.pack(">H", 600))
stream += record(0x0102, dates())
stream += record(0x0206, ascii("block"))
stream += record(0x0305, real8(1e-3) + real8(1e-9))
stream += record(0x0502, dates())
stream += record(0x0606, ascii("block"))
stream += record(0x0800)
stream += record(0x0D02, struct.pack(">H", 8))
stream += record(0x0E02, struct.pack(">H", 0))
points = [(0, 0), (1000, 0), (1000, 500), (0, 500), (0, 0)]
stream += record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points))
stream += record(0x1100)
stream += record(0x0700)
stream += record(0x0400)
with open(sys.argv[1], "wb") as out:
    out.write(stream)
