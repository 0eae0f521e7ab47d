#!/usr/bin/env python3
"""Checksums of final layouts"""

import hashlib
import struct
import sys

# Zero the dates of the library and of each structure
# The streamer stamps each GDS with the time of its run, so two builds of one layout differ there alone.
DATED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record_type = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if record_type in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        records += 1
        position += length
        if record_type == 0x04:  # ENDLIB
            break
    if records == 0 or record_type != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main(argv):
    if len(argv) >= 3 and argv[0] == "write":
        with open(argv[1], "w") as out:
            for path in argv[2:]:
                out.write(f"{digest(path)}  {path}\n")
        return 0
    if len(argv) == 2 and argv[0] == "check":
        lines = [line.split() for line in open(argv[1]) if line.strip() and not line.startswith("#")]
        if not lines:
            print(f"layout sums: FAIL, {argv[1]} lists no file")
            return 1
        failed = 0
        for fields in lines:
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f"layout sums: FAIL, unreadable line in {argv[1]}: {' '.join(fields)}")
                failed += 1
                continue
            expected, path = fields
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print(f"layout sums: FAIL, {error}")
                failed += 1
                continue
            if found != expected:
                print(f"layout sums: FAIL, {path} is {found[:16]}..., recorded {expected[:16]}...")
                failed += 1
            else:
                print(f"layout sums: {path} as recorded")
        print(f"layout sums: {'FAIL' if failed else 'PASS'}, {len(lines) - failed} of {len(lines)} files as recorded")
        return 1 if failed else 0
    print("usage: layout_sums.py write SUMS FILE... | check SUMS")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
