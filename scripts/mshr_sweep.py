#!/usr/bin/env python3
"""Bank size at each MSHR_COUNT"""

import argparse
import re
import sys
from pathlib import Path


def read_run(folder):
    cells_report = (folder / "out" / "synth_cells.rpt").read_text()
    match = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells$", cells_report, re.M)
    if not match:
        raise ValueError(f"{folder}: no cell total in synth_cells.rpt")
    figures = {"cells": int(match.group(1)), "area": float(match.group(2))}
    log = (folder / "synth.log").read_text()
    for key, pattern in (("flops", r"^synth: flops (\d+)$"), ("slack", r"^synth: worst setup slack (-?[\d.]+) ps$")):
        found = re.search(pattern, log, re.M)
        if not found:
            raise ValueError(f"{folder}: no '{key}' line in synth.log")
        figures[key] = float(found.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=int, required=True, help="estimated cell count")
    parser.add_argument("runs", nargs="+", help="COUNT=FOLDER")
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        count, folder = run.split("=", 1)
        try:
            rows.append((int(count), read_run(Path(folder))))
        except (OSError, ValueError) as error:
            print(f"sweep: FAIL, {error}")
            return 1

    # Print the table and the count nearest the estimate
    print(f"{'MSHR_COUNT':>10} {'cells':>7} {'area um2':>9} {'flops':>6} {'slack ps':>9} {'off estimate':>12}")
    for count, figures in rows:
        offset = 100.0 * (figures["cells"] - args.target) / args.target
        print(f"{count:>10} {figures['cells']:>7} {figures['area']:>9.1f} {figures['flops']:>6.0f} "
              f"{figures['slack']:>9.1f} {offset:>+11.1f}%")
    nearest = min(rows, key=lambda row: abs(row[1]["cells"] - args.target))
    print(f"sweep: nearest {args.target} cells at MSHR_COUNT {nearest[0]} ({nearest[1]['cells']} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
