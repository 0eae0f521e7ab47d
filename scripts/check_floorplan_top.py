#!/usr/bin/env python3
"""Top-level floorplan, scan and spare check"""

import argparse
import fnmatch
import re
import sys

import check_floorplan as floorplan

# DEF orientation of each placement name
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
TOLERANCE = 1e-3
SETTINGS = ["bank_master", "channel_limit", "column_limit", "wall_setback", "signal_layers", "tap_master", "row_height",
            "scan_chains", "synchronizer_first_stage", "spare_cells", "spare_flop", "spare_tie", "spare_pitch"]
LISTS = ["bank_places", "sram_columns", "macro_halo", "south_pins", "north_pins", "west_pins", "cell_lefs"]


def read_settings(path):
    """Source the settings and split the values that are lists."""
    settings = floorplan.read_settings(path, SETTINGS + LISTS, ("TOP_NETLIST", "TOP_SDC", "BANK_LEF"))
    for name in LISTS:
        settings[name] = floorplan.tcl_words(settings[name])
    return settings


def read_lef_sizes(paths):
    """Read the size of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_pin_centres(paths, macro):
    """Read the y centres of a macro's pin shapes, by pin and layer."""
    centres = {}
    for path in paths:
        text = open(path).read()
        body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}", text, re.M | re.S)
        if not body:
            continue
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body.group(1), re.M | re.S):
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    y0, y1 = float(words[2]), float(words[4])
                    centres.setdefault((pin.group(1), layer), []).append((y0 + y1) / 2)
    return centres


