#!/usr/bin/env python3
"""Partition view comparison"""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_VALUES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition")
TIME_LIMIT_PS = 0.5
RELATIVE_LIMIT = 0.01
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}") from error


# LEF abstract
def read_lef(path):
    """Return the first macro of a LEF as {'header': {...}, 'pins': {...}, 'obs': {...}}."""
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} holds no complete MACRO")
    body = macro.group(2)
    header = {"MACRO": macro.group(1)}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        header[key] = " ".join(found.group(1).split()) if found else None
    if header["SIZE"] is None:
        raise ViewError(f"{path}: macro {header['MACRO']} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        attributes = {key: value for key, value in re.findall(r"^\s*(DIRECTION|USE|SHAPE)\s+(\S+)\s*;", pin.group(2), re.M)}
        pins[pin.group(1)] = (attributes, shapes(pin.group(2)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obs = {}
    for layer, rect in shapes(obstruction.group(1)) if obstruction else []:
        obs.setdefault(layer, []).append(rect)
    return {"header": header, "pins": pins, "obs": {layer: sorted(rects) for layer, rects in obs.items()}}


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(value), 4) for value in words[-4:])))
    return sorted(found)


def compare_lef(old_path, new_path):
    old, new = read_lef(old_path), read_lef(new_path)
    rows = []
    for key in old["header"]:
        if old["header"][key] != new["header"][key]:
            rows.append(("outline", key, old["header"][key], new["header"][key]))
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            rows.append(("pin", pin, "present", "missing"))
        elif pin not in old["pins"]:
            rows.append(("pin", pin, "missing", "present"))
        else:
            (old_attributes, old_shapes), (new_attributes, new_shapes) = old["pins"][pin], new["pins"][pin]
            if old_attributes != new_attributes:
                rows.append(("pin", pin, str(old_attributes), str(new_attributes)))
            if old_shapes != new_shapes:
                moved = sorted(set(old_shapes) ^ set(new_shapes))
                rows.append(("pin", pin, f"{len(old_shapes)} shapes", f"{len(new_shapes)} shapes, {len(moved)} differ, "
                             f"first {moved[0][0]} {moved[0][1]}"))
    for layer in sorted(set(old["obs"]) | set(new["obs"])):
        old_rects, new_rects = old["obs"].get(layer, []), new["obs"].get(layer, [])
        if old_rects != new_rects:
            changed = sorted(set(old_rects) ^ set(new_rects))
            rows.append(("obstruction", layer, f"{len(old_rects)} rectangles",
                         f"{len(new_rects)} rectangles, {len(changed)} differ, first {changed[0]}"))
    counts = (len(old["pins"]), sum(len(rects) for rects in old["obs"].values()), len(old["obs"]))
    return rows, counts, old["header"]


# Liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", str(path))
    stack = [root]
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\((.*?)\)\s*\{$", line)
        attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_attribute = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opened:
            group = Group(opened.group(1), opened.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path} line {number}: a group closes that never opened")
            stack.pop()
        elif attribute:
            stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip('"')
        elif complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
        else:
            raise ViewError(f"{path} line {number}: cannot read '{line[:60]}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(value):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", value)]


def library_arcs(library, path):
    """Return the library's time scale to ps and {key: (kind, values)} of its one cell's pins and arcs."""
    unit = library.attributes.get("time_unit", "").replace('"', "")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: unknown time_unit '{unit}'")
    scale = TIME_UNITS[unit]
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")
    templates = {group.name: group for group in library.find("lu_table_template")}
    entries = {}
    pins = [pin for bus in cells[0].find("bus") for pin in bus.find("pin")] + cells[0].find("pin")
    if not pins:
        raise ViewError(f"{path}: the cell has no pins")
    for pin in pins:
        for name in PIN_VALUES:
            if name in pin.attributes:
                kind = "transition" if name == "max_transition" else "capacitance"
                entries[(pin.name, name)] = (kind, [value * (scale if kind == "transition" else 1.0)
                                                    for value in numbers(pin.attributes[name])])
        seen = {}
        for timing in pin.find("timing"):
            label = " ".join(filter(None, (timing.attributes.get("related_pin", "").strip('"'),
                                           timing.attributes.get("timing_type", "combinational"),
                                           timing.attributes.get("timing_sense", ""),
                                           timing.attributes.get("sdf_cond", "").strip('"'),
                                           timing.attributes.get("when", "").strip('"'))))
            seen[label] = seen.get(label, 0) + 1
            if seen[label] > 1:
                label += f" #{seen[label]}"
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                template = templates.get(table.name)
                axes = tuple(tuple(numbers(source.attributes[index]))
                             for index in ("index_1", "index_2") for source in (table, template)
                             if source is not None and index in source.attributes)
                values = [value * scale for value in numbers(table.attributes.get("values", ""))]
                entries[(pin.name, f"{label} {table.kind}")] = ("time", values, axes)
    return scale, entries


