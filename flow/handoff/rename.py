#!/usr/bin/env python3
"""Hand-off cell renaming"""

import argparse
import csv
import hashlib
import re
import shutil
import sys
from pathlib import Path

COLUMNS = ["file", "level", "view", "corner", "mode", "estimate", "run", "commit", "source", "sha256", "note"]
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
GDS_STRNAME = 0x06
GDS_SNAME = 0x12
GDS_ENDLIB = 0x04
# Statements of a netlist that begin with one of these words are not instances
VERILOG_WORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always", "function",
    "task", "genvar", "generate", "endgenerate", "integer", "real", "time", "primitive", "endprimitive",
}
MODULE_WORDS = ("module", "macromodule")
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\"(?:\\.|[^\"\\])*\"|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|;",
                           re.S)


class RenameError(Exception):
    pass


def begins_with(text, name):
    return text == name or (text.startswith(name) and text[len(name)] in "_.")


class Renamer:
    def __init__(self, mapping):
        self.mapping = mapping
        self.new_names = set(mapping.values())
        self.count = 0

    def name(self, old):
        """Return the new name of a cell, or the name itself if the map leaves it."""
        if old in self.new_names:
            raise RenameError(f"{old}, a new name, stands where a cell name belongs already")
        new = self.mapping.get(old)
        if new is None:
            return old
        self.count += 1
        return new

    def substitute(self, pattern, text, group=2, flags=re.M, rename=None):
        """Rename the cell name in the given group of every match, keeping the rest of the match."""
        rename = rename or self.name

        def replace(match):
            start, end = match.span(group)
            whole = match.group(0)
            offset = match.start(0)
            return whole[:start - offset] + rename(match.group(group)) + whole[end - offset:]

        return re.sub(pattern, replace, text, flags=flags)


def rename_verilog(renamer, text):
    """Rename module definitions and the masters of instances."""
    pieces = []
    last = 0
    statement_start = True
    module_name = False
    for token in VERILOG_TOKEN.finditer(text):
        word = token.group(0)
        if word.startswith(("//", "/*", "(*", '"')):
            continue
        if word in (";", "endmodule"):
            statement_start = True
            continue
        if module_name or (statement_start and word not in VERILOG_WORDS and word not in MODULE_WORDS):
            plain = word.removeprefix("\\")
            new = renamer.name(plain)
            if new != plain:
                pieces += [text[last:token.start()], word[:len(word) - len(plain)] + new]
                last = token.end()
        module_name = statement_start and word in MODULE_WORDS
        statement_start = False
    pieces.append(text[last:])
    return "".join(pieces)


def rename_lef(renamer, text):
    """Rename MACRO, its FOREIGN structure and the END of each renamed macro."""
    text = renamer.substitute(r"^(\s*MACRO\s+)(\S+)", text)
    text = renamer.substitute(r"^(\s*FOREIGN\s+)(\S+)", text)
    ends = "|".join(re.escape(old) for old in renamer.mapping)
    return renamer.substitute(rf"^(\s*END\s+)({ends})\s*$", text)


def rename_liberty(renamer, text):
    """Rename the cells, and the library where its name begins with the name of one of its cells."""
    cell = r"^(\s*cell\s*\(\s*\"?)([^\"\s)]+)"
    cells = sorted({name for _, name in re.findall(cell, text, re.M) if name in renamer.mapping}, key=len, reverse=True)

    def library(name):
        old = next((old for old in cells if begins_with(name, old)), None)
        if old is None:
            return name
        renamer.count += 1
        return renamer.mapping[old] + name[len(old):]

    text = renamer.substitute(r"^(\s*library\s*\(\s*\"?)([^\"\s)]+)", text, rename=library)
    return renamer.substitute(cell, text)


def rename_spef(renamer, text):
    """Rename the design and the cells of the instances in the connection sections."""
    text = renamer.substitute(r"^(\*DESIGN\s+\"?)([^\"\s]+)", text)
    return renamer.substitute(r"(\*D\s+)(\S+)", text, flags=0)


def rename_sdc(renamer, text):
    return renamer.substitute(r"^(\s*current_design\s+)(\S+)", text)


