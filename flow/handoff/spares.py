#!/usr/bin/env python3
"""Spare-cell lists"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "x_um", "y_um", "orientation", "used"]
# Release 1.2's lists have no used column, and were written while every spare waited on its tie
COLUMNS_1_2 = COLUMNS[:5]
USED = {"yes": True, "no": False}
PATTERN = "spare_*"
VIEW = "spare-cell list"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}
# A waiting flop keeps its clock, scan enable and chain, and its output may feed the chain alone
FLOP_STANDING_PINS = {"CLK", "SE", "SI"}
SCAN_IN = "SI"
SCAN_OUT = "scan_out"
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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
        self.nets = None
        self._read()

    def _read(self):
        statement = []
        section = None
        heading = False
        done = set()
        try:
            with open(self.path, errors="replace") as text:
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if section is None:
                        if words[0] == "DESIGN":
                            self.design = words[1]
                        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                            self.units = int(words[3])
                        elif words[0] == "DIEAREA":
                            points = [int(value) for value in re.findall(r"-?\d+", line)]
                            xs, ys = points[0::2], points[1::2]
                            self.die = (min(xs), min(ys), max(xs), max(ys))
                        elif words[0] in ("COMPONENTS", "NETS"):
                            section = words[0]
                            statement = []
                            if section == "NETS":
                                self.nets = {}
                        continue
                    if words[:2] == ["END", section]:
                        done.add(section)
                        section = None
                        continue
                    if section == "COMPONENTS":
                        statement.append(line)
                        if ";" in line:
                            self._component(" ".join(statement))
                            statement = []
                    else:
                        # Keep a net's pin list only, and skip its routing
                        if words[0] == "-":
                            statement = [line]
                            heading = "+" not in line
                        elif heading:
                            statement.append(line)
                            heading = "+" not in line
                        if ";" in line and statement:
                            self._net(" ".join(statement))
                            statement = []
        except OSError as error:
            raise SpareError(f"cannot read {self.path}: {error}") from error
        for key, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise SpareError(f"{self.path}: no {key}")
        if "COMPONENTS" not in done:
            raise SpareError(f"{self.path}: no END COMPONENTS")
        if self.nets is not None and "NETS" not in done:
            raise SpareError(f"{self.path}: no END NETS")

    def _net(self, text):
        head = text.split("+")[0].split(";")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise SpareError(f"{self.path}: cannot read the net '{text.strip()[:80]}'")
        self.nets[words[1]] = PIN_PAIR.findall(head)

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

    def used(self):
        """Return {spare: [(pin, net)]} of the spares that left their waiting state.

        A waiting gate has its inputs on a tie net and its outputs on no net or a net of their own.
        A waiting flop also keeps its clock, scan enable and chain, and its output feeds only scan
        inputs, through buffers or hold cells."""
        if self.nets is None:
            raise SpareError(f"{self.path}: no NETS section, so the used spares are unknown")
        pins_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                pins_of.setdefault(instance, []).append((pin, net))
        ties = {name for name, (cell, _) in self.components.items() if cell.startswith("TIE")}
        tie_nets = {net for net, pins in self.nets.items() if any(instance in ties for instance, _ in pins)}
        found = {}
        for name, (cell, _) in self.spares().items():
            if cell.startswith("TIE"):
                continue
            flop = cell.startswith("SDF")
            for pin, net in pins_of.get(name, []):
                if flop and pin in FLOP_STANDING_PINS or net in tie_nets:
                    continue
                others = [(instance, other) for instance, other in self.nets[net] if (instance, other) != (name, pin)]
                if not others or flop and self._scan_link(net, {name}, pins_of):
                    continue
                found.setdefault(name, []).append((pin, net))
        return found

    def _scan_link(self, net, seen, pins_of):
        for instance, pin in self.nets[net]:
            if instance in seen:
                continue
            cell = self.components.get(instance, ("",))[0]
            if pin == SCAN_IN and cell.startswith("SDF") or instance == "PIN" and pin.startswith(SCAN_OUT):
                continue
            if not re.match(r"(BUF|HB)", cell):
                return False
            onward = [other for other_pin, other in pins_of.get(instance, []) if other_pin == "Y"]
            if len(onward) != 1 or not self._scan_link(onward[0], seen | {instance}, pins_of):
                return False
        return True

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
    used = layout.used()
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name in sorted(spares):
            cell, (x, y, orientation) = spares[name]
            writer.writerow([name, cell, layout.um(x), layout.um(y), orientation, "yes" if name in used else "no"])
    return len(spares), len(used)


def read_list(path):
    """Return {instance: (cell, x_um, y_um, orientation, used)} of a spare-cell list.

    used is None in a list of release 1.2's form, which has no used column."""
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error}") from error
    if not rows or rows[0] not in (COLUMNS, COLUMNS_1_2):
        raise SpareError(f"{path}: the header is not {','.join(COLUMNS)}")
    marked = rows[0] == COLUMNS
    spares = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            name, cell, x, y, orientation, *mark = row
            place = (float(x), float(y))
            if len(mark) != marked or marked and mark[0] not in USED:
                raise ValueError(f"{len(row)} fields")
        except ValueError as error:
            raise SpareError(f"{path} line {number}: cannot read {row}") from error
        if not fnmatch.fnmatchcase(name, PATTERN):
            raise SpareError(f"{path} line {number}: {name} is not named {PATTERN}")
        if name in spares:
            raise SpareError(f"{path} line {number}: {name} is listed twice")
        spares[name] = (cell, *place, orientation, USED[mark[0]] if marked else None)
    if not spares:
        raise SpareError(f"{path} lists no spare cell")
    return spares


def check_list(list_path, layout, others, sizes):
    """Hold a spare-cell list to its level's final DEF, and return a summary.

    Every spare must be the DEF's, with the same cell, place and use, and its cell must lie inside the
    level's die and outside the box of every instance of another level (a partition). A list without
    the used column holds only while no spare of the DEF is used."""
    listed = read_list(list_path)
    placed = layout.spares()
    problems = []
    try:
        used = layout.used()
    except SpareError as error:
        used = None
        problems.append(str(error))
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
        cell, x, y, orientation, mark = listed[name]
        def_cell, def_place = placed[name]
        if used is not None and mark is not None and mark != (name in used):
            connections = ", ".join(f"{pin} on {net}" for pin, net in used.get(name, [])[:3])
            problems.append(f"{name} is marked {'used' if mark else 'free'} in the list, "
                            f"{'used in the DEF (' + connections + ')' if name in used else 'free in the DEF'}")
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
    unmarked = sorted(name for name in used or {} if name in listed and listed[name][4] is None)
    if unmarked:
        problems.append(f"the list has no used column, and {len(unmarked)} spares of the DEF are used "
                        f"({', '.join(unmarked[:3])})")
    if problems:
        raise SpareError(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: {'; '.join(problems[:5])}")
    cells = sorted({cell for cell, *_ in listed.values()})
    marks = ("used marks as its nets give" if any(entry[4] is not None for entry in listed.values())
             else "no used column and no spare of the DEF used")
    summary = (f"{len(listed)} spares of {len(cells)} cells, {len(used)} used, placed as in {layout.path}, "
               f"{marks}, inside the die")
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
            count, used = write_list(args.def_path, args.out)
            print(f"spares: wrote {count} spares of {args.def_path}, {used} used, to {args.out}")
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
