#!/usr/bin/env python3
"""Die box and pin list of a level"""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 20
TOKEN = re.compile(r"[()]|[^\s()]+")
STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class OutlineError(Exception):
    pass


# DEF reading

def point(tokens, index, where):
    """Read ( x y ) at tokens[index] and return the two integers and the next index."""
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except (IndexError, ValueError):
        raise OutlineError(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'") from None


def read_pin(tokens, where):
    """Read one PINS statement into its name, direction and ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise OutlineError(f"{where}: a pin must begin with '-'")
    pin = {"name": tokens[1], "direction": "-", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise OutlineError(f"{where}: pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"placement": None, "shapes": []}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"placement": None, "shapes": []}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index, where)
            high, index = point(tokens, index, where)
            port["shapes"].append((layer,) + low + high)
        elif keyword in STATUSES:
            if port is None:
                port = {"placement": None, "shapes": []}
                pin["ports"].append(port)
            at, index = point(tokens, index, where)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise OutlineError(f"{where}: pin {pin['name']}: bad orientation '{orientation}'")
            port["placement"] = (keyword,) + at + (orientation,)
            index += 1
        else:
            # Polygons, vias and the rest would change the pin's shape unseen, so stop on them
            raise OutlineError(f"{where}: pin {pin['name']}: '+ {keyword}' is not read by this check")
    for port in pin["ports"]:
        port["shapes"].sort()
    return pin


def read_def(path):
    """Read the design name, units, die box and pins of a DEF, stopping after END PINS."""
    layout = {"design": None, "units": None, "die": None, "pins": None}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise OutlineError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        statement = []
        pins = None
        expected = 0
        for number, line in enumerate(handle, 1):
            if pins is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or not words[3].isdigit() or int(words[3]) == 0:
                        raise OutlineError(f"{path}:{number}: unreadable UNITS line")
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    tokens = TOKEN.findall(line)
                    points = []
                    index = 1
                    while index < len(tokens) and tokens[index] == "(":
                        at, index = point(tokens, index, f"{path}:{number}")
                        points.append(at)
                    if len(points) < 2 or tokens[index:] != [";"]:
                        raise OutlineError(f"{path}:{number}: unreadable DIEAREA")
                    layout["die"] = points
                elif words[0] == "PINS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise OutlineError(f"{path}:{number}: unreadable PINS line")
                    expected = int(words[1])
                    pins = []
                    layout["pins"] = pins
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if line.split()[:2] == ["END", "PINS"]:
                if statement:
                    raise OutlineError(f"{path}:{number}: END PINS inside a pin")
                break
            tokens = TOKEN.findall(line)
            while tokens:
                if ";" in tokens:
                    end = tokens.index(";")
                    statement += tokens[:end]
                    tokens = tokens[end + 1:]
                    try:
                        pins.append(read_pin(statement, f"{path}:{number}"))
                    except IndexError:
                        raise OutlineError(f"{path}:{number}: pin statement ends early") from None
                    statement = []
                else:
                    statement += tokens
                    tokens = []
        else:
            if pins is not None:
                raise OutlineError(f"{path}: PINS section has no END PINS")
    for key, label in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"),
                       ("pins", "PINS section")):
        if layout[key] is None:
            raise OutlineError(f"{path} has no {label}")
    if len(layout["pins"]) != expected:
        raise OutlineError(f"{path}: PINS {expected} but {len(layout['pins'])} pins read")
    names = [pin["name"] for pin in layout["pins"]]
    if len(set(names)) != len(names):
        raise OutlineError(f"{path}: a pin name is listed twice")
    return layout


# Conversion between database units and um

def decimals(units):
    for places in range(13):
        if 10 ** places % units == 0:
            return places
    raise OutlineError(f"{units} database units per um cannot be written exactly in decimals")


def to_um(value, units):
    places = decimals(units)
    return f"{Decimal(value) / units:.{places}f}"


def to_units(text, units, where):
    try:
        scaled = Decimal(text) * units
    except InvalidOperation:
        raise OutlineError(f"{where}: '{text}' is not a number") from None
    if scaled != scaled.to_integral_value():
        raise OutlineError(f"{where}: {text} um is off the grid of {units} units per um")
    return int(scaled)


def die_size(layout):
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    units = layout["units"]
    return f"{to_um(max(xs) - min(xs), units)} x {to_um(max(ys) - min(ys), units)} um"


# List writing

def write_list(path, origin, sources):
    levels = []
    for level, def_path in sources:
        print(f"outline: reading {def_path}")
        layout = read_def(def_path)
        if layout["design"] != level:
            raise OutlineError(f"{def_path} holds the design {layout['design']}, not {level}")
        levels.append((level, def_path, layout))

    # Name each DEF by its folder and file, which is where it stands in that run's build folder
    shown = " ".join(f"{level}={os.path.join(*def_path.split(os.sep)[-2:])}" for level, def_path, _ in levels)
    lines = [
        f"# Die boxes and pins of {origin}, in um",
        "# Generated by scripts/outline_list.py; do not edit. Each DEF is named by its folder and file",
        "# in the build folder of those layouts, and the list was written with:",
        f"#   python3 scripts/outline_list.py write {path} --from \"{origin}\" {shown}",
        "# Lines: level LEVEL UNITS (database units per um), die LEVEL x y x y (corners),",
        "# pins LEVEL COUNT, and one line a shape:",
        "# shape LEVEL PIN DIRECTION PORT STATUS x y ORIENTATION LAYER x1 y1 x2 y2 (relative to x y)",
    ]
    for level, def_path, layout in levels:
        units = layout["units"]
        lines.append("")
        lines.append(f"level {level} {units}")
        lines.append(f"die {level} " + " ".join(to_um(value, units) for at in layout["die"] for value in at))
        lines.append(f"pins {level} {len(layout['pins'])}")
        shapes = 0
        for pin in layout["pins"]:
            if not pin["ports"]:
                raise OutlineError(f"{def_path}: pin {pin['name']} has no shape")
            for number, port in enumerate(pin["ports"], 1):
                if port["placement"] is None or not port["shapes"]:
                    raise OutlineError(f"{def_path}: pin {pin['name']} port {number} is unplaced or has no shape")
                status, x, y, orientation = port["placement"]
                for layer, *corners in port["shapes"]:
                    lines.append(f"shape {level} {pin['name']} {pin['direction']} {number} {status} "
                                 f"{to_um(x, units)} {to_um(y, units)} {orientation} {layer} "
                                 + " ".join(to_um(value, units) for value in corners))
                    shapes += 1
        supplies = sum(1 for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND"))
        print(f"outline: {level}: die {die_size(layout)}, "
              f"{len(layout['pins'])} pins ({len(layout['pins']) - supplies} signal, {supplies} supply), {shapes} shapes")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"outline: wrote {path}")


# List reading

def read_list(path, level, units):
    """Return the listed level in the form that read_def gives, in the given database units."""
    try:
        handle = open(path)
    except OSError as error:
        raise OutlineError(f"cannot read the list {path}: {error.strerror}") from None
    listed = {"level": False, "die": None, "count": None, "pins": {}}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if fields[0] not in ("level", "die", "pins", "shape") or len(fields) < 2:
                raise OutlineError(f"{where}: unreadable line")
            if fields[1] != level:
                continue
            kind = fields[0]
            if kind == "level":
                if len(fields) != 3 or not fields[2].isdigit() or listed["level"]:
                    raise OutlineError(f"{where}: unreadable or repeated level line")
                listed["level"] = True
                continue
            if not listed["level"]:
                raise OutlineError(f"{where}: {kind} line before the level line")
            if kind == "die":
                values = [to_units(text, units, where) for text in fields[2:]]
                if len(values) < 4 or len(values) % 2:
                    raise OutlineError(f"{where}: unreadable die line")
                listed["die"] = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]
            elif kind == "pins":
                if len(fields) != 3 or not fields[2].isdigit():
                    raise OutlineError(f"{where}: unreadable pins line")
                listed["count"] = int(fields[2])
            else:
                if len(fields) != 14 or not fields[4].isdigit() or fields[5] not in STATUSES \
                        or fields[8] not in ORIENTATIONS:
                    raise OutlineError(f"{where}: unreadable shape line")
                name, direction, port_number = fields[2], fields[3], int(fields[4])
                pin = listed["pins"].setdefault(name, {"name": name, "direction": direction, "ports": []})
                if direction != pin["direction"]:
                    raise OutlineError(f"{where}: pin {name} listed with two directions")
                if port_number > len(pin["ports"]) + 1 or port_number < 1:
                    raise OutlineError(f"{where}: pin {name} port {port_number} out of order")
                placement = (fields[5], to_units(fields[6], units, where), to_units(fields[7], units, where),
                             fields[8])
                if port_number > len(pin["ports"]):
                    pin["ports"].append({"placement": placement, "shapes": []})
                port = pin["ports"][port_number - 1]
                if port["placement"] != placement:
                    raise OutlineError(f"{where}: pin {name} port {port_number} listed at two places")
                port["shapes"].append((fields[9],) + tuple(to_units(text, units, where) for text in fields[10:]))
    if not listed["level"]:
        raise OutlineError(f"{path} lists no level {level}")
    if listed["die"] is None or listed["count"] is None:
        raise OutlineError(f"{path}: level {level} has no die or pins line")
    if listed["count"] != len(listed["pins"]):
        raise OutlineError(f"{path}: level {level} counts {listed['count']} pins but lists {len(listed['pins'])}")
    for pin in listed["pins"].values():
        for port in pin["ports"]:
            port["shapes"].sort()
    return listed


# Comparison

def describe_shape(shape, units):
    layer, *corners = shape
    return f"{layer} ({' '.join(to_um(value, units) for value in corners)})"


def describe_placement(placement, units):
    status, x, y, orientation = placement
    return f"{status} ({to_um(x, units)} {to_um(y, units)}) {orientation}"


def compare_pin(listed, found, units):
    differences = []
    name = listed["name"]
    if listed["direction"] != found["direction"]:
        differences.append(f"pin {name}: direction {found['direction']}, listed {listed['direction']}")
    if len(listed["ports"]) != len(found["ports"]):
        differences.append(f"pin {name}: {len(found['ports'])} ports, listed {len(listed['ports'])}")
    for number, (want, have) in enumerate(zip(listed["ports"], found["ports"]), 1):
        label = f"pin {name}" if len(listed["ports"]) == 1 else f"pin {name} port {number}"
        if have["placement"] is None:
            differences.append(f"{label}: unplaced, listed {describe_placement(want['placement'], units)}")
        elif want["placement"] != have["placement"]:
            differences.append(f"{label}: {describe_placement(have['placement'], units)}, "
                               f"listed {describe_placement(want['placement'], units)}")
        missing = list(want["shapes"])
        extra = []
        for shape in have["shapes"]:
            if shape in missing:
                missing.remove(shape)
            else:
                extra.append(shape)
        for shape in missing:
            differences.append(f"{label}: no shape {describe_shape(shape, units)}")
        for shape in extra:
            differences.append(f"{label}: unlisted shape {describe_shape(shape, units)}")
    return differences


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def check(list_path, level, def_path):
    print(f"outline: reading {def_path}")
    layout = read_def(def_path)
    units = layout["units"]
    if layout["design"] != level:
        raise OutlineError(f"{def_path} holds the design {layout['design']}, not {level}")
    print(f"outline: {def_path} holds {len(layout['pins'])} pins, {units} units per um")
    print(f"outline: reading {list_path}, level {level}")
    listed = read_list(list_path, level, units)
    shapes = sum(len(port["shapes"]) for pin in listed["pins"].values() for port in pin["ports"])
    print(f"outline: {level} lists {len(listed['pins'])} pins with {shapes} shapes")

    differences = []
    if layout["die"] != listed["die"]:
        found = " ".join(f"({to_um(x, units)} {to_um(y, units)})" for x, y in layout["die"])
        wanted = " ".join(f"({to_um(x, units)} {to_um(y, units)})" for x, y in listed["die"])
        differences.append(f"die {found}, listed {wanted}")
    found_pins = {pin["name"]: pin for pin in layout["pins"]}
    for name, pin in listed["pins"].items():
        if name not in found_pins:
            differences.append(f"pin {name}: missing")
        else:
            differences += compare_pin(pin, found_pins[name], units)
    for name in found_pins:
        if name not in listed["pins"]:
            differences.append(f"pin {name}: not listed")

    for line in differences[:SHOWN_DIFFERENCES]:
        print(f"outline: DIFF {level} {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"outline: ... {len(differences) - SHOWN_DIFFERENCES} more differences not shown")
    size = die_size(layout)
    if differences:
        pins = len({line.split(":")[0].split()[1] for line in differences if line.startswith("pin ")})
        places = (["the die"] if differences[0].startswith("die ") else []) + ([plural(pins, "pin")] if pins else [])
        print(f"outline: FAIL, {level}: {plural(len(differences), 'difference')} ({' and '.join(places)}) "
              f"from {list_path} in {def_path}")
        return 1
    print(f"outline: PASS, {level}: die {size} and {len(listed['pins'])} pins ({shapes} shapes) as listed "
          f"in {list_path}")
    return 0


def level_source(text):
    level, equals, path = text.partition("=")
    if not equals or not level or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not LEVEL=DEF")
    return level, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the list from one DEF a level")
    write.add_argument("list")
    write.add_argument("--from", dest="origin", required=True, help="the layouts' release and run, for the header")
    write.add_argument("sources", nargs="+", type=level_source, metavar="LEVEL=DEF")
    compare = commands.add_parser("check", help="compare a level's DEF with the list")
    compare.add_argument("list")
    compare.add_argument("level")
    compare.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write_list(args.list, args.origin, args.sources)
            return 0
        return check(args.list, args.level, args.def_path)
    except OutlineError as error:
        print(f"outline: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
