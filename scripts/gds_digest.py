#!/usr/bin/env python3
"""SHA-256 of GDS streams with their dates left out.

usage: gds_digest.py GDS...

A GDS stream records the time it was written in its BGNLIB record and in
every BGNSTR record, so two writes of the same layout differ in those bytes
only. This prints, for each file, the SHA-256 of its records with the
payload of those two record types set to zero, and the number of records so
treated. Two files with equal digests hold the same layout byte for byte
apart from those dates. A stream that ends inside a record, or has a record
shorter than its header, stops the script with an error.
"""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    sha = hashlib.sha256()
    offset = dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: stream ends inside a record header at byte {offset}")
        length, record_type = struct.unpack(">HH", data[offset:offset + 4])
        if length == 0:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        sha.update(record)
        offset += length
    if dated == 0:
        sys.exit(f"{path}: no BGNLIB or BGNSTR record, not a GDS stream")
    return sha.hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        value, dated = digest(path)
        print(f"{value}  {dated} dated records  {path}")


if __name__ == "__main__":
    main()