def read_def(path):
    """Read die, components, pins, blockages and routed layers of a DEF file."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"dbu": dbu, "die": die, "components": {}, "pins": {}, "blockages": [],
              "routed_layers": set(), "tracks": {}, "row_x": None}
    for match in re.finditer(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        layout["tracks"][match.group(3)] = (int(match.group(1)), int(match.group(2)))
    row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M)
    if row:
        layout["row_x"] = (int(row.group(1)), int(row.group(3)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if not match:
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        layout["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2), "x": int(match.group(4)) / dbu,
            "y": int(match.group(5)) / dbu, "orient": match.group(6),
            "halo": [int(v) / dbu for v in halo.groups()] if halo else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            layout["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1), "x": int(place.group(2)) / dbu,
                "y": int(place.group(3)) / dbu}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            layout["blockages"].append({"soft": bool(match.group(1)),
                                        "box": [int(v) / dbu for v in match.groups()[1:]]})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+)", section.group(1)):
            layout["routed_layers"].add(match.group(1))
    return layout


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    die = layout["die"]
    checker = Checker()
    check = checker.check
    print(f"Checking {args.def_file}")

    # Partitions
    print("Partitions")
    bank_master = settings["bank_master"]
    bank_width, bank_height = sizes[bank_master]
    banks = {}
    places = settings["bank_places"]
    for name, corner, orient in zip(places[0::3], places[1::3], places[2::3]):
        bank = components.get(name)
        check(bank is not None and bank["master"] == bank_master, f"{name} is a {bank_master}")
        if bank is None:
            continue
        banks[corner] = bank
        check(bank["orient"] == DEF_ORIENT[orient],
              f"{name} is {orient} (DEF {bank['orient']}, wanted {DEF_ORIENT[orient]})")
        west = bank["x"] + bank_width / 2 < (die[0] + die[2]) / 2
        south = bank["y"] + bank_height / 2 < (die[1] + die[3]) / 2
        where = ("south" if south else "north") + "-" + ("west" if west else "east")
        check(where == corner, f"{name} stands {where}, wanted {corner}")
    if len(banks) < 4:
        print("Stopped: not all partitions are placed")
        return 1

    # Partition grids
    print("Partition grids")
    dbu = layout["dbu"]
    centres = read_pin_centres(args.lef, bank_master)
    for corner, bank in sorted(banks.items()):
        flipped = bank["orient"] in ("FS", "S")
        off_track = []
        for (pin, layer), ys in centres.items():
            if layer not in ("M4", "M6") or layer not in layout["tracks"]:
                continue
            offset, step = layout["tracks"][layer]
            for y in ys:
                absolute = round((bank["y"] + (bank_height - y if flipped else y)) * dbu)
                if (absolute - offset) % step:
                    off_track.append(f"{pin} {layer}")
        check(not off_track, f"{corner} partition's M4 and M6 pins and straps on the top's tracks" +
              (f" ({len(off_track)} off, first {off_track[0]})" if off_track else ""))
        if layout["row_x"]:
            origin, site = layout["row_x"]
            check((round(bank["x"] * dbu) - origin) % site == 0, f"{corner} partition on the site grid")

    # Channels between the partitions of one side
    print("Channels")
    limit = float(settings["channel_limit"])
    for side in ("west", "east"):
        south, north = banks["south-" + side], banks["north-" + side]
        width = north["y"] - (south["y"] + bank_height)
        check(0 < width <= limit + TOLERANCE, f"{side} channel {width:.3f} um, limit {limit}")
    west_wall = banks["south-west"]["x"] + bank_width
    east_wall = banks["south-east"]["x"]
    print(f"  spine {east_wall - west_wall:.3f} um wide, x {west_wall:.3f} to {east_wall:.3f}")

    # Blockages and cells over the partitions
    print("Partition keep-outs")
    hard = [b["box"] for b in layout["blockages"] if not b["soft"]]
    for corner, bank in sorted(banks.items()):
        box = [bank["x"], bank["y"], bank["x"] + bank_width, bank["y"] + bank_height]
        covered = any(b[0] <= box[0] + TOLERANCE and b[1] <= box[1] + TOLERANCE and
                      b[2] >= box[2] - TOLERANCE and b[3] >= box[3] - TOLERANCE for b in hard)
        check(covered, f"hard placement blockage over the {corner} partition")
        inside = [name for name, c in components.items()
                  if c["master"] not in sizes and box[0] < c["x"] < box[2] and box[1] < c["y"] < box[3]]
        check(not inside, f"no cell on the {corner} partition" +
              (f" ({len(inside)}, first {inside[0]})" if inside else ""))

    # SRAM columns
    print("SRAM columns")
    specs = settings["sram_columns"]
    specs = list(zip(specs[0::4], specs[1::4], specs[2::4], [int(n) for n in specs[3::4]]))
    masters = {master for _, master, _, _ in specs}
    srams = [c for c in components.values() if c["master"] in masters]
    check(len(srams) == sum(n for *_, n in specs),
          f"{len(srams)} SRAMs placed, {sum(n for *_, n in specs)} wanted")
    columns = {}
    for sram in srams:
        columns.setdefault((round(sram["x"], 3), sram["orient"]), []).append(sram)
    columns = [columns[key] for key in sorted(columns)]
    check(len(columns) == len(specs), f"{len(columns)} columns, {len(specs)} wanted")
    column_limit = float(settings["column_limit"])
    boxes = []
    for (name, master, orient, count), column in zip(specs, columns):
        width, height = sizes[master]
        bottom = min(s["y"] for s in column)
        top = max(s["y"] + sizes[s["master"]][1] for s in column)
        x = column[0]["x"]
        boxes.append((x, x + width, column[0]["orient"]))
        check(all(s["master"] == master for s in column) and len(column) == count,
              f"{name}: {len(column)} x {column[0]['master']}, wanted {count} x {master}")
        check(top - bottom <= column_limit + TOLERANCE,
              f"{name}: {top - bottom:.3f} um tall, limit {column_limit}")
        check(column[0]["orient"] == DEF_ORIENT[orient],
              f"{name}: orientation {column[0]['orient']}, wanted {DEF_ORIENT[orient]}")
        check(bottom >= (die[1] + die[3]) / 2, f"{name}: in the north half (bottom at {bottom:.3f})")
        check(west_wall < x and x + width < east_wall, f"{name}: inside the spine")

    # Pin channels and set-backs
    print("Pin channels and set-backs")
    low, high = 12.0, 14.0
    for first, second in zip(boxes[0::2], boxes[1::2]):
        gap = second[0] - first[1]
        facing = first[2] == DEF_ORIENT["MY"] and second[2] == DEF_ORIENT["R0"]
        check(low - TOLERANCE <= gap <= high + TOLERANCE and facing,
              f"pin channel at x {first[1]:.3f}: {gap:.3f} um, pins facing it: {facing}")
    setback = float(settings["wall_setback"])
    for wall, gap in (("west", boxes[0][0] - west_wall), ("east", east_wall - boxes[-1][1])):
        check(abs(gap - setback) <= 0.5, f"{wall} set-back {gap:.3f} um, about {setback}")

    # Halos
    print("Halos")
    halo = [float(v) for v in settings["macro_halo"]]
    short = [name for name, c in sorted(components.items()) if c["master"] in sizes and (
        c["halo"] is None or min(c["halo"][0], c["halo"][2]) < halo[0] - TOLERANCE or
        min(c["halo"][1], c["halo"][3]) < halo[1] - TOLERANCE)]
    check(not short, f"every macro has a halo of at least {halo} um" +
          (f" ({len(short)} short, first {short[0]})" if short else ""))

    # Pin sides
    print("Pin sides")
    channel = (banks["south-west"]["y"] + bank_height, banks["north-west"]["y"])
    sides = [("south", settings["south_pins"] + ["clk"]), ("north", settings["north_pins"]),
             ("west", settings["west_pins"] + ["ring_clk"])]
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["x"] <= die[0] + 1:
            side = "west"
        elif pin["x"] >= die[2] - 1:
            side = "east"
        elif pin["y"] <= die[1] + 1:
            side = "south"
        else:
            side = "north"
        wanted = [s for s, patterns in sides if any(fnmatch.fnmatch(name, p) for p in patterns)]
        if not wanted or side != wanted[0]:
            wrong.append(f"{name} on the {side}, wanted {wanted[0] if wanted else 'no side'}")
        elif side in ("south", "north") and not west_wall < pin["x"] < east_wall:
            wrong.append(f"{name} outside the spine at x {pin['x']:.3f}")
        elif side == "west" and not channel[0] < pin["y"] < channel[1]:
            wrong.append(f"{name} outside the west channel at y {pin['y']:.3f}")
    check(not wrong, f"{len(layout['pins'])} pins on their sides" + (f": {wrong[:5]}" if wrong else ""))

    # Routing layers
    print("Routing layers")
    top_signal = settings["signal_layers"].split("-")[1]
    check(layer_number(top_signal) <= 7, f"signal layers {settings['signal_layers']}, nothing above M7")
    high_pins = [n for n, p in layout["pins"].items() if layer_number(p["layer"]) > 7]
    check(not high_pins, "no pin above M7" + (f" ({high_pins[:3]})" if high_pins else ""))
    high_wires = sorted(l for l in layout["routed_layers"] if layer_number(l) > 7)
    check(not high_wires, "no signal wire above M7" + (f" ({high_wires})" if high_wires else ""))

    # Scan chains
    print("Scan chains")
    design = floorplan.read_def(args.def_file)
    cell_sizes, directions = floorplan.read_lef_cells(settings["cell_lefs"] + args.lef)
    connections = floorplan.Connections(design, directions)

    def report(name, ok, detail):
        check(ok, f"{name}: {detail}")

    chains = floorplan.read_scan_chains(settings["scan_chains"])
    sync_patterns = settings["synchronizer_first_stage"].split()
    chained = floorplan.check_scan(report, connections, chains, sync_patterns)

    # Spare cells over the spine and both channels, less the macros with their halos and the hard blockages
    print("Spare cells")
    rows = design["rows"]
    core = [min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu + float(settings["row_height"])]
    area = [[west_wall, core[1], east_wall, core[3]]]
    for side, (first, last) in (("west", (core[0], west_wall)), ("east", (east_wall, core[2]))):
        area.append([first, banks["south-" + side]["y"] + bank_height, last, banks["north-" + side]["y"]])
    excluded = [b["box"] for b in layout["blockages"] if not b["soft"]]
    for c in components.values():
        if c["master"] in sizes:
            width, height = sizes[c["master"]]
            left, bottom, right, top = c["halo"] or [halo[0], halo[1], halo[0], halo[1]]
            excluded.append([c["x"] - left, c["y"] - bottom, c["x"] + width + right, c["y"] + height + top])
    fillers = re.compile(r"(FILLER|DECAP|TAPCELL)")
    tap_master = settings["tap_master"]
    floorplan.check_spares(report, design, connections, floorplan.read_spare_settings(settings), chained, area,
                           excluded, cell_sizes,
                           lambda master: master in sizes or master == tap_master or bool(fillers.match(master)))

    print(f"{checker.failures} failed" if checker.failures else "Floorplan, scan and spare targets met")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
