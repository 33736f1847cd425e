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
UNITS = ["pnt_sync2.sv", "pnt_reset_sync.sv", "pnt_irq.sv"]

# Twenty clk_fab phases at 20 ns, each aligned to the 200 ns common period, and one run at 32 MHz whose phase
# moves from trial to trial.
RUNS = [(20000, 250 + 1000 * step, 21) for step in range(20)] + [(31250, 7000, 1)]


def unit_sources(tree):
    listed = {}
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            listed[Path(line).name] = tree / line
    missing = [name for name in UNITS if name not in listed]
    return [listed[name] for name in UNITS if name in listed], missing


def run_job(work, run, timeout):
    fab_ps, offset_ps, align = run
    name = f"fab{fab_ps}_offset{offset_ps}"
    command = ["vvp", "-n", str(work / "irq_reset.vvp"), f"+fab_ps={fab_ps}", f"+offset_ps={offset_ps}",
               f"+align={align}"]
    (work / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return name, None, f"simulation ran past {timeout} s"
    log = done.stdout + done.stderr
    (work / f"{name}.log").write_text(log)
    return name, done.returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RTL COPY
    # A patch goes to a copy of rtl/ in the work folder, never to rtl/ itself.
    tree = ROOT
    if args.patch:
        tree = work / "tree"
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        patch = ["patch", "--batch", "--forward", "-p1", "-d", str(tree), "-i", str(Path(args.patch).resolve())]
        applied = subprocess.run(patch, capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"IRQ RESET FAIL  {args.patch} does not apply")
            return 1

    # BUILD
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        print("IRQ RESET FAIL  iverilog or vvp is not installed")
        return 1
    sources, missing = unit_sources(tree)
    if missing:
        print(f"IRQ RESET FAIL  rtl/files.f does not list {', '.join(missing)}")
        return 1
    bench = ROOT / "tests" / "irq_reset" / "irq_reset_tb.sv"
    command = ["iverilog", "-g2012", "-s", "irq_reset_tb", "-o", str(work / "irq_reset.vvp")]
    command += [str(path) for path in sources] + [str(bench)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines() if "error" in line.lower()]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"IRQ RESET FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    started = time.time()
    jobs = max(1, args.jobs)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: run_job(work, run, args.timeout), RUNS))
    elapsed = time.time() - started

    # VERDICT
    # Every simulation must reach its end line with as many trial lines as it planned.
    problems = []
    trial_lines = []
    for name, returncode, log in results:
        if returncode is None:
            problems.append(f"{name}: {log}")
            continue
        lines = log.splitlines()
        trials = [line for line in lines if re.match(r"^(pass|FAIL)  fab [\d.]+ ns offset [\d.]+ ns, pulse", line)]
        trial_lines += trials
        for line in lines:
            if line.startswith("info  "):
                print(line)
            elif line.startswith("FAIL  ") and line not in trials:
                problems.append(f"{name}: {line[6:]}")
        plans = [int(found.group(1)) for found in (re.match(r"^plan  (\d+) trials", line) for line in lines) if found]
        ends = [int(found.group(1)) for found in (re.match(r"^end  (\d+) trials$", line) for line in lines) if found]
        if returncode != 0:
            problems.append(f"{name}: vvp exited {returncode}")
        if not plans or not ends:
            problems.append(f"{name}: the simulation gave no plan or end line, see {work / (name + '.log')}")
        elif not trials or ends[-1] != len(trials) or plans[0] != len(trials):
            problems.append(f"{name}: {len(trials)} trial lines for {plans[0]} planned and {ends[-1]} run")

    failed = [line for line in trial_lines if line.startswith("FAIL")]
    for line in failed:
        print(line)
    for line in problems[:10]:
        print(f"FAIL  {line}")
    print(f"info  simulation took {elapsed:.0f} s in {len(RUNS)} simulations, {jobs} at a time, logs in {work}")

    if problems or failed or not trial_lines:
        lock_failed = [line for line in failed if ", lock " in line]
        event_failed = [line for line in failed if ", capture done " in line or "IRQ_STATUS[0] set" in line]
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(trial_lines)} trials failed ({len(lock_failed)} on the lock copy, "
                           f"{len(event_failed)} on the capture done)")
        if problems:
            reasons.append(f"{len(problems)} run problems")
        if not trial_lines:
            reasons.append("no trial ran")
        print(f"IRQ RESET FAIL  {', '.join(reasons)}")
        return 1
    print(f"IRQ RESET PASS  {len(trial_lines)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
