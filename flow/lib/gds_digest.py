#!/usr/bin/env python3
"""Digest of a GDS file without its dates.

A GDS stream stores the time it was written in the header of the library
(BGNLIB) and of each structure (BGNSTR), so two streams of the same layout
differ in those bytes. This prints an MD5 digest of every record with those
dates set to zero, for each file named. With two or more files it exits
with 0 when all digests agree and with 1 when they do not; a file that is
missing or does not parse as a GDS stream exits with 2.
"""

import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR
ENDLIB = b"\x04\x00"


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2:offset + 4]
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = bytes(len(body))
        md5.update(data[offset:offset + 4])
        md5.update(body)
        ended = kind == ENDLIB
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return md5.hexdigest()


def main(paths):
    if not paths:
        print("usage: gds_digest.py GDS [GDS ...]", file=sys.stderr)
        return 2
    digests = []
    for path in paths:
        try:
            value = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: FAIL {path}: {error}")
            return 2
        print(f"{value}  {path}")
        digests.append(value)
    if len(set(digests)) > 1:
        print("gds_digest: the layouts differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
