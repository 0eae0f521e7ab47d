#!/usr/bin/env python3
"""DRC markers against the SRAM supply pins."""

import argparse
import sys

from klayout import db, rdb

# Marker coordinates are read in um, so allow for rounding in the database.
TOLERANCE = 0.0005

# Where a point (x, y) of a macro of size (w, h) lands for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class InputError(Exception):
    pass


def words_of(path):
    """Words of a LEF or DEF file without comments, with each semicolon a word of its own."""
    try:
        with open(path) as handle:
            text = "".join(line.split("#", 1)[0] + "\n" for line in handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return text.replace(";", " ; ").split()


def read_lef(path, master, layer):
    """Size of the macro and its supply rectangles on one layer, in um."""
    words = words_of(path)
    size, origin, pins = None, (0.0, 0.0), []
    inside, pin, use, current_layer = False, None, None, None
    try:
        for index, word in enumerate(words):
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "MACRO":
                inside = following == master
            elif not inside:
                continue
            elif word == "END" and following == master:
                break
            elif word == "END" and following == pin:
                pin = None
            elif word == "SIZE":
                size = (float(words[index + 1]), float(words[index + 3]))
            elif word == "ORIGIN":
                origin = (float(words[index + 1]), float(words[index + 2]))
            elif word == "PIN":
                pin, use = following, None
            elif word == "OBS":
                pin = None
            elif word == "USE" and pin:
                use = following
            elif word == "LAYER":
                current_layer = following
            elif word == "RECT" and pin and use in ("POWER", "GROUND") and current_layer == layer:
                first = index + 3 if following == "MASK" else index + 1
                left, bottom, right, top = (float(value) for value in words[first:first + 4])
                pins.append((pin, left + origin[0], bottom + origin[1], right + origin[0], top + origin[1]))
    except (IndexError, ValueError):
        raise InputError(f"cannot parse the LEF {path} in MACRO {master}")
    if size is None:
        raise InputError(f"{path} has no MACRO {master} with a SIZE")
    if not pins:
        raise InputError(f"{path} gives {master} no supply pin on {layer}")
    return size, pins


def read_def(path, master):
    """Name, origin and orientation of every instance of the macro, in um."""
    units, instances, in_components = None, [], False
    try:
        for statement in " ".join(words_of(path)).split(";"):
            words = statement.split()

            # Take off the END lines, which have no semicolon of their own
            while len(words) >= 2 and words[0] == "END":
                in_components = in_components and words[1] != "COMPONENTS"
                words = words[2:]
            if not words:
                continue

            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[0] == "-" and words[2] == master:
                for keyword in ("FIXED", "PLACED"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                        break
                else:
                    raise InputError(f"{words[1]} is not placed in {path}")
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{words[1]} has an unknown orientation {orientation}")
                instances.append((words[1], x, y, orientation))
    except (IndexError, ValueError):
        raise InputError(f"cannot parse the DEF {path}")
    if units is None:
        raise InputError(f"{path} has no UNITS")
    if not instances:
        raise InputError(f"{path} has no instance of {master}")
    return [(name, x / units, y / units, orientation) for name, x, y, orientation in instances]


def place_pins(size, pins, instances):
    """Supply rectangles of every instance in the block's coordinates."""
    placed = []
    width, height = size
    for name, x, y, orientation in instances:
        move = ORIENTATIONS[orientation]
        for pin, left, bottom, right, top in pins:
            corners = [move(left, bottom, width, height), move(right, top, width, height)]
            xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
            box = db.DBox(x + min(xs), y + min(ys), x + max(xs), y + max(ys))
            placed.append((name, pin, box))
    return placed


def cell_frames(gds, top_name):
    """A function that gives every placement of a cell in the top cell of the GDS."""
    layout = db.Layout()
    if gds:
        try:
            layout.read(gds)
        except RuntimeError as error:
            raise InputError(f"cannot read the GDS {gds}: {error}")
    top = layout.cell(top_name) if gds else None
    if gds and top is None:
        raise InputError(f"{gds} has no cell {top_name}")
    frames = {top_name: [db.DCplxTrans()]}

    def placements(name):
        if name in frames:
            return frames[name]

        # A deep run keeps a marker in the cell that holds its shapes, and its database names one
        # placement of that cell only, so every other one is taken from the GDS.
        if top is None:
            raise InputError(f"markers lie in cell {name}: give the GDS to place them")
        cell = layout.cell(name)
        if cell is None:
            raise InputError(f"{gds} has no cell {name}")
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        frames[name] = []
        while not iterator.at_end():
            frames[name].append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
        if not frames[name]:
            raise InputError(f"{gds} places cell {name} nowhere under {top_name}")
        return frames[name]

    return placements


def read_markers(path, rule, gds):
    """Bounding box of every marker of one rule, in the top cell's coordinates."""
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        raise InputError(f"cannot read the marker database {path}: {error}")
    category = next((each for each in report.each_category() if each.name() == rule), None)
    if category is None:
        raise InputError(f"{path} has no category {rule}")
    placements = cell_frames(gds, report.top_cell_name)

    # Reduce each marker to its bounding box
    markers = []
    for item in report.each_item_per_category(category.rdb_id()):
        shapes = []
        for value in item.each_value():
            if value.is_box():
                shapes.append(value.box())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_path():
                shapes.append(value.path().bbox())
        if not shapes:
            raise InputError(f"a marker of {rule} in {path} has no shape")
        box = db.DBox()
        for shape in shapes:
            box += shape
        markers.extend(frame * box for frame in placements(report.cell_by_id(item.cell_id()).name()))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="KLayout marker database (.lyrdb)")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the block")
    parser.add_argument("--lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--gds", help="GDS that the deck read, to place markers kept in a cell below the top")
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    # Read the three inputs
    try:
        size, pins = read_lef(args.lef, args.master, args.layer)
        print(f"markers: {args.master} has {len(pins)} supply rectangles on {args.layer}")
        instances = read_def(args.def_file, args.master)
        print(f"markers: {len(instances)} instances of {args.master} in {args.def_file}")
        markers = read_markers(args.markers, args.rule, args.gds)
        print(f"markers: {len(markers)} markers of {args.rule} in {args.markers}")
    except InputError as error:
        print(f"markers: error: {error}", file=sys.stderr)
        return 2
    placed = place_pins(size, pins, instances)

    # Look for a pin under each marker
    counts, outside = {}, 0
    for marker in sorted(markers, key=lambda box: (box.left, box.bottom)):
        found = next(((name, pin) for name, pin, box in placed if marker.inside(box.enlarged(TOLERANCE))), None)
        place = f"({marker.left:.3f}, {marker.bottom:.3f}; {marker.right:.3f}, {marker.top:.3f})"
        if found:
            counts[found] = counts.get(found, 0) + 1
            print(f"{args.rule} {place} inside {found[1]} of {found[0]}")
        else:
            outside += 1
            print(f"{args.rule} {place} outside every supply pin")

    # Summarize
    for (name, pin), count in sorted(counts.items()):
        print(f"markers: {count} on {pin} of {name}")
    print(f"markers: {len(markers) - outside} of {len(markers)} inside a supply pin, {outside} outside")
    if outside:
        print(f"markers: FAIL, {args.rule} is broken outside the supply pins of {args.master}")
        return 1
    print("markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
