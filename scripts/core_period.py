#!/usr/bin/env python3
"""Core clock period"""

import argparse
import fnmatch
import importlib.util
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from decimal import Decimal, InvalidOperation
from pathlib import Path

HERE = Path(__file__).resolve().parent
PERIOD_FILE = "constraints/core_clock.tcl"
CLOCK = "clk"
DESIGNS = ["designs/gmvc.json", "designs/gmvc_bank.json", "designs/gmvc_eco.json", "designs/gmvc_bank_eco.json"]
LIMITS = ["signoff/gmvc.limits.toml", "signoff/gmvc_bank.limits.toml", "signoff/gmvc_eco.limits.toml",
          "signoff/gmvc_bank_eco.limits.toml", "signoff/gmvc_tall.limits.toml", "signoff/gmvc_bank_tall.limits.toml"]
# Each SDC with its mode and the limits that give its other clocks
SDCS = {
    "constraints/gmvc.func.sdc": ("func", "signoff/gmvc.limits.toml"),
    "constraints/gmvc.shift.sdc": ("shift", "signoff/gmvc.limits.toml"),
    "constraints/gmvc_bank.func.sdc": ("func", "signoff/gmvc_bank.limits.toml"),
    "constraints/gmvc_bank.shift.sdc": ("shift", "signoff/gmvc_bank.limits.toml"),
    "constraints/gmvc_bank_tall.func.sdc": ("func", "signoff/gmvc_bank_tall.limits.toml"),
}
POWER_SCRIPT = "flow/handoff/liberty_power.py"
# The SDCs are read a second time with core_period moved by this much, and a bound typed in then stays put
SHIFT_PS = 7
TCL_TIME_LIMIT = 60

