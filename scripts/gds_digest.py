#!/usr/bin/env python3
"""SHA-256 of a GDS stream with its write-time stamps masked.

A GDS file records when the library and each structure were written (the
BGNLIB and BGNSTR records), so two writes of one layout differ in those
bytes alone. This digest sets the twelve date words of each such record to
zero and hashes the whole stream, so that equal digests mean equal layouts,
names and records in every other byte.

Usage: gds_digest.py FILE...   prints "DIGEST MASKED_RECORDS FILE" per file
Exits 1 on a stream it cannot read to its ENDLIB record.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = bytearray(open(path, "rb").read())
    masked = 0
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends at byte {offset} without ENDLIB")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            masked += 1
        offset += length
        if record == ENDLIB:
            break
    # Bytes after ENDLIB are padding; they are hashed as they stand
    return hashlib.sha256(data).hexdigest(), masked


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 1
    status = 0
    for path in paths:
        try:
            value, masked = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        if masked == 0:
            print(f"gds_digest: {path}: no BGNLIB record", file=sys.stderr)
            status = 1
            continue
        print(f"{value} {masked} {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
