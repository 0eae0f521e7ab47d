#!/usr/bin/env python3
"""Hand-off folder and manifest"""

import argparse
import csv
import hashlib
import shutil
import sys
from pathlib import Path

from liberty_power import PowerError, add_power, signoff_power
from spares import VIEW as SPARE_VIEW

COLUMNS = ["file", "level", "view", "corner", "mode", "estimate", "run", "commit", "source", "sha256", "note"]
ALL_CORNERS = "all"
# Sign-off name suffix and the partition's pin edge of each outline
OUTLINES = {"base": ("", "east"), "tall": ("_tall", "north")}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
SRAM_NOTE = ("The SRAM arcs come from the kit's typical-only SRAM Liberty, read at every corner and "
             "derated by 10%.")
EXCEPTION_NOTE = ("The model leaves out the path exceptions that use -to ({}), so it may time those "
                  "paths tighter than the SDC asks.")
POWER_NOTE = ("Power: the sign-off power check's TT figures on the bench workload, {:.3f} mW, of which {:.3f} mW "
              "leakage, in the views of every corner, from {}.")
SPARE_NOTE = ("Every instance named spare_* in the final DEF, with its cell, the lower-left corner of its "
              "placement in um and its orientation. {}")
SPEF_NOTE = ("The kit has one set of extraction rules, with one model and no corners, so this one "
             "extraction serves SS, TT and FF.")


def entries(bank, top, face):
    """Return every hand-off file as (file, source, level, view, corner, mode, estimate, note)."""
    bank_views = bank / "views"
    top_views = top / "views"
    rows = [
        ("gmvc_bank/gmvc_bank.lef", bank_views / "gmvc_bank.lef", "gmvc_bank", "LEF abstract", ALL_CORNERS, "", "",
         f"Signal pins on the {face} edge. VDD and VSS are each one pin with all their M6 straps. "
         "M1 to M6 are obstructed, but the top's middle M6 track of every three is left open."),
    ]
    for corner, name in CORNERS.items():
        rows.append((f"gmvc_bank/gmvc_bank_{corner}.lib", bank_views / f"gmvc_bank_{corner}.lib", "gmvc_bank",
                     "Liberty timing model", name, "func", "estimate",
                     f"Written on the extracted layout with the {name} corner alone loaded, from the "
                     f"functional SDC without its driving cells and with scan_en left free. "
                     f"{EXCEPTION_NOTE.format('the bounds between clk and ring_clk')} {SRAM_NOTE}"))
    for mode in ("func", "shift"):
        rows.append((f"gmvc_bank/gmvc_bank.{mode}.sdc", bank_views / f"gmvc_bank.{mode}.sdc", "gmvc_bank",
                     "SDC port budgets", ALL_CORNERS, mode, "",
                     f"constraints/gmvc_bank.{mode}.sdc as read on the final layout. Each budget counts "
                     "from the named reference pin, the register clock pin nearest the mean arrival. "
                     "Times in ps, loads in fF."))
    rows += [
        ("gmvc_bank/gmvc_bank_budgets.csv", bank_views / "gmvc_bank_budgets.csv", "gmvc_bank",
         "port budget table", ALL_CORNERS, "func shift", "",
         "The port budgets of both SDC files, one row for each port or run of bus bits. inside_ps is "
         "the period less the outside maximum."),
        ("gmvc_bank/gmvc_bank.gds", bank / "6_final.gds", "gmvc_bank", "GDS", ALL_CORNERS, "", "",
         "The kit's SRAMs have no layout and stand as empty cells."),
        ("gmvc_bank/gmvc_bank.v", bank / "6_final.v", "gmvc_bank", "netlist", ALL_CORNERS, "", "",
         "Final netlist without tap, fill and decap cells."),
        ("gmvc_bank/gmvc_bank.spef", bank / "6_final.spef", "gmvc_bank", "SPEF", "SS TT FF", "", "", SPEF_NOTE),
        ("gmvc_bank/gmvc_bank_spares.csv", bank_views / "gmvc_bank_spares.csv", "gmvc_bank", SPARE_VIEW,
         ALL_CORNERS, "", "", SPARE_NOTE.format("Places are relative to the partition's origin, and every spare "
                                                "lies inside its die.")),
        ("gmvc/gmvc.gds", top / "6_final.gds", "gmvc", "GDS, partitions merged", ALL_CORNERS, "", "",
         "The four partitions are merged in from the partition's GDS. The kit's SRAMs have no layout "
         "and stand as empty cells."),
        ("gmvc/gmvc.lef", top_views / "gmvc.lef", "gmvc", "LEF abstract", ALL_CORNERS, "", "",
         "Pins on the faces of the plan: req_, rsp_ and clk south, ld_ north, ring, scan and resets "
         "west. VDD and VSS are each one pin with all their M9 straps, where the bumps land. Every "
         "layer in use is obstructed."),
    ]
    for corner, name in CORNERS.items():
        rows.append((f"gmvc/gmvc_{corner}.lib", top_views / f"gmvc_{corner}.lib", "gmvc", "Liberty timing model",
                     name, "func", "estimate",
                     f"Written on the extracted layout with the {name} corner alone loaded and the "
                     f"partitions by their {name} model, from the functional SDC without its driving "
                     f"cells and with scan_en and scan_mode left free. "
                     f"{EXCEPTION_NOTE.format('the bounds from the resets to the outputs and between the clocks')} "
                     f"{SRAM_NOTE}"))
    rows += [
        ("gmvc/gmvc.v", top / "6_final.v", "gmvc", "netlist", ALL_CORNERS, "", "",
         "Final netlist with the partitions as instances of gmvc_bank. Link it with "
         "gmvc_bank.v, or with the partition's LEF and Liberty."),
        ("gmvc/gmvc_bank.v", bank / "6_final.v", "gmvc_bank", "netlist", ALL_CORNERS, "", "",
         "The partition netlist, the same file as gmvc_bank/gmvc_bank.v."),
        ("gmvc/gmvc_spares.csv", top_views / "gmvc_spares.csv", "gmvc", SPARE_VIEW, ALL_CORNERS, "", "",
         SPARE_NOTE.format("The top's own spares only, each clear of the four partitions, whose spares are in "
                           "gmvc_bank/gmvc_bank_spares.csv.")),
        ("gmvc/gmvc.spef", top / "6_final.spef", "gmvc", "SPEF", "SS TT FF", "", "",
         f"The top's own nets, with the partitions as blocks. {SPEF_NOTE}"),
        ("gmvc/gmvc_bank.spef", bank / "6_final.spef", "gmvc_bank", "SPEF", "SS TT FF", "", "",
         f"The partition's nets, read once for each instance (read_spef -path u_bank0 to u_bank3). "
         f"{SPEF_NOTE}"),
    ]
    for mode in ("func", "shift"):
        rows.append((f"gmvc/gmvc.{mode}.sdc", top_views / f"gmvc.{mode}.sdc", "gmvc", "SDC", ALL_CORNERS, mode, "",
                     f"constraints/gmvc.{mode}.sdc as read on the final layout, with each budget counted "
                     "from the named reference pin. Times in ps, loads in fF."))
    return rows


