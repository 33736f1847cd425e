#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "gates"))
import kit_cells  # noqa: E402

MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
GROUPS = {"SLOT COPY": "LMS slot copy behind the engine gate", "SWITCH ON": "switch-on clears missed without a sample"}


def rtl_sources(tree):
    names = []
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            names.append(tree / line)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the build and the log, emptied first")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RTL COPY
    # A patch never touches rtl/: it goes to a copy in the work folder.
    tree = ROOT
    if args.patch:
        tree = work / "tree"
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        applied = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(Path(args.patch).resolve())],
                                 capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"REVIEW FAIL  {args.patch} does not apply")
            return 1

    # BUILD
    models = kit_cells.write_cells(work / "kit") + kit_cells.sram_files(MACROS)
    sources = [str(path) for path in models + rtl_sources(tree)] + [str(ROOT / "tests" / "review" / "review_tb.sv")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "review_tb", "-o", str(work / "review.vvp")] + sources
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines()
              if "error" in line.lower() and "sorry: constant selects" not in line]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"REVIEW FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    started = time.time()
    try:
        run = subprocess.run(["vvp", "-n", str(work / "review.vvp")], capture_output=True, text=True,
                             timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        print(f"REVIEW FAIL  simulation ran past {args.timeout} s")
        return 1
    log = run.stdout + run.stderr
    (work / "run.log").write_text(log)
    elapsed = time.time() - started

    # VERDICT
    # An $error of the design's own simulation checks fails the run as well.
    lines = log.splitlines()
    design_errors = [line for line in lines if re.match(r"^(ERROR|%Error)", line)]
    for line in lines:
        if re.match(r"^(pass|FAIL|info|SLOT COPY|SWITCH ON)", line):
            print(line)
    for line in sorted(set(design_errors))[:5]:
        print(f"design  {line}")
    print(f"info  simulation took {elapsed:.0f} s, log in {work / 'run.log'}")
    status = 0
    for group, fault in GROUPS.items():
        closing = [line for line in lines if line.startswith(f"{group} ")]
        if closing and closing[-1].startswith(f"{group} PASS"):
            print(f"absent   {fault}")
        elif closing and closing[-1].startswith(f"{group} FAIL"):
            print(f"PRESENT  {fault}")
            status = 1
        else:
            print(f"unknown  {fault}: the run gave no verdict for it")
            status = 1
    checked = [line for line in lines if re.match(r"^(pass|FAIL)  ", line)]
    failed = [line for line in lines if line.startswith("FAIL")]
    if run.returncode != 0 or failed or design_errors or not checked:
        status = 1
    print(f"REVIEW {'PASS' if status == 0 else 'FAIL'}  {len(checked) - len(failed)} of {len(checked)} checks passed, "
          f"{len(design_errors)} design errors, vvp exited {run.returncode}")
    return status


if __name__ == "__main__":
    sys.exit(main())
