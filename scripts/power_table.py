#!/usr/bin/env python3
"""Power of a sign-off run by unit and by class."""

import argparse
import collections
import csv
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ("clk", "ring_clk")
COLUMNS = ("clock tree", "clock gates", "flops", "combinational", "SRAM", "leakage", "total")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Failure(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Return {instance: master}, {instance: {pin: [nets]}} and the output ports' nets."""
    masters, pins, outputs = {}, {}, set()
    text = path.read_text()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "input", "endmodule")):
            continue
        if statement.startswith("output"):
            declared = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if not declared:
                raise Failure(f"{path}: cannot read '{statement[:60]}'")
            high, low, name = declared.groups()
            if high is None:
                outputs.add(net_name(name))
            else:
                outputs |= {f"{net_name(name)}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
            continue
        found = STATEMENT.match(statement)
        if not found or found[1] == "assign":
            raise Failure(f"{path}: cannot read '{statement[:60]}'")
        master, name = found[1], net_name(found[2])
        masters[name] = master
        pins[name] = {pin: [net_name(net) for net in nets.strip("{}").split(",") if net.strip() and "'" not in net]
                      for pin, nets in PIN.findall(found[3])}
    if not masters:
        raise Failure(f"{path}: no instance found")
    return masters, pins, outputs


def read_power(path, masters):
    """Return {instance: (internal + switching, leakage, total)} in W, for every instance with power."""
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: the header line is not the instance report's")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line[:80]}'")
        name, master = fields[:2]
        if name not in masters:
            if PHYSICAL_ONLY.match(master) and total == 0:
                continue
            raise Failure(f"{path}:{number}: {name} ({master}) is not in the netlist")
        rows[name] = (internal + switching, leakage, total)
    if missing := [name for name in masters if name not in rows]:
        raise Failure(f"{path}: {len(missing)} instances of the netlist have no row, e.g. {missing[0]}")
    return rows


def register_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    return "fill record" if name.startswith("record[") else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="gmvc_bank or gmvc")
    parser.add_argument("run", nargs="?", help="sign-off run folder, build/signoff/LEVEL by default")
    parser.add_argument("--limits", help="limits file whose power.macro_mw is added to each SRAM, signoff/LEVEL.limits.toml by default")
    args = parser.parse_args()
    run = Path(args.run or f"build/signoff/{args.level}")
    limits = Path(args.limits or ROOT / "signoff" / f"{args.level}.limits.toml")
    print(f"power_table: {args.level} from {run}")

    # Read the inputs
    for path in (run / "layout/final.v", run / "power/instances.tsv", limits):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    masters, pins, outputs = read_netlist(run / "layout/final.v")
    power = read_power(run / "power/instances.tsv", masters)
    try:
        macro_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{limits}: {error}")
    print(f"power_table: {len(masters)} instances, {len(power)} with power")

    # Sort the instances into classes
    kind, unit = {}, {}
    for name, master in masters.items():
        if master.startswith("fakeram"):
            kind[name], unit[name] = "SRAM", register_unit(name)
        elif not STANDARD_CELL.search(master):
            kind[name], unit[name] = "block", name
        elif master.startswith("ICG"):
            kind[name] = "clock gates"
        elif SEQUENTIAL.match(master):
            kind[name], unit[name] = "flops", register_unit(name)
        else:
            kind[name] = "combinational"
    blocks = [name for name in masters if kind[name] == "block"]
    if powered := [name for name in blocks if power[name][2] != 0]:
        print(f"power_table: {', '.join(powered)} have power in the instance report, listed as rows of their own")
    elif blocks:
        print(f"power_table: {', '.join(blocks)} have no power in the instance report")

    # Find each net's driver and loads
    # A macro's pins all count as loads. That is right on every net a standard cell drives, which are the only nets followed.
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, connections in pins.items():
        standard = STANDARD_CELL.search(masters[name])
        for pin, nets in connections.items():
            for net in nets:
                if standard and pin in OUTPUT_PINS:
                    drives[name].append(net)
                else:
                    loads[net].append((name, pin))
    for name in masters:
        if kind[name] not in ("SRAM", "block") and not drives[name] and not PHYSICAL_ONLY.match(masters[name]):
            raise Failure(f"{name} ({masters[name]}) has no known output pin")

    # Trace the clock tree from the clock ports
    sinks = set()
    gated_nets = set()
    direct = collections.defaultdict(list)
    stack = [(port, None, False) for port in CLOCK_PORTS if port in loads]
    if not stack:
        raise Failure(f"none of the clock ports {', '.join(CLOCK_PORTS)} has a load")
    tree, seen = [], set()
    while stack:
        net, parent, gated = stack.pop()
        if gated:
            gated_nets.add(net)
        for name, pin in loads[net]:
            cell = masters[name]
            through = kind[name] == "clock gates" and pin == "CLK" or kind[name] == "combinational" and CLOCK_BUFFER.match(cell)
            if through and name not in seen:
                seen.add(name)
                if kind[name] == "combinational":
                    kind[name] = "clock tree"
                tree.append((name, parent))
                stack += [(out, name, gated or kind[name] == "clock gates") for out in drives[name]]
            elif kind[name] == "flops" and pin == "CLK" or kind[name] in ("SRAM", "block"):
                sinks.add(name)
                direct[parent].append(unit[name])

    # Give each clock cell the unit of the sinks it drives
    below = collections.defaultdict(collections.Counter)
    for name, parent in reversed(tree):
        below[name].update(direct[name])
        if parent:
            below[parent].update(below[name])
    for name, _ in tree:
        units = below[name]
        if len(units) == 1:
            unit[name] = next(iter(units))
        elif direct[name]:
            unit[name] = collections.Counter(direct[name]).most_common(1)[0][0]
        else:
            unit[name] = "(clock root)"
    for name in masters:
        if kind[name] == "clock gates" and name not in unit:
            raise Failure(f"clock gate {name} is not on a clock net")

    # Give each combinational cell the unit that most of its first endpoints belong to
    endpoints = {}
    for start in (name for name in masters if kind[name] == "combinational"):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if endpoints.get(name) is not None:
                continue
            if not expanded:
                endpoints[name] = None
                stack.append((name, True))
                stack += [(load, False) for net in drives[name] for load, _ in loads[net]
                          if kind[load] == "combinational" and load not in endpoints]
                continue
            reached = set()
            for net in drives[name]:
                if net in outputs:
                    reached.add("(ports)")
                for load, _ in loads[net]:
                    if kind[load] != "combinational":
                        reached.add(load)
                    elif endpoints[load] is None:
                        raise Failure(f"combinational loop through {load}")
                    else:
                        reached |= endpoints[load]
            endpoints[name] = reached
        reached = endpoints[start]
        counts = collections.Counter(unit[point] for point in reached if point != "(ports)")
        # Send a cell whose endpoints split evenly between units, such as a buffer feeding all four banks, to (shared).
        ranked = counts.most_common(2) or [("(ports)" if reached else "(unloaded)", 1)]
        unit[start] = ranked[0][0] if len(ranked) == 1 or ranked[0][1] > ranked[1][1] else "(shared)"

    # Sum by unit and class
    table = collections.defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    for name, (dynamic, leakage, total) in power.items():
        row = table[unit[name]]
        if kind[name] == "SRAM":
            extra = macro_mw.get(masters[name], 0.0) / 1e3
            row["SRAM"] += total + extra
            row["total"] += total + extra
        elif kind[name] == "block":
            if total:
                table[f"{name} ({masters[name]})"]["total"] += total
            continue
        else:
            row[kind[name]] += dynamic
            row["leakage"] += leakage
            row["total"] += dynamic + leakage
    added = sum(macro_mw.get(masters[name], 0.0) for name in masters if kind[name] == "SRAM")
    total = dict.fromkeys(COLUMNS, 0.0)
    for row in table.values():
        for column in COLUMNS:
            total[column] += row[column]

    # Check the total against the instance report
    reported = sum(watts for _, _, watts in power.values())
    if abs(total["total"] - added / 1e3 - reported) > 1e-3 * reported:
        raise Failure(f"the table's {(total['total'] * 1e3 - added):.4f} mW is not the instance report's {reported * 1e3:.4f} mW")
    print(f"power_table: the table's total, less {added:g} mW of power.macro_mw, equals the instance report's {reported * 1e3:.4f} mW")

    # Write the table
    order = sorted(table, key=lambda name: -table[name]["total"])
    rows = [(name, table[name]) for name in order] + [("total", total)]
    with open(run / "power/power_table.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["unit"] + [f"{column} mW" for column in COLUMNS])
        writer.writerows([name] + [f"{row[column] * 1e3:.4f}" for column in COLUMNS] for name, row in rows)

    # Print it as a simple table
    title = f"{args.level} power in mW, {run}"
    widths = [max(len(name) for name, _ in rows)] + [max(len(column), 8) for column in COLUMNS]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join([cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])])

    print(f"\n{title}\n{'-' * len(title)}\n")
    print("Every column but SRAM, leakage and total holds internal and switching power.")
    print("Leakage is that of the standard cells, and SRAM holds each macro's whole power plus its power.macro_mw.\n")
    print(f"{rule}\n{line(('unit',) + COLUMNS)}\n{rule}")
    for name, row in rows:
        if name == "total":
            print(rule.replace("=", "-"))
        print(line([name] + [f"{row[column] * 1e3:.3f}" for column in COLUMNS]))
    print(f"{rule}\n")

    # Count the clock gates and the gated flops
    gates = collections.Counter(unit[name] for name in masters if kind[name] == "clock gates")
    flops = [name for name in masters if kind[name] == "flops"]
    gated = [name for name in flops if any(net in gated_nets for net in pins[name].get("CLK", []))]
    unclocked = [name for name in flops if name not in sinks]
    print("power_table: clock gates by unit: " + (", ".join(f"{name} {count}" for name, count in sorted(gates.items())) or "none"))
    print(f"power_table: {len(gated)} of {len(flops)} flops behind a clock gate ({100 * len(gated) / len(flops):.1f}%)")
    if unclocked:
        print(f"power_table: {len(unclocked)} flops not reached from {', '.join(CLOCK_PORTS)}, e.g. {unclocked[0]}")
    print(f"power_table: wrote {run / 'power/power_table.csv'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_table: FAIL, {failure}")
        sys.exit(1)
