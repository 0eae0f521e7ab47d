#!/usr/bin/env python3
"""Tables of the trial's placed timing: figures, worst-path groups and boundary legs."""

import collections
import os
import re
import sys
from pathlib import Path

TRIAL = Path(os.environ.get("TRIAL", "/var/cache/trial"))
TREES = {"909": TRIAL / "build" / "trial", "1000": TRIAL / "build-1000" / "trial"}
PERIOD = {"909": 909.0, "1000": 1000.0}
UNCERTAINTY = 30.0
POINT = re.compile(r"^\s*(?:\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+) ([v^]) (\S+) \((\S+)\)")


def read_paths(path, group="clk", limit=None):
    """Return the paths of one group in a full report."""
    paths = []
    text = path.read_text()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        found_group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not found_group or found_group[1] != group:
            continue
        start = lines[0].split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)[1])
        setup = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+library (?:setup|hold) time", block, re.M)
        setup = abs(float(setup[1])) if setup else 0.0
        external_in = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+.\s*input external delay", block, re.M)
        external_out = re.search(r"^\s*(-?[\d.]+)\s+\S+\s+output external delay", block, re.M)
        arrival_part = block.split("data arrival time")[0]
        points = []
        for line in arrival_part.splitlines():
            found = POINT.match(line)
            if found:
                points.append((float(found[1]), found[4], found[5]))
        cell = wire = drive = 0.0
        depth = buffers = 0
        last_cell = points[0][1].rsplit("/", 1)[0] if points else ""
        for index, (incr, pin, master) in enumerate(points):
            if index == 0:
                if master == "in":
                    drive += incr
                continue
            previous = points[index - 1][1]
            same = previous.rsplit("/", 1)[0] == pin.rsplit("/", 1)[0] and "/" in pin
            if same:
                cell += incr
                instance = pin.rsplit("/", 1)[0]
                if instance != last_cell:
                    depth += 1
                    if re.match(r"^(BUF|HB|INV)", master):
                        buffers += 1
                last_cell = instance
            else:
                wire += incr
        paths.append({
            "start": start, "end": end, "slack": slack, "setup": setup, "cell": cell, "wire": wire,
            "drive": drive, "depth": depth, "buffers": buffers,
            "input_delay": float(external_in[1]) if external_in else 0.0,
            "output_delay": abs(float(external_out[1])) if external_out else 0.0,
        })
        if limit and len(paths) >= limit:
            break
    return paths


def unit_of(name):
    """Unit of a register or port name, with the bank copy if any."""
    copy = ""
    found = re.match(r"^(u_bank\d)/(.*)$", name)
    if found:
        copy, name = found[1] + " ", found[2]
    name = re.sub(r"/[A-Z]+$", "", name)
    first = name.split(".")[0]
    if not first.startswith("u_"):
        first = "(own) " + re.sub(r"\[.*", "", first).split("$")[0]
    return copy + first


def family(name):
    """Register name without bit indices, copy-free."""
    name = re.sub(r"/(D|SI|SE|CLK|QN|Q)$", "", name)
    name = re.sub(r"\$_\S*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"^u_bank\d/", "bank/", name)
    return name


def summary(tree, view):
    rows = {}
    for corner in ("SS", "FF"):
        path = TREES[tree] / f"{view}_{corner}_summary.txt"
        for line in path.read_text().splitlines():
            words = line.split()[2:]
            rows[(corner, " ".join(words[:-1]))] = words[-1]
    return rows


def show_groups(tree, view, count=100):
    paths = read_paths(TREES[tree] / f"{view}_SS_paths.rpt", limit=count)
    print(f"\n## {tree} {view}: worst {len(paths)} clk ends")
    by_unit = collections.defaultdict(list)
    by_family = collections.defaultdict(list)
    for path in paths:
        by_unit[(unit_of(path["start"]), unit_of(path["end"]))].append(path)
        by_family[(family(path["start"]), family(path["end"]))].append(path)
    for title, groups in (("unit", by_unit), ("family", by_family)):
        print(f"-- by {title}")
        for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            depths = [p["depth"] for p in members]
            print(f"{len(members):4d}  worst {worst['slack']:7.1f}  depth {min(depths)}-{max(depths)}"
                  f"  cell {worst['cell']:6.1f} wire {worst['wire']:6.1f} setup {worst['setup']:5.1f}"
                  f" in {worst['input_delay'] + worst['drive']:5.1f} out {worst['output_delay']:5.1f}"
                  f" buf {worst['buffers']}  {key[0]} -> {key[1]}")
    return paths


def legs(tree):
    period = PERIOD[tree]
    bank = {}
    for line in (TREES[tree] / "bank_SS_legs.txt").read_text().splitlines():
        _, direction, port, value = line.split()
        bank[port] = float(value)
    flat = collections.defaultdict(dict)
    for line in (TREES[tree] / "flat_SS_legs.txt").read_text().splitlines():
        instance, direction, port, value = line.split()
        flat[instance][port] = (direction, float(value))
    print(f"\n## {tree} legs (input: arrival at the leaf behind the pin; output: period - uncertainty - required)")
    for instance in sorted(flat):
        worst = {"input": None, "output": None}
        for port, (direction, value) in flat[instance].items():
            leg = value if direction == "input" else period - UNCERTAINTY - value
            budget = bank.get(port)
            if budget is None:
                continue
            budget_leg = budget if direction == "input" else period - UNCERTAINTY - budget
            if worst[direction] is None or leg > worst[direction][0]:
                worst[direction] = (leg, budget_leg, port)
        for direction in ("input", "output"):
            leg, budget_leg, port = worst[direction]
            print(f"{instance} {direction:6s} longest leg {leg:6.1f} ps on {port}, budget view {budget_leg:6.1f} ps")
    return flat


if __name__ == "__main__":
    for tree in ("909", "1000"):
        for view in ("bank", "top", "flat"):
            rows = summary(tree, view)
            print(f"\n# {tree} {view}")
            for key, value in rows.items():
                print("  ", key, value)
            show_groups(tree, view, int(sys.argv[1]) if len(sys.argv) > 1 else 100)
        legs(tree)


def leg_table(tree):
    """Longest leg of each port family in each copy, and the bank view's figure."""
    period = PERIOD[tree]
    bank = {}
    for line in (TREES[tree] / "bank_SS_legs.txt").read_text().splitlines():
        _, direction, port, value = line.split()
        bank[port] = float(value)
    table = collections.defaultdict(dict)
    for line in (TREES[tree] / "flat_SS_legs.txt").read_text().splitlines():
        instance, direction, port, value = line.split()
        leg = float(value) if direction == "input" else period - UNCERTAINTY - float(value)
        name = re.sub(r"\[\d+\]$", "", port)
        current = table[name].get(instance)
        if current is None or leg > current:
            table[name][instance] = leg
    print(f"\n## {tree} longest leg by port family (ps)")
    for name in sorted(table):
        budget = [value for port, value in bank.items() if re.sub(r"\[\d+\]$", "", port) == name]
        direction = "in" if name.startswith(("lk_valid", "lk_key", "lk_fill", "lk_slot", "lk_vtx", "fl_", "ms_credit", "rst_n")) else "out"
        cells = " ".join(f"{table[name].get(f'u_bank{index}', float('nan')):7.1f}" for index in range(4))
        print(f"{name:12s} {direction:3s} {cells}")
    return table
