#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_digest.py: GDS digest without record dates
# ----------------------------------------------------------------------------
# The GDS merge writes the time of writing into each library (BGNLIB) and
# structure (BGNSTR) record, so two builds of the same layout differ in
# those bytes alone.

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    dated = 0
    ended = False
    while at < len(data) and not ended:
        if at + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length == 0:
            break
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{path}: record of {length} bytes at byte {at} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            data[at + 4:at + length] = bytes(length - 4)
            dated += 1
        ended = kind == ENDLIB
        at += length
    if not ended:
        raise SystemExit(f"{path}: no end of library record")
    if dated == 0:
        raise SystemExit(f"{path}: no library or structure record found")
    return hashlib.md5(bytes(data[:at])).hexdigest(), dated


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE.gds ...")
    for name in sys.argv[1:]:
        md5, dated = digest(name)
        print(f"{md5}  {name}  ({dated} dated records)")
