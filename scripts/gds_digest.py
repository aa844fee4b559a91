#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the write times of its library and cells set to zero.

usage: gds_digest.py GDS...
"""
import hashlib
import struct
import sys

TIMED = {0x0102, 0x0502}    # BGNLIB and BGNSTR carry modification and access times
END_LIBRARY = 0x0400


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in TIMED:
            if length != 28:
                sys.exit(f"gds_digest: {path}: time record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        hasher.update(record)
        position += length
        if kind == END_LIBRARY:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_digest: {path}: no end of library")
    if any(data[position:]):
        sys.exit(f"gds_digest: {path}: data after the end of library")
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
