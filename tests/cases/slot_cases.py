#!/usr/bin/env python3
"""Slot check cases"""

import argparse
import filecmp
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_slot  # noqa: E402
from outline_list import OutlineError, read_def, to_um, to_units  # noqa: E402

OUT = Path("build/slot_cases")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
LEF_PIN = re.compile(r"^[ \t]*PIN (\S+)\n(.*?)^[ \t]*END \1\n", re.M | re.S)
LEF_RECT = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


class CaseError(Exception):
    pass


# Statement edits

def edit_section(text, section, changes):
    """Rewrite the named statements of a DEF section; a change that gives None drops its statement."""
    header = re.search(rf"^{section} \d+ ;\n", text, re.M)
    if not header:
        raise CaseError(f"no {section} section")
    end = text.index(f"END {section}\n", header.end())
    statements = text[header.end():end].split(";")
    tail = statements.pop()
    kept = []
    left = set(changes)
    for statement in statements:
        words = statement.split()
        name = words[1] if len(words) > 1 else None
        if name in changes:
            left.discard(name)
            statement = changes[name](statement)
            if statement is None:
                continue
        kept.append(statement)
    if left:
        raise CaseError(f"{', '.join(sorted(left))} not found in {section}")
    body = "".join(statement + ";" for statement in kept) + tail
    return text[:header.start()] + f"{section} {len(kept)} ;\n" + body + text[end:]


def moved(dx, dy):
    def change(statement):
        if not PLACEMENT.search(statement):
            raise CaseError(f"no placement in '{statement.strip()[:60]}'")
        return PLACEMENT.sub(lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + dx} "
                                           f"{int(match.group(3)) + dy} ) {match.group(4)}", statement)
    return change


def turned(orientation):
    def change(statement):
        if not PLACEMENT.search(statement):
            raise CaseError(f"no placement in '{statement.strip()[:60]}'")
        return PLACEMENT.sub(lambda match: match.group(0).rsplit(" ", 1)[0] + " " + orientation, statement)
    return change


def placed_at(placement):
    def change(statement):
        return PLACEMENT.sub(lambda match: f"+ {match.group(1)} ( {placement[1]} {placement[2]} ) {match.group(4)}",
                             statement)
    return change