def sha256(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--bank-dir", required=True, help="the partition's build folder")
    parser.add_argument("--top-dir", required=True, help="the top's build folder")
    parser.add_argument("--run", required=True, help="name of the run that the manifest records")
    parser.add_argument("--commit", required=True, help="commit of the tree that the views came from")
    parser.add_argument("--signoff-dir", required=True, help="folder with each level's sign-off report.json")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="base",
                        help="outline of the views, which names the sign-off runs and the partition's pin edge")
    parser.add_argument("--accept-open", action="store_true",
                        help="take a sign-off report whose failures are all pending (OPEN) as well as a passing one")
    args = parser.parse_args()
    if not args.commit.strip():
        sys.exit("handoff: no commit given")

    # Check that every source exists before anything is removed
    suffix, face = OUTLINES[args.outline]
    rows = entries(Path(args.bank_dir), Path(args.top_dir), face)
    missing = [str(source) for _, source, *_ in rows if not source.is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    # Add each level's sign-off power to its Liberty views
    power = {}
    libraries = {}
    for name, source, level, *_ in rows:
        if not name.endswith(".lib"):
            continue
        try:
            if level not in power:
                power[level] = signoff_power(args.signoff_dir, level, args.accept_open, level + suffix)
                total, leakage, report = power[level]
                print(f"handoff: {level} power {total:.3f} mW, {leakage:.3f} mW leakage, from {report}")
            libraries[name] = add_power(source.read_text(), level, *power[level][:2])
        except PowerError as error:
            sys.exit(f"handoff: {name}: {error}")

    # Copy the views, and write the Liberty views with their power
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    manifest = []
    for name, source, level, view, corner, mode, estimate, note in rows:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name in libraries:
            target.write_text(libraries[name])
            note = f"{note} {POWER_NOTE.format(*power[level])}"
        else:
            shutil.copyfile(source, target)
        manifest.append({
            "file": name, "level": level, "view": view, "corner": corner, "mode": mode, "estimate": estimate,
            "run": args.run, "commit": args.commit, "source": str(source), "sha256": sha256(target), "note": note,
        })
        print(f"handoff: {name} from {source}{', power added' if name in libraries else ''}")

    # Write the manifest
    with open(out / "MANIFEST.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(manifest)
    print(f"handoff: {len(manifest)} files, run '{args.run}', commit {args.commit}")
    print(f"handoff: wrote {out / 'MANIFEST.csv'}")


if __name__ == "__main__":
    main()
