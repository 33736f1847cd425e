#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "gates"))
import kit_cells  # noqa: E402

MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Each phase set of the clocks gets its own reference run and all the trials, split over SHARES simulations.
PHASES = 4
SHARES = 2


def rtl_sources(tree):
    names = []
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            names.append(tree / line)
    return names


def run_job(work, phase, share, timeout):
    """One simulation: the reference of the phase set and every SHARES-th trial from share on."""
    name = f"phase{phase}_share{share}"
    command = ["vvp", "-n", str(work / "portb_reset.vvp"), f"+phase={phase}", f"+share={share}", f"+shares={SHARES}"]
    (work / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return name, None, f"simulation ran past {timeout} s"
    log = run.stdout + run.stderr
    (work / f"{name}.log").write_text(log)
    return name, run.returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RTL COPY
    # A patch goes to a copy of rtl/ in the work folder, never to rtl/ itself.
    tree = ROOT
    if args.patch:
        path = Path(args.patch).resolve()
        tree = work / "tree"
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        patch = ["patch", "--batch", "--forward", "-p1", "-d", str(tree), "-i", str(path)]
        applied = subprocess.run(patch, capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"PORTB RESET FAIL  {path} does not apply")
            return 1

    # BUILD
    try:
        models = kit_cells.write_cells(work / "kit") + kit_cells.sram_files(MACROS)
    except FileNotFoundError as missing:
        print(f"PORTB RESET FAIL  kit model missing: {missing}")
        return 1
    bench = ROOT / "tests" / "portb_reset" / "portb_reset_tb.sv"
    sources = [str(path) for path in models + rtl_sources(tree)] + [str(bench)]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "portb_reset_tb", "-o", str(work / "portb_reset.vvp")]
    command += sources
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        print("PORTB RESET FAIL  iverilog or vvp is not installed")
        return 1
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines()
              if "error" in line.lower() and "sorry: constant selects" not in line]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"PORTB RESET FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    started = time.time()
    jobs = max(1, args.jobs)
    tasks = [(phase, share) for phase in range(PHASES) for share in range(SHARES)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: run_job(work, task[0], task[1], args.timeout), tasks))
    elapsed = time.time() - started

    # VERDICT
    # Every simulation must pass its reference and reach its end line with as many trial lines as it counts.
    # The reference counts as a trial in share 0 only. An $error of the design's own checks fails the run.
    problems = []
    trial_lines = []
    for (_, share), (name, returncode, log) in zip(tasks, results):
        if returncode is None:
            problems.append(f"{name}: {log}")
            continue
        lines = log.splitlines()
        for line in lines:
            if re.match(r"^(ERROR|%Error)", line):
                problems.append(f"{name}: design {line}")
        references = [line for line in lines if re.match(r"^(pass|info|FAIL)  phase \d+, no pulse", line)]
        for line in references:
            if share == 0 or line.startswith("FAIL"):
                print(line)
        trials = [line for line in lines if re.match(r"^(pass|FAIL)  phase \d+, (pulse|no pulse)", line)]
        trial_lines += trials
        ends = [re.match(r"^end  (\d+) trials", line) for line in lines]
        ends = [found for found in ends if found]
        if returncode != 0:
            problems.append(f"{name}: vvp exited {returncode}")
        if not ends:
            problems.append(f"{name}: the simulation gave no end line, see {work / (name + '.log')}")
        elif int(ends[-1].group(1)) != len(trials) or not trials:
            problems.append(f"{name}: {len(trials)} trial lines for {ends[-1].group(1)} trials")
        if not references or references[-1].startswith("FAIL"):
            problems.append(f"{name}: the reference run failed")

    def order(line):
        phase = int(re.search(r"phase (\d+)", line).group(1))
        found = re.search(r"pulse +([\d.]+) ns at +(-?[\d.]+) ns", line)
        if not found:
            return phase, -1.0, float("-inf")
        return phase, float(found.group(1)), float(found.group(2))

    trial_lines.sort(key=order)
    failed = [line for line in trial_lines if line.startswith("FAIL")]
    for line in failed:
        print(line)
    for line in problems[:10]:
        print(f"FAIL  {line}")
    met = sum(1 for line in trial_lines if re.search(r"[:,] met, ", line))
    print(f"info  {len(trial_lines)} trials, {met} with the export in the port-B wait, {len(failed)} failed")
    print(f"info  simulation took {elapsed:.0f} s in {len(tasks)} simulations, {jobs} at a time, logs in {work}")

    if problems or failed or not trial_lines:
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(trial_lines)} trials failed")
        if problems:
            reasons.append(f"{len(problems)} run problems")
        if not trial_lines:
            reasons.append("no trial ran")
        print(f"PORTB RESET FAIL  {', '.join(reasons)}")
        return 1
    print(f"PORTB RESET PASS  {len(trial_lines)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
