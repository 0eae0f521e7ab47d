#!/usr/bin/env python3
"""Renamed hand-off check"""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

COLUMNS = ("file", "level", "view", "corner", "mode", "estimate", "run", "commit", "source", "sha256", "note")
KEPT_COLUMNS = ("view", "corner", "mode", "estimate", "run", "commit")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
VERILOG_WORDS = {
    "module", "macromodule", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "function", "task", "always", "initial",
}
# Places where a cell name stands, the name in each pattern's first group
PLACES = {
    ".v": {"module": rf"^\s*(?:macro)?module\s+({IDENTIFIER})",
           "instance": rf"^\s*(?:\(\*.*?\*\)\s*)?({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?{IDENTIFIER}\s*\("},
    ".lef": {"MACRO": r"^\s*MACRO\s+(\S+)", "FOREIGN": r"^\s*FOREIGN\s+(\S+)", "END": r"^\s*END\s+(\S+)\s*$"},
    ".lib": {"library": r"^\s*library\s*\(\s*\"?([^\"\s)]+)", "cell": r"^\s*cell\s*\(\s*\"?([^\"\s)]+)"},
    ".spef": {"*DESIGN": r"^\*DESIGN\s+\"?([^\"\s]+)", "*D": r"\*D\s+(\S+)"},
    ".sdc": {"current_design": r"^\s*current_design\s+(\S+)"},
    ".csv": {},
}
# Places that every view of a kind holds
REQUIRED = {".v": ["module"], ".lef": ["MACRO"], ".lib": ["library", "cell"], ".spef": ["*DESIGN"]}
GDS_NAMES = {0x06: "STRNAME", 0x12: "SNAME"}
GDS_ENDLIB = 0x04


class Mismatch(Exception):
    pass


def begins_with(text, name):
    return text == name or (text.startswith(name) and text[len(name)] in "_.")


def renamed_path(mapping, name, level):
    """Rename the folders named after a cell, and a file whose name begins with its level's name."""
    parts = name.split("/")
    parts = [mapping.get(part, part) for part in parts[:-1]] + parts[-1:]
    if level in mapping and begins_with(parts[-1], level):
        parts[-1] = mapping[level] + parts[-1][len(level):]
    return "/".join(parts)


def check_text(signed, renamed, suffix, mapping):
    """Map the names back at their places in a renamed text view and hold it to the signed-off view."""
    back = {new: old for old, new in mapping.items()}
    text = renamed.read_bytes().decode("latin-1")
    spans = []
    cells = re.findall(PLACES[".lib"]["cell"], text, re.M) if suffix == ".lib" else []
    found = {kind: 0 for kind in PLACES[suffix]}
    for kind, pattern in PLACES[suffix].items():
        for match in re.finditer(pattern, text, re.M):
            name = match.group(1)
            plain = name[1:] if name.startswith("\\") else name
            found[kind] += 1
            if kind == "instance" and plain in VERILOG_WORDS:
                continue
            if kind == "library":
                spans += library_name(plain, match.start(1), cells, mapping, back, text)
                continue
            if plain in mapping:
                raise Mismatch(f"{kind} {plain} on line {line_of(text, match.start(1))} keeps the old name")
            if plain in back:
                spans.append((match.start(1) + len(name) - len(plain), len(plain), back[plain]))
    missing = [kind for kind in REQUIRED.get(suffix, []) if not found[kind]]
    if missing:
        raise Mismatch(f"no {' or '.join(missing)} found, the view cannot be read")

    # Every new name must stand at one of the places
    places = {start for start, _, _ in spans}
    words = "|".join(re.escape(new) for new in back)
    for match in re.finditer(rf"(?<![\w$])(?:{words})(?![\w$])", text):
        if match.start() not in places:
            raise Mismatch(f"{match.group(0)} on line {line_of(text, match.start())} stands where no cell name belongs")

    # Map the names back and compare line by line
    pieces = []
    last = 0
    for start, length, old in sorted(spans):
        if start < last:
            raise Mismatch(f"two places overlap on line {line_of(text, start)}")
        pieces += [text[last:start], old]
        last = start + length
    pieces.append(text[last:])
    mapped = "".join(pieces)
    reference = signed.read_bytes().decode("latin-1")
    if mapped != reference:
        mapped_lines = mapped.splitlines(keepends=True)
        reference_lines = reference.splitlines(keepends=True)
        for number, (ours, theirs) in enumerate(zip(mapped_lines, reference_lines), 1):
            if ours != theirs:
                raise Mismatch(f"line {number} differs: {ours.rstrip()[:80]!r} against {theirs.rstrip()[:80]!r}")
        raise Mismatch(f"{len(mapped_lines)} lines against {len(reference_lines)}")
    return f"{counted(len(spans), 'name')} mapped back, {counted(mapped.count(chr(10)), 'line')} equal"


