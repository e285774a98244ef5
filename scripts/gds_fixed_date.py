#!/usr/bin/env python3
"""Set every date in a GDS file to one fixed date."""
# The library and each structure carry the dates of their last change and
# access, so a GDS written twice from one layout differs in them alone. With
# them fixed, a file is identified by its SHA-256.
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)

if len(sys.argv) != 3:
    sys.exit("usage: gds_fixed_date.py SOURCE.gds TARGET.gds")
source, target = sys.argv[1:]

data = bytearray(open(source, "rb").read())
offset = 0
dates = 0
ended = False
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"{source}: bad record at byte {offset}")
    if offset == 0 and record != HEADER:
        sys.exit(f"{source}: not a GDS file")
    if record in (BGNLIB, BGNSTR):
        if length != 4 + len(FIXED):
            sys.exit(f"{source}: date record of {length} bytes at byte {offset}")
        data[offset + 4:offset + length] = FIXED
        dates += 1
    offset += length
    if record == ENDLIB:
        ended = True
        break
if not ended or dates == 0:
    sys.exit(f"{source}: no end of library or no dated record")

open(target, "wb").write(data)
print(f"{target}: {dates} dates set to 2000-01-01")
