#!/usr/bin/env python3
"""Bank partition floorplan, scan and spare check."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

SETTINGS = [
    "target_utilization", "macro_master", "macro_halo", "narrow_channel",
    "m6_pitch", "m6_group", "m6_tracks", "m6_top_track", "pin_layers",
    "functional_ports", "control_ports", "max_routing_layer", "tap_master",
    "sync_first_stage", "scan_chains", "cell_lefs", "macro_lef", "row_height",
    "spare_cells", "spare_flop", "spare_tie", "spare_pitch",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# Orientation of a macro and the edge on which its pins, drawn on the LEF's west edge, end up
PIN_SIDE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}

# Scan and spare targets of both levels
MAX_CHAIN_FLOPS = 1100
CHAIN_SPREAD = 0.02
SCAN_ENABLE = "scan_en"
SPARE_CLOCK = "clk"
SPARE_TIE_ROLE = "tie"
# Room for the legaliser to move a spare group off its grid point (um)
SPARE_ALLOWANCE = 2.0
SAMPLE_STEP = 2.0
# Cells that pass a clock or a buffered net on, and the input that they pass
CLOCK_PASSES = [(r"ICG", "CLK"), (r"(BUF|HB|INV|CKINV)", "A")]
BUFFER_PASSES = [(r"(BUF|HB)", "A")]


def read_settings(path, names, environment=("BANK_NETLIST", "BANK_SDC", "BANK_OUT")):
    """Source the flow settings in tclsh and return the named values; stop if any is missing."""
    # Keep the settings from making their result folders, which sourcing would otherwise do
    script = (
        "rename file tcl_file\n"
        "proc file {command args} {\n"
        "    if {$command eq \"mkdir\"} return\n"
        "    tailcall tcl_file $command {*}$args\n"
        "}\n"
        "source {%s}\n" % path)
    for name in names:
        script += ('if {[info exists %s]} {puts "%s\\t[string map {\\n { }} $%s]"} '
                   'else {puts "-\\t%s"}\n' % (name, name, name, name))
    env = dict(os.environ)
    for name in environment:
        env.setdefault(name, "unused")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode:
        raise SystemExit("settings: sourcing %s failed: %s" % (path, result.stderr.strip()))
    settings = {}
    missing = []
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "-":
            missing.append(value)
        elif name in names:
            settings[name] = value
    if missing:
        raise SystemExit("settings: %s sets no %s" % (path, ", ".join(missing)))
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


def tcl_words(value):
    """Split one level of a Tcl list, keeping braced words whole."""
    words = []
    word = None
    depth = 0
    for char in value:
        if depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
            if depth:
                word += char
        elif char == "{" and word is None:
            word = ""
            depth = 1
        elif char.isspace():
            if word is not None:
                words.append(word)
            word = None
        elif char in "{}":
            raise SystemExit("settings: unbalanced braces in the setting {%s}" % value.strip())
        else:
            word = (word or "") + char
    if depth:
        raise SystemExit("settings: unbalanced braces in the setting {%s}" % value.strip())
    if word is not None:
        words.append(word)
    return words


def read_scan_chains(value):
    """Turn the scan_chains setting, clock and chain numbers, into (chain, clock) pairs."""
    words = tcl_words(value)
    chains = []
    for clock, numbers in zip(words[0::2], words[1::2]):
        numbers = tcl_words(numbers)
        if clock.isdigit() or not numbers or not all(number.isdigit() for number in numbers):
            words = []
            break
        chains.extend((int(number), clock) for number in numbers)
    if not words or len(words) % 2 or len({number for number, _ in chains}) != len(chains):
        raise SystemExit("settings: scan_chains {%s} must give each clock its own chain numbers"
                         % value.strip())
    return sorted(chains)


def read_spare_settings(settings):
    """Roles and masters of a spare group, with the grid pitch."""
    cells = tcl_words(settings["spare_cells"])
    flop = tcl_words(settings["spare_flop"])
    if not cells or len(cells) % 2 or len(flop) != 2 or len(tcl_words(settings["spare_tie"])) != 1:
        raise SystemExit("settings: spare_cells, spare_flop or spare_tie is malformed")
    try:
        pitch = float(settings["spare_pitch"])
    except ValueError:
        raise SystemExit("settings: spare_pitch %r is not a number" % settings["spare_pitch"])
    return {"cells": dict(zip(cells[0::2], cells[1::2])), "flop": tuple(flop),
            "tie": settings["spare_tie"].strip(), "pitch": pitch}


def read_lef_cells(paths):
    """Read the size and the signal pin directions of every macro in the LEF files."""
    sizes = {}
    directions = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    directions[name] = {}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[name][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END":
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return sizes, directions


def read_def(path):
    """Read the parts of a DEF that the checks need, in database units."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": [], "rows": [],
              "blockages": [], "layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].append((layer, axis, int(start), int(count), int(step)))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + columns * max(step_x, 1), y))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x), "y": int(y), "orient": orient}
        elif statement.strip().startswith("-"):
            name, master = statement.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}
    for statement in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        pin = {"layers": [], "location": None}
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            pin["layers"].append((layer, int(x1), int(y1), int(x2), int(y2)))
            design["layers"].add(layer)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            pin["location"] = (int(place.group(1)), int(place.group(2)))
        pin["special"] = "+ SPECIAL" in statement
        design["pins"][name.group(1)] = pin
    for statement in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        head = statement.split("+")[0]
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    design["layers"].update(re.findall(r"(?:ROUTED|NEW|SHIELD \S+)\s+(M\d|Pad)\b", section("SPECIALNETS")))
    design["hard_blockages"] = []
    for soft, x1, y1, x2, y2 in re.findall(r"PLACEMENT( \+ SOFT| \+ PARTIAL \S+)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                           section("BLOCKAGES")):
        design["blockages"].append((int(x1), int(y1), int(x2), int(y2)))
        if not soft:
            design["hard_blockages"].append((int(x1), int(y1), int(x2), int(y2)))
    return design


def netlist_area(path, sizes):
    area = 0.0
    with open(path) as netlist:
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", netlist.read(), re.M):
            master = match.group(1)
            if master in sizes:
                width, height = sizes[master]
                area += width * height
    return area


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print("check_floorplan: %-16s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures.append("%s: %s" % (name, detail))


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Connections:
    """Nets of a DEF by pin, each net with the driver that the LEF pin directions give."""

    def __init__(self, design, directions):
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.nets = design["nets"]
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.port_of = {}
        self.net_of_port = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_of.setdefault(net, pin)
                    self.net_of_port[pin] = net
                    continue
                self.net_of[(instance, pin)] = net
                if directions.get(self.masters.get(instance), {}).get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.sources = {}

    def source_port(self, net, passes):
        """Follow a net back through the cells that passes names to the port that drives it."""
        key = (net, id(passes))
        if key not in self.sources:
            port = None
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                if net in self.port_of:
                    port = self.port_of[net]
                    break
                instance = self.driver.get(net, (None,))[0]
                master = self.masters.get(instance, "")
                pin = next((pin for pattern, pin in passes if re.match(pattern, master)), None)
                net = self.net_of.get((instance, pin)) if pin else None
            self.sources[key] = port
        return self.sources[key]


def trace_chain(connections, start_net, end_pin):
    """Follow a chain from a net through buffers and inverters to each scan flop's SI, then on from its QN.

    Returns the flops in order, whether the chain reaches end_pin, and the hops that pass an odd
    number of inverters, which would change the chain's polarity.
    """
    masters = connections.masters
    flops = []
    odd_hops = []
    net = start_net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        frontier = [(net, 0)]
        next_flop = None
        reached_end = False
        while frontier:
            current, inversions = frontier.pop()
            for instance, pin in connections.nets.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and pin == end_pin:
                    reached_end = True
                    if inversions % 2:
                        odd_hops.append(end_pin)
                elif pin == "SI":
                    next_flop = instance
                    if inversions % 2:
                        odd_hops.append(instance)
                elif pin == "A" and (instance, "Y") in connections.net_of and re.match(r"(BUF|HB|INV)", master):
                    frontier.append((connections.net_of[(instance, "Y")], inversions + master.startswith("INV")))
        if next_flop is None:
            return flops, reached_end, odd_hops
        flops.append(next_flop)
        net = connections.net_of.get((next_flop, "QN"))
    return flops, False, odd_hops


def examples(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


def check_scan(check, connections, chains, sync_patterns):
    """Trace every chain and hold the level's chains to the scan targets; return the flops on them."""
    masters = connections.masters
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    lengths = {}
    chained = {}
    astray = []
    ends = []
    for chain, clock in chains:
        start = "scan_in[%d]" % chain
        flops, closed, odd_hops = trace_chain(connections, connections.net_of_port.get(start), "scan_out[%d]" % chain)
        lengths[chain] = len(flops)
        for flop in flops:
            chained.setdefault(flop, []).append(chain)
            source = connections.source_port(connections.net_of.get((flop, "CLK")), CLOCK_PASSES)
            if source != clock:
                astray.append("%s on chain %d (%s) clocked by %s" % (flop, chain, clock, source or "no port"))
        last = flops[-1] if flops else ""
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_patterns):
            ends.append("chain %d ends on %s" % (chain, last))
        detail = "%d flops from %s to scan_out[%d] on %s, last %s" % (len(flops), start, chain, clock, last or "none")
        if not closed:
            detail += ", not closed"
        if odd_hops:
            detail += ", %d hops that invert, such as into %s" % (len(odd_hops), odd_hops[0])
        check("chain %d" % chain, bool(flops) and closed and not odd_hops, detail)

    # Length and balance
    longest = max(lengths, key=lengths.get)
    over = ["%d (%d)" % (chain, length) for chain, length in sorted(lengths.items()) if length > MAX_CHAIN_FLOPS]
    check("chain length", not over, "longest chain %d with %d flops, limit %d%s"
          % (longest, lengths[longest], MAX_CHAIN_FLOPS, "; over it: " + ", ".join(over) if over else ""))
    for clock in sorted({clock for _, clock in chains}):
        counts = [lengths[chain] for chain, chain_clock in chains if chain_clock == clock]
        spread = (max(counts) - min(counts)) / max(counts) if max(counts) else 1.0
        sizes = "%d chains of %d to %d flops" % (len(counts), min(counts), max(counts)) if len(counts) > 1 \
            else "1 chain of %d flops" % counts[0]
        check("chain balance", spread <= CHAIN_SPREAD, "%s: %s, spread %.2f%%, limit %.0f%%"
              % (clock, sizes, 100 * spread, 100 * CHAIN_SPREAD))

    # Clocks, ends and membership
    check("chain clocks", not astray, "%d flops on a chain of another clock%s"
          % (len(astray), ": " + examples(astray) if astray else ""))
    check("chain ends", not ends, "chains ending on a synchronizer's first stage (%s): %s"
          % (" ".join(sync_patterns), ", ".join(ends) or "none"))
    off = scan_flops - set(chained)
    twice = [flop for flop, on in chained.items() if len(on) > 1]
    detail = "%d flops on the chains, %d scan flops in the layout" % (sum(lengths.values()), len(scan_flops))
    if off:
        detail += ", %d on no chain (%s)" % (len(off), examples(off))
    if twice:
        detail += ", %d on two chains (%s)" % (len(twice), examples(twice))
    check("chains", not off and not twice, detail)
    return set(chained)


def sample_area(area, excluded, step):
    """Points of the area boxes on a lattice of the step, edges included, outside the excluded boxes (um)."""
    points = set()
    for x1, y1, x2, y2 in area:
        columns = [x1 + step * i for i in range(int((x2 - x1) / step) + 1)] + [x2]
        rows = [y1 + step * i for i in range(int((y2 - y1) / step) + 1)] + [y2]
        for x in columns:
            for y in rows:
                if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in excluded):
                    points.add((round(x, 3), round(y, 3)))
    return sorted(points)


def check_spares(check, design, connections, spares, chained, area, excluded, sizes, not_cells):
    """Hold the spare groups to their roles, ties, clock, chains and grid, and report their share.

    area and excluded are boxes in um; not_cells tells the masters that count as no cell.
    """
    dbu = design["dbu"]
    components = design["components"]
    directions = connections.directions
    wanted = dict(spares["cells"])
    flop_role, flop_master = spares["flop"]
    wanted[flop_role] = flop_master
    wanted[SPARE_TIE_ROLE] = spares["tie"]
    groups = {}
    for name in components:
        found = re.match(r"spare_g(\d+)_(\w+)$", name)
        if found:
            groups.setdefault(found.group(1), {})[found.group(2)] = name

    # Roles and masters
    faults = []
    for group, members in sorted(groups.items()):
        missing = sorted(set(wanted) - set(members))
        extra = sorted(set(members) - set(wanted))
        wrong = ["%s is %s" % (role, components[name]["master"]) for role, name in sorted(members.items())
                 if role in wanted and components[name]["master"] != wanted[role]]
        if missing or extra or wrong:
            faults.append("g%s%s%s%s" % (group, " lacks " + " ".join(missing) if missing else "",
                                         " has " + " ".join(extra) if extra else "", ", " + ", ".join(wrong) if wrong else ""))
    check("spare groups", bool(groups) and not faults, "%d groups of %d roles (%s), %d incomplete or off their masters%s"
          % (len(groups), len(wanted), " ".join(sorted(wanted)), len(faults), ": " + examples(faults) if faults else ""))

    # Tie, gate inputs and outputs
    untied = []
    driving = []
    inputs = outputs = 0
    for group, members in sorted(groups.items()):
        tie = members.get(SPARE_TIE_ROLE)
        tie_pins = [pin for pin, way in directions.get(components[tie]["master"], {}).items() if way == "OUTPUT"] if tie else []
        tie_net = connections.net_of.get((tie, tie_pins[0])) if len(tie_pins) == 1 else None
        for role, name in sorted(members.items()):
            if role not in spares["cells"] and role != flop_role:
                continue
            pins = directions.get(components[name]["master"], {})
            if not pins:
                untied.append("%s has no LEF view" % name)
                continue
            tied = [pin for pin, way in sorted(pins.items()) if way == "INPUT"] if role != flop_role else ["D"]
            for pin in tied:
                inputs += 1
                if tie_net is None or connections.net_of.get((name, pin)) != tie_net:
                    untied.append("%s/%s on %s" % (name, pin, connections.net_of.get((name, pin), "no net")))
            if role == flop_role:
                continue
            for pin in [pin for pin, way in sorted(pins.items()) if way == "OUTPUT"]:
                outputs += 1
                net = connections.net_of.get((name, pin))
                if net is not None and len(connections.nets[net]) > 1:
                    driving.append("%s/%s drives %s" % (name, pin, net))
    check("spare ties", inputs and not untied, "%d gate inputs and flop D pins, %d off their group's tie net%s"
          % (inputs, len(untied), ": " + examples(untied) if untied else ""))
    check("spare outputs", outputs and not driving, "%d gate outputs, %d connected%s"
          % (outputs, len(driving), ": " + examples(driving) if driving else ""))

    # Spare flops
    flop_faults = []
    flops = [members[flop_role] for _, members in sorted(groups.items()) if flop_role in members]
    for flop in flops:
        clock = connections.source_port(connections.net_of.get((flop, "CLK")), BUFFER_PASSES)
        enable = connections.source_port(connections.net_of.get((flop, "SE")), BUFFER_PASSES)
        if clock != SPARE_CLOCK:
            flop_faults.append("%s clocked by %s" % (flop, clock or "no port"))
        if enable != SCAN_ENABLE:
            flop_faults.append("%s enabled by %s" % (flop, enable or "no port"))
        if flop not in chained:
            flop_faults.append("%s on no chain" % flop)
    check("spare flops", flops and not flop_faults, "%d flops with CLK from %s, SE from %s and a place on a chain, %d faults%s"
          % (len(flops), SPARE_CLOCK, SCAN_ENABLE, len(flop_faults), ": " + examples(flop_faults) if flop_faults else ""))

    # Grid
    centres = []
    for _, members in sorted(groups.items()):
        boxes = [box_of(components[name], sizes, dbu) for name in members.values()
                 if components[name]["master"] in sizes and components[name]["status"] != "UNPLACED"]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu))
    points = sample_area(area, excluded, SAMPLE_STEP)
    limit = spares["pitch"] * math.sqrt(2) / 2 + SPARE_ALLOWANCE
    worst, where = float("inf"), None
    if centres and points:
        worst = -1.0
        for x, y in points:
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > worst:
                worst, where = distance, (x, y)
    check("spare grid", worst <= limit, "%d points sampled every %.0f um, the farthest %.2f um from the nearest of %d group "
          "centres%s; limit %.2f um (pitch %.1f)" % (len(points), SAMPLE_STEP, worst, len(centres),
                                                    " at (%.1f, %.1f)" % where if where else "", limit, spares["pitch"]))

    # Share of the level's cells
    cells = [name for name, component in components.items() if not not_cells(component["master"])]
    unsized = sorted({components[name]["master"] for name in cells if components[name]["master"] not in sizes})
    spare_names = {name for members in groups.values() for name in members.values()}

    def area_of(names):
        return sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in names)

    cell_area = 0.0 if unsized else area_of(cells)
    spare_area = area_of(name for name in spare_names if components[name]["master"] in sizes)
    check("spare share", bool(cells) and not unsized and cell_area > 0,
          "%d groups, %d of %d cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)%s"
          % (len(groups), len(spare_names), len(cells), 100 * len(spare_names) / max(len(cells), 1),
             spare_area, cell_area, 100 * spare_area / cell_area if cell_area else 0.0,
             "; no LEF size for " + examples(unsized) if unsized else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the partition")
    parser.add_argument("--netlist", default=os.environ.get("BANK_NETLIST"), help="synthesized netlist")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "bank", "settings.tcl"))
    args = parser.parse_args()

    print("check_floorplan: reading %s" % args.settings)
    settings = read_settings(args.settings, SETTINGS)
    lefs = tcl_list(settings["cell_lefs"]) + [settings["macro_lef"]]
    sizes, directions = read_lef_cells(lefs)
    print("check_floorplan: reading %s" % args.def_file)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    checker = Checker()
    components = design["components"]
    masters = {name: component["master"] for name, component in components.items()}
    macro_master = settings["macro_master"]
    macros = {name: component for name, component in components.items() if component["master"] == macro_master}
    die = design["die"]
    row_height = round(float(settings["row_height"]) * dbu)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # Utilization at synthesis
    tap_master = settings["tap_master"]
    taps = sum(1 for component in components.values() if component["master"] == tap_master)
    tap_area = taps * sizes[tap_master][0] * sizes[tap_master][1]
    macro_area = len(macros) * sizes[macro_master][0] * sizes[macro_master][1]
    cell_area = netlist_area(args.netlist, {name: size for name, size in sizes.items() if name != macro_master})
    utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    target = 100 * float(settings["target_utilization"])
    checker.check("utilization", abs(utilization - target) <= 1.0,
                  "%.2f%% at synthesis (cells %.1f, %d taps %.1f, macros %.1f um2 in %.1f um2), target %.0f%% within a point"
                  % (utilization, cell_area, taps, tap_area, macro_area, core_area, target))

    # Macros: orientation, outer edges, halos
    checker.check("macro count", len(macros) == 3, "%d %s placed" % (len(macros), macro_master))
    centre_x = (core[0] + core[2]) / 2
    halo_x, halo_y = (round(float(value) * dbu) for value in tcl_list(settings["macro_halo"]))
    boxes = {}
    for name, macro in sorted(macros.items()):
        box = box_of(macro, sizes, dbu)
        boxes[name] = box
        side = PIN_SIDE.get(macro["orient"])
        facing = (side == "east" and (box[0] + box[2]) / 2 < centre_x) or \
                 (side == "west" and (box[0] + box[2]) / 2 > centre_x)
        checker.check("macro pins", facing, "%s is %s, pins on its %s edge, core centre to the %s"
                      % (name, macro["orient"], side, "east" if (box[0] + box[2]) / 2 < centre_x else "west"))
        against = [edge for edge, touching in (("west", box[0] == core[0]), ("south", box[1] == core[1])) if touching]
        checker.check("macro edge", bool(against), "%s stands against the core's %s edge"
                      % (name, " and ".join(against) or "no outer"))
    intruders = []
    for name, component in components.items():
        if name in macros or component["status"] == "UNPLACED" or component["master"] not in sizes:
            continue
        box = box_of(component, sizes, dbu)
        for macro_name, macro_box in boxes.items():
            keepout = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlaps(box, keepout):
                intruders.append("%s near %s" % (name, macro_name))
    checker.check("macro halo", not intruders, "%d cells inside the %.2f x %.2f um halos%s"
                  % (len(intruders), halo_x / dbu, halo_y / dbu, (": " + ", ".join(intruders[:5])) if intruders else ""))
    narrow = float(settings["narrow_channel"]) * dbu
    open_channels = []
    for first, first_box in boxes.items():
        for second, second_box in boxes.items():
            if first >= second:
                continue
            gap_x = max(first_box[0], second_box[0]) - min(first_box[2], second_box[2])
            gap_y = max(first_box[1], second_box[1]) - min(first_box[3], second_box[3])
            if 0 < gap_y < narrow and gap_x < 0:
                channel = (max(first_box[0], second_box[0]), min(first_box[3], second_box[3]),
                           min(first_box[2], second_box[2]), max(first_box[1], second_box[1]))
            elif 0 < gap_x < narrow and gap_y < 0:
                channel = (min(first_box[2], second_box[2]), max(first_box[1], second_box[1]),
                           max(first_box[0], second_box[0]), min(first_box[3], second_box[3]))
            else:
                continue
            covered = any(block[0] <= channel[0] and block[1] <= channel[1] and
                          block[2] >= channel[2] and block[3] >= channel[3] for block in design["blockages"])
            if not covered:
                open_channels.append("%s and %s" % (first, second))
    checker.check("channels", not open_channels, "narrow channels without a blockage: %s"
                  % (", ".join(open_channels) or "none"))

    # Pins on the east edge, on the pin layers
    pin_layers = tcl_list(settings["pin_layers"])
    ports = tcl_list(settings["functional_ports"]) + tcl_list(settings["control_ports"]) + ["scan_in", "scan_out"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    astray = []
    for name, pin in signal_pins.items():
        base = name.split("[")[0]
        layer, x1, _, x2, _ = pin["layers"][0]
        on_edge = pin["location"] is not None and pin["location"][0] + x2 == die[2]
        if base not in ports or layer not in pin_layers or not on_edge:
            astray.append("%s (%s)" % (name, layer))
    functional = tcl_list(settings["functional_ports"])
    lowest_functional = min(pin["location"][1] for name, pin in signal_pins.items() if name.split("[")[0] in functional)
    highest_control = max(pin["location"][1] for name, pin in signal_pins.items() if name.split("[")[0] not in functional)
    checker.check("pins", not astray, "%d signal pins, %d off the east edge or its layers %s%s"
                  % (len(signal_pins), len(astray), "/".join(pin_layers), (": " + ", ".join(astray[:5])) if astray else ""))
    checker.check("pin order", lowest_functional > highest_control,
                  "functional pins from the north corner down to y %.3f, control pins below y %.3f"
                  % (lowest_functional / dbu, highest_control / dbu))

    # Routing layers
    top_layer = settings["max_routing_layer"]
    above = sorted(layer for layer in design["layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer))
    checker.check("layers", top_layer == "M6" and not above,
                  "top routing layer %s; shapes above it: %s" % (top_layer, ", ".join(above) or "none"))

    # M6 track pattern
    pitch = round(float(settings["m6_pitch"]) * dbu)
    group = round(float(settings["m6_group"]) * dbu)
    m6 = sorted((start, step) for layer, axis, start, count, step in design["tracks"] if layer == "M6" and axis == "Y")
    height = die[3] - die[1]
    offsets = sorted(start % group for start, _ in m6)
    mirrored = sorted((height - start) % group for start, _ in m6)
    top_track = round(float(settings["m6_top_track"]) * dbu)
    pattern_ok = (len(m6) == 2 and all(step == 3 * pitch == group for _, step in m6)
                  and offsets == mirrored and top_track % group not in offsets
                  and all(offset % pitch == top_track % pitch for offset in offsets))
    checker.check("M6 tracks", pattern_ok, "patterns %s step %s, mirrored %s, the top's track at %d"
                  % (offsets, sorted({step for _, step in m6}), mirrored, top_track))

    # Scan chains
    connections = Connections(design, directions)
    chains = read_scan_chains(settings["scan_chains"])
    chained = check_scan(checker.check, connections, chains, tcl_list(settings["sync_first_stage"]))

    # Spare cells over the core, less the macros with their halos and the hard blockages
    spares = read_spare_settings(settings)
    excluded = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    excluded += design["hard_blockages"]
    fillers = re.compile(r"(FILLER|DECAP|TAPCELL)")
    check_spares(checker.check, design, connections, spares, chained, [[value / dbu for value in core]],
                 [[value / dbu for value in box] for box in excluded], sizes,
                 lambda master: master in (tap_master, macro_master) or bool(fillers.match(master)))

    if checker.failures:
        print("check_floorplan: FAILED %d checks" % len(checker.failures))
        for failure in checker.failures:
            print("check_floorplan:   " + failure)
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
