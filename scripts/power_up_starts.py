#!/usr/bin/env python3
"""Power-up start states of the top"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAKEN = re.compile(r"power-up load of pair \d+ as taken at rising edge (\d+) of clk")
RUN_SECONDS = 120


def file_list(design, rtl_root):
    files = [ROOT / "tb/cells/asap7_seq.v"]
    files += [rtl_root / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError("missing " + ", ".join(missing))
    return files


def run_start(args, files_path, period, seed):
    command = shlex.split(args.sim) + ["-f", str(files_path), "--top", "gmvc_tb"]
    command += shlex.split(args.random_start.format(seed=seed))
    command += ["+test=power_up", f"+period_ns={period}"]
    log = args.out / f"start_{seed}.log"
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text, errors, status = done.stdout, done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        text, errors, status = "", "timed out\n", "time-out"
    except OSError as error:
        text, errors, status = "", f"{error}\n", "not started"
    log.write_text(text + errors)
    lines = [line for line in text.splitlines() if line.strip()]
    taken = TAKEN.search(text)
    passed = (status == 0 and lines and lines[-1].strip() == "BENCH PASS"
              and "BENCH FAIL" not in text)
    return seed, status, passed, int(taken.group(1)) if taken else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--random-start", required=True, help="random start options, with {seed}")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/gmvc.json")
    parser.add_argument("--rtl-root", type=Path, default=ROOT)
    parser.add_argument("--starts", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # List the files and the period
    try:
        design = json.loads(args.design.read_text())
        files = file_list(design, args.rtl_root.resolve())
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, ValueError) as error:
        print(f"power-up: FAIL, {error}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    files_path = args.out / "files.f"
    files_path.write_text("".join(f"{path}\n" for path in files))
    print(f"power-up: {args.starts} start states, RTL from {args.rtl_root}, clk at {period} ns")

    # Run every start state
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run_start(args, files_path, period, seed),
                                range(1, args.starts + 1)))

    failed = 0
    first_edge = 0
    for seed, status, passed, edge in results:
        if edge is None:
            verdict = "load never taken" if passed else "no taken load in the log"
            passed = False
        elif edge == 1:
            first_edge += 1
            verdict = "taken at the first edge"
        else:
            verdict = f"taken at edge {edge}"
        if not passed:
            failed += 1
        print(f"power-up: start {seed}: {verdict}, exit {status}, {'passed' if passed else 'FAILED'}")

    # Every start must pass, and some must take the load at the first edge
    print(f"power-up: {len(results) - failed} of {len(results)} starts passed, "
          f"{first_edge} took the load at the first edge")
    if failed:
        print(f"power-up: FAIL, {failed} starts failed, logs in {args.out}")
        return 1
    if first_edge == 0:
        print("power-up: FAIL, no start took the load at the first edge")
        return 1
    print("power-up: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
