#!/usr/bin/env python3
"""Content hashes of a layout's final files, to tell whether two builds made
the same layout.

A DEF or a netlist is hashed as it stands. A GDS stream carries the time it
was written in its BGNLIB and BGNSTR records (two dates of six 16-bit fields
each), so the same layout written on another day hashes differently; those
date fields are read as zero and every other byte is hashed as it stands.

Usage: layout_hash.py FILE [FILE ...]
Prints one line a file: the SHA-256, the kind of hash, the path. Exits 1 on
a GDS stream that does not parse to its ENDLIB record, and on a missing
file.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def gds_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    dates = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
            dates += 1
        digest.update(record)
        position += length
        if kind == ENDLIB:
            # what follows ENDLIB is padding to the stream's block size
            if any(data[position:]):
                raise ValueError(f"{path}: bytes other than zero after ENDLIB")
            return digest.hexdigest(), f"gds, {dates} date records read as zero"
    raise ValueError(f"{path}: no ENDLIB record")


def main(paths):
    if not paths:
        print("usage: layout_hash.py FILE [FILE ...]", file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            if path.endswith(".gds"):
                value, kind = gds_hash(path)
            else:
                value, kind = hashlib.sha256(open(path, "rb").read()).hexdigest(), "bytes"
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"{value}  {kind:32s}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
