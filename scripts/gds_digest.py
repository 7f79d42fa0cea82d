#!/usr/bin/env python3
"""SHA-256 of a GDSII stream without the dates of its library and structures."""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access dates, twelve 2-byte
# integers, which change on every write of an unchanged layout.
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        sha.update(data[offset:offset + 4])
        if record not in DATED_RECORDS:
            sha.update(data[offset + 4:offset + length])
        offset += length
        if record == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py LAYOUT.gds")
    try:
        print(f"{digest(sys.argv[1])}  {sys.argv[1]}")
    except (OSError, ValueError) as error:
        sys.exit(f"gds_digest: {error}")
