#!/usr/bin/env python3
"""Spare-cell usage of a routed level"""

import argparse
import os
import re
import sys
from pathlib import Path

import check_floorplan as floorplan

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow/handoff"))
from spares import Layout, SpareError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = {"gmvc_bank": ROOT / "flow/bank/settings.tcl", "gmvc": ROOT / "flow/top/settings.tcl"}
COMMON = ["cell_lefs", "row_height", "macro_halo", "spare_cells", "spare_flop", "spare_tie", "spare_pitch"]
MACRO_LEFS = {"gmvc_bank": ["macro_lef"], "gmvc": ["sram_lefs", "bank_lef"]}
# Used spares named on the all-free check's failure line
SHOWN_USED = 20
KINDS = ["INV", "NAND2", "NOR2", "BUF", "AOI22", "OAI22", "XOR2", "AO22", "SDFH"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")


class UsageError(Exception):
    pass


def kind_of(master):
    found = re.match(r"([A-Z]+\d*?)(x\d|xp\d)", master)
    return found.group(1) if found else master


def read_layout(path):
    """Read a final DEF and check that it has the sections the usage needs."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error.strerror}") from error
    missing = [name for name in ("DESIGN", "UNITS DISTANCE MICRONS", "COMPONENTS", "NETS")
               if not re.search(rf"^\s*{name}\b", text, re.M)]
    if missing:
        raise UsageError(f"{path} has no {' or '.join(missing)} section")
    design = floorplan.read_def(path)
    if not design["components"] or not design["nets"]:
        raise UsageError(f"{path} holds {len(design['components'])} components and {len(design['nets'])} nets")
    if not design["rows"]:
        raise UsageError(f"{path} has no ROW, so the core is unknown")
    design["name"] = re.search(r"^\s*DESIGN\s+(\S+)", text, re.M).group(1)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["nets_text"] = nets.group(1) if nets else ""
    return design


def read_level_settings(path, design_name):
    if design_name not in MACRO_LEFS:
        raise UsageError(f"no settings for the design {design_name}")
    names = COMMON + MACRO_LEFS[design_name]
    settings = floorplan.read_settings(str(path), names,
                                       ("BANK_NETLIST", "BANK_SDC", "BANK_OUT", "TOP_NETLIST", "TOP_SDC", "BANK_LEF"))
    macro_lefs = [lef for name in MACRO_LEFS[design_name] for lef in floorplan.tcl_list(settings[name])
                  if Path(lef).is_file()]
    return settings, floorplan.tcl_list(settings["cell_lefs"]), macro_lefs


def routed_length(text, net):
    """Sum the routed segments of one net in the DEF's NETS section, in database units."""
    found = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);", text, re.M | re.S)
    if not found:
        return None
    total = 0
    for x1, y1, x2, y2 in SEGMENT.findall(found.group(1)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total


class Level:
    def __init__(self, design, sizes, directions, spares, macros):
        self.design = design
        self.macros = macros
        self.dbu = design["dbu"]
        self.components = design["components"]
        self.sizes = sizes
        self.directions = directions
        self.nets = design["nets"]
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net
        ties = {name for name, component in self.components.items() if component["master"].startswith("TIE")}
        self.tie_nets = {net for net, pins in self.nets.items() if any(instance in ties for instance, _ in pins)}
        self.roles = dict(spares["cells"])
        self.flop_role = spares["flop"][0]
        self.roles[self.flop_role] = spares["flop"][1]
        self.groups = {}
        for name, component in self.components.items():
            found = re.match(r"spare_g(\d+)_(\w+)$", name)
            if not found:
                continue
            group, role = found.groups()
            if role in self.roles or role == floorplan.SPARE_TIE_ROLE:
                self.groups.setdefault(group, {})[role] = name
        if not self.groups:
            raise UsageError(f"{design['name']} holds no spare group (spare_gNNN_ROLE)")
        untied = sorted(f"g{group}" for group, members in self.groups.items() if floorplan.SPARE_TIE_ROLE not in members)
        if untied:
            raise UsageError(f"{len(untied)} spare groups have no {floorplan.SPARE_TIE_ROLE} cell: {', '.join(untied[:5])}")
        unsized = sorted({self.components[name]["master"] for members in self.groups.values()
                          for name in members.values() if self.components[name]["master"] not in sizes})
        if unsized:
            raise UsageError(f"no LEF view of {', '.join(unsized)}")

    def centre(self, instance):
        component = self.components[instance]
        if component["status"] == "UNPLACED":
            raise UsageError(f"{instance} is not placed")
        box = floorplan.box_of(component, self.sizes, self.dbu) if component["master"] in self.sizes else \
            (component["x"], component["y"], component["x"], component["y"])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def pin_place(self, instance, pin):
        if instance != "PIN":
            return self.centre(instance)
        place = self.design["pins"].get(pin, {}).get("location")
        return place

    def floating(self, name):
        """Return the input pins of a spare that are on no net, which the DEF's nets cannot show."""
        pins = self.directions.get(self.components[name]["master"], {})
        return [(pin, None) for pin, way in sorted(pins.items()) if way == "INPUT" and (name, pin) not in self.net_of]


def sample_core(level, settings):
    """Sample the core less the macros with their halos and the hard blockages, as the floorplan check does."""
    design = level.design
    dbu = level.dbu
    rows = design["rows"]
    row_height = round(float(settings["row_height"]) * dbu)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + row_height)
    halo_x, halo_y = (round(float(value) * dbu) for value in floorplan.tcl_list(settings["macro_halo"]))
    excluded = []
    for name, component in level.components.items():
        if component["status"] == "UNPLACED" or component["master"] not in level.sizes:
            continue
        if component["master"] not in level.macros:
            continue
        box = floorplan.box_of(component, level.sizes, dbu)
        excluded.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    excluded += design["hard_blockages"]
    return floorplan.sample_area([[value / dbu for value in core]], [[value / dbu for value in box] for box in excluded],
                                 floorplan.SAMPLE_STEP)


