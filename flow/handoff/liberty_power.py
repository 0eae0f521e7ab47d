"""Sign-off power in the hand-off Liberty views"""

import json
import math
import re
from pathlib import Path

CLOCK_PIN = "clk"
# The power check runs the bench workload at the signed-off period of clk, so a cycle lasts that period.
CORE_CLOCK = Path(__file__).resolve().parents[2] / "constraints/core_clock.tcl"
TOLERANCE = 1e-3
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class PowerError(Exception):
    pass


def core_period_ps():
    """Return the period of clk in ps from its one setting."""
    try:
        text = Path(CORE_CLOCK).read_text()
    except OSError as error:
        raise PowerError(f"cannot read the core clock period: {error}")
    found = re.findall(rf"^\s*set\s+core_period\s+({NUMBER})\s*$", text, re.M)
    if len(found) != 1:
        raise PowerError(f"{len(found)} 'set core_period' lines in {CORE_CLOCK}, expected one")
    period = float(found[0])
    if not math.isfinite(period) or period <= 0:
        raise PowerError(f"{CORE_CLOCK} sets core_period to {found[0]}")
    return period


def cycle_energy(power_mw, leakage_mw):
    """Return the switching energy of one clk cycle in J."""
    return (power_mw - leakage_mw) * 1e-3 * core_period_ps() * 1e-12


