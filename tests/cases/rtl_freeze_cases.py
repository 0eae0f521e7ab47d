#!/usr/bin/env python3
"""RTL freeze cases"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/rtl_sums.py"
SUMS = ROOT / "signoff/rtl_1.7.sha256"


def change_line(rtl, sums):
    path = rtl / "gmvc_ring_node.sv"
    text = path.read_text()
    old = "SATURATE[index] && (&counter[index])"
    if old not in text:
        raise RuntimeError(f"'{old}' not found in {path.name}")
    path.write_text(text.replace(old, "1'b0", 1))


def remove_file(rtl, sums):
    (rtl / "gmvc_sync.sv").unlink()


def add_file(rtl, sums):
    (rtl / "gmvc_spare.sv").write_text("// Spare logic\n\nmodule gmvc_spare;\nendmodule\n")


def add_include(rtl, sums):
    (rtl / "gmvc_defines.svh").write_text("`define GMVC_SATURATE 5'b10000\n")


def empty_list(rtl, sums):
    sums.write_text("# nothing listed\n")


def unreadable_list(rtl, sums):
    with sums.open("a") as out:
        out.write("rtl/gmvc_extra.sv\n")


def missing_list(rtl, sums):
    sums.unlink()


# Name, damage, expected exit code
CASES = [
    ("clean copy", None, 0),
    ("changed line", change_line, 1),
    ("missing file", remove_file, 1),
    ("extra file", add_file, 1),
    ("extra include file", add_include, 1),
    ("list without files", empty_list, 1),
    ("list with an unreadable line", unreadable_list, 1),
    ("list missing", missing_list, 1),
]


def main():
    wrong = 0
    for name, damage, expected in CASES:
        with tempfile.TemporaryDirectory() as scratch:
            rtl = Path(scratch) / "rtl"
            sums = Path(scratch) / "rtl_1.7.sha256"
            shutil.copytree(ROOT / "rtl", rtl)
            shutil.copy(SUMS, sums)
            if damage:
                try:
                    damage(rtl, sums)
                except (OSError, RuntimeError) as error:
                    print(f"rtl freeze case: {name}: not planted, {error}")
                    wrong += 1
                    continue
            done = subprocess.run([sys.executable, SCRIPT, "check", "--sums", sums, "--rtl", rtl],
                                  capture_output=True, text=True)
            lines = done.stdout.strip().splitlines()
            last = lines[-1] if lines else "no output"

            # Require the summary line, so that a crash is never taken for the expected failure
            ended = last.startswith("rtl freeze: PASS" if expected == 0 else "rtl freeze: FAIL")
            ok = done.returncode == expected and ended
            if not ok:
                wrong += 1
            print(f"rtl freeze case: {name}: exit {done.returncode}, expected {expected}, "
                  f"{'ok' if ok else 'WRONG'} ({last})")

    print(f"rtl freeze cases: {'FAIL' if wrong else 'PASS'}, {len(CASES)} cases, {wrong} wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