def rename_gds(renamer, data):
    """Rename structures and references record by record, keeping every other record as it is."""
    pieces = []
    last = 0
    position = 0
    size = len(data)
    ended = False
    while position < size:
        if position + 4 > size:
            raise RenameError(f"record cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            raise RenameError(f"bad record length {length} at byte {position}")
        if kind in (GDS_STRNAME, GDS_SNAME):
            old = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
            new = renamer.name(old)
            if new != old:
                payload = new.encode("ascii") + b"\0" * (len(new) % 2)
                pieces += [data[last:position], (len(payload) + 4).to_bytes(2, "big"), data[position + 2:position + 4],
                           payload]
                last = position + length
        position += length
        if kind == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise RenameError("no ENDLIB record")
    if any(data[position:]):
        raise RenameError(f"data after ENDLIB at byte {position}")
    pieces.append(data[last:])
    return b"".join(pieces)


TEXT_VIEWS = {".v": rename_verilog, ".lef": rename_lef, ".lib": rename_liberty, ".spef": rename_spef,
              ".sdc": rename_sdc, ".csv": lambda renamer, text: text}


def rename_file(renamer, source, target):
    """Write the renamed copy of one view and return how many names it changed."""
    renamer.count = 0
    suffix = source.suffix
    if suffix == ".gds":
        target.write_bytes(rename_gds(renamer, source.read_bytes()))
    elif suffix in TEXT_VIEWS:
        # Latin-1 keeps every byte as it is
        text = source.read_bytes().decode("latin-1")
        target.write_bytes(TEXT_VIEWS[suffix](renamer, text).encode("latin-1"))
    else:
        raise RenameError(f"no renaming rule for {suffix} files")
    return renamer.count


def rename_path(mapping, name, level):
    """Rename the folders named after a cell, and a file whose name begins with its level's name."""
    *folders, file_name = name.split("/")
    if level in mapping and begins_with(file_name, level):
        file_name = mapping[level] + file_name[len(level):]
    return "/".join([mapping.get(folder, folder) for folder in folders] + [file_name])


def rename_note(mapping, note):
    """Rename the cell names and hand-off file names that a note gives."""
    return re.sub(r"[A-Za-z0-9_]+(?:[./][A-Za-z0-9_]+)*", lambda match: mapping.get(match.group(0), match.group(0)),
                  note)


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def read_map(entries):
    mapping = {}
    for entry in entries:
        old, _, new = entry.partition("=")
        if not NAME.fullmatch(old) or not NAME.fullmatch(new):
            raise RenameError(f"--map {entry}: expected OLD=NEW, two cell names")
        if old in mapping or new in mapping.values():
            raise RenameError(f"--map {entry}: each name may be mapped once")
        mapping[old] = new
    if set(mapping) & set(mapping.values()):
        raise RenameError("a new name is also an old name")
    return mapping


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", required=True, help="signed-off hand-off folder with MANIFEST.csv")
    parser.add_argument("--to", dest="target", required=True, help="renamed hand-off folder, emptied first")
    parser.add_argument("--map", action="append", required=True, metavar="OLD=NEW", help="a cell and its new name")
    args = parser.parse_args()
    try:
        mapping = read_map(args.map)
    except RenameError as error:
        sys.exit(f"rename: {error}")
    renamer = Renamer(mapping)
    source = Path(args.source)
    target = Path(args.target)
    if target.resolve() == source.resolve() or source.resolve().is_relative_to(target.resolve()):
        sys.exit("rename: the renamed folder may not hold the signed-off one")

    # Check the signed-off folder against its manifest
    try:
        with open(source / "MANIFEST.csv", newline="") as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        sys.exit(f"rename: {error}")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        sys.exit(f"rename: {source / 'MANIFEST.csv'} has no rows or lacks a column of {', '.join(COLUMNS)}")
    listed = {row["file"] for row in rows}
    present = {str(path.relative_to(source)) for path in source.rglob("*") if path.is_file()} - {"MANIFEST.csv"}
    problems = [f"{name} not listed" for name in sorted(present - listed)]
    problems += [f"{name} missing" for name in sorted(listed - present)]
    problems += [f"{row['file']} differs from its checksum" for row in rows
                 if row["file"] in present and sha256(source / row["file"]) != row["sha256"]]
    if problems:
        sys.exit("rename: " + "; ".join(problems))

    # Refuse two views of one new file name, and a new name that the signed-off files use already
    new_files = {row["file"]: rename_path(mapping, row["file"], row["level"]) for row in rows}
    if len(set(new_files.values())) != len(rows):
        sys.exit("rename: two views would get one file name")
    clashes = [name for name in sorted(listed) for part in name.split("/") for new in mapping.values()
               if begins_with(part, new)]
    if clashes:
        sys.exit(f"rename: a new name stands in a signed-off file name already ({clashes[0]})")

    # Rename every view into a scratch folder, which takes the target's place once all is written
    scratch = target.with_name(target.name + ".partial")
    for folder in (scratch, target):
        if folder.exists():
            shutil.rmtree(folder)
    note_names = dict(mapping)
    for old_file, new_file in new_files.items():
        note_names[old_file] = new_file
        note_names[Path(old_file).name] = Path(new_file).name
    manifest = []
    for row in rows:
        new_file = new_files[row["file"]]
        path = scratch / new_file
        path.parent.mkdir(parents=True, exist_ok=True)
        try:
            count = rename_file(renamer, source / row["file"], path)
        except (RenameError, UnicodeDecodeError) as error:
            sys.exit(f"rename: {row['file']}: {error}")
        manifest.append(dict(row, file=new_file, level=mapping.get(row["level"], row["level"]),
                             source=str(source / row["file"]), sha256=sha256(path),
                             note=rename_note(note_names, row["note"])))
        changed = f"{count} name changed" if count == 1 else f"{count} names changed"
        print(f"rename: {new_file} from {row['file']}, {changed}", flush=True)

    # Write the manifest
    with open(scratch / "MANIFEST.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(manifest)
    scratch.rename(target)
    print(f"rename: {len(manifest)} files, {', '.join(f'{old} as {new}' for old, new in mapping.items())}")
    print(f"rename: wrote {target / 'MANIFEST.csv'}")


if __name__ == "__main__":
    main()
