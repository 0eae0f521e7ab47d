#!/usr/bin/env python3
"""Port budget table"""

import argparse
import csv
import re
import sys
from pathlib import Path

PORT = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
COLUMNS = ["mode", "port", "direction", "clock", "period_ps", "outside_min_ps", "outside_max_ps",
           "inside_ps", "case_value", "driver", "load_ff"]


def read_ports(path):
    """Return the clocks and a record of every port that the written SDC names."""
    clocks = {}
    ports = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        names = PORT.findall(line)
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            clocks[clock] = period
            for name in names:
                ports.setdefault(name, {})["role"] = f"clock {clock}"
            continue
        for name in names:
            record = ports.setdefault(name, {})
            if command in ("set_input_delay", "set_output_delay"):
                side = "max" if " -max " in line else "min"
                record["direction"] = "input" if command == "set_input_delay" else "output"
                record["clock"] = CLOCK.search(line).group(1)
                record[side] = float(words[1])
            elif command == "set_case_analysis":
                record["case"] = words[1]
            elif command == "set_driving_cell":
                record["driver"] = re.search(r"-lib_cell (\S+)", line).group(1)
            elif command == "set_load":
                record["load"] = float(re.search(r"set_load (?:-\S+ )*(\S+) \[", line).group(1))
    return clocks, ports


def rows_of(mode, clocks, ports):
    """Return the table rows of one mode, with the bits of a bus that share every figure in one row."""
    groups = {}
    for name, record in ports.items():
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        clock = record.get("clock", "")
        period = clocks.get(clock)
        direction = record.get("direction") or ("input" if "driver" in record or "role" in record else "output")
        row = {
            "mode": mode,
            "direction": direction,
            "clock": clock or record.get("role", ""),
            "period_ps": f"{period:g}" if period else "",
            "outside_min_ps": f"{record['min']:g}" if "min" in record else "",
            "outside_max_ps": f"{record['max']:g}" if "max" in record else "",
            "inside_ps": f"{period - record['max']:g}" if period and "max" in record else "",
            "case_value": record.get("case", ""),
            "driver": record.get("driver", ""),
            "load_ff": f"{record['load']:g}" if "load" in record else "",
        }
        key = (base,) + tuple(row.items())
        groups.setdefault(key, (row, []))[1].append(index)
    rows = []
    for key, (row, indices) in groups.items():
        row = dict(row, port=bus_name(key[0], indices))
        rows.append(row)
    rows.sort(key=lambda row: (row["direction"], row["clock"], row["port"]))
    return rows


def bus_name(base, indices):
    """Write a bus as base[high:low] for each run of consecutive bits."""
    if indices == [None]:
        return base
    indices = sorted(indices)
    runs = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
        if index is not None:
            start = previous = index
    return " ".join(reversed(runs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the written SDC of one mode")
    parser.add_argument("--out", required=True, help="CSV table to write")
    args = parser.parse_args()

    # Read every mode
    rows = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        clocks, ports = read_ports(path)
        if not clocks or not any("max" in record for record in ports.values()):
            sys.exit(f"budgets: {path} has no clock or no port delay")
        mode_rows = rows_of(mode, clocks, ports)
        print(f"budgets: {mode}, {len(ports)} ports in {len(mode_rows)} rows")
        rows += mode_rows

    # Write the table
    with open(args.out, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"budgets: wrote {args.out}")


if __name__ == "__main__":
    main()