def compare_liberty(old_path, new_path):
    old = library_arcs(read_liberty(old_path), old_path)[1]
    new = library_arcs(read_liberty(new_path), new_path)[1]
    only = [("missing in the new view", key) for key in sorted(set(old) - set(new))]
    only += [("new in the new view", key) for key in sorted(set(new) - set(old))]
    changes = []
    for key in sorted(set(old) & set(new)):
        old_entry, new_entry = old[key], new[key]
        if len(old_entry[1]) != len(new_entry[1]) or old_entry[2:] != new_entry[2:]:
            changes.append((key, old_entry[0], None, None, None, "table axes or size differ"))
            continue
        worst = None
        for before, after in zip(old_entry[1], new_entry[1]):
            delta = after - before
            relative = abs(delta) / abs(before) if before else (0.0 if not delta else float("inf"))
            if worst is None or abs(delta) > abs(worst[0]):
                worst = (delta, relative, before)
        flagged_relative = max((abs(after - before) / abs(before) if before else float("inf") if after != before else 0.0)
                               for before, after in zip(old_entry[1], new_entry[1]))
        changes.append((key, old_entry[0], worst[0], worst[1], worst[2], flagged_relative))
    return old, only, changes


def beyond(change):
    """Tell whether a change passes 0.5 ps (times) or 1% of the old value."""
    key, kind, delta, relative, before, worst_relative = change
    if delta is None:
        return True
    return (kind in ("time", "transition") and abs(delta) > TIME_LIMIT_PS) or worst_relative > RELATIVE_LIMIT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of the new layout")
    parser.add_argument("--design", default="gmvc_bank")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--out", help="report to write")
    parser.add_argument("--list", type=int, default=40, help="changed arcs shown for each corner")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        # Compare the abstracts
        old_lef, new_lef = (Path(folder) / f"{args.design}.lef" for folder in (args.old, args.new))
        print(f"compare views: reading {old_lef} and {new_lef}", flush=True)
        rows, (pins, rectangles, layers), header = compare_lef(old_lef, new_lef)
        say(f"LEF abstract {new_lef} against {old_lef}")
        say(f"macro {header['MACRO']}, size {header['SIZE']}, {pins} pins, {rectangles} obstruction rectangles "
            f"on {layers} layers")
        if old_lef.read_bytes() == new_lef.read_bytes():
            say("The files are identical byte for byte.")
        say(f"{len(rows)} differences" + ("" if rows else " in outline, pins or obstructions"))
        for part, name, before, after in rows:
            say(f"  {part:<12} {name:<24} {before} -> {after}")
        say()

        # Compare the timing models arc by arc
        failures = []
        for corner in args.corners.split():
            old_lib, new_lib = (Path(folder) / f"{args.design}_{corner}.lib" for folder in (args.old, args.new))
            print(f"compare views: reading {old_lib} and {new_lib}", flush=True)
            entries, only, changes = compare_liberty(old_lib, new_lib)
            times = [change for change in changes if change[1] == "time"]
            capacitances = [change for change in changes if change[1] != "time"]
            changed = [change for change in changes if change[2] is None or change[2] != 0]
            flagged = [change for change in changes if beyond(change)]
            arcs = {key[0] + " " + key[1].rsplit(" ", 1)[0] for key in entries if entries[key][0] == "time"}
            say(f"Liberty {corner}: {new_lib} against {old_lib}")
            say(f"  {len(arcs)} timing arcs in {len(times)} tables, {len(capacitances)} pin values; "
                f"{len(changed)} tables or values changed, {len(flagged)} beyond {TIME_LIMIT_PS} ps or "
                f"{RELATIVE_LIMIT:.0%}, {len(only)} only in one view")
            for what, key in only:
                say(f"  {what}: {key[0]} {key[1]}")
                failures.append(corner)
            for label, group in (("timing", times), ("pin value", capacitances)):
                sized = [change for change in group if change[2]]
                if not sized:
                    say(f"  largest {label} change: none")
                else:
                    largest = max(sized, key=lambda change: abs(change[2]))
                    unit = "ps" if largest[1] in ("time", "transition") else "fF"
                    say(f"  largest {label} change: {largest[2]:+.3f} {unit} ({largest[3]:.4%} of {largest[4]:.3f}) "
                        f"at {largest[0][0]} {largest[0][1]}")
            by_pin = {}
            for change in changed:
                by_pin[change[0][0]] = by_pin.get(change[0][0], 0) + 1
            if by_pin:
                say("  changed tables by pin: " + ", ".join(f"{pin} {count}" for pin, count in
                                                           sorted(by_pin.items(), key=lambda item: -item[1])[:8])
                    + (f" and {len(by_pin) - 8} more pins" if len(by_pin) > 8 else ""))
            for change in sorted(flagged, key=lambda change: -abs(change[2] or 0))[:args.list]:
                key, kind, delta, relative, before, worst_relative = change
                if delta is None:
                    say(f"    {key[0]} {key[1]}: {worst_relative}")
                else:
                    unit = "ps" if kind in ("time", "transition") else "fF"
                    say(f"    {key[0]:<18} {key[1]:<56} {delta:+8.3f} {unit} ({relative:.3%}), "
                        f"worst relative {worst_relative:.2%}")
            if len(flagged) > args.list:
                say(f"    and {len(flagged) - args.list} more")
            say()
    except ViewError as error:
        print(f"compare views: FAIL {error}")
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"compare views: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
