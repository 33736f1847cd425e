#!/usr/bin/env python3
"""Build and run the single-stream fallback bench for BIST and buffer restarts, on the RTL or a gate netlist."""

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
CORE_2P = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
BANKS = {"u_obuf_s0_b0": 2, "u_obuf_s0_b1": 3, "u_obuf_s1_b0": 4, "u_obuf_s1_b1": 5}

# The copy masks one read-data bit of one port in the instance whose path contains the bank name given at run
# time, so that one build serves both ports.
FAULT = """
reg [P_DATA_WIDTH-1:0] fault_a_mask;
reg [P_DATA_WIDTH-1:0] fault_b_mask;

initial begin : plant_fault
  string  bank;
  string  port;
  string  path;
  integer bit_index;
  fault_a_mask = {P_DATA_WIDTH{1'b0}};
  fault_b_mask = {P_DATA_WIDTH{1'b0}};
  path = $sformatf("%m");
  if ($value$plusargs("fault_bank=%s", bank) && $value$plusargs("fault_port=%s", port)
      && $value$plusargs("fault_bit=%d", bit_index)) begin
    for (integer i = 0; i + bank.len() <= path.len(); i = i + 1) begin
      if (path.substr(i, i + bank.len() - 1) == bank && fault_a_mask == 0 && fault_b_mask == 0) begin
        if (port == "a") fault_a_mask[bit_index] = 1'b1;
        else fault_b_mask[bit_index] = 1'b1;
        $display("FAULT port %s read bit %0d stuck at 0 in %s", port, bit_index, path);
      end
    end
  end
end

assign A_DOUT = dr_a_r & ~fault_a_mask;
assign B_DOUT = dr_b_r & ~fault_b_mask;
"""


def faulty_core(folder):
    source = (kit_cells.SRAM_DIR / CORE_2P).read_text()
    source, count_a = re.subn(r"assign\s+A_DOUT\s*=\s*dr_a_r\s*;", "", source)
    source, count_b = re.subn(r"assign\s+B_DOUT\s*=\s*dr_b_r\s*;", FAULT, source)
    if count_a != 1 or count_b != 1:
        raise RuntimeError(f"the read outputs of {CORE_2P} were not found, so no fault could be planted")
    path = Path(folder) / CORE_2P.replace(".v", "_fault.v")
    path.write_text(source)
    return path


def rtl_sources(tree):
    names = []
    for line in (tree / "rtl" / "files.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            names.append(tree / line)
    return names


def run_bench(work, name, plusargs, timeout):
    """One simulation; returns the verdict line and whether it passed."""
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs
    (work / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    started = time.time()
    try:
        done = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {timeout} s", False
    log = done.stdout + done.stderr
    (work / f"{name}.log").write_text(log)
    print(f"info  {name} run took {time.time() - started:.0f} s")

    lines = log.splitlines()
    for line in lines:
        if re.match(r"^(pass|FAIL|info|FAULT|STREAM OFF)", line) or "%Error" in line:
            print(f"      {line.rstrip()}")
    failed = [line for line in lines if line.startswith("FAIL")]
    checked = [line for line in lines if re.match(r"^(pass|FAIL)  ", line)]
    closing = [line for line in lines if line.startswith("STREAM OFF ")]
    faults = [line for line in lines if line.startswith("FAULT ")]
    wanted_faults = 1 if any(arg.startswith("+fault_bank=") for arg in plusargs) else 0

    if done.returncode != 0:
        return f"simulator exited {done.returncode}", False
    if not closing or not closing[-1].startswith("STREAM OFF PASS"):
        return f"{len(failed)} of {len(checked)} checks failed", False
    if failed or not checked:
        return f"{len(failed)} failures, {len(checked)} checks", False
    if len(faults) != wanted_faults:
        return f"{len(faults)} memory instances took the fault, expected {wanted_faults}", False
    return f"{len(checked)} checks passed", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist of bharani; the RTL when absent")
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--model", choices=["good", "faulty"], default="good")
    parser.add_argument("--bank", choices=sorted(BANKS), default="u_obuf_s1_b1", help="buffer of the faulty model")
    parser.add_argument("--bit", type=int, default=0, help="read-data bit stuck at 0 in the faulty model")
    parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    target = "netlist" if args.netlist else "rtl"
    if args.patch:
        target += f" with {Path(args.patch).stem}"

    # DESIGN
    # A patch never touches rtl/: it goes to a copy in the work folder.
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if args.patch:
            print("STREAM OFF FAIL  a patch applies to the RTL only")
            return 1
        if not netlist.is_file():
            print(f"STREAM OFF FAIL  netlist {netlist} does not exist")
            return 1
        design = [netlist]
    else:
        tree = ROOT
        if args.patch:
            tree = work / "tree"
            shutil.copytree(ROOT / "rtl", tree / "rtl")
            applied = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(Path(args.patch).resolve())],
                                     capture_output=True, text=True)
            print(applied.stdout.strip())
            if applied.returncode != 0:
                print(applied.stderr.strip())
                print(f"STREAM OFF FAIL  {args.patch} does not apply")
                return 1
        design = rtl_sources(tree)

    # MODELS
    memories = kit_cells.sram_files(MACROS)
    if args.model == "faulty":
        memories = [faulty_core(work) if path.name == CORE_2P else path for path in memories]
    models = kit_cells.write_cells(work / "kit", two_state=True) + memories

    # BUILD
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "-CFLAGS", "-O0", "--output-split", "20000",
               "--top-module", "stream_off_tb", "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in models + design] + [str(ROOT / "tests" / "stream_off" / "stream_off_tb.sv")]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        with open(work / "build.log", "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600)
    except subprocess.TimeoutExpired:
        print("STREAM OFF FAIL  the Verilator build ran past 3600 s")
        return 1
    if built.returncode != 0 or not (work / "obj" / "bench").is_file():
        print(f"STREAM OFF FAIL  Verilator exited {built.returncode}, see {work / 'build.log'}")
        return 1
    print(f"info  Verilator build of the {target} took {time.time() - started:.0f} s")

    # RUNS
    # The faulty model runs once with each port of one buffer stuck, so that March C- (port A) and the
    # port-B pass must each find the fault in a stream 1 buffer.
    if args.model == "good":
        runs = [("good", ["+bist_expect=000"])]
    else:
        expect = f"+bist_expect={1 << BANKS[args.bank]:03x}"
        runs = [(f"faulty_port_{port}", [expect, f"+fault_bank={args.bank}", f"+fault_port={port}",
                                         f"+fault_bit={args.bit}"]) for port in ("a", "b")]

    status = 0
    verdicts = []
    for name, plusargs in runs:
        verdict, passed = run_bench(work, name, plusargs, args.timeout)
        verdicts.append(f"{target} {name}: {verdict}")
        if not passed:
            status = 1
            print(f"FAIL  {target} {name}: {verdict}")

    # VERDICT
    print(f"STREAM OFF {'PASS' if status == 0 else 'FAIL'}  " + "; ".join(verdicts))
    return status


if __name__ == "__main__":
    sys.exit(main())
