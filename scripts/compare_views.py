#!/usr/bin/env python3
"""Partition view comparison"""

import argparse
import bisect
import math
import re
import sys
from collections import namedtuple
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_VALUES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition")
TIME_LIMIT_PS = 0.5
RELATIVE_LIMIT = 0.01
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
SUMMARY_KINDS = ("setup (setup_rising)", "hold (hold_rising)", "clock to output, late (rising_edge)",
                 "clock to output, early (sdf_cond)", "output transition (rising_edge)", "minimum period",
                 "pulse width (min_pulse_width)", "clock tree path", "pin capacitance")
TABLES_LISTED = 8

Entry = namedtuple("Entry", "kind values axes variables timing_type early")
Change = namedtuple("Change", "key kind delta relative before worst_relative increase decrease interpolated")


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


def number(value, where):
    try:
        found = float(value.strip().strip('"'))
    except ValueError:
        found = math.nan
    if not math.isfinite(found):
        raise ViewError(f"{where}: '{value[:60]}' is not a number")
    return found


def quoted_rows(value, where):
    """Return the numbers of a complex attribute's quoted strings, one list a string."""
    rows = re.findall(r'"([^"]*)"', value)
    if not rows or re.sub(r'"[^"]*"', "", value).replace(",", "").strip():
        raise ViewError(f"{where}: cannot read '{value[:60]}'")
    return [[number(field, where) for field in row.split(",")] for row in rows]


def table_shape(table, template, where):
    """Return a table's index values and their variables, the table's own indices before the template's."""
    if template is None and table.name != "scalar":
        raise ViewError(f"{where}: template {table.name} is not defined")
    if "index_3" in table.attributes or (template is not None and "index_3" in template.attributes):
        raise ViewError(f"{where}: three-index tables are not read")
    axes, variables = [], []
    for position in (1, 2):
        source = next((group for group in (table, template)
                       if group is not None and f"index_{position}" in group.attributes), None)
        if source is None:
            break
        rows = quoted_rows(source.attributes[f"index_{position}"], f"{where} index_{position}")
        axis = rows[0]
        if len(rows) != 1 or any(later <= earlier for earlier, later in zip(axis, axis[1:])):
            raise ViewError(f"{where}: index_{position} is not one increasing list")
        variable = template.attributes.get(f"variable_{position}") if template is not None else None
        if not variable:
            raise ViewError(f"{where}: template {table.name} has no variable_{position}")
        axes.append(tuple(axis))
        variables.append(variable)
    return tuple(axes), tuple(variables)


def table_values(table, axes, where):
    rows = quoted_rows(table.attributes.get("values", ""), f"{where} values")
    if len(axes) == 2:
        shape_ok = len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows)
    else:
        shape_ok = sum(len(row) for row in rows) == (len(axes[0]) if axes else 1)
    if not shape_ok:
        sizes = " by ".join(str(len(axis)) for axis in axes) or "1"
        raise ViewError(f"{where}: values are {' + '.join(str(len(row)) for row in rows)}, "
                        f"not {sizes} as its indices give")
    return [value for row in rows for value in row]


def library_arcs(library, path):
    """Return the library's time scale to ps and {key: Entry} of its one cell's pins and arcs."""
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
                value = number(pin.attributes[name], f"{path}: pin {pin.name} {name}")
                entries[(pin.name, name)] = Entry(kind, [value * (scale if kind == "transition" else 1.0)],
                                                  (), (), None, False)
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
                where = f"{path}: pin {pin.name} {label} {table.kind}"
                axes, variables = table_shape(table, templates.get(table.name), where)
                values = [value * scale for value in table_values(table, axes, where)]
                entries[(pin.name, f"{label} {table.kind}")] = Entry(
                    "time", values, axes, variables, timing.attributes.get("timing_type", "combinational"),
                    "sdf_cond" in timing.attributes)
    return scale, entries


# Table lookup
def segment(axis, value):
    """Return the two index positions around a value and its fraction of the way between them."""
    if len(axis) == 1:
        return 0, 0, 0.0
    lower = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return lower, lower + 1, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def look_up(entry, point):
    """Return a table's value at a point, bilinear between its index values.

    Past the first or last index the end segment is extended linearly, as the timer does, rather
    than clamped, because the earlier layout's slew or load points can lie just outside the table.
    """
    if not point:
        return entry.values[0]
    first_low, first_high, first_fraction = segment(entry.axes[0], point[0])
    if len(point) == 1:
        low, high = entry.values[first_low], entry.values[first_high]
        return low + first_fraction * (high - low)
    width = len(entry.axes[1])
    second_low, second_high, second_fraction = segment(entry.axes[1], point[1])
    edges = []
    for row in (first_low, first_high):
        low, high = entry.values[row * width + second_low], entry.values[row * width + second_high]
        edges.append(low + second_fraction * (high - low))
    return edges[0] + first_fraction * (edges[1] - edges[0])