def signoff_power(folder, level, accept_open=False, name=None):
    """Return the total and leakage power in mW of a level's passing sign-off report, and its path.

    The report lies in the folder of the sign-off configuration's name, the level's own unless an
    outline names it otherwise. With accept_open, a report whose only failures are on the pending
    list (OPEN) is taken too."""
    name = name or level
    path = Path(folder) / name / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read the sign-off report {path}: {error}")
    verdict = str(report.get("verdict", "")).lower()
    if verdict != "pass" and not (accept_open and verdict == "open"):
        wanted = "pass or open" if accept_open else "pass"
        raise PowerError(f"{path} has the verdict {report.get('verdict')}, not {wanted}")
    if report.get("top") != level or report.get("name", name) != name:
        raise PowerError(f"{path} is a report of {report.get('name')} ({report.get('top')}), not {name} ({level})")
    figures = report.get("figures") or {}
    values = []
    for name in ("power_mw", "leakage_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise PowerError(f"{path} has no power figure {name}")
        values.append(float(value))
    total, leakage = values
    if leakage >= total:
        raise PowerError(f"{path} gives {leakage} mW leakage of {total} mW in all")
    return total, leakage, path


def scale(text, pattern, what):
    found = re.findall(pattern, text)
    if len(found) != 1:
        raise PowerError(f"{len(found)} {what} lines in the library header")
    number, prefix = found[0]
    if prefix not in PREFIXES:
        raise PowerError(f"unknown {what} prefix {prefix}")
    return float(number) * PREFIXES[prefix]


def units(text):
    """Return the library's leakage power unit in W and its internal energy unit in J."""
    first_cell = re.search(r"^[ \t]*cell\s*\(", text, re.M)
    header = text[:first_cell.start() if first_cell else len(text)]
    leakage = scale(header, rf'\bleakage_power_unit\s*:\s*"?\s*({NUMBER})\s*([a-zA-Z]?)W\s*"?\s*;',
                    "leakage_power_unit")
    capacitance = scale(header, rf'\bcapacitive_load_unit\s*\(\s*({NUMBER})\s*,\s*([a-zA-Z]?)[fF]\s*\)',
                        "capacitive_load_unit")
    voltage = scale(header, rf'\bvoltage_unit\s*:\s*"?\s*({NUMBER})\s*([a-zA-Z]?)V\s*"?\s*;', "voltage_unit")
    return leakage, capacitance * voltage ** 2


def group_end(text, start):
    """Return the index just past the brace that closes the group opened at or after start."""
    opened = text.index("{", start)
    depth = 0
    for index in range(opened, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise PowerError("a group is never closed")


def find_group(text, pattern, what, start=0, end=None):
    found = list(re.compile(pattern, re.M).finditer(text, start, len(text) if end is None else end))
    if len(found) != 1:
        raise PowerError(f"{len(found)} {what} groups, expected one")
    return found[0].start(), group_end(text, found[0].start()), found[0]


def cell_group(text, cell):
    return find_group(text, rf'^([ \t]*)cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', f"cell {cell}")


def pin_group(text, cell_start, cell_end):
    return find_group(text, rf'^([ \t]*)pin\s*\(\s*"?{CLOCK_PIN}"?\s*\)\s*\{{', f"pin {CLOCK_PIN}",
                      cell_start, cell_end)


def expected_values(text, power_mw, leakage_mw):
    """Return the leakage and the energy a clock cycle in the library's own units."""
    leakage_unit, energy_unit = units(text)
    energy = cycle_energy(power_mw, leakage_mw)
    return leakage_mw * 1e-3 / leakage_unit, energy / energy_unit


def number(value):
    """Return a value with seven significant digits and no exponent."""
    digits = max(0, 6 - math.floor(math.log10(abs(value)))) if value else 0
    return f"{value:.{digits}f}"


def add_power(text, cell, power_mw, leakage_mw):
    """Return the Liberty text with the cell's leakage and the clock pin's energy a cycle added."""
    leakage, energy = expected_values(text, power_mw, leakage_mw)
    cell_start, cell_end, cell_match = cell_group(text, cell)
    if re.search(r"\b(cell_leakage_power|internal_power|leakage_power)\b", text[cell_start:cell_end]):
        raise PowerError(f"cell {cell} already holds power")
    pin_start, _, pin_match = pin_group(text, cell_start, cell_end)

    # Insert the pin's group first, so that the cell's offsets stay valid
    # The whole cycle's energy sits on the rising edge, so the clock's two edges count it once a cycle.
    indent = pin_match.group(1) + "  "
    internal = (f"{indent}internal_power() {{\n"
                f"{indent}  rise_power(scalar) {{\n"
                f'{indent}    values("{number(energy)}");\n'
                f"{indent}  }}\n"
                f"{indent}  fall_power(scalar) {{\n"
                f'{indent}    values("0");\n'
                f"{indent}  }}\n"
                f"{indent}}}\n")
    at = text.index("\n", pin_match.end()) + 1
    text = text[:at] + internal + text[at:]
    indent = cell_match.group(1) + "  "
    at = text.index("\n", cell_match.end()) + 1
    return text[:at] + f"{indent}cell_leakage_power : {number(leakage)};\n" + text[at:]


def read_power(text, cell):
    """Return the cell's leakage in W and the clock pin's rise and fall energy in J."""
    leakage_unit, energy_unit = units(text)
    cell_start, cell_end, _ = cell_group(text, cell)
    pin_start, pin_end, _ = pin_group(text, cell_start, cell_end)
    leakage = re.findall(rf"^\s*cell_leakage_power\s*:\s*({NUMBER})\s*;", text[cell_start:cell_end], re.M)
    if len(leakage) != 1:
        raise PowerError(f"{len(leakage)} cell_leakage_power lines in cell {cell}")

    # Take the clock pin's one internal power table of each edge
    power_start, power_end, _ = find_group(text, r"^\s*internal_power\s*\(\s*\)\s*\{", "internal_power",
                                           pin_start, pin_end)
    energies = []
    for edge in ("rise_power", "fall_power"):
        start, end, _ = find_group(text, rf"^\s*{edge}\s*\(\s*scalar\s*\)\s*\{{", edge, power_start, power_end)
        values = re.findall(rf'values\s*\(\s*"\s*({NUMBER})\s*"\s*\)', text[start:end])
        if len(values) != 1:
            raise PowerError(f"{edge} of pin {CLOCK_PIN} holds no single value")
        energies.append(float(values[0]) * energy_unit)
    return float(leakage[0]) * leakage_unit, energies[0], energies[1]


def compare(text, cell, power_mw, leakage_mw):
    """Return a summary when the view carries the report's power, and raise PowerError when not."""
    leakage_unit, energy_unit = units(text)
    leakage, rise, fall = read_power(text, cell)
    expected_leakage = leakage_mw * 1e-3
    expected_rise = cycle_energy(power_mw, leakage_mw)
    wrong = []
    if abs(leakage - expected_leakage) > TOLERANCE * expected_leakage:
        wrong.append(f"leakage {leakage * 1e3:.6g} mW, the report gives {expected_leakage * 1e3:.6g} mW")
    if abs(rise - expected_rise) > TOLERANCE * expected_rise:
        wrong.append(f"{CLOCK_PIN} rise energy {rise * 1e12:.6g} pJ, the report gives {expected_rise * 1e12:.6g} pJ")
    if fall != 0:
        wrong.append(f"{CLOCK_PIN} fall energy {fall * 1e12:.6g} pJ, expected 0")
    if wrong:
        raise PowerError("; ".join(wrong))
    return (f"cell_leakage_power {number(leakage / leakage_unit)} ({leakage * 1e3:.3f} mW), {CLOCK_PIN} rise_power "
            f"{number(rise / energy_unit)} ({rise * 1e12:.3f} pJ a cycle), as the report's {power_mw:.3f} mW "
            f"with {leakage_mw:.3f} mW leakage")
