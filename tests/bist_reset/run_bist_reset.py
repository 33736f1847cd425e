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

# Port-B read bit 0 of every output buffer stuck at 0, for the route in which BIST itself finds the failure.
FAULT_PATCH = ROOT / "tests" / "faults" / "obuf_port_b_stuck.patch"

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


def run_job(work, route, phase, share, timeout):
    """One simulation: the reference of the phase set and every SHARES-th trial from share on."""
    name = f"phase{phase}_share{share}"
    command = ["vvp", "-n", str(work / "bist_reset.vvp"), f"+route={route}", f"+phase={phase}", f"+share={share}",
               f"+shares={SHARES}"]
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
    parser.add_argument("--route", choices=["decoder", "fault"], default="decoder",
                        help="failing run by a decoder reset in the port-B wait, or by a port-B fault in the buffers")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RTL COPY
    # A patch goes to a copy of rtl/ in the work folder, never to rtl/ itself.
    patches = []
    if args.route == "fault":
        patches.append(FAULT_PATCH)
    if args.patch:
        patches.append(Path(args.patch).resolve())
    tree = ROOT
    if patches:
        tree = work / "tree"
        shutil.copytree(ROOT / "rtl", tree / "rtl")
    for path in patches:
        patch = ["patch", "--batch", "--forward", "-p1", "-d", str(tree), "-i", str(path)]
        applied = subprocess.run(patch, capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"BIST RESET FAIL  {path} does not apply")
            return 1

    # BUILD
    try:
        models = kit_cells.write_cells(work / "kit") + kit_cells.sram_files(MACROS)
    except FileNotFoundError as missing:
        print(f"BIST RESET FAIL  kit model missing: {missing}")
        return 1
    bench = ROOT / "tests" / "bist_reset" / "bist_reset_tb.sv"
    sources = [str(path) for path in models + rtl_sources(tree)] + [str(bench)]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_reset_tb", "-o", str(work / "bist_reset.vvp")]
    command += sources
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        print("BIST RESET FAIL  iverilog or vvp is not installed")
        return 1
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines()
              if "error" in line.lower() and "sorry: constant selects" not in line]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"BIST RESET FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    started = time.time()
    jobs = max(1, args.jobs)
    tasks = [(phase, share) for phase in range(PHASES) for share in range(SHARES)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: run_job(work, args.route, task[0], task[1], args.timeout), tasks))
    elapsed = time.time() - started

    # VERDICT
    # Every simulation must pass its reference and reach its end line with as many trial lines as it counts.
    # An $error of the design's own checks fails the run as well.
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
        references = [line for line in lines if re.match(r"^(pass|FAIL)  phase \d+, reference", line)]
        for line in lines:
            if re.match(r"^(info|pass|FAIL)  phase \d+, reference", line) and (share == 0 or line.startswith("FAIL")):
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
        if not references or not references[-1].startswith("pass"):
            problems.append(f"{name}: the reference case failed")

    def order(line):
        phase = int(re.search(r"phase (\d+)", line).group(1))
        found = re.search(r"pulse +(-?[\d.]+) ns (before|after)", line)
        if not found:
            return phase, float("inf")
        value = float(found.group(1))
        return phase, -value if found.group(2) == "before" else value

    trial_lines.sort(key=order)
    for line in trial_lines:
        print(line)
    for line in problems[:10]:
        print(f"FAIL  {line}")
    print(f"info  {args.route} route, simulation took {elapsed:.0f} s in {len(tasks)} simulations, {jobs} at a time, "
          f"logs in {work}")

    failed = [line for line in trial_lines if line.startswith("FAIL")]
    if problems or failed or not trial_lines:
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(trial_lines)} trials failed")
        if problems:
            reasons.append(f"{len(problems)} run problems")
        if not trial_lines:
            reasons.append("no trial ran")
        print(f"BIST RESET FAIL  {', '.join(reasons)}")
        return 1
    print(f"BIST RESET PASS  {len(trial_lines)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
