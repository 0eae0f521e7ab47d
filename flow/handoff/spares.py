#!/usr/bin/env python3
"""Spare-cell lists"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation"]
PATTERN = "spare_*"
VIEW = "spare-cell list"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}


class SpareError(Exception):
    pass


class Layout:
    """What a DEF gives of one level: its design, units, die box and components."""

    def __init__(self, path):
        self.path = Path(path)
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self._read()

    def _read(self):
        statement = []
        section = False
        try:
            with open(self.path, errors="replace") as text:
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if not section:
                        if words[0] == "DESIGN":
                            self.design = words[1]
                        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                            self.units = int(words[3])
                        elif words[0] == "DIEAREA":
                            points = [int(value) for value in re.findall(r"-?\d+", line)]
                            xs, ys = points[0::2], points[1::2]
                            self.die = (min(xs), min(ys), max(xs), max(ys))
                        elif words[0] == "COMPONENTS":
                            section = True
                        continue
                    if words[:2] == ["END", "COMPONENTS"]:
                        break
                    statement.append(line)
                    if ";" in line:
                        self._component(" ".join(statement))
                        statement = []
                else:
                    raise SpareError(f"{self.path}: no END COMPONENTS")
        except OSError as error:
            raise SpareError(f"cannot read {self.path}: {error}") from error
        for key, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise SpareError(f"{self.path}: no {key}")

    def _component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise SpareError(f"{self.path}: cannot read the component '{text.strip()[:80]}'")
        placed = PLACEMENT.search(text)
        place = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        if words[1] in self.components:
            raise SpareError(f"{self.path}: the component {words[1]} is named twice")
        self.components[words[1]] = (words[2], place)

    def um(self, value):
        digits = len(str(self.units)) - 1 if re.fullmatch(r"10*", str(self.units)) else 4
        return f"{value / self.units:.{digits}f}"

    def spares(self):
        return {name: component for name, component in self.components.items() if fnmatch.fnmatchcase(name, PATTERN)}

    def instances_of(self, master):
        return {name: place for name, (cell, place) in self.components.items() if cell == master}


def read_sizes(lefs):
    """Return each macro's width and height in um from LEF files."""
    sizes = {}
    for lef in lefs:
        try:
            text = Path(lef).read_text(errors="replace")
        except OSError as error:
            raise SpareError(f"cannot read {lef}: {error}") from error
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def box(x, y, orientation, width, height):
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def write_list(def_path, out):
    """Write the spare-cell list of a final DEF, and return the number of spares."""
    layout = Layout(def_path)
    spares = layout.spares()
    if not spares:
        raise SpareError(f"{def_path} holds no instance named {PATTERN}")
    unplaced = sorted(name for name, (_, place) in spares.items() if place is None)
    if unplaced:
        raise SpareError(f"{len(unplaced)} spares of {def_path} are not placed: {', '.join(unplaced[:5])}")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name in sorted(spares):
            cell, (x, y, orientation) = spares[name]
            writer.writerow([name, cell, layout.um(x), layout.um(y), orientation])
    return len(spares)


def read_list(path):
    """Return {instance: (cell, x_um, y_um, orientation)} of a spare-cell list."""
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error}") from error
    if not rows or rows[0] != COLUMNS:
        raise SpareError(f"{path}: the header is not {','.join(COLUMNS)}")
    spares = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            name, cell, x, y, orientation = row
            place = (float(x), float(y))
        except ValueError as error:
            raise SpareError(f"{path} line {number}: cannot read {row}") from error
        if not fnmatch.fnmatchcase(name, PATTERN):
            raise SpareError(f"{path} line {number}: {name} is not named {PATTERN}")
        if name in spares:
            raise SpareError(f"{path} line {number}: {name} is listed twice")
        spares[name] = (cell, *place, orientation)
    if not spares:
        raise SpareError(f"{path} lists no spare cell")
    return spares


