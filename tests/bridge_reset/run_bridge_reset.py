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

# One simulation for each kind of reset and each of the ten clk_fab phases that the clock rates allow, with its
# own reference access and every pulse position.
KINDS = ["symbol", "fabric"]
PHASES = 10

TRIAL = re.compile(r"^(pass|FAIL)  (symbol|fabric) reset, phase (\d+), pulse +([\d.]+) ns after the address phase: "
                   r"(.*)$")


def rtl_sources(tree):
    names = []
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            names.append(tree / line)
    return names


def run_job(work, kind, phase, timeout):
    name = f"{kind}_phase{phase}"
    command = ["vvp", "-n", str(work / "bridge_reset.vvp"), f"+kind={kind}", f"+phase={phase}"]
    (work / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return name, None, f"simulation ran past {timeout} s"
    log = run.stdout + run.stderr
    (work / f"{name}.log").write_text(log)
    return name, run.returncode, log


def outcome_class(kind, text):
    """The trial's outcome without its verdict, for the summary of each phase set."""
    if kind == "symbol":
        found = re.match(r"(ERROR|OKAY with 0x[0-9a-f]{8})", text)
    else:
        found = re.match(r"(write \w+, TRACE_CTRL read OKAY with 0x[0-9a-f]{8})", text)
    return found.group(1) if found else text.split(",")[0]


def spans(offsets, step):
    """Pulse offsets as ranges of consecutive positions."""
    parts = []
    for offset in sorted(offsets):
        if parts and offset - parts[-1][1] <= step + 1e-6:
            parts[-1][1] = offset
        else:
            parts.append([offset, offset])
    return ", ".join(f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}" for low, high in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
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
            print(f"BRIDGE RESET FAIL  {args.patch} does not apply")
            return 1

    # BUILD
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        print("BRIDGE RESET FAIL  iverilog or vvp is not installed")
        return 1
    try:
        models = kit_cells.write_cells(work / "kit") + kit_cells.sram_files(MACROS)
    except FileNotFoundError as missing:
        print(f"BRIDGE RESET FAIL  kit model missing: {missing}")
        return 1
    bench = ROOT / "tests" / "bridge_reset" / "bridge_reset_tb.sv"
    sources = [str(path) for path in models + rtl_sources(tree)] + [str(bench)]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bridge_reset_tb", "-o", str(work / "bridge_reset.vvp")]
    command += sources
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines()
              if "error" in line.lower() and "sorry: constant selects" not in line]
    if built.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        print(f"BRIDGE RESET FAIL  iverilog exited {built.returncode}, see {work / 'compile.log'}")
        return 1

    # RUN
    started = time.time()
    jobs = max(1, args.jobs)
    tasks = [(kind, phase) for kind in KINDS for phase in range(PHASES)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: run_job(work, *task, args.timeout), tasks))
    elapsed = time.time() - started

    # VERDICT
    # Every simulation must pass its reference and reach its end line with as many trial lines as it counts.
    # Any other line that starts with FAIL, and an $error of the design's own checks, fail the run as well.
    problems = []
    trials = []
    for (kind, phase), (name, returncode, log) in zip(tasks, results):
        if returncode is None:
            problems.append(f"{name}: {log}")
            continue
        lines = log.splitlines()
        for line in lines:
            if re.match(r"^(ERROR|%Error)", line):
                problems.append(f"{name}: design {line}")
            elif line.startswith("FAIL") and not TRIAL.match(line) and ", reference:" not in line:
                problems.append(f"{name}: {line[6:]}")
        reference = re.compile(rf"^(pass|FAIL)  {kind} reset, phase {phase}, reference")
        references = [line for line in lines if reference.match(line)]
        for line in references:
            print(line)
        found = [TRIAL.match(line) for line in lines]
        found = [match for match in found if match]
        trials += found
        ends = [re.match(r"^end  (\d+) trials", line) for line in lines]
        ends = [match for match in ends if match]
        if returncode != 0:
            problems.append(f"{name}: vvp exited {returncode}")
        if not ends:
            problems.append(f"{name}: the simulation gave no end line, see {work / (name + '.log')}")
        elif int(ends[-1].group(1)) != len(found) or not found:
            problems.append(f"{name}: {len(found)} trial lines for {ends[-1].group(1)} trials")
        if not references or not references[-1].startswith("pass"):
            problems.append(f"{name}: the reference access failed")

    # SUMMARY
    # One line per outcome and phase set gives the pulse positions that led to it.
    trials.sort(key=lambda match: (KINDS.index(match.group(2)), int(match.group(3)), float(match.group(4))))
    for kind in KINDS:
        for phase in range(PHASES):
            chosen = [match for match in trials if match.group(2) == kind and int(match.group(3)) == phase]
            offsets = sorted(float(match.group(4)) for match in chosen)
            step = min((b - a for a, b in zip(offsets, offsets[1:]) if b > a), default=1.0)
            outcomes = {}
            for match in chosen:
                outcomes.setdefault(outcome_class(kind, match.group(5)), []).append(float(match.group(4)))
            for outcome, places in sorted(outcomes.items(), key=lambda item: min(item[1])):
                print(f"info  {kind} reset, phase {phase}: {outcome} in {len(places)} trials, "
                      f"pulse at {spans(places, step)} ns")

    failed = [match.group(0) for match in trials if match.group(1) == "FAIL"]
    for line in failed:
        print(line)
    for line in problems[:10]:
        print(f"FAIL  {line}")
    print(f"info  simulation took {elapsed:.0f} s in {len(tasks)} simulations, {jobs} at a time, logs in {work}")

    if problems or failed or not trials:
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(trials)} trials failed")
        if problems:
            reasons.append(f"{len(problems)} run problems")
        if not trials:
            reasons.append("no trial ran")
        print(f"BRIDGE RESET FAIL  {', '.join(reasons)}")
        return 1
    print(f"BRIDGE RESET PASS  {len(trials)} of {len(trials)} trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
