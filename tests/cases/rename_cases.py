#!/usr/bin/env python3
"""Renamed hand-off check cases"""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RENAME = ROOT / "flow/handoff/rename.py"
CHECK = ROOT / "scripts/check_rename.py"
# Files above this size stay out of the scratch hand-off, so that each case runs in seconds
SIZE_LIMIT = 50_000_000
GDS_XY = 0x10


class Copy:
    """A renamed hand-off folder and its manifest, to be damaged."""

    def __init__(self, folder, mapping):
        self.folder = folder
        self.mapping = mapping
        self.table = folder / "MANIFEST.csv"
        with open(self.table, newline="") as table:
            self.rows = list(csv.DictReader(table))

    def pick(self, suffix, old_level):
        """Return the first renamed file of a kind that belongs to a level, by its old name."""
        level = self.mapping[old_level]
        for row in self.rows:
            if row["file"].endswith(suffix) and row["level"] == level:
                return self.folder / row["file"]
        raise RuntimeError(f"no {suffix} file of {level} in the scratch hand-off")

    def write(self, path, data, checksum=True):
        """Write a damaged file, and keep its checksum in the manifest unless told not to."""
        path.unlink()
        path.write_bytes(data)
        if checksum:
            name = str(path.relative_to(self.folder))
            digest = hashlib.sha256(data).hexdigest()
            self.rows = [dict(row, sha256=digest) if row["file"] == name else row for row in self.rows]
            self.save()

    def save(self):
        with open(self.table, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(self.rows[0]))
            writer.writeheader()
            writer.writerows(self.rows)


def replace_once(data, old, new):
    if old not in data:
        raise RuntimeError(f"{old!r} not found")
    return data.replace(old, new, 1)


def partition_and_top(mapping):
    """Return the old names of a partition and of the top whose name begins the partition's."""
    for top in mapping:
        for partition in mapping:
            if partition.startswith(top + "_"):
                return partition, top
    raise RuntimeError("the map names no top whose name begins a partition's name")


def macro_kept(copy, partition, top):
    path = copy.pick(".lef", partition)
    new = copy.mapping[partition]
    copy.write(path, replace_once(path.read_bytes(), f"MACRO {new}\n".encode(), f"MACRO {partition}\n".encode()))


def liberty_unrenamed(copy, partition, top):
    path = copy.pick("_ss.lib", partition)
    row = next(row for row in copy.rows if row["file"] == str(path.relative_to(copy.folder)))
    copy.write(path, Path(row["source"]).read_bytes())


def structure_kept(copy, partition, top):
    path = copy.pick(".gds", partition)
    new = copy.mapping[partition].encode()
    old = partition.encode() + b"\0" * (len(partition) % 2)
    record = (len(new) + len(new) % 2 + 4).to_bytes(2, "big") + b"\x06\x06" + new + b"\0" * (len(new) % 2)
    copy.write(path, replace_once(path.read_bytes(), record, (len(old) + 4).to_bytes(2, "big") + b"\x06\x06" + old))


def renamed_inside(copy, partition, top):
    path = copy.pick(".v", top)
    new_partition = copy.mapping[partition]
    inside = copy.mapping[top] + partition[len(top):]
    copy.write(path, re.sub(rf"^ {new_partition} ".encode(), f" {inside} ".encode(), path.read_bytes(), count=1,
                            flags=re.M))