def grid(axes):
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def compare_liberty(old_path, new_path):
    old = library_arcs(read_liberty(old_path), old_path)[1]
    new = library_arcs(read_liberty(new_path), new_path)[1]
    only = [("missing in the new view", key) for key in sorted(set(old) - set(new))]
    only += [("new in the new view", key) for key in sorted(set(new) - set(old))]
    changes = []
    for key in sorted(set(old) & set(new)):
        old_entry, new_entry = old[key], new[key]
        if len(old_entry.axes) != len(new_entry.axes):
            changes.append(Change(key, old_entry.kind, None, None, None, "table dimensions differ, not compared",
                                  None, None, False))
            continue
        if old_entry.variables != new_entry.variables:
            changes.append(Change(key, old_entry.kind, None, None, None, "table variables differ, not compared",
                                  None, None, False))
            continue

        # Take the new table at the old table's index points when their axes differ
        interpolated = old_entry.axes != new_entry.axes
        if interpolated:
            after_values = [look_up(new_entry, point) for point in grid(old_entry.axes)]
        else:
            after_values = new_entry.values

        worst = None
        for before, after in zip(old_entry.values, after_values):
            delta = after - before
            relative = abs(delta) / abs(before) if before else (0.0 if not delta else float("inf"))
            if worst is None or abs(delta) > abs(worst[0]):
                worst = (delta, relative, before)
        flagged_relative = max((abs(after - before) / abs(before) if before else float("inf") if after != before else 0.0)
                               for before, after in zip(old_entry.values, after_values))
        deltas = [after - before for before, after in zip(old_entry.values, after_values)]
        changes.append(Change(key, old_entry.kind, worst[0], worst[1], worst[2], flagged_relative,
                              max(deltas), min(deltas), interpolated))
    return old, only, changes


def beyond(change):
    """Tell whether a change passes 0.5 ps (times) or 1% of the old value."""
    if change.delta is None:
        return True
    return (change.kind in ("time", "transition") and abs(change.delta) > TIME_LIMIT_PS) \
        or change.worst_relative > RELATIVE_LIMIT


# Summary by arc kind
def summary_kind(key, entry):
    if entry.kind != "time":
        return "pin capacitance" if key[1] in CAPACITANCES else None
    table = key[1].rsplit(" ", 1)[1]
    kinds = {"setup_rising": "setup (setup_rising)", "hold_rising": "hold (hold_rising)",
             "minimum_period": "minimum period", "min_pulse_width": "pulse width (min_pulse_width)",
             "min_clock_tree_path": "clock tree path", "max_clock_tree_path": "clock tree path"}
    if entry.timing_type == "rising_edge":
        if table.endswith("transition"):
            return "output transition (rising_edge)"
        return "clock to output, early (sdf_cond)" if entry.early else "clock to output, late (rising_edge)"
    return kinds.get(entry.timing_type, f"other ({entry.timing_type})")


def summary_rows(entries, changes):
    arcs = {}
    for change in changes:
        kind = summary_kind(change.key, entries[change.key])
        if kind is None:
            continue
        pin, name = change.key
        arc = pin if kind == "pin capacitance" else (pin, name.rsplit(" ", 1)[0])
        table = name.rsplit(" ", 1)[-1]
        side = "" if kind == "pin capacitance" else "rise" if "rise" in table else "fall"
        row = arcs.setdefault(kind, {"arcs": set(), "interpolated": set(), "beyond": set(), "increase": None,
                                     "decrease": None})
        row["arcs"].add(arc)
        if change.interpolated:
            row["interpolated"].add(arc)
        if beyond(change):
            row["beyond"].add(arc)
        if change.increase is not None and change.increase > 0 and \
                (row["increase"] is None or change.increase > row["increase"][0]):
            row["increase"] = (change.increase, pin, side)
        if change.decrease is not None and change.decrease < 0 and \
                (row["decrease"] is None or change.decrease < row["decrease"][0]):
            row["decrease"] = (change.decrease, pin, side)
    order = list(SUMMARY_KINDS) + sorted(set(arcs) - set(SUMMARY_KINDS))
    return [(kind, arcs[kind]) for kind in order if kind in arcs]


