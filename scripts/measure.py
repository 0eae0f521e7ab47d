#!/usr/bin/env python3
"""Measurements of both levels"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_slvt import LIMIT_PCT as SLVT_LIMIT_PCT, count as count_slvt  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
KIT_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    PLATFORM / "lef/fakeram_256x64.lef",
    PLATFORM / "lef/fakeram7_128x64.lef",
]
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 1100
CHAIN_SPREAD_PCT = 2.0
SCAN_PORT_LIMIT = 32
SHIFT_MHZ = 100.0
# Each bank's chains appear at the top under these port bits, in the bank's order.
BANK_CHAIN_BASE = {"u_bank0": 11, "u_bank1": 16, "u_bank2": 21, "u_bank3": 26}
# Fill and decap cells are not placed logic, so the utilization leaves them out.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
NUMBER = r"-?\d+(?:\.\d+)?"


class MeasureError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(paths):
    """Return the width and height in um of every site and macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise MeasureError(f"no sizes in {', '.join(map(str, paths))}")
    return sizes


def read_def(path, sizes):
    """Return the core box and the placed components of a DEF, in um."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise MeasureError(f"{path} has no UNITS line")
    scale = float(units.group(1))

    # Take the core as the box around every row
    boxes = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+(?: DO (\d+) BY (\d+) STEP (\d+) (\d+))? ;", text, re.M):
        site, x, y, columns, rows, step_x, step_y = row.groups()
        if site not in sizes:
            raise MeasureError(f"{path}: site {site} is in no LEF")
        width, height = sizes[site]
        x, y = int(x) / scale, int(y) / scale
        columns, rows = int(columns or 1), int(rows or 1)
        right = x + (columns - 1) * int(step_x or 0) / scale + width
        top = y + (rows - 1) * int(step_y or 0) / scale + height
        boxes.append((x, y, right, top))
    if not boxes:
        raise MeasureError(f"{path} has no rows")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Read the components
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise MeasureError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.M | re.S):
        name, master, rest = entry.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise MeasureError(f"{path}: component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    if len(components) != int(section.group(1)):
        raise MeasureError(f"{path}: read {len(components)} of {section.group(1)} components")
    return core, components


def box_of(component, sizes, path):
    master, x, y, orient = component
    if master not in sizes:
        raise MeasureError(f"{path}: {master} is in no LEF")
    width, height = sizes[master]
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return x, y, x + width, y + height


def utilization(path, sizes):
    core, components = read_def(path, sizes)
    used = 0.0
    for name, component in components.items():
        if PHYSICAL_ONLY.match(component[0]):
            continue
        x0, y0, x1, y1 = box_of(component, sizes, path)
        used += (x1 - x0) * (y1 - y0)
    area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * used / area, area, components


def channel(components, first, second, sizes, path):
    """Return the gap in um between two blocks that face each other."""
    for name in (first, second):
        if name not in components:
            raise MeasureError(f"{path} has no instance {name}")
    a = box_of(components[first], sizes, path)
    b = box_of(components[second], sizes, path)
    if min(a[2], b[2]) > max(a[0], b[0]):
        return max(b[1] - a[3], a[1] - b[3])
    if min(a[3], b[3]) > max(a[1], b[1]):
        return max(b[0] - a[2], a[0] - b[2])
    raise MeasureError(f"{first} and {second} do not face each other")


def read_bank_floorplan(path):
    """Return the bank's utilization at synthesis from its floorplan log, in percent."""
    match = re.search(rf"^floorplan: .*utilization at synthesis ({NUMBER})%", read_text(path), re.M)
    if not match:
        raise MeasureError(f"{path} gives no utilization at synthesis")
    return float(match.group(1))


