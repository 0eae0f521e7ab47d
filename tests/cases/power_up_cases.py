#!/usr/bin/env python3
"""Power-up sweep cases"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/power_up_starts.py"

# Release 1.6's RTL, which took a load at the first edge with the load path in reset
OLD_RTL_COMMIT = "5cf92cf"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--random-start", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    wrong = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # Unpack the old RTL
        archive = subprocess.run(["git", "-C", ROOT, "archive", OLD_RTL_COMMIT, "rtl"], capture_output=True)
        if archive.returncode != 0:
            print(f"power-up case: RTL of {OLD_RTL_COMMIT} not found: {archive.stderr.decode().strip()}")
            return 1
        subprocess.run(["tar", "-x", "-C", scratch], input=archive.stdout, check=True)

        # Name, options, expected exit code, a line the sweep must print
        cases = [
            ("RTL of " + OLD_RTL_COMMIT, ["--sim", args.sim, "--rtl-root", str(scratch)], 1,
             "FAILED"),
            ("simulator missing", ["--sim", "no-such-simulator"], 1, "not started"),
        ]
        for name, options, expected, mark in cases:
            out = scratch / name.replace(" ", "_")
            done = subprocess.run([sys.executable, SCRIPT, *options, "--random-start", args.random_start,
                                   "--starts", "40", "--jobs", str(args.jobs), "--out", out],
                                  capture_output=True, text=True)
            lines = done.stdout.strip().splitlines()
            last = lines[-1] if lines else "no output"
            good = done.returncode == expected and mark in done.stdout
            print(f"power-up case: {name}: exit {done.returncode}, expected {expected}: {last}")
            if not good:
                wrong += 1
                print(done.stdout[-2000:])

    if wrong:
        print(f"power-up cases: FAIL, {wrong} cases wrong")
        return 1
    print("power-up cases: PASS, the sweep failed on every bad input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
