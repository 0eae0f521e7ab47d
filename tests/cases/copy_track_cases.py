#!/usr/bin/env python3
"""Partition copies on the tall top's tracks"""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = Path("build/copy_track_cases")
MESSAGE = "is off the top's tracks"

# Each case moves one copy from the place that the floorplan chose (um), and says whether the floorplan must stop
CASES = [
    ("as placed", "", True),
    ("u_bank1 off the M5 and M3 tracks", "u_bank1 0.012", False),
    ("u_bank2 off the M5 tracks alone", "u_bank2 0.036", False),
    ("u_bank3 off the M3 tracks alone", "u_bank3 0.048", False),
    ("u_bank0 one common pitch east", "u_bank0 0.144", True),
]


def run_case(name, shift, passes):
    """Run the tall top's floorplan with one copy moved and judge its outcome."""
    folder = OUT / name.replace(" ", "_")
    shutil.rmtree(ROOT / folder, ignore_errors=True)
    command = ["make", "--no-print-directory", "top-floorplan", "OUTLINE=tall", f"TOP_DIR={folder}",
               f"FLOORPLAN_COPY_SHIFT={shift}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    stopped = MESSAGE in output
    if passes:
        good = result.returncode == 0 and not stopped and "on the top's tracks" in output
    else:
        good = result.returncode != 0 and stopped
    lines = [line for line in output.splitlines() if MESSAGE in line or "on the top's tracks" in line]
    print(f"copy track case {name}: {'ok' if good else 'WRONG'}, exit {result.returncode}: "
          f"{lines[0].strip() if lines else output.strip().splitlines()[-1] if output.strip() else 'no output'}")
    return good


def main():
    results = [run_case(*case) for case in CASES]
    passed = sum(results)
    verdict = "PASS" if passed == len(CASES) else "FAIL"
    print(f"copy track cases: {verdict}, {passed} of {len(CASES)} cases as expected")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