def library_name(library, start, cells, mapping, back, text):
    """Map back a library named after one of its renamed cells, and fail on one still named after an old cell."""
    for cell in sorted(cells, key=len, reverse=True):
        if cell in back and begins_with(library, cell):
            return [(start, len(cell), back[cell])]
        old = back.get(cell, cell)
        if old in mapping and begins_with(library, old):
            raise Mismatch(f"library {library} on line {line_of(text, start)} keeps the old name")
    return []


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def check_gds(signed, renamed, mapping):
    """Map the structure and reference names back record by record and hold the GDS to the signed-off one."""
    back = {new.encode(): old.encode() for old, new in mapping.items()}
    old_names = {old.encode() for old in mapping}
    data = renamed.read_bytes()
    pieces = []
    last = 0
    position = 0
    records = 0
    names = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise Mismatch(f"record {records} cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            raise Mismatch(f"record {records} at byte {position} has a bad length {length}")
        if kind in GDS_NAMES:
            name = data[position + 4:position + length].rstrip(b"\0")
            if not name.isascii():
                raise Mismatch(f"{GDS_NAMES[kind]} at byte {position} is not ASCII")
            if name in old_names:
                raise Mismatch(f"{GDS_NAMES[kind]} {name.decode()} at byte {position} keeps the old name")
            if name in back:
                payload = back[name] + b"\0" * (len(back[name]) % 2)
                pieces += [data[last:position], (len(payload) + 4).to_bytes(2, "big"), data[position + 2:position + 4],
                           payload]
                last = position + length
                names += 1
        position += length
        records += 1
        if kind == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise Mismatch("no ENDLIB record")
    if any(data[position:]):
        raise Mismatch(f"data after ENDLIB at byte {position}")
    pieces.append(data[last:])
    mapped = b"".join(pieces)
    reference = signed.read_bytes()
    if mapped != reference:
        offset = first_difference(memoryview(mapped), memoryview(reference))
        raise Mismatch(f"differs from the signed-off GDS at byte {offset} once the names are mapped back "
                       f"({len(mapped)} bytes against {len(reference)})")
    return f"{counted(names, 'name')} mapped back, {counted(records, 'record')} equal"


def first_difference(ours, theirs):
    """Return the first byte at which two buffers differ, by halving the equal prefix."""
    low, high = 0, min(len(ours), len(theirs))
    while low < high:
        middle = (low + high + 1) // 2
        if ours[low:middle] == theirs[low:middle]:
            low = middle
        else:
            high = middle - 1
    return low


def map_note(names, note):
    return re.sub(r"[A-Za-z0-9_]+(?:[./][A-Za-z0-9_]+)*", lambda match: names.get(match.group(0), match.group(0)), note)


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def read_manifest(folder):
    with open(folder / "MANIFEST.csv", newline="") as table:
        rows = list(csv.DictReader(table))
    missing = [column for column in COLUMNS if column not in (rows[0] if rows else {})]
    if not rows or missing:
        raise ValueError(f"no rows, or no column {', '.join(missing)}")
    return rows


def read_map(entries):
    mapping = {}
    for entry in entries:
        old, _, new = entry.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", old) or not re.fullmatch(r"[A-Za-z_]\w*", new):
            sys.exit(f"rename check: --map {entry} is not OLD=NEW")
        mapping[old] = new
    if len(set(mapping.values())) != len(mapping) or set(mapping) & set(mapping.values()):
        sys.exit("rename check: the map must give each cell its own new name")
    return mapping


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signed", required=True, help="signed-off hand-off folder with MANIFEST.csv")
    parser.add_argument("--renamed", required=True, help="renamed hand-off folder with MANIFEST.csv")
    parser.add_argument("--map", action="append", required=True, metavar="OLD=NEW", help="a cell and its new name")
    args = parser.parse_args()
    mapping = read_map(args.map)
    signed_folder = Path(args.signed)
    renamed_folder = Path(args.renamed)
    failures = []

    def report(ok, what, message):
        print(f"rename check: {'PASS' if ok else 'FAIL'} {what}: {message}", flush=True)
        if not ok:
            failures.append(what)

    # Read both manifests
    manifests = {}
    for label, folder in (("signed-off", signed_folder), ("renamed", renamed_folder)):
        try:
            manifests[label] = read_manifest(folder)
        except (OSError, ValueError) as error:
            report(False, f"{label} manifest", str(error))
    if len(manifests) < 2:
        print(f"rename check: FAIL, {len(failures)} manifests unreadable")
        return 1
    signed_rows = manifests["signed-off"]
    renamed_rows = {row["file"]: row for row in manifests["renamed"]}
    report(True, "manifests", f"{len(signed_rows)} signed-off and {len(renamed_rows)} renamed files listed")

    # Pair the rows, and flag renamed files that no signed-off file accounts for
    old_names = {new: old for old, new in mapping.items()}
    for row in signed_rows:
        new = renamed_path(mapping, row["file"], row["level"])
        old_names[new] = row["file"]
        old_names[Path(new).name] = Path(row["file"]).name
    expected = {renamed_path(mapping, row["file"], row["level"]): row for row in signed_rows}
    if len(expected) != len(signed_rows):
        report(False, "map", "gives two signed-off files one renamed file name")
    for name in sorted(set(renamed_rows) - set(expected)):
        report(False, name, "listed in the renamed manifest, but renamed from no signed-off file")
    listed = set(renamed_rows) | {"MANIFEST.csv"}
    for path in sorted(renamed_folder.rglob("*")):
        if path.is_file() and str(path.relative_to(renamed_folder)) not in listed:
            report(False, str(path.relative_to(renamed_folder)), "extra file, not in the renamed manifest")

    # Hold each renamed view to its signed-off view
    for name, signed_row in expected.items():
        signed = signed_folder / signed_row["file"]
        renamed = renamed_folder / name
        row = renamed_rows.get(name)
        try:
            if row is None:
                raise Mismatch(f"missing from the renamed manifest, expected as the copy of {signed_row['file']}")
            if not renamed.is_file():
                raise Mismatch("missing")
            if not signed.is_file() or sha256(signed) != signed_row["sha256"]:
                raise Mismatch(f"the signed-off {signed_row['file']} is missing or differs from its manifest")
            if sha256(renamed) != row["sha256"]:
                raise Mismatch("differs from its checksum in the renamed manifest")
            if row["level"] != mapping.get(signed_row["level"], signed_row["level"]):
                raise Mismatch(f"level {row['level']}, expected {mapping.get(signed_row['level'])}")
            changed = [column for column in KEPT_COLUMNS if row[column] != signed_row[column]]
            if changed:
                raise Mismatch(f"the manifest's {', '.join(changed)} differ from the signed-off manifest")
            if Path(row["source"]).parts[-len(Path(signed_row["file"]).parts):] != Path(signed_row["file"]).parts:
                raise Mismatch(f"source {row['source']} does not name {signed_row['file']}")
            if map_note(old_names, row["note"]) != signed_row["note"]:
                raise Mismatch("the note differs from the signed-off note with the names mapped back")
            suffix = renamed.suffix
            if suffix == ".gds":
                message = check_gds(signed, renamed, mapping)
            elif suffix in PLACES:
                message = check_text(signed, renamed, suffix, mapping)
            else:
                raise Mismatch(f"no rule for {suffix} files")
            report(True, name, f"{message}, from {signed_row['file']}")
        except Mismatch as error:
            report(False, name, str(error))
        except Exception as error:
            report(False, name, f"cannot be checked: {type(error).__name__}: {error}")

    total = len(expected) + len(set(renamed_rows) - set(expected))
    if failures:
        print(f"rename check: FAIL, {len(failures)} problems in {total} files")
        return 1
    print(f"rename check: PASS, {total} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
