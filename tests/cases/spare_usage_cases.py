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
TOP_FIXTURE = ROOT / "tests/cases/spares_top_nets.def"
OUT = ROOT / "build/spare_usage_cases"

# Rows over the top fixture's die, which the report needs for its core
TOP_ROWS = ("ROW ROW_0 asap7sc7p5t 0 540 N DO 1111 BY 1 STEP 54 0 ;\n"
            "ROW ROW_1 asap7sc7p5t 0 28890 N DO 1111 BY 1 STEP 54 0 ;\n")


def derive(name, edits, source=FIXTURE):
    text = source.read_text()
    for old, new in edits:
        if old not in text:
            sys.exit(f"spare usage cases: FAIL, '{old}' not found in {source}")
        text = text.replace(old, new, 1)
    path = OUT / f"{name}.def"
    path.write_text(text)
    return path


def usage(def_path, *options):
    return [sys.executable, str(USAGE), str(def_path), *options]


def all_free(name, def_path):
    return usage(def_path, "--all-free", "--out", str(OUT / f"{name}.txt"))


def spare_free(bank_def, top_def, name):
    return ["make", "--no-print-directory", "-C", str(ROOT), "spare-free", f"BANK_FINAL_DEF={bank_def}",
            f"TOP_FINAL_DEF={top_def}", f"CHECKS_DIR={OUT / name}"]