def set_die(text, die):
    new, count = re.subn(r"^DIEAREA .*;$", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;", text, 1, re.M)
    if not count:
        raise CaseError("no DIEAREA line")
    return new


def first_signal_pin(lef):
    for match in LEF_PIN.finditer(lef):
        if "USE SIGNAL" in match.group(2) and LEF_RECT.search(match.group(2)):
            return match
    raise CaseError("no signal pin with a RECT in the LEF")


def replace_rect(lef, new_rect):
    """Give the first signal pin's first shape from new_rect(x1, y1, x2, y2) in its place."""
    pin = first_signal_pin(lef)
    rect = LEF_RECT.search(pin.group(2))
    start = pin.start(2) + rect.start()
    end = pin.start(2) + rect.end()
    return pin.group(1), lef[:start] + new_rect(*(Decimal(value) for value in rect.groups())) + lef[end:]


# Good inputs, read once for the edits

class Layout:
    def __init__(self, def_path, lef_path):
        self.def_text = Path(def_path).read_text()
        self.lef_text = Path(lef_path).read_text()
        layout = read_def(def_path)
        self.units = layout["units"]
        xs = [x for x, _ in layout["die"]]
        ys = [y for _, y in layout["die"]]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.pins = layout["pins"]
        self.components = check_slot.read_components(def_path)
        (self.bank_width, self.bank_height), bank_pins = check_slot.read_macro(
            lef_path, check_slot.BANK_MASTER, self.units)
        self.bank_signal_pins = [pin for pin in bank_pins.values() if pin["use"] not in check_slot.SUPPLY_USES]

    def units_of(self, microns):
        return to_units(microns, self.units, "case")

    def um(self, value):
        return to_um(value, self.units)

    def first_pin(self, pattern):
        for pin in self.pins:
            if re.match(pattern, pin["name"]):
                return pin["name"], check_slot.pin_boxes(pin)
        raise CaseError(f"no pin {pattern}")

    def pins_of(self, side):
        patterns = dict(check_slot.PIN_GROUPS)[side]
        return [pin["name"] for pin in self.pins
                if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]

    def bank_box(self, name):
        _, x, y, orientation = self.components[name]["placement"]
        width, height = (self.bank_width, self.bank_height) if orientation in ("N", "S", "FN", "FS") \
            else (self.bank_height, self.bank_width)
        return x, y, x + width, y + height


# Each case gives the DEF text, the LEF text (None for no file) and the line that the check must print

def clean(layout):
    return layout.def_text, layout.lef_text, "slot: PASS"


def die_wide(layout):
    die = list(layout.die)
    die[2] = die[0] + layout.units_of(check_slot.DIE_WIDTH_LIMIT) + layout.units_of("0.2")
    return set_die(layout.def_text, die), layout.lef_text, \
        f"die width {layout.um(die[2] - die[0])} um, limit {check_slot.DIE_WIDTH_LIMIT}"


def die_tall(layout):
    die = list(layout.die)
    die[3] = die[1] + layout.units_of(check_slot.DIE_HEIGHT_LIMIT) + layout.units_of("0.2")
    text = set_die(layout.def_text, die)
    text = edit_section(text, "PINS", {name: moved(0, die[3] - layout.die[3]) for name in layout.pins_of("north")})
    return text, layout.lef_text, f"die height {layout.um(die[3] - die[1])} um, limit {check_slot.DIE_HEIGHT_LIMIT}"


def request_north(layout):
    name, boxes = layout.first_pin(r"req_")
    text = edit_section(layout.def_text, "PINS", {name: moved(0, layout.die[3] - max(box[3] for box in boxes))})
    return text, layout.lef_text, f"{name} on the north edge"


def load_west(layout):
    name, boxes = layout.first_pin(r"ld_")
    dx = layout.die[0] - min(box[0] for box in boxes)
    dy = (layout.die[1] + layout.die[3]) // 2 - (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2
    text = edit_section(layout.def_text, "PINS", {name: moved(dx, dy)})
    return text, layout.lef_text, f"{name} on the west edge"


def bank1_unmirrored(layout):
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank1": turned("N")})
    return text, layout.lef_text, "u_bank1 orientation N, wanted FN"


def channel_wide(layout):
    gap = layout.bank_box("u_bank1")[0] - layout.bank_box("u_bank0")[2]
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank1": moved(layout.units_of("12.5") - gap, 0)})
    return text, layout.lef_text, f"south channel, u_bank0 to u_bank1: 12.500 um, limit {check_slot.CHANNEL_LIMIT}"


def channel_closed(layout):
    gap = layout.bank_box("u_bank3")[0] - layout.bank_box("u_bank2")[2]
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank3": moved(-gap, 0)})
    return text, layout.lef_text, f"north channel, u_bank2 to u_bank3: 0.000 um, limit {check_slot.CHANNEL_LIMIT}"


def partition_pin_east(layout):
    width = Decimal(layout.um(layout.bank_width))
    middle = Decimal(layout.um(layout.bank_height // 2))
    name, lef = replace_rect(layout.lef_text, lambda x1, y1, x2, y2:
                             f"RECT {width - (y2 - y1)} {middle} {width} {middle + (x2 - x1)} ;")
    return layout.def_text, lef, f"{name} on the east edge"


def banks_swapped(layout):
    first = layout.components["u_bank0"]["placement"]
    second = layout.components["u_bank1"]["placement"]
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank0": placed_at(second), "u_bank1": placed_at(first)})
    return text, layout.lef_text, "u_bank0 south-east, wanted south-west"


def bank2_facing_away(layout):
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank2": turned("N")})
    count = len(layout.bank_signal_pins)
    return text, layout.lef_text, f"u_bank2 pins face the band: 0 of {count} on its south edge"


def bank3_missing(layout):
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank3": lambda statement: None})
    return text, layout.lef_text, "u_bank3 missing from COMPONENTS"


def pin_unplaced(layout):
    name, _ = layout.first_pin(r"ring_|scan_")
    text = edit_section(layout.def_text, "PINS", {name: lambda statement: PLACEMENT.sub("", statement)})
    return text, layout.lef_text, f"{name} has no placement"


def pin_ungrouped(layout):
    name, _ = layout.first_pin(r"req_")
    other = "probe_" + name[len("req_"):]
    text = edit_section(layout.def_text, "PINS", {name: lambda statement: statement.replace(name, other)})
    return text, layout.lef_text, f"{other} in no group"


def north_pins_gone(layout):
    text = edit_section(layout.def_text, "PINS", {name: lambda statement: None for name in layout.pins_of("north")})
    return text, layout.lef_text, "north pins (ld_*): 0 of 0 on the north edge"


def component_unread(layout):
    text = edit_section(layout.def_text, "COMPONENTS", {"u_bank2": lambda statement: statement.rstrip() +
                                                         " + GENERATE u_bank2_gen "})
    return text, layout.lef_text, "'+ GENERATE' is not read by this check"


def components_gone(layout):
    start = re.search(r"^COMPONENTS \d+ ;\n", layout.def_text, re.M).start()
    end = layout.def_text.index("END COMPONENTS\n") + len("END COMPONENTS\n")
    return layout.def_text[:start] + layout.def_text[end:], layout.lef_text, "has no COMPONENTS section"


def pins_cut(layout):
    start = re.search(r"^PINS \d+ ;\n", layout.def_text, re.M).end()
    cut = layout.def_text.index(";\n", start) + 2
    return layout.def_text[:cut], layout.lef_text, "PINS section has no END PINS"


def partition_polygon(layout):
    name, lef = replace_rect(layout.lef_text, lambda x1, y1, x2, y2:
                             f"POLYGON {x1} {y1} {x2} {y1} {x2} {y2} {x1} {y2} ;")
    return layout.def_text, lef, f"'POLYGON' in pin {name} is not read by this check"


def partition_no_size(layout):
    lef, count = re.subn(r"^\s*SIZE .*\n", "", layout.lef_text, 1, re.M)
    if not count:
        raise CaseError("no SIZE line in the LEF")
    return layout.def_text, lef, f"MACRO {check_slot.BANK_MASTER} has no SIZE"


def no_abstract(layout):
    return layout.def_text, None, "slot: FAIL, cannot read"


CASES = [
    ("clean", clean, 0),
    ("die wide", die_wide, 1),
    ("die tall", die_tall, 1),
    ("request pin north", request_north, 1),
    ("load pin west", load_west, 1),
    ("bank1 unmirrored", bank1_unmirrored, 1),
    ("channel wide", channel_wide, 1),
    ("channel closed", channel_closed, 1),
    ("partition pin east", partition_pin_east, 1),
    ("banks swapped", banks_swapped, 1),
    ("bank2 facing away", bank2_facing_away, 1),
    ("bank3 missing", bank3_missing, 1),
    ("pin unplaced", pin_unplaced, 1),
    ("pin in no group", pin_ungrouped, 1),
    ("north pins gone", north_pins_gone, 1),
    ("component unread", component_unread, 1),
    ("components gone", components_gone, 1),
    ("pins cut", pins_cut, 1),
    ("partition polygon", partition_polygon, 1),
    ("partition without size", partition_no_size, 1),
    ("no abstract", no_abstract, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="a good tall top DEF (default: the fixture)")
    parser.add_argument("--lef", help="a good partition LEF (default: the fixture)")
    parser.add_argument("--script", default=str(ROOT / "scripts/check_slot.py"), help="the check to run")
    parser.add_argument("cases", nargs="*", help="cases to run after the clean one (default: all)")
    args = parser.parse_args()
    def_path = os.path.abspath(args.def_path) if args.def_path else "tests/cases/slot_top.def"
    lef_path = os.path.abspath(args.lef) if args.lef else "tests/cases/slot_bank.lef"
    script = os.path.abspath(args.script)
    os.chdir(ROOT)
    unknown = set(args.cases) - {name for name, _, _ in CASES}
    if unknown:
        raise SystemExit(f"slot cases: no case {', '.join(sorted(unknown))}")

    # Read the good inputs
    print(f"slot cases: good inputs {def_path} and {lef_path}")
    try:
        layout = Layout(def_path, lef_path)
    except (OSError, OutlineError) as error:
        print(f"slot cases: FAIL, cannot read the good inputs: {error}")
        return 1
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    # Write the fixture again and compare, when it is the input
    if not args.def_path and not args.lef:
        fresh = OUT / "fixture"
        result = subprocess.run([sys.executable, "tests/cases/make_slot_fixture.py", "--out", str(fresh)],
                                capture_output=True, text=True)
        stale = [path for path in (def_path, lef_path)
                 if result.returncode or not filecmp.cmp(path, fresh / Path(path).name, shallow=False)]
        if stale:
            print(f"slot cases: FAIL, {' and '.join(stale)} not as the generator writes (exit {result.returncode}), "
                  "run python3 tests/cases/make_slot_fixture.py")
            return 1
        print("slot cases: the fixture is as its generator writes it")

    # Run the clean case first, then each bad copy
    wrong = 0
    ran = 0
    for name, case, expected in CASES:
        if args.cases and name not in args.cases and name != "clean":
            continue
        ran += 1
        folder = OUT / name.replace(" ", "_")
        folder.mkdir()
        def_path, lef_path = folder / "top.def", folder / "bank.lef"
        try:
            def_text, lef_text, line = case(layout)
        except CaseError as error:
            wrong += 1
            print(f"slot case {name}: WRONG, the bad copy cannot be written: {error}")
            continue
        def_path.write_text(def_text)
        if lef_text is not None:
            lef_path.write_text(lef_text)
        result = subprocess.run([sys.executable, script, "--def", str(def_path), "--lef", str(lef_path)],
                                capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        matched = next((text.strip() for text in lines if line in text), None)
        if result.returncode == expected and matched:
            print(f"slot case {name}: ok, exit {result.returncode}: {matched}")
        else:
            wrong += 1
            last = lines[-1] if lines else result.stderr.strip()[-200:] or "(no output)"
            print(f"slot case {name}: WRONG, exit {result.returncode} (expected {expected}): {last}")
            print(f"slot case {name}: expected the line '{line}', log in {folder / 'check.log'}")
        if name == "clean" and wrong:
            print("slot cases: FAIL, the check does not pass on the good inputs")
            return 1

    print(f"slot cases: {'FAIL' if wrong else 'PASS'}, {ran - wrong} of {ran} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
