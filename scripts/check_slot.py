#!/usr/bin/env python3
"""Slot check of the tall outline"""

import argparse
import fnmatch
import sys

from outline_list import ORIENTATIONS, STATUSES, TOKEN, OutlineError, point, read_def, to_um, to_units

# Slot and partition copies
TOP_DESIGN = "gmvc"
DIE_WIDTH_LIMIT = "224"
DIE_HEIGHT_LIMIT = "330"
CHANNEL_LIMIT = "12"
BANK_MASTER = "gmvc_bank"
COPIES = {
    "u_bank0": ("south", "west", "N"),
    "u_bank1": ("south", "east", "FN"),
    "u_bank2": ("north", "west", "FS"),
    "u_bank3": ("north", "east", "S"),
}
CHANNELS = [("south", "u_bank0", "u_bank1"), ("north", "u_bank2", "u_bank3")]

# Top pin groups by edge
PIN_GROUPS = [
    ("south", ("req_*", "rsp_*", "clk")),
    ("north", ("ld_*",)),
    ("west", ("ring_*", "scan_*", "ring_clk", "rst_n", "ring_rst_n")),
]
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 10

# Rotation and mirror of each DEF orientation as (xx, xy, yx, yy)
MATRICES = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
ROTATION_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
EDGE_ORDER = ("south", "north", "west", "east")

COMPONENT_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY")


# Geometry