def character_changed(copy, partition, top):
    path = copy.pick(".v", partition)
    data = path.read_bytes()
    digit = re.compile(rb"[0-9]").search(data, data.index(b"\n", len(data) // 2))
    changed = b"1" if digit.group(0) != b"1" else b"2"
    copy.write(path, data[:digit.start()] + changed + data[digit.end():])


def byte_changed(copy, partition, top):
    path = copy.pick(".gds", partition)
    data = bytearray(path.read_bytes())
    position = 0
    while data[position + 2] != GDS_XY:
        position += (data[position] << 8) | data[position + 1]
    data[position + 7] ^= 1
    copy.write(path, bytes(data))


def cut_short(copy, partition, top):
    path = copy.pick(".gds", partition)
    copy.write(path, path.read_bytes()[:-2])


def file_missing(copy, partition, top):
    copy.pick("_tt.lib", partition).unlink()


def extra_file(copy, partition, top):
    (copy.pick(".lef", partition).parent / "notes.txt").write_text("Renamed for the chip library.\n")


def stale_checksum(copy, partition, top):
    path = copy.pick(".sdc", partition)
    copy.write(path, path.read_bytes() + b"\n", checksum=False)


def row_dropped(copy, partition, top):
    name = str(copy.pick(".lef", top).relative_to(copy.folder))
    copy.rows = [row for row in copy.rows if row["file"] != name]
    copy.save()


# Name, damage, text that a FAIL line must hold (none for the good copy)
CASES = [
    ("good copy", None, None),
    ("LEF MACRO left with the old name", macro_kept, "MACRO {partition} on line"),
    ("Liberty view left unrenamed", liberty_unrenamed, "library {partition}_ss on line"),
    ("GDS structure left with the old name", structure_kept, "STRNAME {partition} at byte"),
    ("top name renamed inside the partition's name", renamed_inside, " differs: "),
    ("netlist with one character changed", character_changed, " differs: "),
    ("GDS with one byte changed", byte_changed, "differs from the signed-off GDS at byte"),
    ("GDS cut short", cut_short, "cut short"),
    ("file missing", file_missing, "missing"),
    ("extra file", extra_file, "extra file"),
    ("stale checksum", stale_checksum, "differs from its checksum"),
    ("manifest row dropped", row_dropped, "missing from the renamed manifest"),
]


def run_case(case, good, signed, out, map_args, mapping, partition, top):
    name, damage, expected = case
    folder = out / re.sub(r"\W+", "_", name)
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(good, folder)
    try:
        if damage:
            damage(Copy(folder, mapping), partition, top)
    except (RuntimeError, StopIteration, OSError) as error:
        return name, False, f"the damage could not be made: {error}"
    done = subprocess.run([sys.executable, CHECK, "--signed", signed, "--renamed", folder, *map_args],
                          capture_output=True, text=True)
    (folder.parent / f"{folder.name}.log").write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    last = lines[-1] if lines else "no output"
    if expected is None:
        right = done.returncode == 0 and last.startswith("rename check: PASS")
    else:
        text = expected.format(partition=partition)
        right = done.returncode == 1 and last.startswith("rename check: FAIL") and any(
            line.startswith("rename check: FAIL ") and text in line for line in lines)
        failed = [line for line in lines if line.startswith("rename check: FAIL ")]
        last = failed[0] if failed else last
    shutil.rmtree(folder)
    return name, right, f"exit {done.returncode}, {last[:200]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="signed-off hand-off folder with MANIFEST.csv")
    parser.add_argument("--map", action="append", required=True, metavar="OLD=NEW", help="a cell and its new name")
    parser.add_argument("--out", type=Path, default=ROOT / "build/rename-cases", help="scratch folder")
    parser.add_argument("--bad-netlist", type=Path, help="also write the renamed partition netlist with one gate "
                        "changed here, for the equivalence case")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", 4)))
    args = parser.parse_args()
    if not all(re.fullmatch(r"\w+=\w+", entry) for entry in args.map):
        sys.exit("rename cases: each --map must be OLD=NEW")
    mapping = dict(entry.split("=") for entry in args.map)
    try:
        partition, top = partition_and_top(mapping)
    except RuntimeError as error:
        sys.exit(f"rename cases: {error}")
    map_args = [word for entry in args.map for word in ("--map", entry)]
    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the smaller views of the hand-off and list them in a manifest of their own
    signed = out / "signed"
    try:
        with open(args.handoff / "MANIFEST.csv", newline="") as table:
            rows = [row for row in csv.DictReader(table) if (args.handoff / row["file"]).stat().st_size < SIZE_LIMIT]
    except (OSError, KeyError) as error:
        sys.exit(f"rename cases: FAIL, the hand-off cannot be read: {error}")
    for row in rows:
        (signed / row["file"]).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(args.handoff / row["file"], signed / row["file"])
    with open(signed / "MANIFEST.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"rename cases: {len(rows)} views of {args.handoff} copied to {signed}", flush=True)

    # Rename them once
    good = out / "renamed"
    done = subprocess.run([sys.executable, RENAME, "--from", signed, "--to", good, *map_args],
                          capture_output=True, text=True)
    (out / "rename.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        print(done.stdout + done.stderr)
        print("rename cases: FAIL, the renaming did not run")
        return 1
    print(f"rename cases: {done.stdout.splitlines()[-2]}", flush=True)

    # Run the check on the good copy and on each bad one
    wrong = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda case: run_case(case, good, signed, out, map_args, mapping, partition, top), CASES)
        for name, right, message in results:
            wrong += not right
            print(f"rename case: {name}: {'as expected' if right else 'NOT as expected'}, {message}", flush=True)

    # Change one gate of the partition netlist for the equivalence case
    if args.bad_netlist:
        netlist = Copy(good, mapping).pick(".v", partition).read_text()
        bad, count = re.subn(r"^ AND2x2_ASAP7_75t_R ", " OR2x2_ASAP7_75t_R ", netlist, count=1, flags=re.M)
        if not count:
            print("rename cases: FAIL, no AND2x2_ASAP7_75t_R in the partition netlist to change")
            return 1
        args.bad_netlist.parent.mkdir(parents=True, exist_ok=True)
        args.bad_netlist.write_text(bad)
        print(f"rename cases: wrote {args.bad_netlist}, the first AND2x2_ASAP7_75t_R made an OR2x2_ASAP7_75t_R")

    if wrong:
        print(f"rename cases: FAIL, {wrong} of {len(CASES)} not as expected")
        return 1
    print(f"rename cases: PASS, {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