def read_top_floorplan(path):
    """Return the top's utilization at its floorplan, over the core and over the core outside the partitions."""
    text = read_text(path)
    design = re.search(rf"^Design area ({NUMBER}) um\^2 ({NUMBER})% utilization", text, re.M)
    core = re.search(rf"^floorplan: die \S+ x \S+ um, core ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$", text, re.M)
    block = re.search(rf"^floorplan: partition \S+: ({NUMBER}) x ({NUMBER}) um$", text, re.M)
    places = re.findall(r"^floorplan: (u_bank\d+) \S+ at ", text, re.M)
    if not (design and core and block and places):
        raise MeasureError(f"{path} lacks the design area, the core, the partition size or the partition places")
    x0, y0, x1, y1 = map(float, core.groups())
    core_area = (x1 - x0) * (y1 - y0)
    blocks_area = len(places) * float(block.group(1)) * float(block.group(2))
    outside = 100.0 * (float(design.group(1)) - blocks_area) / (core_area - blocks_area)
    return float(design.group(2)), outside, len(places)


def macro_gap(components, block, sizes, path):
    """Return the horizontal gap in um from a partition to the nearest top macro beside it."""
    if block not in components:
        raise MeasureError(f"{path} has no instance {block}")
    a = box_of(components[block], sizes, path)
    gaps = []
    for name, component in components.items():
        if name == block or not component[0].startswith("fakeram"):
            continue
        b = box_of(component, sizes, path)
        if min(a[3], b[3]) > max(a[1], b[1]):
            gaps.append(max(b[0] - a[2], a[0] - b[2]))
    if not gaps:
        raise MeasureError(f"{path}: no SRAM of the top stands beside {block}")
    return min(gaps)


def read_flat_summary(path):
    """Return the latency lines, the port register arrivals and the boundary skews of one flat timing session."""
    latency = {}
    ports = {}
    skews = []
    scan = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 3:
            raise MeasureError(f"{path}: cannot read {line!r}")
        if words[2] == "latency":
            match = re.match(rf"\S+ \S+ latency (\S+) (\S+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) registers (\d+)$", line)
            if not match:
                raise MeasureError(f"{path}: cannot read {line!r}")
            clock, level, low, mean, high, _ = match.groups()
            latency[(clock, level)] = (float(low), float(mean), float(high))
        elif words[2] == "ports":
            match = re.match(rf"\S+ \S+ ports (\S+) (\S+) registers (\d+) min ({NUMBER}) mean ({NUMBER}) "
                             rf"max ({NUMBER}) skew ({NUMBER})$", line)
            if not match:
                raise MeasureError(f"{path}: cannot read {line!r}")
            instance, clock, count, low, mean, high, skew = match.groups()
            ports[(instance, clock)] = (int(count), float(low), float(mean), float(high), float(skew))
        elif words[2] == "boundary" and words[-1] != "none":
            match = re.search(rf" skew ({NUMBER}) ", line)
            if not match:
                raise MeasureError(f"{path}: cannot read {line!r}")
            skews.append(float(match.group(1)))
        elif words[2] == "scan_flops":
            match = re.match(r"\S+ \S+ scan_flops (\S+) timed (\d+) of (\d+)$", line)
            if not match:
                raise MeasureError(f"{path}: cannot read {line!r}")
            scan[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif words[2] not in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary"):
            raise MeasureError(f"{path}: cannot read {line!r}")
    if not latency:
        raise MeasureError(f"{path} holds no clock latency")
    if not ports:
        raise MeasureError(f"{path} holds no port register arrivals")
    if not scan:
        raise MeasureError(f"{path} holds no scan flop count")
    return latency, ports, skews, scan


def read_chain_clocks(path):
    """Return the chain index to clock map of a level's flow settings."""
    text = read_text(path)
    block = re.search(r"^set scan_chains \{(.*?)^\}|^set scan_chains \{(.*?)\}\s*$", text, re.M | re.S)
    if not block:
        raise MeasureError(f"{path} has no scan_chains setting")
    body = block.group(1) if block.group(1) is not None else block.group(2)
    clocks = {}
    for clock, indexes in re.findall(r"(\w+)\s+\{([\d\s]+)\}", body):
        for index in indexes.split():
            clocks[int(index)] = clock
    if not clocks:
        raise MeasureError(f"{path}: scan_chains lists no chain")
    return clocks


def read_chains(path, clocks=None):
    """Return the flop count of each chain, keyed by (chain, clock), from a chain order file."""
    counts = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) == 3:
            chain, clock = int(fields[0]), fields[1]
        elif len(fields) == 2 and clocks is not None:
            chain = int(fields[0])
            if chain not in clocks:
                raise MeasureError(f"{path}:{number}: chain {chain} is not in the settings")
            clock = clocks[chain]
        else:
            raise MeasureError(f"{path}:{number}: cannot read '{line}'")
        counts[(chain, clock)] = counts.get((chain, clock), 0) + 1
    if not counts:
        raise MeasureError(f"{path} lists no chain")
    return counts


