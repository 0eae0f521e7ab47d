#!/usr/bin/env python3
"""Spare-cell list check on good and bad inputs"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPARES = ROOT / "flow/handoff/spares.py"
BANK_DEF = ROOT / "tests/cases/spares_bank_nets.def"
TOP_DEF = ROOT / "tests/cases/spares_top_nets.def"
# Release 1.2's fixture, without nets
PLAIN_DEF = ROOT / "tests/cases/spares_bank.def"
CELL_LEF = "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"


def edit(source, target, old, new):
    text = Path(source).read_text()
    if old not in text:
        sys.exit(f"spare cases: FAIL, '{old}' not found in {source}")
    Path(target).write_text(text.replace(old, new, 1))
    return target


def renamed(source, target):
    target.write_text(Path(source).read_text().replace("spare_", "kept_"))
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_LEF

    # Write the lists of the fixture and derive the bad inputs from them
    bank_list = out / "bank_spares.csv"
    top_list = out / "top_spares.csv"
    for def_path, table in ((BANK_DEF, bank_list), (TOP_DEF, top_list)):
        done = subprocess.run([sys.executable, SPARES, "write", "--def", def_path, "--out", table],
                              capture_output=True, text=True)
        print(done.stdout, end="")
        if done.returncode:
            print(f"spare cases: FAIL, the fixture's list was not written: {done.stdout.strip()}")
            return 1
    header = bank_list.read_text().splitlines()[0]
    dropped = out / "dropped.csv"
    dropped.write_text("\n".join(line for line in bank_list.read_text().splitlines()
                                 if not line.startswith("spare_g000_inv_0,")) + "\n")
    empty = out / "empty.csv"
    empty.write_text(header + "\n")

    # Lists of release 1.2's form, without the used column
    def unmarked(source, target):
        target.write_text("".join(line.rsplit(",", 1)[0] + "\n" for line in source.read_text().splitlines()))
        return target

    bank = ["--def", BANK_DEF]
    top = ["--def", TOP_DEF, "--partition-def", BANK_DEF]
    cases = [
        ("clean_bank", "check", bank_list, bank, None),
        ("clean_top", "check", top_list, top, None),
        ("moved", "check",
         edit(bank_list, out / "moved.csv", "spare_g000_inv_0,INVx1_ASAP7_75t_R,4.860,", "spare_g000_inv_0,INVx1_ASAP7_75t_R,4.914,"),
         bank, r"spare_g000_inv_0 is at \(4\.914, 4\.320\) N in the list, \(4\.860, 4\.320\) N in the DEF"),
        ("turned", "check",
         edit(bank_list, out / "turned.csv", "16.740,14.310,FS", "16.740,14.310,N"),
         bank, r"spare_g001_tie is at .* N in the list, .* FS in the DEF"),
        ("cell", "check",
         edit(bank_list, out / "cell.csv", "spare_g000_nand2_0,NAND2x1_ASAP7_75t_R", "spare_g000_nand2_0,NOR2x1_ASAP7_75t_R"),
         bank, r"spare_g000_nand2_0 is NOR2x1_ASAP7_75t_R in the list, NAND2x1_ASAP7_75t_R in the DEF"),
        ("dropped", "check", dropped, bank, r"1 spares of the DEF are not listed \(spare_g000_inv_0\)"),
        ("empty", "check", empty, bank, r"lists no spare cell"),
        ("no_spares", "write", out / "no_spares.csv",
         ["--def", renamed(TOP_DEF, out / "no_spares.def")],
         r"holds no instance named spare_\*"),
        ("used_unmarked", "check",
         edit(bank_list, out / "used_unmarked.csv", "4.860,4.320,N,yes", "4.860,4.320,N,no"),
         bank, r"spare_g000_inv_0 is marked free in the list, used in the DEF \(A on u_lookup/q, Y on eco_lookup_qn\)"),
        ("free_marked", "check",
         edit(bank_list, out / "free_marked.csv", "4.320,4.320,N,no", "4.320,4.320,N,yes"),
         bank, r"spare_g000_nand2_0 is marked used in the list, free in the DEF"),
        ("no_nets", "write", out / "no_nets.csv", ["--def", PLAIN_DEF],
         r"no NETS section, so the used spares are unknown"),
        ("release_1_2_top", "check", unmarked(top_list, out / "release_1_2_top.csv"), top, None),
        ("release_1_2_used", "check", unmarked(bank_list, out / "release_1_2_bank.csv"), bank,
         r"the list has no used column, and 1 spares of the DEF are used \(spare_g000_inv_0\)"),
    ]

    # A spare at the die's edge, and a top spare over a partition, each written from its own DEF
    outside_def = edit(BANK_DEF, out / "outside.def", "spare_g001_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 16740 ",
                       "spare_g001_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19920 ")
    over_def = edit(TOP_DEF, out / "over.def", "spare_g000_buf BUFx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 27540 ",
                    "spare_g000_buf BUFx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 21540 ")
    for def_path, table in ((outside_def, out / "outside.csv"), (over_def, out / "over.csv")):
        subprocess.run([sys.executable, SPARES, "write", "--def", def_path, "--out", table], check=True,
                       capture_output=True)
    cases += [
        ("outside_die", "check", out / "outside.csv", ["--def", outside_def],
         r"spare_g001_tie at \(19\.920, 14\.310\) leaves the die of gmvc_bank"),
        ("over_partition", "check", out / "over.csv", ["--def", over_def, "--partition-def", BANK_DEF],
         r"spare_g000_buf at \(21\.540, 10\.260\) lies over partition u_bank0"),
    ]

    # Run each case and hold it to its expected end
    failures = []
    for name, command, table, options, expected in cases:
        argv = [sys.executable, SPARES, command, *options]
        argv += ["--out", table] if command == "write" else ["--list", table, "--lef", lef]
        done = subprocess.run(argv, capture_output=True, text=True)
        message = (done.stdout + done.stderr).strip()
        (out / f"{name}.log").write_text(message + "\n")
        if expected is None:
            ok = done.returncode == 0
            print(f"spare cases: {name} {'passed' if ok else 'FAILED, expected a pass'}: {message}")
        else:
            ok = done.returncode == 1 and re.search(expected, message) is not None
            print(f"spare cases: {name} {'failed as expected' if ok else 'did not fail as expected'}: {message}")
        if not ok:
            failures.append(name)
    if failures:
        print(f"spare cases: FAIL, {', '.join(failures)}")
        return 1
    clean = sum(1 for case in cases if case[4] is None)
    print(f"spare cases: PASS, {clean} clean lists passed and each of {len(cases) - clean} bad inputs failed on its own problem")
    return 0


if __name__ == "__main__":
    sys.exit(main())