def turn(box, orientation):
    xx, xy, yx, yy = MATRICES[orientation]
    xs = [xx * x + xy * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    ys = [yx * x + yy * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    return min(xs), min(ys), max(xs), max(ys)


def shift(box, dx, dy):
    return box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy


def edges_touched(boxes, frame):
    touched = set()
    for box in boxes:
        if box[1] <= frame[1]:
            touched.add("south")
        if box[3] >= frame[3]:
            touched.add("north")
        if box[0] <= frame[0]:
            touched.add("west")
        if box[2] >= frame[2]:
            touched.add("east")
    return [edge for edge in EDGE_ORDER if edge in touched]


def describe_edges(edges, owner="the"):
    if not edges:
        return "no edge"
    if len(edges) == 1:
        return f"{owner} {edges[0]} edge"
    return f"{owner} {' and '.join(edges)} edges"


def pin_boxes(pin):
    """Placed boxes of a DEF pin, or None when a port has no placement."""
    if not pin["ports"]:
        return None
    boxes = []
    for port in pin["ports"]:
        if port["placement"] is None or not port["shapes"]:
            return None
        _, x, y, orientation = port["placement"]
        for _, *corners in port["shapes"]:
            boxes.append(shift(turn(corners, orientation), x, y))
    return boxes


# DEF components

def read_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise OutlineError(f"{where}: a component must begin with '- NAME MASTER'")
    component = {"name": tokens[1].replace("\\", ""), "master": tokens[2], "placement": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise OutlineError(f"{where}: component {component['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in STATUSES:
            at, index = point(tokens, index, where)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise OutlineError(f"{where}: component {component['name']}: bad orientation '{orientation}'")
            component["placement"] = (keyword,) + at + (orientation,)
            index += 1
        elif keyword == "UNPLACED":
            pass
        elif keyword == "HALO":
            if index < len(tokens) and tokens[index] == "SOFT":
                index += 1
            values = tokens[index:index + 4]
            if len(values) != 4 or not all(value.lstrip("-").isdigit() for value in values):
                raise OutlineError(f"{where}: component {component['name']}: unreadable HALO")
            index += 4
        elif keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword in COMPONENT_WORDS:
            index += COMPONENT_WORDS[keyword]
        else:
            raise OutlineError(f"{where}: component {component['name']}: '+ {keyword}' is not read by this check")
    if index > len(tokens):
        raise OutlineError(f"{where}: component {component['name']}: statement ends early")
    return component


def read_components(path):
    """Read every statement of the COMPONENTS section, stopping at its end."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise OutlineError(f"cannot read {path}: {error.strerror}") from None
    components = None
    expected = 0
    with handle:
        statement = []
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            words = line.split()
            if components is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise OutlineError(f"{path}:{number}: unreadable COMPONENTS line")
                    expected = int(words[1])
                    components = {}
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise OutlineError(f"{path}:{number}: END COMPONENTS inside a component")
                break
            tokens = TOKEN.findall(line)
            while tokens:
                if ";" not in tokens:
                    statement += tokens
                    break
                end = tokens.index(";")
                component = read_component(statement + tokens[:end], f"{path}:{number}")
                if component["name"] in components:
                    raise OutlineError(f"{path}:{number}: component {component['name']} is listed twice")
                components[component["name"]] = component
                statement = []
                tokens = tokens[end + 1:]
        else:
            if components is not None:
                raise OutlineError(f"{path}: COMPONENTS section has no END COMPONENTS")
    if components is None:
        raise OutlineError(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise OutlineError(f"{path}: COMPONENTS {expected} but {len(components)} components read")
    return components


# LEF macro

def lef_words(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise OutlineError(f"cannot read {path}: {error.strerror}") from None
    words = []
    for number, line in enumerate(lines, 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            words.append((word, number))
    return words


def read_macro(path, master, units):
    """Size and pins of one LEF macro, in the DEF's database units."""
    words = lef_words(path)
    index = 0

    def where():
        return f"{path}:{words[min(index, len(words) - 1)][1]}"

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index][0] != ";":
            index += 1
        if index >= len(words):
            raise OutlineError(f"{path}:{words[start][1]}: '{words[start][0]}' has no ';'")
        index += 1
        return [word for word, _ in words[start:index - 1]]

    def length(text):
        return to_units(text, units, where())

    # Find the macro
    while index < len(words) and not (words[index][0] == "MACRO" and index + 1 < len(words)
                                      and words[index + 1][0] == master):
        index += 1
    if index >= len(words):
        raise OutlineError(f"{path} has no MACRO {master}")
    index += 2

    size, origin, pins = None, (0, 0), {}
    while True:
        if index >= len(words):
            raise OutlineError(f"{path}: MACRO {master} has no END {master}")
        word = words[index][0]

        # Stop at the macro's end
        if word == "END":
            if index + 1 < len(words) and words[index + 1][0] == master:
                break
            raise OutlineError(f"{where()}: END without {master} in MACRO {master}")

        # Skip the obstructions, which end at a bare END
        if word == "OBS":
            index += 1
            while index < len(words) and words[index][0] != "END":
                statement()
            index += 1
            continue

        if word in MACRO_STATEMENTS:
            fields = statement()
            try:
                if word == "SIZE":
                    if len(fields) != 4 or fields[2] != "BY":
                        raise ValueError
                    size = (length(fields[1]), length(fields[3]))
                elif word == "ORIGIN":
                    if len(fields) != 3:
                        raise ValueError
                    origin = (length(fields[1]), length(fields[2]))
            except ValueError:
                raise OutlineError(f"{where()}: unreadable {word} in MACRO {master}") from None
            continue

        if word != "PIN" or index + 1 >= len(words):
            raise OutlineError(f"{where()}: '{word}' in MACRO {master} is not read by this check")

        # Read one pin and its ports
        name = words[index + 1][0]
        index += 2
        pin = {"name": name, "use": "SIGNAL", "direction": None, "shapes": []}
        while True:
            if index >= len(words):
                raise OutlineError(f"{path}: pin {name} has no END {name}")
            word = words[index][0]
            if word == "END":
                if index + 1 >= len(words) or words[index + 1][0] != name:
                    raise OutlineError(f"{where()}: pin {name} ends with another name")
                index += 2
                break
            if word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                fields = statement()
                if word in ("USE", "DIRECTION") and len(fields) >= 2:
                    pin[word.lower()] = fields[1]
                continue
            if word != "PORT":
                raise OutlineError(f"{where()}: '{word}' in pin {name} is not read by this check")
            index += 1
            layer = None
            while True:
                if index >= len(words):
                    raise OutlineError(f"{path}: a port of pin {name} has no END")
                word = words[index][0]
                if word == "END":
                    index += 1
                    break
                if word == "CLASS":
                    statement()
                elif word == "LAYER":
                    fields = statement()
                    if len(fields) < 2:
                        raise OutlineError(f"{where()}: unreadable LAYER in pin {name}")
                    layer = fields[1]
                elif word == "RECT":
                    fields = statement()[1:]
                    if fields[:1] == ["MASK"]:
                        fields = fields[2:]
                    if len(fields) != 4 or layer is None:
                        raise OutlineError(f"{where()}: unreadable RECT in pin {name}")
                    corners = [length(text) for text in fields]
                    box = (min(corners[0], corners[2]) + origin[0], min(corners[1], corners[3]) + origin[1],
                           max(corners[0], corners[2]) + origin[0], max(corners[1], corners[3]) + origin[1])
                    pin["shapes"].append((layer, box))
                else:
                    raise OutlineError(f"{where()}: '{word}' in pin {name} is not read by this check")
        if name in pins:
            raise OutlineError(f"{path}: pin {name} is listed twice in MACRO {master}")
        pins[name] = pin

    if size is None:
        raise OutlineError(f"{path}: MACRO {master} has no SIZE")
    return size, pins


# Checks

class Checker:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def check(self, ok, message, details=()):
        self.count += 1
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            self.failures += 1
            for line in details[:SHOWN]:
                print(f"          {line}")
            if len(details) > SHOWN:
                print(f"          ... {len(details) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the tall top's placed or final DEF")
    parser.add_argument("--lef", required=True, help="the partition's LEF abstract")
    args = parser.parse_args()

    # Read the layout and the abstract
    try:
        print(f"slot: reading {args.def_path}")
        layout = read_def(args.def_path)
        components = read_components(args.def_path)
        units = layout["units"]
        if len(layout["die"]) != 2:
            raise OutlineError(f"{args.def_path}: DIEAREA is not a rectangle ({len(layout['die'])} points)")
        print(f"slot: {len(components)} components, {len(layout['pins'])} pins, {units} units per um")
        print(f"slot: reading {args.lef}")
        (bank_width, bank_height), bank_pins = read_macro(args.lef, BANK_MASTER, units)
        print(f"slot: {BANK_MASTER} {to_um(bank_width, units)} x {to_um(bank_height, units)} um, "
              f"{len(bank_pins)} pins")
        width_limit = to_units(DIE_WIDTH_LIMIT, units, "width limit")
        height_limit = to_units(DIE_HEIGHT_LIMIT, units, "height limit")
        channel_limit = to_units(CHANNEL_LIMIT, units, "channel limit")
    except OutlineError as error:
        print(f"slot: FAIL, {error}")
        return 1

    def um(value):
        return to_um(value, units)

    checker = Checker()
    check = checker.check
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    die = (min(xs), min(ys), max(xs), max(ys))

    # Check the die
    print("Die")
    check(layout["design"] == TOP_DESIGN, f"design {layout['design']}, wanted {TOP_DESIGN}")
    check(die[2] - die[0] <= width_limit, f"die width {um(die[2] - die[0])} um, limit {DIE_WIDTH_LIMIT}")
    check(die[3] - die[1] <= height_limit, f"die height {um(die[3] - die[1])} um, limit {DIE_HEIGHT_LIMIT}")

    # Check the top pins
    print("Top pins")
    members = {side: [] for side, _ in PIN_GROUPS}
    ungrouped = []
    supplies = 0
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            supplies += 1
            continue
        groups = [side for side, patterns in PIN_GROUPS
                  if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if len(groups) == 1:
            members[groups[0]].append(pin)
        else:
            ungrouped.append(f"{pin['name']} in {'no group' if not groups else ' and '.join(groups) + ' groups'}")
    signal = len(layout["pins"]) - supplies
    check(not ungrouped and signal > 0,
          f"signal pins in exactly one group: {signal - len(ungrouped)} of {signal}, {supplies} supply pins left out",
          ungrouped)
    for side, patterns in PIN_GROUPS:
        wrong = []
        for pin in members[side]:
            boxes = pin_boxes(pin)
            if boxes is None:
                wrong.append(f"{pin['name']} has no placement")
                continue
            edges = edges_touched(boxes, die)
            if edges != [side]:
                wrong.append(f"{pin['name']} on {describe_edges(edges)}")
        count = len(members[side])
        check(not wrong and count > 0,
              f"{side} pins ({', '.join(patterns)}): {count - len(wrong)} of {count} on the {side} edge", wrong)

    # Check the partition's pins
    print("Partition pins")
    frame = (0, 0, bank_width, bank_height)
    signal_pins = [pin for pin in bank_pins.values() if pin["use"] not in SUPPLY_USES]
    wrong = []
    for pin in signal_pins:
        edges = edges_touched([box for _, box in pin["shapes"]], frame) if pin["shapes"] else None
        if edges is None:
            wrong.append(f"{pin['name']} has no shape")
        elif edges != ["north"]:
            wrong.append(f"{pin['name']} on {describe_edges(edges)}")
    boxes = [box for pin in signal_pins for _, box in pin["shapes"]]
    field = f", x {um(min(b[0] for b in boxes))} to {um(max(b[2] for b in boxes))} um" if boxes else ""
    layers = sorted({layer for pin in signal_pins for layer, _ in pin["shapes"]})
    check(not wrong and signal_pins,
          f"{BANK_MASTER} signal pins on its north edge: {len(signal_pins) - len(wrong)} of {len(signal_pins)}, "
          f"layers {' '.join(layers) or 'none'}{field}", wrong)

    # Check each copy's place
    print("Partition copies")
    found = sorted(name for name, component in components.items() if component["master"] == BANK_MASTER)
    check(found == sorted(COPIES), f"copies of {BANK_MASTER}: {', '.join(found) or 'none'}, "
                                   f"wanted {', '.join(sorted(COPIES))}")
    copies = {}
    centre_x, centre_y = die[0] + die[2], die[1] + die[3]
    for name, (row, column, orientation) in COPIES.items():
        component = components.get(name)
        if component is None or component["master"] != BANK_MASTER:
            check(False, f"{name} missing from COMPONENTS as a {BANK_MASTER}")
            continue
        if component["placement"] is None:
            check(False, f"{name} is not placed")
            continue
        _, x, y, placed = component["placement"]
        turned = turn(frame, placed)
        offset = (x - turned[0], y - turned[1])
        box = shift(turned, *offset)
        copies[name] = (box, placed, offset)
        check(placed == orientation,
              f"{name} orientation {placed}, wanted {orientation} ({ROTATION_NAMES[orientation]})")
        found_row = "south" if box[1] + box[3] < centre_y else "north" if box[1] + box[3] > centre_y else "middle"
        found_column = "west" if box[0] + box[2] < centre_x else "east" if box[0] + box[2] > centre_x else "middle"
        check((found_row, found_column) == (row, column),
              f"{name} {found_row}-{found_column}, wanted {row}-{column} "
              f"(x {um(box[0])} to {um(box[2])}, y {um(box[1])} to {um(box[3])} um)")

    # Measure both channels and the band
    print("Channels")
    for row, west, east in CHANNELS:
        missing = [name for name in (west, east) if name not in copies]
        if missing:
            check(False, f"{row} channel, {west} to {east}: {' and '.join(missing)} missing")
            continue
        gap = copies[east][0][0] - copies[west][0][2]
        check(0 < gap <= channel_limit, f"{row} channel, {west} to {east}: {um(gap)} um, limit {CHANNEL_LIMIT}")
    south = [copies[name][0] for name, place in COPIES.items() if place[0] == "south" and name in copies]
    north = [copies[name][0] for name, place in COPIES.items() if place[0] == "north" and name in copies]
    if south and north:
        bottom, top = max(box[3] for box in south), min(box[1] for box in north)
        print(f"  band between the rows {um(top - bottom)} um, y {um(bottom)} to {um(top)}")

    # Check each copy's pins face the band
    print("Pins toward the band")
    for name, (row, _, _) in COPIES.items():
        if name not in copies:
            check(False, f"{name} pins face the band: {name} missing")
            continue
        box, placed, offset = copies[name]
        wanted = "north" if row == "south" else "south"
        wrong = []
        for pin in signal_pins:
            shapes = [shift(turn(shape, placed), *offset) for _, shape in pin["shapes"]]
            edges = edges_touched(shapes, box)
            if edges != [wanted]:
                wrong.append(f"{pin['name']} on {describe_edges(edges, 'its')}")
        edge_y = box[3] if wanted == "north" else box[1]
        check(not wrong and signal_pins,
              f"{name} pins face the band: {len(signal_pins) - len(wrong)} of {len(signal_pins)} on its {wanted} "
              f"edge at y {um(edge_y)} um", wrong)

    if checker.failures:
        print(f"slot: FAIL, {checker.failures} of {checker.count} checks failed in {args.def_path} and {args.lef}")
        return 1
    print(f"slot: PASS, {checker.count} checks of {args.def_path} and {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