# Literal copies of the period are searched for in the flow's own files, by suffix, outside the period file.
# A hit is a number whose value is the period in ps, ns, us or s, written in any form (an exponent, a trailing
# zero, a leading point or a unit such as ps right after it). A number that is part of a longer number, a word
# or a dotted version does not count. The documents (.rst) are left out, because they quote old runs' logs.
# Note that a round period such as 1000 ps would also match unit conversions, which would then need rewriting.
SEARCH_FOLDERS = ["flow", "scripts", "constraints", "tools"]
SEARCH_SUFFIXES = {".py", ".tcl", ".sdc", ".mk", ".sh", ".toml", ".json", ".yaml", ".in"}
NUMBER = re.compile(r"(?<![\w.])(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?(?=(?:[fpnum]?s)?(?!\w|\.\d))")
UNITS = {"ps": 0, "ns": -3, "us": -6, "s": -12}


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, what, message):
        print(f"period: {'PASS' if ok else 'FAIL'} {what}: {message}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def decimal(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float, str)):
        raise CheckError(f"{what} is {value!r}, not a number")
    try:
        return Decimal(str(value))
    except InvalidOperation:
        raise CheckError(f"{what} is {value!r}, not a number")


def ps(value):
    return format(Decimal(value).normalize(), "f")


def read_source(root):
    """Return clk's period in ps from the period file."""
    path = root / PERIOD_FILE
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {PERIOD_FILE}: {error.strerror}")
    found = re.findall(r"^\s*set\s+core_period\s+(\S+)\s*$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{len(found)} 'set core_period' lines in {PERIOD_FILE}, expected one")
    period = decimal(found[0], f"core_period in {PERIOD_FILE}")
    if not period.is_finite() or period <= 0:
        raise CheckError(f"core_period in {PERIOD_FILE} is {found[0]}")
    return period


def ns_text(period):
    """Write a period in ps as ns in the design files' form, with at least one decimal."""
    text = format((period / 1000).normalize(), "f")
    return text if "." in text else text + ".0"


def read_json(root, name):
    try:
        text = (root / name).read_text()
    except OSError as error:
        raise CheckError(f"cannot read it: {error.strerror}")
    try:
        return text, json.loads(text)
    except ValueError as error:
        raise CheckError(f"not JSON: {error}")


def clock_entry(entries, key, what):
    """Return the one entry of a clock list whose key names clk."""
    if not isinstance(entries, list):
        raise CheckError(f"no clock list in {what}")
    found = [entry for entry in entries if isinstance(entry, dict) and entry.get(key) == CLOCK]
    if len(found) != 1:
        raise CheckError(f"{len(found)} {CLOCK} entries in {what}, expected one")
    return found[0]


def write_design(root, name, period):
    """Set clk's period_ns and target_ns in a design file, leaving every other byte as it was."""
    text, design = read_json(root, name)
    entry = clock_entry(design.get("clocks"), "port", name)

    # Find the clk entry's own braces, which hold no other group
    spans = []
    for match in re.finditer(r"\{[^{}]*\}", text):
        try:
            if json.loads(match.group(0)) == entry:
                spans.append(match.span())
        except ValueError:
            continue
    if len(spans) != 1:
        raise CheckError(f"{len(spans)} {CLOCK} entries in the text, expected one")
    start, end = spans[0]

    # Replace both values inside it
    value = ns_text(period)
    block = text[start:end]
    for key in ("period_ns", "target_ns"):
        block, count = re.subn(rf'("{key}"\s*:\s*)[^,\s}}]+', lambda match: match.group(1) + value, block)
        if count != 1:
            raise CheckError(f"{count} {key} values in the {CLOCK} entry, expected one")
    written = text[:start] + block + text[end:]

    # Check that nothing else moved
    entry["period_ns"] = entry["target_ns"] = json.loads(value)
    if json.loads(written) != design:
        raise CheckError("the rewritten file differs in more than the two values")
    if written == text:
        return False
    (root / name).write_text(written)
    return True


def check_designs(root, period, results):
    for name in DESIGNS:
        try:
            _, design = read_json(root, name)
            entry = clock_entry(design.get("clocks"), "port", name)
        except CheckError as error:
            results.report(False, name, str(error))
            continue
        for key in ("period_ns", "target_ns"):
            try:
                value = decimal(entry.get(key), f"{CLOCK} {key}")
                results.report(value * 1000 == period, f"{name} {CLOCK} {key}",
                               f"{entry[key]} ns, the period file gives {ns_text(period)} ns")
            except CheckError as error:
                results.report(False, f"{name} {CLOCK} {key}", str(error))


def read_limits(root, name):
    try:
        with open(root / name, "rb") as data:
            limits = tomllib.load(data)
    except OSError as error:
        raise CheckError(f"cannot read it: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"not TOML: {error}")
    clocks = limits.get("timing", {}).get("clock")
    if not isinstance(clocks, list):
        raise CheckError("no [[timing.clock]] entries")
    return clocks


def check_limits(root, period, results):
    for name in LIMITS:
        try:
            entry = clock_entry(read_limits(root, name), "name", name)
            value = decimal(entry.get("period_ns"), f"{CLOCK} period_ns")
            results.report(value * 1000 == period, f"{name} {CLOCK} period_ns",
                           f"{entry['period_ns']} ns, the period file gives {ns_text(period)} ns")
        except CheckError as error:
            results.report(False, f"{name} {CLOCK} period_ns", str(error))


def run_sdc(root, name, shift):
    """Return what the stub run of an SDC printed, as (kind, line, words) records."""
    command = ["tclsh", str(HERE / "core_period.tcl"), name, str(shift)]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=TCL_TIME_LIMIT)
    except FileNotFoundError:
        raise CheckError("tclsh is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"tclsh did not finish within {TCL_TIME_LIMIT} s")
    if result.returncode != 0:
        message = " ".join(result.stderr.split())[:300]
        raise CheckError(f"tclsh exit {result.returncode}: {message}")
    lines = result.stdout.splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError("tclsh stopped before the end of the SDC")
    records = []
    for line in lines[:-1]:
        words = line.split()
        if len(words) < 2 or words[0] not in ("sourced", "skipped", "included", "clock", "max_delay"):
            raise CheckError(f"unparsed line from tclsh: {line}")
        records.append((words[0], words[1], words[2:]))
    return records


def other_clock_period(clocks, name, mode, limits):
    """Return the period in ps that the limits give a clock other than the one set by the period file."""
    for entry in clocks:
        if fnmatch.fnmatchcase(name, str(entry.get("name", ""))) and mode in entry.get("modes", []):
            return decimal(entry.get("period_ns"), f"period_ns of {entry.get('name')} in {limits}") * 1000
    raise CheckError(f"{limits} gives no {mode} clock {name}")


def check_sdc(root, name, mode, limits, period, results):
    """Hold an SDC's clocks and bounds to the period file, reading it as it is and with the period moved."""
    try:
        base = run_sdc(root, name, 0)
        moved = run_sdc(root, name, SHIFT_PS)
        if [record[:2] for record in base] != [record[:2] for record in moved]:
            raise CheckError("the two runs set different commands")
        limit_clocks = read_limits(root, limits)
    except CheckError as error:
        results.report(False, name, str(error))
        return

    # The period file must be read
    sourced = [line for kind, line, words in base if kind == "sourced"]
    results.report(bool(sourced), f"{name} source", f"{PERIOD_FILE} read at line {', '.join(sourced)}"
                   if sourced else f"{PERIOD_FILE} is never read")

    # Clocks
    names = [words[0] for kind, _, words in base if kind == "clock" and words]
    if names.count(CLOCK) != 1:
        results.report(False, f"{name} {CLOCK}", f"created {names.count(CLOCK)} times, expected once")
    for (kind, line, words), (_, _, moved_words) in zip(base, moved):
        if kind != "clock":
            continue
        what = f"{name}:{line} {words[0] if words else '?'}"
        try:
            if len(words) != 2 or len(moved_words) != 2:
                raise CheckError(f"no name or period in {' '.join(words)}")
            clock = words[0]
            value = decimal(words[1], "the period")
            moved_value = decimal(moved_words[1], "the period")
            if clock == CLOCK and mode == "func":
                expected = period
                ok = value == period and moved_value == period + SHIFT_PS
                how = "the period file's, and moves with it"
            else:
                expected = other_clock_period(limit_clocks, clock, mode, limits)
                ok = value == expected and moved_value == value
                how = f"{limits}'s, and stays when the period file moves"
            results.report(ok, what, f"period {ps(value)} ps, then {ps(moved_value)} ps with the period file at "
                           f"{ps(period + SHIFT_PS)} ps; expected {ps(expected)} ps, {how}")
        except CheckError as error:
            results.report(False, what, str(error))

    # Every maximum delay is one core period or derived from it, or one period of another clock of the mode
    other_periods = set()
    for entry in limit_clocks:
        if mode in entry.get("modes", []) and not (mode == "func" and entry.get("name") == CLOCK):
            other_periods.add(decimal(entry.get("period_ns"), f"period_ns of {entry.get('name')} in {limits}") * 1000)
    count = 0
    for (kind, line, words), (_, _, moved_words) in zip(base, moved):
        if kind != "max_delay":
            continue
        count += 1
        what = f"{name}:{line} set_max_delay"
        if len(words) != 1 or len(moved_words) != 1:
            results.report(False, what, f"no single value in {' '.join(words) or 'nothing'}")
            continue
        try:
            value = decimal(words[0], "the bound")
            moved_value = decimal(moved_words[0], "the bound")
            if moved_value - value == SHIFT_PS:
                results.report(True, what, f"{ps(value)} ps, then {ps(moved_value)} ps with the period file moved "
                               f"by {SHIFT_PS} ps")
            else:
                ok = moved_value == value and value in other_periods
                results.report(ok, what, f"{ps(value)} ps, then {ps(moved_value)} ps with the period file moved by "
                               f"{SHIFT_PS} ps; expected to move with it, or one period of another {mode} clock "
                               f"({', '.join(ps(period) for period in sorted(other_periods)) or 'none'} ps) that stays")
        except (CheckError, ArithmeticError) as error:
            results.report(False, what, str(error))
    print(f"period: {name} has {count} set_max_delay bounds", flush=True)


def check_power(root, period, results):
    """Hold the hand-off power script's cycle to the period file, as it is and moved."""
    what = f"{POWER_SCRIPT} period"
    try:
        spec = importlib.util.spec_from_file_location("period_check_liberty_power", root / POWER_SCRIPT)
        power = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(power)
        source = Path(power.CORE_CLOCK).resolve()
        if source != (root / PERIOD_FILE).resolve():
            raise CheckError(f"reads {source}, not {PERIOD_FILE}")
        read = Decimal(str(power.core_period_ps()))
        results.report(read == period, what, f"{ps(read)} ps, the period file gives {ps(period)} ps")

        # A cycle at 2 mW with 1 mW of leakage takes 1 mW times the period
        for moved in (0, SHIFT_PS):
            with tempfile.TemporaryDirectory() as folder:
                copy = Path(folder) / "core_clock.tcl"
                copy.write_text(f"set core_period {period + moved}\n")
                power.CORE_CLOCK = copy
                energy = power.cycle_energy(2.0, 1.0)
            expected = 1e-3 * float(period + moved) * 1e-12
            results.report(abs(energy - expected) <= 1e-9 * expected, f"{POWER_SCRIPT} energy a cycle",
                           f"{energy * 1e12:.6g} pJ at 1 mW with the period file at {ps(period + moved)} ps, "
                           f"expected {expected * 1e12:.6g} pJ")
    except FileNotFoundError as error:
        results.report(False, what, f"cannot read it: {error.strerror}")
    except Exception as error:
        results.report(False, what, f"{type(error).__name__}: {error}")


def period_values(period):
    return {period * Decimal(10) ** power: unit for unit, power in UNITS.items()}


def search_files(root):
    missing = [folder for folder in SEARCH_FOLDERS + ["signoff"] if not (root / folder).is_dir()]
    missing += [] if (root / "Makefile").is_file() else ["Makefile"]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    files = [root / "Makefile"]
    for folder in SEARCH_FOLDERS:
        files += sorted(path for path in (root / folder).rglob("*")
                        if path.is_file() and path.suffix in SEARCH_SUFFIXES)
    files += sorted(path for path in (root / "signoff").glob("*.toml") if not path.name.endswith(".limits.toml"))
    return [path for path in files if path.resolve() != (root / PERIOD_FILE).resolve()]


def check_copies(root, period, results):
    """Report every literal copy of the period in the flow."""
    values = period_values(period)
    try:
        files = search_files(root)
    except CheckError as error:
        results.report(False, "literal copies", str(error))
        return
    hits = 0
    for path in files:
        name = path.relative_to(root)
        try:
            lines = path.read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            results.report(False, str(name), f"cannot read it: {error}")
            continue
        for number, line in enumerate(lines, 1):
            for match in NUMBER.finditer(line):
                value = Decimal(match.group(1) + (match.group(2) or ""))
                if value in values:
                    hits += 1
                    results.report(False, f"{name}:{number}",
                                   f"{match.group(0)} is the core period in {values[value]} typed in; "
                                   f"take it from {PERIOD_FILE}")
    if not hits:
        results.report(True, "literal copies", f"none in {len(files)} flow files")


def check(root):
    results = Results()
    try:
        period = read_source(root)
    except CheckError as error:
        results.report(False, PERIOD_FILE, str(error))
        period = None
    if period is not None:
        print(f"period: {PERIOD_FILE} sets {CLOCK} to {ps(period)} ps", flush=True)
        check_designs(root, period, results)
        check_limits(root, period, results)
        for name, (mode, limits) in SDCS.items():
            check_sdc(root, name, mode, limits, period, results)
        check_power(root, period, results)
        check_copies(root, period, results)
    print(f"period: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


def write(root):
    try:
        period = read_source(root)
    except CheckError as error:
        print(f"period: {error}")
        return 1
    failed = 0
    for name in DESIGNS:
        try:
            changed = write_design(root, name, period)
            print(f"period: {name} {CLOCK} at {ns_text(period)} ns, {'rewritten' if changed else 'unchanged'}")
        except CheckError as error:
            print(f"period: {name}: {error}")
            failed += 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["check", "write"],
                        help="check every statement of the period, or write it into the design files")
    parser.add_argument("--root", default=str(HERE.parent), help="the project's root (default: this one)")
    args = parser.parse_args()
    root = Path(args.root).resolve()
    return check(root) if args.command == "check" else write(root)


if __name__ == "__main__":
    sys.exit(main())
