#!/usr/bin/env python3
"""Build the main bench on the RTL, or on a patched copy of it, and run its commit_reset run."""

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
BENCH = ["tb/bharani_tb_stream.sv", "tb/bharani_tb.sv"]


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
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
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
        applied = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(tree), "-i",
                                  str(Path(args.patch).resolve())], capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"COMMIT RESET FAIL  {args.patch} does not apply")
            return 1

    # BUILD
    models = kit_cells.write_cells(work / "kit", two_state=True) + kit_cells.sram_files(MACROS)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-j", str(args.threads),
               "--top-module", "bharani_tb", "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in models + rtl_sources(tree)] + [str(ROOT / name) for name in BENCH]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode != 0 or not (work / "obj" / "bench").is_file():
        print(f"COMMIT RESET FAIL  Verilator exited {built.returncode}, see {work / 'build.log'}")
        return 1

    # RUN
    run = [str(work / "obj" / "bench"), "+verilator+seed+1", "+test=commit_reset", "+period_ns=9.5238"]
    (work / "run.cmd").write_text(f"cd {ROOT} && " + " ".join(run) + "\n")
    started = time.time()
    try:
        done = subprocess.run(run, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"COMMIT RESET FAIL  simulation ran past {args.timeout} s")
        return 1
    log = done.stdout + done.stderr
    (work / "run.log").write_text(log)
    print(f"info  commit_reset run took {time.time() - started:.0f} s")

    # VERDICT
    lines = log.splitlines()
    for line in lines:
        if line.startswith(("FAIL  ", "commit_reset: ")) or "MISMATCH" in line or "%Error" in line:
            print(line.rstrip())
    counts = [re.match(r"^commit_reset: (\d+) of (\d+) trials failed", line) for line in lines]
    counts = [match for match in counts if match]
    closing = [line for line in lines if line.startswith("BENCH ")]
    if done.returncode != 0 or not counts or not closing or closing[-1] != "BENCH PASS":
        summary = f"{counts[-1].group(1)} of {counts[-1].group(2)} trials failed" if counts else "no trial count"
        print(f"COMMIT RESET FAIL  {summary}, see {work / 'run.log'}")
        return 1
    print(f"COMMIT RESET PASS  {counts[-1].group(2)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
