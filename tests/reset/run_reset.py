#!/usr/bin/env python3
"""Build and run the four-state reset bench with Icarus Verilog."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "gates"))
import kit_cells  # noqa: E402

MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]


def rtl_sources(tree):
    names = []
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            names.append(tree / line)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the build and the log")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--timeout", type=int, default=600)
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
            print(f"RESET FAIL  {args.patch} does not apply")
            return 1

    # BUILD
    models = kit_cells.write_cells(work / "kit") + kit_cells.sram_files(MACROS)
    sources = [str(path) for path in models + rtl_sources(tree)] + [str(ROOT / "tests" / "reset" / "reset_tb.sv")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", "-o", str(work / "reset.vvp")] + sources
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines()
              if "error" in line.lower() and "sorry: constant selects" not in line]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"RESET FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", str(work / "reset.vvp")], capture_output=True, text=True,
                             timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        print(f"RESET FAIL  simulation ran past {args.timeout} s")
        return 1
    log = run.stdout + run.stderr
    (work / "run.log").write_text(log)
    print(log.rstrip())

    # VERDICT
    # Only a closing RESET PASS with exit 0 and no FAIL line passes.
    lines = log.splitlines()
    failed = [line for line in lines if line.startswith("FAIL")]
    checked = [line for line in lines if re.match(r"^(pass|FAIL)  ", line)]
    passed = any(line.startswith("RESET PASS") for line in lines)
    if run.returncode != 0 or failed or not passed or not checked:
        if not any(line.startswith("RESET FAIL") for line in lines):
            print(f"RESET FAIL  vvp exited {run.returncode}, {len(failed)} failures, {len(checked)} checks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
