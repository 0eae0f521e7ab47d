#!/usr/bin/env python3
"""Core clock period cases"""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/core_period.py"
COPIED = ["Makefile", "constraints", "designs", "signoff", "flow", "scripts", "tools"]


def edit(tree, name, old, new):
    """Replace the first occurrence of old in a file of the tree, which must hold it."""
    path = tree / name
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"period cases: {name} no longer holds {old!r}; update the case")
    path.write_text(text.replace(old, new, 1))


def design_at_1ns(tree):
    edit(tree, "designs/gmvc_bank.json", '"period_ns": 0.909', '"period_ns": 1.0')


def typed_bound(tree):
    edit(tree, "constraints/gmvc_bank.func.sdc", "set_max_delay $core_period -ignore_clock_latency",
         "set_max_delay 909 -ignore_clock_latency")


def bound_as_sum(tree):
    edit(tree, "constraints/gmvc.shift.sdc", "set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]",
         "set_max_delay [expr {900 + 9}] -ignore_clock_latency -from [get_ports rst_n]")


def ring_bound_off_period(tree):
    edit(tree, "constraints/gmvc.func.sdc", "set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]",
         "set_max_delay 6000 -ignore_clock_latency -from [get_ports ring_rst_n]")


def clock_at_1ns(tree):
    edit(tree, "constraints/gmvc.func.sdc", "-name clk -period $core_period", "-name clk -period 1000")


def period_set_in_sdc(tree):
    edit(tree, "constraints/gmvc_bank.shift.sdc", "source constraints/core_clock.tcl", "set core_period 909")


def source_off_limits(tree):
    edit(tree, "constraints/core_clock.tcl", "set core_period 909", "set core_period 833")
    run(tree, "write")


def copy_in_flow(tree):
    with open(tree / "flow/bank/settings.tcl", "a") as settings:
        settings.write("set clock_period_ns 0.909\n")


def power_at_1ghz(tree):
    edit(tree, "flow/handoff/liberty_power.py", "* 1e-3 * core_period_ps() * 1e-12", "* 1e-3 / 1e9")


def design_missing(tree):
    (tree / "designs/gmvc_eco.json").unlink()


def limits_without_clk(tree):
    edit(tree, "signoff/gmvc_bank_eco.limits.toml", 'name = "clk"', 'name = "core_clk"')


def tall_budget_typed_in(tree):
    with open(tree / "constraints/gmvc_bank_tall.func.sdc", "a") as sdc:
        sdc.write("set_max_delay 909 -from [get_ports fl_valid]\n")


def unknown_source(tree):
    with open(tree / "constraints/gmvc.shift.sdc", "a") as sdc:
        sdc.write("source constraints/extra.tcl\n")


# Name, plant, expected exit, and the words that every FAIL line must hold one of, each at least once
CASES = [
    ("clean", None, 0, []),
    ("design file at 1.0 ns", design_at_1ns, 1, ["designs/gmvc_bank.json clk period_ns"]),
    ("set_max_delay typed in", typed_bound, 1, ["constraints/gmvc_bank.func.sdc:76",
                                                 "constraints/gmvc_bank_tall.func.sdc:76"]),
    ("set_max_delay typed in as a sum", bound_as_sum, 1, ["constraints/gmvc.shift.sdc:73"]),
    ("ring bound at no clock's period", ring_bound_off_period, 1, ["constraints/gmvc.func.sdc:95"]),
    ("clk created at 1000 ps", clock_at_1ns, 1, ["constraints/gmvc.func.sdc:5"]),
    ("SDC sets the period itself", period_set_in_sdc, 1, ["constraints/gmvc_bank.shift.sdc"]),
    ("period file off the limits, design files rewritten", source_off_limits, 1,
     ["signoff/gmvc.limits.toml", "signoff/gmvc_bank.limits.toml", "signoff/gmvc_eco.limits.toml",
      "signoff/gmvc_bank_eco.limits.toml", "signoff/gmvc_tall.limits.toml", "signoff/gmvc_bank_tall.limits.toml"]),
    ("copy of the period in a flow file", copy_in_flow, 1, ["flow/bank/settings.tcl:"]),
    ("power script at 1 GHz", power_at_1ghz, 1, ["flow/handoff/liberty_power.py energy a cycle"]),
    ("design file missing", design_missing, 1, ["designs/gmvc_eco.json"]),
    ("limits without a clk entry", limits_without_clk, 1, ["signoff/gmvc_bank_eco.limits.toml"]),
    ("SDC sources an unknown file", unknown_source, 1, ["constraints/gmvc.shift.sdc"]),
    ("tall SDC bound typed in", tall_budget_typed_in, 1, ["constraints/gmvc_bank_tall.func.sdc"]),
]


def run(tree, command):
    result = subprocess.run([sys.executable, str(SCRIPT), command, "--root", str(tree)], capture_output=True,
                            text=True, timeout=300)
    if command == "write" and result.returncode != 0:
        raise SystemExit(f"period cases: write failed in {tree}:\n{result.stdout}{result.stderr}")
    return result


def copy_tree(tree):
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, tree / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, tree / name)


def main():
    wrong = 0
    for name, plant, expected, words in CASES:
        with tempfile.TemporaryDirectory() as folder:
            tree = Path(folder)
            copy_tree(tree)
            if plant:
                plant(tree)
            result = run(tree, "check")
        fails = [line for line in result.stdout.splitlines() if line.startswith("period: FAIL ")]
        stray = [line for line in fails if not any(word in line for word in words)]
        unseen = [word for word in words if not any(word in line for line in fails)]
        summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
        ok = result.returncode == expected and not stray and not unseen
        wrong += not ok
        print(f"period case: {name}: exit {result.returncode}, expected {expected}, {'ok' if ok else 'WRONG'} "
              f"({summary})", flush=True)
        for line in fails[:3] if ok else fails:
            print(f"  {line}")
        for word in unseen:
            print(f"  no FAIL line names {word}")
        if not ok and result.stderr.strip():
            print(f"  stderr: {result.stderr.strip()}")

    # Rewrite a design file at the period file's value, byte for byte as committed
    with tempfile.TemporaryDirectory() as folder:
        tree = Path(folder)
        copy_tree(tree)
        design_at_1ns(tree)
        run(tree, "write")
        same = (tree / "designs/gmvc_bank.json").read_bytes() == (ROOT / "designs/gmvc_bank.json").read_bytes()
        wrong += not same
        outcome = "ok, the file is as in the project" if same else "WRONG, the file differs from the project's"
        print(f"period case: write after a design file at 1.0 ns: {outcome}")

    print(f"period cases: {'FAIL' if wrong else 'PASS'}, {len(CASES) + 1} cases, {wrong} wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
