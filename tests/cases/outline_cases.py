#!/usr/bin/env python3
"""Outline check cases"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CLEAN = Path("tests/cases/outline_bank.def")
OUT = Path("build/outline_cases")


def replace(old, new):
    def edit(text):
        if old not in text:
            raise SystemExit(f"outline cases: '{old}' not found in {CLEAN.name}")
        return text.replace(old, new, 1)
    return edit


def remove_pin(text):
    start = text.index("    - rs_valid ")
    end = text.index(";\n", start) + 2
    return replace("PINS 7 ;", "PINS 6 ;")(text[:start] + text[end:])


def add_pin(text):
    extra = ("    - lk_key[2] + NET lk_key[2] + DIRECTION INPUT + USE SIGNAL\n"
             "      + PORT\n        + LAYER M4 ( -96 -12 ) ( 96 12 )\n        + FIXED ( 19904 9376 ) N ;\n")
    return replace("PINS 7 ;", "PINS 8 ;")(text.replace("END PINS", extra + "END PINS", 1))


def cut_short(text):
    return text[:text.index("    - rs_valid ")]


# Case name, edit of the clean DEF (None: the DEF as it is), level checked, expected exit, expected line
CASES = [
    ("clean", None, "gmvc_bank", 0, "outline: PASS, gmvc_bank: die 20.000 x 20.160 um and 7 pins (9 shapes)"),
    ("moved", replace("+ FIXED ( 19904 10080 ) N", "+ FIXED ( 19904 10144 ) N"), "gmvc_bank", 1,
     "DIFF gmvc_bank pin clk: FIXED (19.904 10.144) N, listed FIXED (19.904 10.080) N"),
    ("layer", replace("+ LAYER M6 ( -96 -16 ) ( 96 16 )\n        + FIXED ( 19904 9440 )",
                      "+ LAYER M4 ( -96 -16 ) ( 96 16 )\n        + FIXED ( 19904 9440 )"), "gmvc_bank", 1,
     "DIFF gmvc_bank pin lk_key[1]: no shape M6 (-0.096 -0.016 0.096 0.016)"),
    ("missing", remove_pin, "gmvc_bank", 1, "DIFF gmvc_bank pin rs_valid: missing"),
    ("extra", add_pin, "gmvc_bank", 1, "DIFF gmvc_bank pin lk_key[2]: not listed"),
    ("die", replace("( 20000 20160 )", "( 20001 20160 )"), "gmvc_bank", 1,
     "DIFF gmvc_bank die (0.000 0.000) (20.001 20.160), listed (0.000 0.000) (20.000 20.160)"),
    ("stripe", replace("        + LAYER M6 ( -9000 -5456 ) ( 9000 -5296 )\n        + FIXED ( 10000 18000 )",
                       "        + FIXED ( 10000 18000 )"), "gmvc_bank", 1,
     "DIFF gmvc_bank pin VDD: no shape M6 (-9.000 -5.456 9.000 -5.296)"),
    ("direction", replace("rs_valid + NET rs_valid + DIRECTION OUTPUT", "rs_valid + NET rs_valid + DIRECTION INPUT"),
     "gmvc_bank", 1, "DIFF gmvc_bank pin rs_valid: direction INPUT, listed OUTPUT"),
    ("status", replace("+ FIXED ( 19904 4896 ) N", "+ PLACED ( 19904 4896 ) N"), "gmvc_bank", 1,
     "DIFF gmvc_bank pin rs_valid: PLACED (19.904 4.896) N, listed FIXED (19.904 4.896) N"),
    ("cut", cut_short, "gmvc_bank", 1, "PINS section has no END PINS"),
    ("polygon", replace("+ LAYER M4 ( -96 -12 ) ( 96 12 )\n        + FIXED ( 19904 9504 )",
                        "+ POLYGON M4 ( -96 -12 ) ( 96 -12 ) ( 96 12 )\n        + FIXED ( 19904 9504 )"),
     "gmvc_bank", 1, "'+ POLYGON' is not read by this check"),
    ("level", None, "gmvc", 1, "holds the design gmvc_bank, not gmvc"),
    ("no list", None, "gmvc_bank", 1, "outline: FAIL, cannot read the list"),
    ("short list", None, "gmvc_bank", 1, "level gmvc_bank counts 7 pins but lists 6"),
    ("no layout", None, "gmvc_bank", 1, "outline: FAIL, cannot read"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--script", default=str(ROOT / "scripts/outline_list.py"), help="the check to run")
    parser.add_argument("cases", nargs="*", help="cases to run (default: all)")
    args = parser.parse_args()
    script = os.path.abspath(args.script)
    os.chdir(ROOT)
    unknown = set(args.cases) - {case[0] for case in CASES}
    if unknown:
        raise SystemExit(f"outline cases: no case {', '.join(sorted(unknown))}")

    # Write the list from the clean layout
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)
    listed = OUT / "outline.txt"
    result = subprocess.run([sys.executable, script, "write", str(listed), "--from", "the clean case layout",
                             f"gmvc_bank={CLEAN}"], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or not listed.is_file():
        print(f"outline cases: FAIL, writing the list exited {result.returncode}: {result.stderr.strip()}")
        return 1
    clean = CLEAN.read_text()

    wrong = 0
    ran = 0
    for name, edit, level, expected, line in CASES:
        if args.cases and name not in args.cases:
            continue
        ran += 1
        folder = OUT / name.replace(" ", "_")
        folder.mkdir()
        layout = folder / "6_final.def"
        layout.write_text(edit(clean) if edit else clean)
        list_path = listed
        if name == "no list":
            list_path = folder / "outline.txt"
        if name == "short list":
            list_path = folder / "outline.txt"
            list_path.write_text("".join(listed.read_text().splitlines(keepends=True)[:-1]))
        if name == "no layout":
            layout.unlink()
        result = subprocess.run([sys.executable, script, "check", str(list_path), level, str(layout)],
                                capture_output=True, text=True)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.strip().splitlines()
        last = lines[-1] if lines else "(no output)"
        matched = any(line in text for text in lines)
        if result.returncode == expected and matched:
            print(f"outline case {name}: ok, exit {result.returncode}: {last}")
        else:
            wrong += 1
            print(f"outline case {name}: WRONG, exit {result.returncode} (expected {expected}): {last}")
            print(f"outline case {name}: expected the line '{line}', log in {folder / 'check.log'}")

    print(f"outline cases: {'FAIL' if wrong else 'PASS'}, {ran - wrong} of {ran} cases as expected")
    return 1 if wrong or not ran else 0


if __name__ == "__main__":
    sys.exit(main())
