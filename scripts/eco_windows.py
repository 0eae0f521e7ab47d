#!/usr/bin/env python3
"""DRC windows around an ECO"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import WINDOW_UM, fail, windows_of  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# Read a DEF's units, die and each net's routing text
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not units or not die or not start:
        fail(f"{path} lacks UNITS, DIEAREA or NETS")
    end = text.find("\nEND NETS", start.end())
    if end < 0:
        fail(f"{path} has no END NETS")
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: cannot read the net statement '{statement[:60]}'")
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        nets[name] = statement[routed:] if routed >= 0 else ""
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return scale, width, height, nets


# List the points of a net's wires and vias in um, with each segment sampled every half micron
def wire_points(routing, scale):
    points = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", routing):
        last = None
        for match in POINT.finditer(piece):
            x = last[0] if match.group(1) == "*" else int(match.group(1)) / scale
            y = last[1] if match.group(2) == "*" else int(match.group(2)) / scale
            if last is not None:
                steps = max(1, int(max(abs(x - last[0]), abs(y - last[1])) / 0.5))
                for step in range(1, steps + 1):
                    points.append((last[0] + (x - last[0]) * step / steps, last[1] + (y - last[1]) * step / steps))
            else:
                points.append((x, y))
            last = (x, y)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the layout's DEF before the ECO")
    parser.add_argument("--final", required=True, help="the layout's DEF after the ECO")
    parser.add_argument("runs", nargs="*", help="sign-off run folders with a drc check")
    args = parser.parse_args()

    scale, width, height, before = read_def(args.start)
    _, final_width, final_height, after = read_def(args.final)
    if (width, height) != (final_width, final_height):
        fail("the two layouts have different dies")

    # Find the nets whose wiring changed
    rerouted = sorted(name for name in after if after[name] != before.get(name))
    removed = sorted(name for name in before if name not in after)
    print(f"eco_windows: {len(rerouted)} nets rerouted or new, {len(removed)} removed: {' '.join(rerouted)}")
    if not rerouted:
        fail("no net changed between the two layouts")

    # Place their wires on the DRC window grid
    columns = int(-(-width // WINDOW_UM))
    rows = int(-(-height // WINDOW_UM))
    pitch_x, pitch_y = width / columns, height / rows
    windows = {}
    for name in rerouted:
        points = wire_points(after[name], scale)
        if not points:
            print(f"eco_windows: {name} has no wire")
        for x, y in points:
            square = (min(columns - 1, int(x // pitch_x)), min(rows - 1, int(y // pitch_y)))
            windows.setdefault(square, set()).add(name)

    # Say which run drew each window
    drawn = {}
    for run in args.runs:
        squares, verdict = windows_of(run, pitch_x, pitch_y)
        if verdict != "pass":
            print(f"eco_windows: {run}: drc {verdict}")
        for square in squares & set(windows):
            drawn.setdefault(square, []).append(f"{os.path.basename(os.path.normpath(run))} ({verdict})")
    missing = 0
    for square in sorted(windows):
        x, y = square
        box = f"{x * pitch_x:.1f}-{(x + 1) * pitch_x:.1f} x {y * pitch_y:.1f}-{(y + 1) * pitch_y:.1f} um"
        runs = ", ".join(drawn.get(square, [])) or "not drawn"
        missing += square not in drawn
        nets = " ".join(sorted(windows[square]))
        print(f"eco_windows: window {x},{y} ({box}): {runs}; nets {nets}")
    print(f"eco_windows: {len(windows) - missing} of {len(windows)} windows drawn, grid of {columns} x {rows}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