def main():
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    # Derive the bad inputs from the fixture
    text = FIXTURE.read_text()
    no_nets = OUT / "no_nets.def"
    no_nets.write_text(re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", text, flags=re.M | re.S))
    no_components = OUT / "no_components.def"
    no_components.write_text(re.sub(r"^COMPONENTS \d+ ;.*?^END COMPONENTS\n", "", text, flags=re.M | re.S))

    # Give the used inverter back to its tie net, leaving every spare of the bank free
    bank_free = derive("bank_free", [
        ("( u_lookup/_101_ A ) ( spare_g000_inv_0 A )", "( u_lookup/_101_ A )"),
        ("( spare_g000_tie L ) (", "( spare_g000_tie L ) ( spare_g000_inv_0 A ) ("),
        ("- eco_lookup_qn ( spare_g000_inv_0 Y ) ( u_lookup/_101_ B )", "- eco_lookup_qn ( spare_g000_inv_0 Y )"),
    ])
    tied_input = "( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B )"
    input_off_tie = derive("input_off_tie", [
        (tied_input, "( spare_g001_nand2_0 A )"),
        ("( u_lookup/_101_ A )", "( u_lookup/_101_ A ) ( spare_g001_nand2_0 B )"),
    ], bank_free)
    floating_input = derive("floating_input", [(tied_input, "( spare_g001_nand2_0 A )")], bank_free)
    driving_output = derive("driving_output", [
        ("( spare_g001_nand2_0 Y )", "( spare_g001_nand2_0 Y ) ( u_lookup/_101_ B )"),
    ], bank_free)
    flop_output = derive("flop_output", [
        ("( spare_g000_flop QN ) ( spare_g001_flop SI )",
         "( spare_g000_flop QN ) ( spare_g001_flop SI ) ( u_lookup/_101_ B )"),
    ], bank_free)
    stray_spare = derive("stray_spare", [
        ("    - spare_g001_tie ", "    - spare_g001_nand2_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 16200 14310 ) FS ;\n"
                                "    - spare_g001_tie "),
        ("( u_lookup/_101_ A )", "( u_lookup/_101_ A ) ( spare_g001_nand2_0_2 A ) ( spare_g001_nand2_0_2 B )"),
    ], bank_free)
    ties_only = OUT / "ties_only.def"
    ties_only.write_text(re.sub(r"\bspare_(g\d+_(?!tie\b))", r"kept_\1", bank_free.read_text()))

    # Give the top fixture rows, and its spare flop a scan input
    top_floating = derive("top_floating", [("DIEAREA ( 0 0 ) ( 60000 30000 ) ;\n",
                                            "DIEAREA ( 0 0 ) ( 60000 30000 ) ;\n" + TOP_ROWS)], TOP_FIXTURE)
    top_free = derive("top_free", [
        ("- scan_en ( PIN scan_en ) ( spare_g000_flop SE ) + USE SIGNAL ;\n",
         "- scan_en ( PIN scan_en ) ( spare_g000_flop SE ) + USE SIGNAL ;\n"
         "    - scan_in[3] ( PIN scan_in[3] ) ( spare_g000_flop SI ) + USE SIGNAL ;\n"),
    ], top_floating)

    # Each case: command, exit code, and the lines that its output must hold
    cases = [
        ("clean", usage(FIXTURE), 0, [r"2 groups, 5 spares, 1 used", r"spare_g000_inv_0/Y on eco_lookup_qn"]),
        ("missing", usage(OUT / "absent.def"), 1, [r"FAIL no DEF .*absent\.def"]),
        ("no_nets", usage(no_nets), 1, [r"FAIL .* has no NETS section"]),
        ("no_components", usage(no_components), 1, [r"FAIL .* has no COMPONENTS section"]),
        ("no_tie", usage(derive("no_tie", [("- spare_g001_tie ", "- kept_g001_tie ")])), 1,
         [r"FAIL 1 spare groups have no tie cell: g001"]),
        ("all_free_used", all_free("all_free_used", FIXTURE), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g000_inv_0$"]),
        ("bank_free", all_free("bank_free", bank_free), 0,
         [r"^spare usage: PASS gmvc_bank, all 5 spares free in 2 groups$"]),
        ("input_off_tie", all_free("input_off_tie", input_off_tie), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g001_nand2_0$"]),
        ("floating_input", all_free("floating_input", floating_input), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g001_nand2_0$"]),
        ("driving_output", all_free("driving_output", driving_output), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g001_nand2_0$"]),
        ("flop_output", all_free("flop_output", flop_output), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g000_flop$"]),
        ("stray_spare", all_free("stray_spare", stray_spare), 1,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used: spare_g001_nand2_0_2$"]),
        ("ties_only", all_free("ties_only", ties_only), 1,
         [r"^spare usage: FAIL gmvc_bank, no spare found in its 2 groups, only tie cells$"]),
        ("top_floating", all_free("top_floating", top_floating), 1,
         [r"^spare usage: FAIL gmvc, 1 of 3 spares used: spare_g000_flop$"]),
        ("top_free", all_free("top_free", top_free), 0,
         [r"^spare usage: PASS gmvc, all 3 spares free in 1 group$"]),
        ("make_free", spare_free(bank_free, top_free, "make_free"), 0,
         [r"^spare usage: PASS gmvc_bank, ", r"^spare usage: PASS gmvc, "]),
        ("make_used", spare_free(FIXTURE, OUT / "absent.def", "make_used"), 2,
         [r"^spare usage: FAIL gmvc_bank, 1 of 5 spares used", r"^spare usage: FAIL no DEF .*absent\.def$"]),
    ]

    # Run each case and hold it to its expected end
    failures = []
    for name, command, code, expected in cases:
        done = subprocess.run(command, capture_output=True, text=True)
        message = (done.stdout + done.stderr).strip()
        (OUT / f"{name}.log").write_text(message + "\n")
        ok = all(re.search(pattern, message, re.M) for pattern in expected) and done.returncode == code
        verdicts = re.findall(r"^spare usage: (?:PASS|FAIL) .*", message, re.M)
        last = verdicts[-1] if verdicts else expected[0]
        print(f"spare usage cases: {name} {'as expected' if ok else 'NOT as expected'} (exit {done.returncode}): {last}")
        if not ok:
            failures.append(name)
    if failures:
        print(f"spare usage cases: FAIL, {', '.join(failures)}")
        return 1
    passing = sum(1 for _, _, code, _ in cases if code == 0)
    print(f"spare usage cases: PASS, {passing} good inputs passed and each of {len(cases) - passing} bad inputs "
          f"failed on its own problem")
    return 0


if __name__ == "__main__":
    sys.exit(main())
