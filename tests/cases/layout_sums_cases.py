#!/usr/bin/env python3
"""Layout checksum cases"""

import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "layout_sums.py")


def record(record_type, data_type, payload):
    return struct.pack(">HBB", 4 + len(payload), record_type, data_type) + payload


def dates(year):
    return struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)


# Build a GDS of one empty structure, stamped with the given year
def small_gds(year, name=b"CELL"):
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates(year)),
        record(0x02, 0x06, b"LIB\x00"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x05, 0x02, dates(year)),
        record(0x06, 0x06, name),
        record(0x07, 0x00, b""),
        record(0x04, 0x00, b""),
    ])


def check(folder, sums):
    result = subprocess.run([sys.executable, SCRIPT, "check", sums], cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "a.gds")
        deff = os.path.join(folder, "a.def")
        sums = os.path.join(folder, "base.sha256")

        # Record a good pair
        open(gds, "wb").write(small_gds(2025))
        open(deff, "w").write("DESIGN a ;\nEND DESIGN\n")
        subprocess.run([sys.executable, SCRIPT, "write", sums, "a.gds", "a.def"], cwd=folder, check=True)

        cases = [
            ("same files", None, 0),
            ("GDS streamed again, dates alone differ", lambda: open(gds, "wb").write(small_gds(2026)), 0),
            ("GDS with a structure renamed", lambda: open(gds, "wb").write(small_gds(2026, b"CELX")), 1),
            ("GDS cut short", lambda: open(gds, "wb").write(small_gds(2025)[:-4]), 1),
            ("DEF with one more character", lambda: open(deff, "a").write(" "), 1),
            ("DEF missing", lambda: os.remove(deff), 1),
            ("sums file with an unreadable line", lambda: open(sums, "a").write("nonsense\n"), 1),
        ]
        for name, damage, expected in cases:
            if damage:
                open(gds, "wb").write(small_gds(2025))
                open(deff, "w").write("DESIGN a ;\nEND DESIGN\n")
                subprocess.run([sys.executable, SCRIPT, "write", sums, "a.gds", "a.def"], cwd=folder, check=True)
                damage()
            code, last = check(folder, sums)
            status = "ok" if code == expected else "WRONG"
            if code != expected:
                failures += 1
            print(f"layout sums case: {name}: exit {code}, expected {expected}, {status} ({last})")

        # Read an empty list as a failure
        open(sums, "w").write("# nothing recorded\n")
        code, last = check(folder, sums)
        if code != 1:
            failures += 1
        print(f"layout sums case: empty list: exit {code}, expected 1, {'ok' if code == 1 else 'WRONG'} ({last})")

    print(f"layout sums cases: {'FAIL' if failures else 'PASS'}, {failures} wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
