#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import glob
import json
import os
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(1)


def windows_of(run, pitch_x, pitch_y):
    """Return the grid squares of one run's windows, and its DRC verdict."""
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    if "drc" not in checks:
        fail(f"{report} has no drc check")
    verdict = checks["drc"]["status"]
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        fail(f"{run}/drc holds no window")
    squares = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None or top.bbox().empty():
            fail(f"{path} is empty")

        # Take the median of the layers' extents, since straps, the boundary and lone shapes
        # run past the window or fill only part of it
        extents = []
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if not extent.empty() and layout.get_info(index).layer != BOUNDARY_LAYER:
                extents.append(extent)
        if len(extents) < 3:
            fail(f"{path} has too few layers to place its window")
        centre_x = (statistics.median(e.left for e in extents) + statistics.median(e.right for e in extents)) / 2
        centre_y = (statistics.median(e.bottom for e in extents) + statistics.median(e.top for e in extents)) / 2
        squares.add((int(centre_x // pitch_x), int(centre_y // pitch_y)))
    return squares, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("die", help="die width and height in um, as W,H")
    parser.add_argument("runs", nargs="+", help="sign-off run folders with a drc check")
    args = parser.parse_args()
    try:
        width, height = (float(value) for value in args.die.split(","))
    except ValueError:
        fail(f"cannot read the die size '{args.die}'")
    # The die is split into the fewest windows of at most 10 um a side
    columns = int(-(-width // WINDOW_UM))
    rows = int(-(-height // WINDOW_UM))
    covered = set()
    for run in args.runs:
        squares, verdict = windows_of(run, width / columns, height / rows)
        new = squares - covered
        covered |= squares
        listed = " ".join(f"{x},{y}" for x, y in sorted(squares))
        print(f"drc_windows: {run}: {verdict}, {len(squares)} windows, {len(new)} new: {listed}")
    total = columns * rows
    print(f"drc_windows: {len(covered)} of {total} windows covered "
          f"({100.0 * len(covered) / total:.1f}%), grid of {columns} x {rows}")


if __name__ == "__main__":
    main()