def spare_groups(components):
    """Return the spare cells of a level by group, and the tie cells that repair added to the groups."""
    groups = {}
    added_ties = {}
    for name, (master, *_rest) in components.items():
        match = re.match(r"spare_g(\d+)_(\w+)$", name)
        if not match:
            continue
        if re.match(r"^(nand2|nor2|inv)_\d$|^(buf|aoi22|oai22|xor2|ao22|flop|tie)$", match.group(2)):
            groups.setdefault(match.group(1), {})[match.group(2)] = master
        elif master.startswith("TIELO"):
            added_ties[name] = master
        else:
            raise MeasureError(f"spare instance {name} ({master}) has no known role")
    return groups, added_ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-netlist", default="build/gmvc_bank/6_final.v")
    parser.add_argument("--top-netlist", default="build/gmvc/6_final.v")
    parser.add_argument("--bank-def", default="build/gmvc_bank/6_final.def")
    parser.add_argument("--top-def", default="build/gmvc/6_final.def")
    parser.add_argument("--bank-lef", default="build/gmvc_bank/views/gmvc_bank.lef", help="the bank's abstract")
    parser.add_argument("--bank-floorplan-log", default="build/gmvc_bank/2_floorplan.log")
    parser.add_argument("--top-floorplan-log", default="build/gmvc/logs/2_floorplan.log")
    parser.add_argument("--flat", default="build/scripts/flat_timing", help="folder of the flat timing summaries")
    parser.add_argument("--bank-chains", default="build/gmvc_bank/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/gmvc/reports/scan_chains.rpt")
    parser.add_argument("--bank-settings", default="flow/bank/settings.tcl")
    parser.add_argument("--top-settings", default="flow/top/settings.tcl")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--mode", default="func", help="mode whose flat timing gives the clock latency")
    parser.add_argument("--channel", action="append", default=None,
                        help="pair of facing blocks, FIRST:SECOND (default u_bank0:u_bank2 and u_bank1:u_bank3)")
    parser.add_argument("--spine", action="append", default=None,
                        help="pair of blocks across the spine, WEST:EAST (default u_bank0:u_bank1 and u_bank2:u_bank3)")
    parser.add_argument("--setback", action="append", default=None,
                        help="partition beside the spine's SRAMs (default u_bank2 and u_bank3), or none")
    args = parser.parse_args()
    pairs = args.channel or ["u_bank0:u_bank2", "u_bank1:u_bank3"]
    spine_pairs = args.spine or ["u_bank0:u_bank1", "u_bank2:u_bank3"]
    setbacks = [] if args.setback == ["none"] else args.setback or ["u_bank2", "u_bank3"]

    rows = []
    problems = []

    def record(measure, level, value, source, target="", passed=None):
        verdict = "" if passed is None else ("pass" if passed else "FAIL")
        rows.append((measure, level, value, target, verdict, str(source)))
        print(f"measure: {measure}, {level}: {value}{' ' + verdict if verdict else ''} ({source})")
        if passed is False:
            problems.append(f"{measure} of {level} is {value}, target {target}")

    # Count the SLVT share of each level
    for level, path in (("gmvc_bank", args.bank_netlist), ("gmvc", args.top_netlist)):
        print(f"measure: counting cells in {path}")
        try:
            total, slvt = count_slvt(path)
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        if total == 0:
            problems.append(f"{path} holds no standard cell")
            continue
        share = 100.0 * slvt / total
        record("SLVT share", level, f"{share:.1f}% of {total} cells", path, f"<= {SLVT_LIMIT_PCT:.0f}%",
               share <= SLVT_LIMIT_PCT)

    # Read the starting utilization of each level from its floorplan log
    print(f"measure: reading {args.bank_floorplan_log}")
    try:
        share = read_bank_floorplan(args.bank_floorplan_log)
        record("utilization at synthesis", "gmvc_bank", f"{share:.2f}%", args.bank_floorplan_log, "53%")
    except MeasureError as error:
        problems.append(str(error))
    print(f"measure: reading {args.top_floorplan_log}")
    try:
        whole, outside, count = read_top_floorplan(args.top_floorplan_log)
        record("utilization at synthesis, whole core", "gmvc", f"{whole:.0f}% with {count} partitions",
               args.top_floorplan_log)
        record("utilization at synthesis, outside the partitions", "gmvc", f"{outside:.1f}%", args.top_floorplan_log)
    except MeasureError as error:
        problems.append(str(error))

    # Measure each core's final utilization, the channels, the spine and the set-backs
    try:
        sizes = read_lef_sizes(KIT_LEFS)
    except MeasureError as error:
        problems.append(str(error))
        sizes = {}
    for level, path, extra in (("gmvc_bank", args.bank_def, []), ("gmvc", args.top_def, [args.bank_lef])):
        print(f"measure: reading {path}")
        try:
            level_sizes = dict(sizes)
            if extra:
                level_sizes.update(read_lef_sizes(extra))
            share, area, components = utilization(path, level_sizes)
            record("final utilization", level, f"{share:.1f}% of {area:.0f} um2", path)
            groups, added_ties = spare_groups(components)
            cells = sum(len(group) for group in groups.values())
            spare_area = sum(level_sizes[master][0] * level_sizes[master][1]
                             for group in groups.values() for master in group.values())
            tie_area = sum(level_sizes[master][0] * level_sizes[master][1] for master in added_ties.values())
            record("tie cells that repair split off the spare groups", level,
                   f"{len(added_ties)} cells, {tie_area:.1f} um2", path)
            logic = [master for name, (master, *_rest) in components.items()
                     if master in level_sizes and not PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL")
                     and master not in ("gmvc_bank", "fakeram_256x64", "fakeram7_128x64")]
            logic_area = sum(level_sizes[master][0] * level_sizes[master][1] for master in logic)
            record("spare groups", level, f"{len(groups)} groups, {cells} cells", path, ">= 1", len(groups) > 0)
            if logic:
                record("spare share of cells", level, f"{100.0 * cells / len(logic):.2f}% of {len(logic)} cells", path)
                record("spare share of cell area", level,
                       f"{100.0 * spare_area / logic_area:.2f}% of {logic_area:.1f} um2", path)
            if level != "gmvc":
                continue
            for pair in pairs:
                first, _, second = pair.partition(":")
                gap = channel(components, first, second, level_sizes, path)
                record(f"channel {first} to {second}", level, f"{gap:.3f} um", path, f"<= {CHANNEL_LIMIT_UM:.0f} um",
                       0 <= gap <= CHANNEL_LIMIT_UM)
            for pair in spine_pairs:
                first, _, second = pair.partition(":")
                gap = channel(components, first, second, level_sizes, path)
                record(f"spine {first} to {second}", level, f"{gap:.3f} um", path)
            for block in setbacks:
                gap = macro_gap(components, block, level_sizes, path)
                record(f"set-back {block} to the nearest SRAM", level, f"{gap:.3f} um", path)
        except MeasureError as error:
            problems.append(str(error))

    # Measure the scan chains of both levels
    try:
        bank_counts = read_chains(args.bank_chains)
        top_counts = read_chains(args.top_chains, read_chain_clocks(args.top_settings))
        longest = 0
        for level, counts, source in (("gmvc_bank", bank_counts, args.bank_chains),
                                      ("gmvc", top_counts, args.top_chains)):
            for clock in sorted({clock for _, clock in counts}):
                lengths = [count for (_, name), count in counts.items() if name == clock]
                spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
                record(f"{clock} chains", level, f"{len(lengths)}, {min(lengths)} to {max(lengths)} flops", source,
                       f"<= {CHAIN_LIMIT}", max(lengths) <= CHAIN_LIMIT)
                record(f"{clock} chain length spread", level, f"{spread:.2f}%", source, f"<= {CHAIN_SPREAD_PCT:.0f}%",
                       spread <= CHAIN_SPREAD_PCT)
                longest = max(longest, max(lengths))
        ports = len(top_counts) + len(BANK_CHAIN_BASE) * len(bank_counts)
        record("scan_in and scan_out pairs", "gmvc", f"{ports}", f"{args.top_chains} and {args.bank_chains}",
               f"<= {SCAN_PORT_LIMIT}", ports <= SCAN_PORT_LIMIT)
        record("shift cycles per load", "both", f"{longest}, {longest / SHIFT_MHZ:.2f} us at {SHIFT_MHZ:.0f} MHz",
               "longest chain", f"<= {CHAIN_LIMIT}", longest <= CHAIN_LIMIT)
    except MeasureError as error:
        problems.append(str(error))

    # Compare the clock latency of the levels, from flat timing
    for corner in args.corners.split():
        path = Path(args.flat) / f"{corner}_{args.mode}_summary.txt"
        print(f"measure: reading {path}")
        try:
            latency, ports, skews, scan = read_flat_summary(path)
        except MeasureError as error:
            problems.append(str(error))
            continue
        for clock in sorted({clock for clock, _ in latency}):
            levels = {level: values for (name, level), values in latency.items() if name == clock}
            if "gmvc" not in levels or len(levels) < 2:
                problems.append(f"{path}: {clock} lacks the latency of the top or of the banks")
                continue
            spread = max(values[2] for values in levels.values()) - min(values[0] for values in levels.values())
            top = levels.pop("gmvc")
            bank_means = [values[1] for values in levels.values()]
            record(f"{clock} insertion delay at {corner}", "gmvc", f"{top[1]:.1f} ps (from {top[0]:.1f} to {top[2]:.1f})",
                   path)
            record(f"{clock} insertion delay at {corner}", "gmvc_bank",
                   f"{min(bank_means):.1f} to {max(bank_means):.1f} ps over {len(bank_means)} instances", path)
            offset = max((mean - top[1] for mean in bank_means), key=abs)
            record(f"{clock} bank minus top latency at {corner}", "both", f"{offset:.1f} ps", path)
            record(f"{clock} skew over both levels at {corner}", "both", f"{spread:.1f} ps", path)

        # Report the registers behind the partition ports of each placement
        for instance, clock in sorted(ports):
            count, low, mean, high, skew = ports[(instance, clock)]
            record(f"{clock} insertion delay at port registers, {corner}", instance,
                   f"{mean:.1f} ps (from {low:.1f} to {high:.1f}, {count} registers)", path)
            record(f"{clock} skew at port registers, {corner}", instance, f"{skew:.1f} ps", path)
        if skews:
            record(f"worst boundary path skew at {corner}", "both", f"{max(skews, key=abs):.1f} ps", path)
        timed, total = scan.get("all", (0, 0))
        record(f"scan flops timed at {corner}, {args.mode}", "both", f"{timed} of {total}", path, "all",
               total > 0 and timed == total)

    # Print the table
    rows.insert(0, ("Measure", "Level", "Value", "Target", "Result", "Source"))
    widths = [max(len(row[column]) for row in rows) for column in range(6)]
    print()
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    if problems:
        for problem in problems:
            print(f"measure: FAIL, {problem}")
        return 1
    print("measure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
