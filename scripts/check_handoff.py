#!/usr/bin/env python3
"""Hand-off read-back check"""

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow/handoff"))
from liberty_power import PowerError, compare, signoff_power  # noqa: E402
from spares import VIEW as SPARE_VIEW, Layout, SpareError, check_list, read_sizes  # noqa: E402

CORNERS = ("SS", "TT", "FF")
COLUMNS = ("file", "level", "view", "corner", "estimate", "run", "commit", "sha256")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# Pin faces of the plan by level. The first pattern that matches a pin gives its face.
FACES = {
    "gmvc_bank": [("*", "east")],
    "gmvc_bank tall": [("*", "north")],
    "gmvc": [("req_*", "south"), ("rsp_*", "south"), ("clk", "south"), ("ld_*", "north"),
             ("ring_*", "west"), ("scan_*", "west"), ("rst_n", "west")],
}
WARNING = re.compile(r"^\[(WARNING|ERROR) ")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, what, message):
        print(f"check: {'PASS' if ok else 'FAIL'} {what}: {message}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def instantiated_levels(rows, folder, level):
    """Return the other levels that the level's netlists instantiate."""
    others = {row["level"] for row in rows} - {level}
    found = set()
    for row in rows:
        if row["level"] == level and row["file"].endswith(".v") and (folder / row["file"]).is_file():
            text = (folder / row["file"]).read_text()
            found |= {other for other in others if re.search(rf"^\s*{re.escape(other)}\s+\S+\s*\(", text, re.M)}
    return found


def check_gds(path, level, parts):
    """Read a GDS back, and check that each partition that the level instantiates is merged in."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"top cells {tops}, expected {level}")
    top = layout.cell(level)
    found = [f"top cell {level}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um"]
    for part in sorted(parts):
        cell = layout.cell(part)
        if cell is None:
            raise ValueError(f"no cell {part}")
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if not any(not cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
            raise ValueError(f"{part} is placed {copies} times but holds no layout")
        found.append(f"{part} merged, placed {copies} times")
    return ", ".join(found)


def read_lef_pins(text):
    """Return the macro name, its size and each pin's use and port rectangles from LEF text."""
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", macro.group(2), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", pin.group(2))
        ports = [[tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port)]
                 for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\n", pin.group(2), re.M | re.S)]
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", ports)
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def face_of(rects, width, height):
    """Return the edge of the outline that a pin's rectangles touch."""
    faces = set()
    for x0, y0, x1, y1 in rects:
        if min(x0, x1) <= 0:
            faces.add("west")
        if max(x0, x1) >= width:
            faces.add("east")
        if min(y0, y1) <= 0:
            faces.add("south")
        if max(y0, y1) >= height:
            faces.add("north")
    return faces.pop() if len(faces) == 1 else "none" if not faces else "corner"


def check_lef(path, level, outline):
    """Check the pin faces and the supply pins of a LEF abstract."""
    name, width, height, pins = read_lef_pins(Path(path).read_text())
    if name != level:
        raise ValueError(f"macro {name}, expected {level}")
    wrong = []
    count = 0
    for pin, (use, ports) in sorted(pins.items()):
        if pin in SUPPLIES:
            continue
        faces = FACES.get(f"{level} {outline}", FACES[level])
        expected = next((face for pattern, face in faces if fnmatch.fnmatchcase(pin, pattern)), "none")
        face = face_of([rect for port in ports for rect in port], width, height)
        count += 1
        if face != expected:
            wrong.append(f"{pin} on {face}, the plan gives {expected}")
    if wrong:
        raise ValueError(f"{len(wrong)} pins off their face: {'; '.join(wrong[:5])}")
    supplies = []
    for net, use in SUPPLIES.items():
        if net not in pins or pins[net][0] != use:
            raise ValueError(f"no {use} pin {net}")
        ports = pins[net][1]
        if len(ports) != 1 or not ports[0]:
            raise ValueError(f"{net} has {len(ports)} ports")
        supplies.append(f"{net} one port of {len(ports[0])} shapes")
    return f"{count} signal pins on their faces, {', '.join(supplies)}"


