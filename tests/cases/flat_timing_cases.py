#!/usr/bin/env python3
"""Flat timing cases"""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
IDEAL = "clocks ideal parasitics estimated"


def write_summary(folder, corner, ideal):
    lines = [IDEAL] if ideal else []
    lines += ["setup_wns 20.0", "hold_wns 10.0"]
    paths = {"in": ("u_fill_server.fl_record[0]", "u_bank0/record[0]"),
             "out": ("u_bank0/u_result.rs_slot[0]", "u_collect.result_slot[0]")}
    for direction, (start, end) in paths.items():
        for check in ("setup", "hold"):
            lines.append(f"boundary u_bank0 {direction} {check} clk slack 50.0 skew 0.0 launch 0.0 capture 0.0 "
                         f"from {start} to {end}")
    lines += ["scan_flops gmvc timed 2 of 2", "scan_flops u_bank0 timed 2 of 2", "scan_flops all timed 4 of 4"]
    (folder / f"{corner}_func_summary.txt").write_text("".join(f"{corner} func {line}\n" for line in lines))


def write_legs(folder, extra=""):
    lines = ["u_bank0 input fl_record[0] 480.0", "u_bank0 input lk_key[3] 240.0", "u_bank0 output ms_key[0] 200.0"]
    (folder / "SS_func_legs.txt").write_text("".join(f"{line}\n" for line in lines) + extra)


def table(clocks, ss_ideal=True, ff_ideal=True, legs=True, bad_leg=""):
    def plant(folder):
        write_summary(folder, "SS", ss_ideal)
        write_summary(folder, "FF", ff_ideal)
        if legs:
            write_legs(folder, bad_leg)
        settings = {"FLAT_STEP": "table", "FLAT_MODES": "func", "FLAT_INSTANCES": "u_bank0"}
        if clocks:
            settings["FLAT_CLOCKS"] = clocks
        return settings
    return plant


def estimate_without_def(folder):
    return {"FLAT_STEP": "estimate", "FLAT_LEVEL": "block", "FLAT_BLOCK_DEF": str(folder / "3_place.def")}


def estimate_without_abstract(folder):
    (folder / "3_place.def").write_text("")
    return {"FLAT_STEP": "estimate", "FLAT_LEVEL": "top", "FLAT_TOP_DEF": str(folder / "3_place.def"),
            "FLAT_BLOCK_LEF": str(folder / "gmvc_bank.lef")}


def session_without_estimate(folder):
    for name in ("top.v", "bank.v"):
        (folder / name).write_text("")
    return {"FLAT_CLOCKS": "ideal", "FLAT_TOP_NETLIST": str(folder / "top.v"),
            "FLAT_BLOCK_NETLIST": str(folder / "bank.v")}


def unknown_clocks(folder):
    return {"FLAT_CLOCKS": "tree"}


# Name, planting (returns the settings), expected exit, expected end of the last line ({folder} for the scratch folder)
CASES = [
    ("ideal table", table("ideal"), 0, "boundary paths and scan flop counts PASS"),
    ("propagated table", table(None, False, False), 0, "boundary paths and scan flop counts PASS"),
    ("propagated session in an ideal table", table("ideal", ff_ideal=False), 1,
     "FF func was not timed with ideal clocks"),
    ("ideal sessions in a propagated table", table(None), 1,
     "SS func was not timed with propagated clocks, FF func was not timed with propagated clocks"),
    ("placed DEF missing", estimate_without_def, 1, "missing {folder}/3_place.def"),
    ("bank abstract missing", estimate_without_abstract, 1, "missing {folder}/gmvc_bank.lef"),
    ("estimate missing", session_without_estimate, 1, "missing {folder}/gmvc_bank_place.spef"),
    ("unknown clocks", unknown_clocks, 1, "FLAT_CLOCKS is tree, neither propagated nor ideal"),
    ("ideal table without legs", table("ideal", legs=False), 1, "no such file or directory"),
    ("leg line unread", table("ideal", bad_leg="u_bank0 sideways lk_key[4] 12.0\n"), 1,
     "cannot read the leg line 'u_bank0 sideways lk_key[4] 12.0'"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--script", type=Path, default=SCRIPT, help="copy of the flat timing script to run")
    script = parser.parse_args().script.resolve()
    wrong = 0
    for name, plant, expected_exit, expected_end in CASES:
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            env = dict(os.environ)
            for key in [key for key in env if key.startswith("FLAT_")]:
                del env[key]
            env.update(plant(folder))
            env["FLAT_OUT"] = str(folder)
            done = subprocess.run(["tclsh", script], cwd=ROOT, env=env, capture_output=True, text=True)
            lines = done.stdout.strip().splitlines()
            last = lines[-1] if lines else "no output"
            expected = expected_end.format(folder=folder)
            if done.returncode == expected_exit and last.endswith(expected):
                print(f"flat timing case: {name}: as expected, exit {done.returncode}, {last}")
            else:
                print(f"flat timing case: {name}: NOT as expected, exit {done.returncode}, {last}")
                print(f"flat timing case: {name}: expected exit {expected_exit} ending '{expected}'")
                wrong += 1
    if wrong:
        print(f"flat timing cases: FAIL, {wrong} of {len(CASES)} not as expected")
        return 1
    print(f"flat timing cases: PASS, {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