def before_text(length, dbu):
    return "new" if length is None else f"{length / dbu:.2f}"


def farthest(points, cells):
    if not cells:
        return None, None
    worst, where = -1.0, None
    for x, y in points:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in cells)
        if distance > worst:
            worst, where = distance, (x, y)
    return worst, where


def base_nets(path):
    """Return the NETS section of the layout that the ECO started from."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error.strerror}") from error
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise UsageError(f"{path} has no NETS section")
    return nets.group(1)


def sort_spares(level, connected):
    """Split the spares of every group into the used ones, with their pins in use, and the free roles."""
    used = {}
    free = {}
    for group, members in sorted(level.groups.items()):
        for role, name in sorted(members.items()):
            if role == floorplan.SPARE_TIE_ROLE:
                continue
            pins = sorted(connected.get(name, [])) + level.floating(name)
            if pins:
                used[name] = (group, role, pins)
            else:
                free.setdefault(group, []).append(role)
    return used, free


def spare_total(level):
    return sum(len(members) - 1 for members in level.groups.values())


def all_free(level, used, connected):
    """Return whether every spare of the level is free, and the verdict line."""
    members = {name for members in level.groups.values() for name in members.values()}
    # A used spare_* cell outside the groups' roles counts as well, since no report row shows it
    taken = sorted(used) + sorted(set(connected) - members)
    design = level.design["name"]
    spare_count = spare_total(level)
    if taken:
        shown = ", ".join(taken[:SHOWN_USED])
        more = f" and {len(taken) - SHOWN_USED} more" if len(taken) > SHOWN_USED else ""
        return False, f"FAIL {design}, {len(taken)} of {spare_count} spares used: {shown}{more}"
    if not spare_count:
        return False, f"FAIL {design}, no spare found in its {len(level.groups)} groups, only tie cells"
    groups = f"{len(level.groups)} group{'s' if len(level.groups) > 1 else ''}"
    return True, f"PASS {design}, all {spare_count} spares free in {groups}"


def report(level, settings, def_path, used, free, base):
    dbu = level.dbu
    lines = []
    spare_count = spare_total(level)
    print(f"spare usage: {def_path}, {level.design['name']}, {len(level.groups)} groups, {spare_count} spares, "
          f"{len(used)} used", flush=True)
    lines.append(f"Spare usage of {def_path} ({level.design['name']})")
    lines.append(f"{len(level.groups)} groups, {spare_count} spares, {len(used)} used, {spare_count - len(used)} free")
    lines.append("")

    # List the used spares and their new nets
    lines.append("Used spares")
    lines.append("Distances are Manhattan, from the spare's centre to each other pin's cell centre, in um.")
    if base is not None:
        lines.append("Routed lengths are the net's whole wire, and 'before' is the same net's in the start layout.")
    lines.append(f"{'group':<6} {'spare':<20} {'cell':<22} {'pin':<4} {'net':<26} {'pins':>4} "
                 f"{'nearest':>8} {'farthest':>8} {'sum':>8} {'routed':>8}" + (f" {'before':>8}" if base is not None else ""))
    if not used:
        lines.append("none")
    for name, (group, role, pins) in sorted(used.items()):
        cx, cy = level.centre(name)
        for pin, net in pins:
            if net is None:
                lines.append(f"g{group:<5} {name:<20} {level.components[name]['master']:<22} {pin:<4} {'(no net)':<26}")
                continue
            distances = []
            for instance, other in level.nets[net]:
                if instance == name:
                    continue
                place = level.pin_place(instance, other)
                if place is not None:
                    distances.append((abs(place[0] - cx) + abs(place[1] - cy)) / dbu)
            routed = routed_length(level.design["nets_text"], net)
            lines.append(f"g{group:<5} {name:<20} {level.components[name]['master']:<22} {pin:<4} {net:<26} "
                         f"{len(level.nets[net]):>4} {min(distances, default=0):>8.2f} {max(distances, default=0):>8.2f} "
                         f"{sum(distances):>8.2f} {'-' if routed is None else f'{routed / dbu:.2f}':>8}"
                         + (f" {before_text(routed_length(base, net), dbu):>8}" if base is not None else ""))
            print(f"spare usage: {name}/{pin} on {net}, {len(level.nets[net])} pins, "
                  f"farthest {max(distances, default=0):.2f} um", flush=True)
    lines.append("")

    # Tie nets that reach logic outside the spares
    spare_names = {name for members in level.groups.values() for name in members.values()}
    reaching = []
    for net in sorted(level.tie_nets):
        logic = [f"{instance}/{pin}" for instance, pin in level.nets[net]
                 if instance != "PIN" and not instance.startswith("spare_")
                 and not level.components.get(instance, {}).get("master", "").startswith("TIE")]
        if logic and any(instance in spare_names for instance, _ in level.nets[net]):
            reaching.append(f"{net}: {', '.join(logic[:4])}")
    lines.append("Spare tie nets that also tie logic")
    lines += reaching or ["none"]
    lines.append("")

    # Free spares of each group
    lines.append("Free spares by group")
    lines.append(f"{'group':<6} {'centre (um)':<16} {'free':>4}  roles")
    for group, members in sorted(level.groups.items()):
        centres = [level.centre(name) for name in members.values()]
        x = sum(c[0] for c in centres) / len(centres) / dbu
        y = sum(c[1] for c in centres) / len(centres) / dbu
        roles = free.get(group, [])
        taken = sorted(role for name, (used_group, role, _) in used.items() if used_group == group)
        lines.append(f"g{group:<5} {f'{x:.1f}, {y:.1f}':<16} {len(roles):>4}  {' '.join(roles)}"
                     + (f"  (used: {' '.join(taken)})" if taken else ""))
    lines.append("")

    # Reach of each kind of free cell over the core
    points = sample_core(level, settings)
    lines.append(f"Farthest core point from a cell of each kind ({len(points)} points every "
                 f"{floorplan.SAMPLE_STEP:.0f} um, Manhattan, um)")
    lines.append(f"{'kind':<6} {'spares':>6} {'free':>5} {'all spares':>11} {'free only':>10}  point")
    for kind in KINDS:
        every = [level.centre(name) for members in level.groups.values() for role, name in members.items()
                 if role != floorplan.SPARE_TIE_ROLE and kind_of(level.components[name]["master"]) == kind]
        waiting = [level.centre(level.groups[group][role]) for group, roles in free.items() for role in roles
                   if kind_of(level.components[level.groups[group][role]]["master"]) == kind]
        every_um = [(x / dbu, y / dbu) for x, y in every]
        waiting_um = [(x / dbu, y / dbu) for x, y in waiting]
        before, _ = farthest(points, every_um)
        after, where = farthest(points, waiting_um)
        lines.append(f"{kind:<6} {len(every):>6} {len(waiting):>5} "
                     f"{'-' if before is None else f'{before:.1f}':>11} {'-' if after is None else f'{after:.1f}':>10}  "
                     + (f"({where[0]:.1f}, {where[1]:.1f})" if where else "no free cell"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--settings", help="the level's flow settings (by default the DEF's design's)")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro or partition that the settings do not name, kept out of the sampled core")
    parser.add_argument("--base", help="final DEF that the ECO started from, for the routed length before it")
    parser.add_argument("--out", help="report to write")
    parser.add_argument("--all-free", action="store_true",
                        help="fail unless the level holds spares and every one of them is free")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise UsageError(f"no DEF {args.def_file}")
        print(f"spare usage: reading {args.def_file}", flush=True)
        design = read_layout(args.def_file)
        settings_path = Path(args.settings) if args.settings else SETTINGS.get(design["name"])
        if settings_path is None or not settings_path.is_file():
            raise UsageError(f"no settings for {design['name']}: {settings_path}")
        settings, cell_lefs, macro_lefs = read_level_settings(settings_path, design["name"])
        macro_lefs += args.macro_lef
        missing = [lef for lef in cell_lefs + macro_lefs if not Path(lef).is_file()]
        if missing:
            raise UsageError(f"no LEF {', '.join(missing)}")
        sizes, directions = floorplan.read_lef_cells(cell_lefs + macro_lefs)
        macros = set(floorplan.read_lef_cells(macro_lefs)[0])
        level = Level(design, sizes, directions, floorplan.read_spare_settings(settings), macros)
        try:
            connected = Layout(args.def_file).used()
        except SpareError as error:
            raise UsageError(str(error)) from error
        base = base_nets(args.base) if args.base else None
        used, free = sort_spares(level, connected)
        lines = report(level, settings, args.def_file, used, free, base)
    except UsageError as error:
        print(f"spare usage: FAIL {error}")
        return 1

    # Judge the level's spares, keeping the verdict in the report too
    passed, verdict = True, None
    if args.all_free:
        passed, verdict = all_free(level, used, connected)
        lines += ["", f"All spares free: {verdict}"]

    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        Path(args.out).write_text(text)
        print(f"spare usage: wrote {args.out}")
    else:
        print(text, end="")
    if verdict:
        print(f"spare usage: {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
