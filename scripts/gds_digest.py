#!/usr/bin/env python3
"""Print a SHA-256 digest of each GDS file given, with the dates set aside.

The library header (BGNLIB) and each structure header (BGNSTR) hold the
dates on which the file was written, so two builds of one layout differ
there. The digest reads every record and replaces the body of those two
record types with zeros; every other record counts as written. It prints
the file, the first 16 hex digits of the digest and how many records had
their dates set aside. It stops with an error on a record that runs past
the end of the file.

    scripts/gds_digest.py A.gds B.gds
"""
import hashlib
import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    sha = hashlib.sha256()
    dated = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f'{path}: record header cut off at byte {offset}')
        length = struct.unpack('>H', data[offset:offset + 2])[0]
        if length == 0:  # padding after ENDLIB
            sha.update(data[offset:])
            break
        if length < 4 or offset + length > len(data):
            sys.exit(f'{path}: record of {length} bytes at byte {offset} runs past the file')
        record = data[offset:offset + length]
        if record[2] in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        sha.update(record)
        offset += length
    return sha.hexdigest()[:16], dated


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for name in sys.argv[1:]:
        value, dated = digest(name)
        print(name, value, f'{dated} dated records')