def check_list(list_path, layout, others, sizes):
    """Hold a spare-cell list to its level's final DEF, and return a summary.

    Every spare must be the DEF's, with the same cell and place, and its cell must lie inside the
    level's die and outside the box of every instance of another level (a partition)."""
    listed = read_list(list_path)
    placed = layout.spares()
    problems = []
    missing = sorted(set(placed) - set(listed))
    extra = sorted(set(listed) - set(placed))
    if missing:
        problems.append(f"{len(missing)} spares of the DEF are not listed ({', '.join(missing[:3])})")
    if extra:
        problems.append(f"{len(extra)} listed spares are not in the DEF ({', '.join(extra[:3])})")
    half_unit = 0.5 / layout.units
    die = tuple(value / layout.units for value in layout.die)
    partitions = []
    for other in others:
        width, height = ((other.die[2] - other.die[0]) / other.units, (other.die[3] - other.die[1]) / other.units)
        for name, place in layout.instances_of(other.design).items():
            if place is None:
                problems.append(f"partition {name} is not placed")
                continue
            x, y, orientation = place
            partitions.append((name, box(x / layout.units, y / layout.units, orientation, width, height)))
        if not layout.instances_of(other.design):
            problems.append(f"{layout.design} holds no instance of {other.design}")
    for name in sorted(set(listed) & set(placed)):
        cell, x, y, orientation = listed[name]
        def_cell, def_place = placed[name]
        where = f"{name} at ({layout.um(round(x * layout.units))}, {layout.um(round(y * layout.units))})"
        if cell != def_cell:
            problems.append(f"{name} is {cell} in the list, {def_cell} in the DEF")
            continue
        if def_place is None:
            problems.append(f"{name} is not placed in the DEF")
            continue
        def_x, def_y, def_orientation = def_place
        if (abs(x - def_x / layout.units) > half_unit or abs(y - def_y / layout.units) > half_unit
                or orientation != def_orientation):
            problems.append(f"{name} is at ({layout.um(round(x * layout.units))}, {layout.um(round(y * layout.units))}) "
                            f"{orientation} in the list, "
                            f"({layout.um(def_x)}, {layout.um(def_y)}) {def_orientation} in the DEF")
            continue
        if cell not in sizes:
            problems.append(f"{name}: no LEF size for {cell}")
            continue
        x0, y0, x1, y1 = box(x, y, orientation, *sizes[cell])
        if x0 < die[0] - half_unit or y0 < die[1] - half_unit or x1 > die[2] + half_unit or y1 > die[3] + half_unit:
            problems.append(f"{where} leaves the die of {layout.design}")
        for partition, (px0, py0, px1, py1) in partitions:
            if x0 < px1 - half_unit and px0 < x1 - half_unit and y0 < py1 - half_unit and py0 < y1 - half_unit:
                problems.append(f"{where} lies over partition {partition}")
    if problems:
        raise SpareError(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: {'; '.join(problems[:5])}")
    cells = sorted({cell for cell, *_ in listed.values()})
    summary = f"{len(listed)} spares of {len(cells)} cells, placed as in {layout.path}, inside the die"
    if others:
        summary += f", clear of {len(partitions)} partitions"
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the spare-cell list of a final DEF")
    write.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    write.add_argument("--out", required=True, help="the list to write")
    check = commands.add_parser("check", help="hold a spare-cell list to the final DEFs")
    check.add_argument("--list", required=True, help="the list to check")
    check.add_argument("--def", dest="def_path", required=True, help="the list's level's final DEF")
    check.add_argument("--partition-def", action="append", default=[],
                       help="a partition's final DEF, whose instances the spares must stay clear of")
    check.add_argument("--lef", action="append", required=True, help="LEF with the spare cells' sizes")
    args = parser.parse_args()

    try:
        if args.command == "write":
            count = write_list(args.def_path, args.out)
            print(f"spares: wrote {count} spares of {args.def_path} to {args.out}")
        else:
            layout = Layout(args.def_path)
            others = [Layout(path) for path in args.partition_def]
            print(f"spares: PASS {args.list}: {check_list(args.list, layout, others, read_sizes(args.lef))}")
    except SpareError as error:
        print(f"spares: FAIL {getattr(args, 'list', args.def_path)}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
