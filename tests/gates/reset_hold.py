#!/usr/bin/env python3
"""Hold a reset or set from time 0 on the kit's flops and latches, in the kit's tables and the two-state models."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "gates" / "reset_hold_tb.sv"
SEEDS = range(1, 17)


def starts():
    yield "zeros", ["+verilator+rand+reset+0"]
    yield "ones", ["+verilator+rand+reset+1"]
    for seed in SEEDS:
        yield f"random seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


def compile_step(command, work, name):
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    done = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    return done.returncode == 0


def bench_lines(command, work, name, timeout):
    """The FAIL lines and whether the bench closed with its pass line, or None when it did not finish."""
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    log = done.stdout + done.stderr
    (work / f"{name}.log").write_text(log)
    lines = log.splitlines()
    if done.returncode != 0 or not any(line.startswith("RESET HOLD BENCH") for line in lines):
        return None
    failed = [line[len("FAIL  "):] for line in lines if line.startswith("FAIL  ")]
    closed = any(line.startswith("RESET HOLD BENCH PASS") for line in lines)
    return failed, closed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--primitives", help="two-state primitives to use instead of the kit_cells ones")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=60)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if args.primitives:
        kit_cells.TWO_STATE = Path(args.primitives).read_text()
        print(f"info  two-state primitives from {args.primitives}")
    failures = 0

    # KIT TABLES
    # The kit's own models in Icarus decide what the bench expects, so they must pass it first.
    sources = [str(path) for path in kit_cells.write_cells(work / "kit")] + [str(BENCH)]
    command = ["iverilog", "-g2012", "-s", "reset_hold_tb", "-o", str(work / "kit.vvp")] + sources
    if not compile_step(command, work, "kit_build"):
        print(f"RESET HOLD FAIL  iverilog could not build the bench, see {work / 'kit_build.log'}")
        return 1
    result = bench_lines(["vvp", "-n", str(work / "kit.vvp")], work, "kit_run", args.timeout)
    if result is None:
        print(f"RESET HOLD FAIL  the kit's models did not finish the bench, see {work / 'kit_run.log'}")
        return 1
    failed, closed = result
    for line in failed:
        print(f"FAIL  kit tables, {line}")
    failures += len(failed) + (0 if closed else 1)
    print(f"{'pass' if closed and not failed else 'FAIL'}  kit tables in Icarus")

    # TWO-STATE MODELS
    sources = [str(path) for path in kit_cells.write_cells(work / "two_state", two_state=True)] + [str(BENCH)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.threads), "-CFLAGS", "-O0", "--top-module", "reset_hold_tb",
               "--Mdir", str(work / "obj"), "-o", "bench"] + sources
    if not compile_step(command, work, "two_state_build") or not (work / "obj" / "bench").is_file():
        print(f"RESET HOLD FAIL  Verilator could not build the bench, see {work / 'two_state_build.log'}")
        return 1
    for label, plusargs in starts():
        name = "run_" + re.sub(r"\W+", "_", label)
        result = bench_lines([str(work / "obj" / "bench")] + plusargs, work, name, args.timeout)
        if result is None:
            print(f"FAIL  {label}: the bench did not finish, see {work / (name + '.log')}")
            failures += 1
            continue
        failed, closed = result
        for line in failed:
            print(f"FAIL  {label}, {line}")
        failures += len(failed) + (0 if closed else 1)
        print(f"{'pass' if closed and not failed else 'FAIL'}  two-state models, {label} start")

    # VERDICT
    if failures:
        print(f"RESET HOLD FAIL  {failures} failed checks")
        return 1
    print("RESET HOLD PASS  a reset or set held from time 0 acts in the kit tables and the two-state models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
