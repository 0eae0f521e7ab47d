#!/usr/bin/env python3
"""View comparison cases"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/compare_views.py"

LEF = """VERSION 5.8 ;
MACRO gmvc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 9.9 0 10.1 0.5 ;
    END
  END clk
END gmvc_bank
END LIBRARY
"""

# Index values of each view, by template
OLD_AXES = {
    "constraint": ("related_pin_transition", "0,10,20,40", "constrained_pin_transition", "0,10,20,40"),
    "pulse": ("related_pin_transition", "0,10,20,40"),
    "delay": ("input_net_transition", "0,20,40", "total_output_net_capacitance", "0.5,2,8"),
    "slew": ("total_output_net_capacitance", "0.5,2,8"),
}
NEW_AXES = {
    "constraint": ("related_pin_transition", "0,15,30", "constrained_pin_transition", "0,5,30"),
    "pulse": ("related_pin_transition", "0,30"),
    "delay": ("input_net_transition", "0,25,50", "total_output_net_capacitance", "0.4,4,16"),
    "slew": ("total_output_net_capacitance", "0.4,3,6,12"),
}


# Bilinear surfaces, which interpolation and linear extrapolation both give back exactly
def setup(x, y):
    return 20 + 0.5 * x - 0.3 * y + 0.01 * x * y


def hold(x, y):
    return 10 - 0.2 * x + 0.4 * y + 0.005 * x * y


def delay(x, y):
    return 100 + 0.2 * x + 5 * y + 0.01 * x * y


def slew(y):
    return 5 + 2 * y


def pulse(x, y=0.0):
    return 50 + 0.1 * x


# Shift of each table in the new view, in ps
SHIFTS = {
    ("d_in", "setup_rising", "rise_constraint"): 3.0, ("d_in", "setup_rising", "fall_constraint"): 1.0,
    ("d_in", "hold_rising", "rise_constraint"): -2.0, ("d_in", "hold_rising", "fall_constraint"): -0.5,
    ("q_out", "late", "cell_rise"): 4.0, ("q_out", "late", "cell_fall"): 2.0,
    ("q_out", "late", "rise_transition"): 0.25, ("q_out", "late", "fall_transition"): 0.1,
    ("q_out", "early", "cell_rise"): -0.25, ("q_out", "early", "cell_fall"): -0.75,
    ("clk", "min_pulse_width", "rise_constraint"): -1.5, ("clk", "min_pulse_width", "fall_constraint"): -1.0,
    ("clk", "minimum_period", "rise_constraint"): -10.0, ("clk", "minimum_period", "fall_constraint"): -10.0,
}


def axis(text):
    return [float(value) for value in text.split(",")]


def values(function, axes, shift):
    if len(axes) == 1:
        return '"' + ",".join(f"{function(x) + shift:.6f}" for x in axes[0]) + '"'
    return ", ".join('"' + ",".join(f"{function(x, y) + shift:.6f}" for y in axes[1]) + '"' for x in axes[0])


def template(name, spec):
    lines = [f"  lu_table_template({name}) {{"]
    for position in range(len(spec) // 2):
        lines.append(f"    variable_{position + 1} : {spec[2 * position]};")
        lines.append(f'    index_{position + 1}("{spec[2 * position + 1]}");')
    return lines + ["  }"]


def liberty(new, damages=()):
    """Write a one-cell view, the new one shifted by SHIFTS, on its own index values."""
    specs = dict(NEW_AXES if new else OLD_AXES)
    for damage in damages:
        if damage[0] == "template":
            specs.update(damage[1])
    axes = {name: [axis(spec[position]) for position in range(1, len(spec), 2)] for name, spec in specs.items()}

    def table(pin, group, kind, function, name):
        shift = SHIFTS[(pin, group, kind)] if new else 0.0
        text = values(function, axes[name], shift)
        for damage in damages:
            if damage[0] == "values" and damage[1] == (pin, group, kind):
                text = damage[2](text)
                name = damage[3] if len(damage) > 3 else name
        return [f"        {kind}({name}) {{", f"          values({text});", "        }"]

    lines = ["library (gmvc_bank_ss) {", '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);"]
    for name, spec in specs.items():
        lines += template(name, spec)
    lines += ['  cell ("gmvc_bank") {', "    area : 400;"]

    # Clock pin
    lines += ['    pin("clk") {', "      direction : input;", "      clock : true;", "      capacitance : 2.0;",
              "      timing() {", '        related_pin : "clk";', "        timing_type : min_pulse_width;"]
    for kind in ("rise_constraint", "fall_constraint"):
        lines += table("clk", "min_pulse_width", kind, pulse, "pulse")
    lines += ["      }", "      timing() {", '        related_pin : "clk";', "        timing_type : minimum_period;"]
    for kind in ("rise_constraint", "fall_constraint"):
        period = 1000.0 + (SHIFTS[("clk", "minimum_period", kind)] if new else 0.0)
        lines += [f"        {kind}(scalar) {{", f'          values("{period:.6f}");', "        }"]
    lines += ["      }", "    }"]

    # Data input
    lines += ['    pin("d_in") {', "      direction : input;", f"      capacitance : {1.1 if new else 1.0};"]
    for group, function in (("hold_rising", hold), ("setup_rising", setup)):
        lines += ["      timing() {", '        related_pin : "clk";', f"        timing_type : {group};"]
        for kind in ("rise_constraint", "fall_constraint"):
            lines += table("d_in", group, kind, function, "constraint")
        lines += ["      }"]
    lines += ["    }"]

    # Output, early times in the group with an sdf_cond
    lines += ['    pin("q_out") {', "      direction : output;", "      capacitance : 0.5;"]
    for group in ("early", "late"):
        lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;"]
        if group == "early":
            lines += ["        sdf_cond : \"1'b1\";"]
        lines += table("q_out", group, "cell_rise", delay, "delay")
        lines += table("q_out", group, "cell_fall", delay, "delay")
        if group == "late":
            lines += table("q_out", group, "rise_transition", slew, "slew")
            lines += table("q_out", group, "fall_transition", slew, "slew")
        lines += ["      }"]
    lines += ["    }", "  }", "}"]
    return "\n".join(lines) + "\n"


def drop_last_value(text):
    return text[:text.rindex(",")] + '"'


def word_in_values(text):
    return text.replace(",", ",x1,", 1)


# Summary rows that the shifted views must give, each as the start of the row and texts in it
SUMMARY = [
    ("setup (setup_rising)", ["1", "1", "+3.000 ps at d_in rise", "none", "1"]),
    ("hold (hold_rising)", ["1", "1", "none", "-2.000 ps at d_in rise", "1"]),
    ("clock to output, late (rising_edge)", ["1", "1", "+4.000 ps at q_out rise", "none", "1"]),
    ("clock to output, early (sdf_cond)", ["1", "1", "none", "-0.750 ps at q_out fall", "1"]),
    ("output transition (rising_edge)", ["1", "1", "+0.250 ps at q_out rise", "none", "1"]),
    ("minimum period", ["1", "0", "none", "-10.000 ps at clk fall", "1"]),
    ("pulse width (min_pulse_width)", ["1", "1", "none", "-1.500 ps at clk rise", "1"]),
    ("pin capacitance", ["3", "0", "+0.100 fF at d_in", "none", "1"]),
]


def summary_as_expected(report, interpolation=True):
    wrong = []
    for kind, cells in SUMMARY:
        if not interpolation:
            cells = [cells[0], "0"] + cells[2:]
        row = next((line for line in report if line.startswith(f"  {kind}  ")), None)
        found = [cell.strip() for cell in row[len(kind) + 2:].split("  ") if cell.strip()] if row else None
        if found != cells:
            wrong.append(f"{kind}: {found}")
    return wrong


def interpolated(report):
    wrong = summary_as_expected(report)
    if "  12 tables compared at the old index points by interpolation in the new table, 2 directly" not in report:
        wrong.append("the count of interpolated tables")
    if any("not compared" in line or "axes or size differ" in line for line in report):
        wrong.append("a table left uncompared")
    if not any(line.startswith("    d_in ") and "+3.000 ps" in line and line.endswith(", interpolated")
               for line in report):
        wrong.append("the setup row of the list")
    return wrong


def direct(report):
    wrong = summary_as_expected(report, interpolation=False)
    if any("interpolat" in line and not line.startswith("  arc kind") for line in report):
        wrong.append("a table compared by interpolation")
    return wrong


def dimensions(report):
    if any(line.startswith("    clk clk min_pulse_width rise_constraint: table dimensions differ, not compared")
           for line in report):
        return []
    return ["the pulse width table reported as not compared"]


SHORT_HOLD = ("values", ("d_in", "hold_rising", "fall_constraint"), drop_last_value)

# Name, old and new damages, corners, expected exit, check of the report or expected text of the FAIL line
CASES = [
    ("different axes", [], [], "ss", 0, interpolated),
    ("equal axes", [], [("template", OLD_AXES)], "ss", 0, direct),
    ("one index against two", [], [("template", {"pulse": NEW_AXES["constraint"]})], "ss", 0, dimensions),
    ("row one value short", [], [("values", ("d_in", "setup_rising", "rise_constraint"), drop_last_value)], "ss", 1,
     "values are 3 + 3 + 2, not 3 by 3 as its indices give"),
    ("same short row in both views", [SHORT_HOLD], [("template", OLD_AXES), SHORT_HOLD], "ss", 1,
     "values are 4 + 4 + 4 + 3, not 4 by 4 as its indices give"),
    ("word among the values", [], [("values", ("q_out", "late", "cell_fall"), word_in_values)], "ss", 1,
     "'x1' is not a number"),
    ("template not defined", [], [("values", ("q_out", "early", "cell_rise"), str, "delay_2")], "ss", 1,
     "template delay_2 is not defined"),
    ("index not increasing", [], [("template", {"slew": ("total_output_net_capacitance", "0.4,6,3,12")})], "ss", 1,
     "index_1 is not one increasing list"),
    ("corner missing", [], [], "ss tt", 1, "gmvc_bank_tt.lib: No such file or directory"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--script", type=Path, default=SCRIPT, help="copy of the comparison script to run")
    script = parser.parse_args().script.resolve()
    wrong = 0
    for name, old_damage, new_damage, corners, expected_exit, expected in CASES:
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            for view, new, damage in (("old", False, old_damage), ("new", True, new_damage)):
                (folder / view).mkdir()
                (folder / view / "gmvc_bank.lef").write_text(LEF)
                (folder / view / "gmvc_bank_ss.lib").write_text(liberty(new, damage))

            # Leave a report in place, which a failing run must remove
            report = folder / "views_compare.rpt"
            report.write_text("earlier report\n")
            done = subprocess.run([sys.executable, script, "--old", folder / "old", "--new", folder / "new",
                                   "--corners", corners, "--out", report], capture_output=True, text=True)
            lines = done.stdout.splitlines()
            if expected_exit == 0:
                problems = expected(report.read_text().splitlines()) if report.exists() else ["no report"]
                last = lines[-1] if lines else "no output"
            else:
                failed = [line for line in lines if line.startswith("compare views: FAIL")]
                last = failed[-1] if failed else (lines[-1] if lines else "no output")
                problems = [] if failed and expected in last else [f"no FAIL line naming '{expected}'"]
                if report.exists():
                    problems.append("the earlier report is still there")
            if done.returncode != expected_exit:
                problems.insert(0, f"exit {done.returncode}, expected {expected_exit}")
            if problems:
                wrong += 1
                print(f"views compare case: {name}: NOT as expected, {'; '.join(problems)}")
                print(f"views compare case: {name}: last line {last}")
            else:
                print(f"views compare case: {name}: as expected, exit {done.returncode}, {last}")
    if wrong:
        print(f"views compare cases: FAIL, {wrong} of {len(CASES)} not as expected")
        return 1
    print(f"views compare cases: PASS, {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
