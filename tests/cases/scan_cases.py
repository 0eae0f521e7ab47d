#!/usr/bin/env python3
"""Scan check cases"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCAN_SHIFT = ROOT / "scripts/scan_shift.py"

FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"

# Flops on each chain, and the clock of each chain
BANK_LENGTHS = [6, 5, 6, 5, 3]
BANK_CLOCKS = ["clk"] * 4 + ["ring_clk"]
TOP_LENGTHS = [4, 5, 4, 5, 4, 5, 4, 5, 4, 5, 3]
TOP_CLOCKS = ["clk"] * 10 + ["ring_clk"]
BANKS = 4

# Each case: level, fault, and the line that the check must end with
CASES = {
    "bank": ("gmvc_bank", None, "scan_shift: gmvc_bank: 5 chains shifted, 6 cycles per load, PASS"),
    "top": ("gmvc", None, "scan_shift: gmvc: 31 chains shifted, 6 cycles per load, PASS"),
    "order": ("gmvc", "order", "scan_shift: FAIL, gmvc_bank chain 2: flop 2 is b2_q[2]$_DFF_P_ in the netlist "
              "and b2_q[3]$_DFF_P_ in the chain list"),
    "clock": ("gmvc", "clock", "scan_shift: FAIL, gmvc_bank chain 3: b3_q[1]$_DFF_P_ is clocked from ring_clk, "
              "and the chain list puts the chain on clk"),
    "mixed": ("gmvc", "mixed", "scan_shift: FAIL, chain 5 mixes flops of clk and ring_clk"),
    "swap": ("gmvc", "swap", "scan_shift: FAIL, chain 16 is for u_bank1 chain 0 flops, and it runs through u_bank1 chain 1"),
    "stray": ("gmvc", "stray", "scan_shift: FAIL, TOP_LIST lists chain 12, and gmvc has only its own chains 0 to 10"),
    "enable": ("gmvc", "enable", "scan_shift: FAIL, failing chains: 13, 18, 23, 28, simulation exit 1"),
}


def flop_name(prefix, chain, position):
    return f"{prefix}{chain}_q[{position}]$_DFF_P_"


def listed_name(name):
    """Escape the brackets, as placement writes the names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def chains_text(prefix, lengths, clocks, fault):
    """Write the chains of one module, with their flop names and link wires."""
    wires = []
    cells = []
    listing = []
    for chain, (length, clock) in enumerate(zip(lengths, clocks)):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = flop_name(prefix, chain, position)
            link = f"{prefix}{chain}_link{position}"
            wires.append(link)
            flop_clock = clock
            enable = "scan_en"
            if fault == "clock" and prefix == "b" and (chain, position) == (3, 1):
                flop_clock = "ring_clk"
            if fault == "mixed" and prefix == "t" and (chain, position) == (5, 2):
                flop_clock = "ring_clk"
            if fault == "enable" and prefix == "b" and (chain, position) == (2, 3):
                enable = "1'b0"
            # Feed the clk flops from a buffer, as the clock tree does
            clock_net = "clk_buffered" if flop_clock == "clk" else flop_clock
            cells.append(f"  {FLOP} \\{name} (.CLK({clock_net}), .D(1'b0), .SE({enable}), .SI({previous}), .QN({link}));")
            previous = link
            listing.append((chain, clock, name))

            # Put an inverter on one link and a buffer on another
            if (prefix, chain, position) in (("b", 1, 2), ("t", 3, 1)):
                cell = INVERTER if prefix == "b" else BUFFER
                wires.append(link + "_driven")
                cells.append(f"  {cell} {prefix}{chain}_repeater{position} (.A({link}), .Y({link}_driven));")
                previous = link + "_driven"
        cells.append(f"  assign scan_out[{chain}] = {previous};")
    if fault == "order" and prefix == "b":
        first = listing.index((2, "clk", flop_name("b", 2, 2)))
        listing[first], listing[first + 1] = listing[first + 1], listing[first]
    return wires, cells, listing


