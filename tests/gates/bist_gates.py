#!/usr/bin/env python3
"""Run the testbench's BIST run on a gate netlist, with the kit's SRAM models or with a port-B fault."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parents[2]
CORE_2P = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"


def faulty_core(folder, bit):
    """A copy of the kit's two-port core whose port-B read data has one bit stuck at 0."""
    source = (kit_cells.SRAM_DIR / CORE_2P).read_text()
    stuck, count = re.subn(r"assign\s+B_DOUT\s*=\s*dr_b_r\s*;",
                           f"assign B_DOUT = dr_b_r & ~({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {bit});",
                           source)
    if count != 1:
        raise RuntimeError(f"the port-B output of {CORE_2P} was not found, so no fault could be planted")
    path = Path(folder) / CORE_2P.replace(".v", "_stuck.v")
    path.write_text(stuck)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", choices=["good", "faulty"], required=True)
    parser.add_argument("--bit", type=int, default=0, help="port-B data bit stuck at 0 in the faulty model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    netlist = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    if not netlist.is_file():
        print(f"BIST GATES FAIL  netlist {netlist} does not exist")
        return 1
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # MODELS
    memories = kit_cells.sram_files(design["macros"])
    if args.model == "faulty":
        memories = [faulty_core(work, args.bit) if path.name == CORE_2P else path for path in memories]
        print(f"info  every two-port buffer reads port-B bit {args.bit} as 0 ({memories[-1]})")
    models = kit_cells.write_cells(work / "kit", two_state=True) + memories

    # BUILD
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "-CFLAGS", "-O0", "--output-split", "20000",
               "--top-module", "bist_probe", "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in models] + [str(netlist)]
    command += [str(ROOT / name) for name in bench["files"]] + [str(ROOT / "tests" / "gates" / "bist_probe.sv")]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode != 0 or not (work / "obj" / "bench").is_file():
        print(f"BIST GATES FAIL  Verilator exited {built.returncode}, see {work / 'build.log'}")
        return 1
    print(f"info  Verilator build took {time.time() - started:.0f} s")

    # RUN
    run = [str(work / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2", "+test=bist",
           f"+period_ns={period}"]
    (work / "run.cmd").write_text(f"cd {ROOT} && " + " ".join(run) + "\n")
    started = time.time()
    try:
        done = subprocess.run(run, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"BIST GATES FAIL  the bist run took longer than {args.timeout} s")
        return 1
    log = done.stdout + done.stderr
    (work / "run.log").write_text(log)
    print(f"info  bist run took {time.time() - started:.0f} s")

    # VERDICT
    lines = log.splitlines()
    for line in lines:
        if re.search(r"PROBE|MISMATCH|BENCH (PASS|FAIL)|BIST", line):
            print(f"      {line.strip()}")
    bench_passed = bool(lines) and any(line.startswith("BENCH PASS") for line in lines) \
        and not any("BENCH FAIL" in line for line in lines) and done.returncode == 0
    fail_rises = sum("PROBE bist_fail rose" in line for line in lines)
    done_rises = sum("PROBE bist_done rose" in line for line in lines)
    print(f"info  bench {'passed' if bench_passed else 'failed'} (exit {done.returncode}), "
          f"bist_done rose {done_rises} times, bist_fail rose {fail_rises} times")

    if args.model == "good":
        ok = bench_passed and done_rises > 0 and fail_rises == 0
        print(f"BIST GATES {'PASS' if ok else 'FAIL'}  good memories: the bist run must pass with bist_fail low")
    else:
        ok = fail_rises > 0 and not bench_passed
        print(f"BIST GATES {'PASS' if ok else 'FAIL'}  port-B fault: bist_fail must rise and the bist run must fail")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