def summary_table(entries, changes):
    lines = [f"  {'arc kind':<36}{'arcs':>6}{'by interpolation':>18}  {'largest increase':<36}"
             f"{'largest decrease':<36}{'beyond':>7}"]
    for kind, row in summary_rows(entries, changes):
        unit = "fF" if kind == "pin capacitance" else "ps"
        cells = []
        for extreme in (row["increase"], row["decrease"]):
            if extreme is None:
                cells.append("none")
            else:
                value, pin, side = extreme
                cells.append(f"{value:+.3f} {unit} at {pin}" + (f" {side}" if side else ""))
        lines.append(f"  {kind:<36}{len(row['arcs']):>6}{len(row['interpolated']):>18}  {cells[0]:<36}"
                     f"{cells[1]:<36}{len(row['beyond']):>7}")
    return lines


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
            times = [change for change in changes if change.kind == "time"]
            capacitances = [change for change in changes if change.kind != "time"]
            changed = [change for change in changes if change.delta is None or change.delta != 0]
            flagged = [change for change in changes if beyond(change)]
            arcs = {key[0] + " " + key[1].rsplit(" ", 1)[0] for key in entries if entries[key][0] == "time"}
            say(f"Liberty {corner}: {new_lib} against {old_lib}")
            say(f"  {len(arcs)} timing arcs in {len(times)} tables, {len(capacitances)} pin values; "
                f"{len(changed)} tables or values changed, {len(flagged)} beyond {TIME_LIMIT_PS} ps or "
                f"{RELATIVE_LIMIT:.0%}, {len(only)} only in one view")
            interpolated = [change for change in times if change.interpolated]
            if interpolated:
                direct = [change for change in times if not change.interpolated and change.delta is not None]
                say(f"  {len(interpolated)} tables compared at the old index points by interpolation in the new "
                    f"table, {len(direct)} directly")
                for label, group in (("compared directly", direct), ("compared by interpolation", interpolated)):
                    if group and len(group) <= TABLES_LISTED and len(group) <= len(times) - len(group):
                        say(f"  {label}: " + ", ".join(f"{change.key[0]} {change.key[1]}" for change in group))
            for what, key in only:
                say(f"  {what}: {key[0]} {key[1]}")
                failures.append(corner)
            for label, group in (("timing", times), ("pin value", capacitances)):
                sized = [change for change in group if change.delta]
                if not sized:
                    say(f"  largest {label} change: none")
                else:
                    largest = max(sized, key=lambda change: abs(change.delta))
                    unit = "ps" if largest.kind in ("time", "transition") else "fF"
                    say(f"  largest {label} change: {largest.delta:+.3f} {unit} ({largest.relative:.4%} of "
                        f"{largest.before:.3f}) at {largest.key[0]} {largest.key[1]}")
            by_pin = {}
            for change in changed:
                by_pin[change.key[0]] = by_pin.get(change.key[0], 0) + 1
            if by_pin:
                say("  changed tables by pin: " + ", ".join(f"{pin} {count}" for pin, count in
                                                           sorted(by_pin.items(), key=lambda item: -item[1])[:8])
                    + (f" and {len(by_pin) - 8} more pins" if len(by_pin) > 8 else ""))

            # Summarize the boundary arcs by kind
            say(f"  Summary by arc kind, largest change at any index point, arcs beyond {TIME_LIMIT_PS} ps or "
                f"{RELATIVE_LIMIT:.0%}:")
            for line in summary_table(entries, changes):
                say(line)

            for change in sorted(flagged, key=lambda change: -abs(change.delta or 0))[:args.list]:
                key = change.key
                if change.delta is None:
                    say(f"    {key[0]} {key[1]}: {change.worst_relative}")
                else:
                    unit = "ps" if change.kind in ("time", "transition") else "fF"
                    say(f"    {key[0]:<18} {key[1]:<56} {change.delta:+8.3f} {unit} ({change.relative:.3%}), "
                        f"worst relative {change.worst_relative:.2%}"
                        + (", interpolated" if change.interpolated else ""))
            if len(flagged) > args.list:
                say(f"    and {len(flagged) - args.list} more")
            say()
    except ViewError as error:
        print(f"compare views: FAIL {error}")
        # Remove an earlier report, so that it is not read as this run's
        if args.out and Path(args.out).exists():
            Path(args.out).unlink()
        return 1
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"compare views: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