def module_text(name, width, wires, cells):
    ports = "clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_mode, scan_in, scan_out"
    lines = [f"module {name} ({ports});"]
    lines += [f"  input {port};" for port in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode")]
    lines += [f"  input [{width - 1}:0] scan_in;", f"  output [{width - 1}:0] scan_out;", "  wire clk_buffered;"]
    lines += [f"  wire {wire};" for wire in wires]
    lines.append(f"  {BUFFER} clock_buffer (.A(clk), .Y(clk_buffered));")
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_case(out, fault):
    """Write a bank netlist, a top netlist with four banks, and both chain lists."""
    out.mkdir(parents=True, exist_ok=True)
    wires, cells, bank_listing = chains_text("b", BANK_LENGTHS, BANK_CLOCKS, fault)
    (out / "bank.v").write_text(module_text("gmvc_bank", len(BANK_LENGTHS), wires, cells))
    (out / "bank_chains.txt").write_text("".join(f"{chain} {clock} {listed_name(name)}\n"
                                                 for chain, clock, name in bank_listing))

    wires, cells, top_listing = chains_text("t", TOP_LENGTHS, TOP_CLOCKS, fault)
    own = len(TOP_LENGTHS)
    width = own + BANKS * len(BANK_LENGTHS)
    for bank in range(BANKS):
        low = own + bank * len(BANK_LENGTHS)
        high = low + len(BANK_LENGTHS) - 1
        scan_in = f"scan_in[{high}:{low}]"
        scan_out = f"scan_out[{high}:{low}]"
        if fault == "swap" and bank == 1:
            scan_in = f"{{scan_in[{high}:{low + 2}], scan_in[{low}], scan_in[{low + 1}]}}"
            scan_out = f"{{scan_out[{high}:{low + 2}], scan_out[{low}], scan_out[{low + 1}]}}"
        cells.append(f"  gmvc_bank u_bank{bank} (.clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), "
                     f".scan_en(scan_en), .scan_mode(scan_mode), .scan_in({scan_in}), .scan_out({scan_out}));")
    if fault == "stray":
        top_listing.append((12, None, flop_name("t", 0, 0)))
    (out / "top.v").write_text(module_text("gmvc", width, wires, cells))
    (out / "top_chains.rpt").write_text("".join(f"{chain} {listed_name(name)}\n" for chain, _, name in top_listing))


def run_case(name, out, threads, script):
    level, fault, expected = CASES[name]
    write_case(out, fault)
    command = [sys.executable, str(script), "--top", level, "--threads", str(threads), "--out", str(out / "work")]
    if level == "gmvc":
        command += ["--netlist", str(out / "top.v"), "--netlist", str(out / "bank.v"),
                    "--chains", str(out / "top_chains.rpt"), "--chains", f"gmvc_bank={out / 'bank_chains.txt'}"]
    else:
        command += ["--netlist", str(out / "bank.v"), "--chains", str(out / "bank_chains.txt")]
    expected = expected.replace("TOP_LIST", str(out / "top_chains.rpt"))
    with open(out / "check.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = (out / "check.log").read_text().splitlines()
    last = lines[-1] if lines else ""
    passed = (status == 0) == (fault is None) and last == expected
    print(f"scan_cases: {name}: exit {status}, {'as expected' if passed else 'NOT as expected'}: {last}")
    if not passed:
        print(f"scan_cases: {name}: expected: {expected} (see {out / 'check.log'})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to run (default all)")
    parser.add_argument("--out", default=str(ROOT / "build/scan_cases"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "3")))
    parser.add_argument("--script", default=str(SCAN_SHIFT), help="the scan check to run")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"scan_cases: FAIL, no case {', '.join(unknown)}")
        return 1
    failed = [name for name in names if not run_case(name, Path(args.out) / name, args.threads, args.script)]
    if failed:
        print(f"scan_cases: FAIL, {', '.join(failed)} not as expected")
        return 1
    print(f"scan_cases: PASS, {len(names)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
