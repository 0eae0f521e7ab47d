#!/usr/bin/env python3
"""Spare usage report on good and bad inputs"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
USAGE = ROOT / "scripts/spare_usage.py"
FIXTURE = ROOT / "tests/cases/spares_bank_nets.def"
OUT = ROOT / "build/spare_usage_cases"


def derive(name, old, new):
    text = FIXTURE.read_text()
    if old not in text:
        sys.exit(f"spare usage cases: FAIL, '{old}' not found in {FIXTURE}")
    path = OUT / f"{name}.def"
    path.write_text(text.replace(old, new, 1))
    return path


def main():
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    # Derive the bad inputs from the fixture
    text = FIXTURE.read_text()
    no_nets = OUT / "no_nets.def"
    no_nets.write_text(re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", text, flags=re.M | re.S))
    no_components = OUT / "no_components.def"
    no_components.write_text(re.sub(r"^COMPONENTS \d+ ;.*?^END COMPONENTS\n", "", text, flags=re.M | re.S))
    cases = [
        ("clean", FIXTURE, r"2 groups, 5 spares, 1 used", r"spare_g000_inv_0/Y on eco_lookup_qn"),
        ("missing", OUT / "absent.def", r"FAIL no DEF .*absent\.def", None),
        ("no_nets", no_nets, r"FAIL .* has no NETS section", None),
        ("no_components", no_components, r"FAIL .* has no COMPONENTS section", None),
        ("no_tie", derive("no_tie", "- spare_g001_tie ", "- kept_g001_tie "),
         r"FAIL 1 spare groups have no tie cell: g001", None),
    ]

    # Run each case and hold it to its expected end
    failures = []
    for name, def_path, expected, also in cases:
        done = subprocess.run([sys.executable, USAGE, str(def_path)], capture_output=True, text=True)
        message = (done.stdout + done.stderr).strip()
        (OUT / f"{name}.log").write_text(message + "\n")
        found = re.search(expected, message) and (also is None or re.search(also, message))
        ok = bool(found) and done.returncode == (0 if name == "clean" else 1)
        last = message.splitlines()[-1] if name != "clean" else expected
        print(f"spare usage cases: {name} {'as expected' if ok else 'NOT as expected'} (exit {done.returncode}): {last}")
        if not ok:
            failures.append(name)
    if failures:
        print(f"spare usage cases: FAIL, {', '.join(failures)}")
        return 1
    print(f"spare usage cases: PASS, the clean fixture passed and each of {len(cases) - 1} bad inputs failed on its own problem")
    return 0


if __name__ == "__main__":
    sys.exit(main())