def check_table(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or "port" not in rows[0]:
        raise ValueError("no rows with a port column")
    return f"{len(rows)} rows"


def check_power(path, level, signoff_dir, note, accept_open, suffix):
    """Hold a Liberty view's power, and the figures in its manifest note, to the level's sign-off report."""
    total, leakage, report = signoff_power(signoff_dir, level, accept_open, level + suffix)
    summary = compare(Path(path).read_text(), level, total, leakage)
    noted = re.search(r"bench workload, ([\d.]+) mW, of which ([\d.]+) mW leakage", note)
    if not noted:
        raise PowerError("the manifest note gives no power")
    if (float(noted.group(1)), float(noted.group(2))) != (round(total, 3), round(leakage, 3)):
        raise PowerError(f"the manifest note gives {noted.group(1)} mW with {noted.group(2)} mW leakage, "
                         f"the report {total:.3f} mW with {leakage:.3f} mW")
    return f"{summary}, from {report}"


def check_spares(rows, folder, defs, lefs, results):
    """Hold every level's spare-cell list to the level's final DEF and to its partitions' dies."""
    layouts = {}

    def layout(level):
        if level not in defs:
            raise SpareError(f"no final DEF given for {level}")
        if level not in layouts:
            layouts[level] = Layout(defs[level])
        return layouts[level]

    try:
        sizes = read_sizes(lefs)
        if not sizes:
            raise SpareError("no cell sizes in the LEF files given")
    except SpareError as error:
        results.report(False, "spare-cell lists", str(error))
        return
    levels = sorted({row["level"] for row in rows})
    for level in levels:
        lists = [row for row in rows if row["level"] == level and row["view"] == SPARE_VIEW]
        if len(lists) != 1:
            results.report(False, f"spares of {level}", f"the manifest has {len(lists)} spare-cell lists, not one")
            continue
        name = lists[0]["file"]
        if not (folder / name).is_file():
            results.report(False, f"spares {name}", "not checked, because the list is missing")
            continue
        try:
            # Take as partitions the levels that the netlists or the DEF instantiate
            parts = instantiated_levels(rows, folder, level)
            parts |= {other for other in levels if other != level and other in defs
                      and layout(level).instances_of(layout(other).design)}
            others = [layout(other) for other in sorted(parts)]
            results.report(True, f"spares {name}", check_list(folder / name, layout(level), others, sizes))
        except SpareError as error:
            results.report(False, f"spares {name}", str(error))


def in_folder(rows, folder_name, suffix, level=None):
    """Return the files of one kind in one folder of the manifest, of one level or of any."""
    return [row for row in rows if row["file"].endswith(suffix) and str(Path(row["file"]).parent) == folder_name
            and (level is None or row["level"] == level)]


def read_sessions(rows, folder):
    """Plan the read-back sessions of every corner.

    Each netlist is linked on its own against the kit and every abstract. A folder that holds the
    netlists of several levels is also linked as one hierarchy, named after the folder, with each
    partition's parasitics read for every instance of it."""
    def paths(chosen):
        return " ".join(str(folder / row["file"]) for row in chosen)

    lefs = [row for row in rows if row["file"].endswith(".lef")]
    sessions = []
    for corner in CORNERS:
        libs = [row for row in rows if row["file"].endswith(".lib") and row["corner"] == corner]
        for netlist in [row for row in rows if row["file"].endswith(".v")]:
            place = str(Path(netlist["file"]).parent)
            sessions.append({
                "READBACK_CORNER": corner,
                "READBACK_TOP": netlist["level"],
                "READBACK_NETLISTS": paths([netlist]),
                "READBACK_LEFS": paths(lefs),
                "READBACK_LIBS": paths(libs),
                "READBACK_SPEFS": paths(in_folder(rows, place, ".spef", netlist["level"])),
                "READBACK_SDCS": paths(in_folder(rows, place, ".sdc", netlist["level"])),
            })
        for place in sorted({str(Path(row["file"]).parent) for row in rows}):
            netlists = in_folder(rows, place, ".v")
            if len({row["level"] for row in netlists}) < 2 or place not in {row["level"] for row in netlists}:
                continue
            parts = [row for row in netlists if row["level"] != place]
            blocks = [row for row in in_folder(rows, place, ".spef") if row["level"] != place]
            sessions.append({
                "READBACK_CORNER": corner,
                "READBACK_TOP": place,
                "READBACK_HIER": "1",
                "READBACK_NETLISTS": paths(parts + in_folder(rows, place, ".v", place)),
                "READBACK_SPEFS": paths(in_folder(rows, place, ".spef", place)),
                "READBACK_BLOCK_SPEFS": " ".join(f"{row['level']} {folder / row['file']}" for row in blocks),
                "READBACK_SDCS": paths(in_folder(rows, place, ".sdc", place)),
            })
    return sessions


def run_session(command, script, session, log_path, results, folder, reported):
    """Run one read-back session and report each view that it read, once a corner unless it fails."""
    corner = session["READBACK_CORNER"]
    where = f"{corner} in the hierarchy" if "READBACK_HIER" in session else corner
    netlists = [str(Path(path).relative_to(folder)) for path in session["READBACK_NETLISTS"].split()]
    label = f"{' with '.join(reversed(netlists))} at {where}"
    print(f"check: reading {label}", flush=True)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + [str(script)], env=dict(os.environ, **session),
                                    stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            results.report(False, f"session {label}", f"cannot run {command}: {error}")
            return
    lines = Path(log_path).read_text().splitlines()
    open_view = None
    warnings = []
    for line in lines:
        begin = re.match(r"^readback: begin (\S+) (\S+)$", line)
        end = re.match(r"^readback: end (\S+) (\S+), (.*)$", line)
        if begin:
            open_view, warnings = begin.groups(), []
        elif end and open_view:
            kind, path = open_view
            what = f"{kind} {Path(path).relative_to(folder)} at {where}"
            if warnings:
                results.report(False, what, "; ".join(warnings[:3]))
            elif kind == "netlist" or (what, end.group(3)) not in reported:
                results.report(True, what, end.group(3))
                reported.add((what, end.group(3)))
            open_view = None
        elif open_view and WARNING.match(line):
            warnings.append(line)
    if open_view:
        kind, path = open_view
        errors = (warnings + [line for line in lines if line.startswith("Error")])[-3:]
        results.report(False, f"{kind} {Path(path).relative_to(folder)} at {where}",
                       "; ".join(errors) or "the session stopped")
    if status != 0 or "readback: done" not in lines:
        results.report(False, f"session {label}", f"exit {status}, log {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True, help="MANIFEST.csv of the hand-off folder")
    parser.add_argument("--layout-tool", required=True, help="command that runs a layout script")
    parser.add_argument("--script", default=str(Path(__file__).resolve().parent.parent / "flow/handoff/readback.tcl"),
                        help="the layout tool's read-back script")
    parser.add_argument("--logs", required=True, help="folder for the sessions' logs")
    parser.add_argument("--signoff-dir", required=True, help="folder with each level's sign-off report.json")
    parser.add_argument("--accept-open", action="store_true",
                        help="take a sign-off report whose failures are all pending (OPEN) as well as a passing one")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level's final DEF, which its spare-cell list must match")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF with the spare cells' sizes")
    parser.add_argument("--outline", choices=("base", "tall"), default="base",
                        help="outline of the views, which names the sign-off runs and the partition's pin edge")
    args = parser.parse_args()
    defs = dict(entry.split("=", 1) for entry in args.defs)
    results = Results()

    # Read the manifest
    manifest = Path(args.manifest)
    folder = manifest.parent.resolve()
    try:
        with open(manifest, newline="") as table:
            rows = list(csv.DictReader(table))
        missing_columns = [column for column in COLUMNS if column not in (rows[0] if rows else {})]
        if not rows or missing_columns:
            raise ValueError(f"no rows, or no column {', '.join(missing_columns)}")
    except (OSError, ValueError) as error:
        results.report(False, "manifest", str(error))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    results.report(True, "manifest", f"{len(rows)} files, run '{rows[0]['run']}', commit {rows[0]['commit']}")

    # Check that each file is there as written
    present = []
    for row in rows:
        path = folder / row["file"]
        if not path.is_file():
            results.report(False, row["file"], "missing")
        elif sha256(path) != row["sha256"]:
            results.report(False, row["file"], "differs from its checksum in the manifest")
        else:
            results.report(True, row["file"], f"{path.stat().st_size} bytes, checksum matches")
            present.append(row)

    # Read back the GDS, the abstracts' pins and the budget table
    for row in present:
        path = folder / row["file"]
        if row["view"] == SPARE_VIEW:
            continue
        checks = {".gds": lambda: check_gds(path, row["level"], instantiated_levels(rows, folder, row["level"])),
                  ".lef": lambda: check_lef(path, row["level"], args.outline),
                  ".csv": lambda: check_table(path)}
        check = checks.get(path.suffix)
        if check is None:
            continue
        try:
            results.report(True, f"{path.suffix[1:]} {row['file']}", check())
        except Exception as error:
            results.report(False, f"{path.suffix[1:]} {row['file']}", str(error))

    # Hold each Liberty view's power to its sign-off report
    for row in present:
        if row["file"].endswith(".lib"):
            try:
                message = check_power(folder / row["file"], row["level"], args.signoff_dir, row.get("note") or "",
                                      args.accept_open, "_tall" if args.outline == "tall" else "")
                results.report(True, f"power {row['file']}", message)
            except (OSError, PowerError) as error:
                results.report(False, f"power {row['file']}", str(error))

    # Hold the spare-cell lists to the final layouts
    check_spares(rows, folder, defs, args.cell_lef, results)

    # Load the abstracts and timing models in the layout tool, link each netlist, read its parasitics and SDC
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    if len(present) < len(rows):
        results.report(False, "layout tool read-back", "not run, because files are missing")
    else:
        reported = set()
        for index, session in enumerate(read_sessions(rows, folder)):
            log_path = logs / f"session{index:02d}_{session['READBACK_TOP']}_{session['READBACK_CORNER']}.log"
            run_session(args.layout_tool, args.script, session, log_path, results, folder, reported)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
