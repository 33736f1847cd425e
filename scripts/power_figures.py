#!/usr/bin/env python3

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
SRAM_MODELS = [KIT / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS] + [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/bharani/base"
# The final database is the ECO stage's, in the flow variant eco.
FINAL = ROOT / "build/flow/results/ihp-sg13g2/bharani/eco"
STAGES = {
    "synth": ("1_synth.odb", "1_synth.sdc", "1_2_yosys.v"),
    "place": ("3_place.odb", "3_place.sdc"),
    "cts": ("4_cts.odb", "4_cts.sdc"),
    "final": ("6_final.odb", "6_final.sdc"),
}

IDLE_LIMIT = 0.15
FALLBACK_LIMIT = 0.60
GATED_LIMIT = 0.95
ANNOTATED_LIMIT = 0.95
SRAM_IDLE_MARGIN = 0.01    # dynamic SRAM power allowed over leakage while idle, as a share of leakage

# Windows are taken inside one running case of each run. The workload window is the second capture block, with
# both streams, LMS and trace on. The fallback run's second case (commit) restarts in fallback and switches
# stream 1 on at line 420; its window starts once stream 0's reader has its first bank, so every unit that
# runs in fallback runs in it. Idle is timed from the end of the scan hold, after the last commit, and
# covers only bus polling.
RUNS = {
    "workload": {"case": "workload", "from_line": 1800, "to_line": 2800},
    "idle": {"from_ns": 2000.0, "to_ns": 27000.0},
    "fallback": {"case": "commit", "from_line": 260, "to_line": 410},
}


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed with code {result.returncode}, see {log}")
    return Path(log).read_text()


# CELL MODELS FROM LIBERTY
# The kit's Verilog models leave their delayed timing-check nets undriven under Verilator, so the netlist is
# simulated with models made from the typical Liberty functions, without delays.
def liberty_groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]:,\s]*?)\"?\s*\)\s*{{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)\s*'", r"~\1", expression)
    if re.search(r"\w\s+[\w(~]", expression):
        raise Failure(f"Liberty function with implicit AND is not handled: {function}")
    return expression


def edge(condition):
    match = re.fullmatch(r"(!?)\s*(\w+)", condition)
    if not match:
        raise Failure(f"Liberty set or clear condition not handled: {condition}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), verilog_expression(condition)


def cell_model(name, body):
    # A scan cell repeats its pins and state in a test_cell group, which describes test mode only.
    for _, test_cell in liberty_groups(body, "test_cell"):
        body = body.replace(test_cell, "")
    pins = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                     attribute(pin_body, "state_function"))
    ports = [pin for pin, (direction, _, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")

    for state, group in list(liberty_groups(body, "ff")) + list(liberty_groups(body, "latch")):
        names = [part.strip() for part in state.split(",")]
        lines.append(f"  reg {names[0]};")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        if attribute(group, "clocked_on"):
            events = [edge(attribute(group, "clocked_on"))[0]]
            branches = []
            for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                if condition:
                    event, test = edge(condition)
                    events.append(event)
                    branches.append(f"if ({test}) {names[0]} <= {value}; else ")
            next_state = verilog_expression(attribute(group, "next_state"))
            lines.append(f"  always @({' or '.join(events)}) {''.join(branches)}{names[0]} <= {next_state};")
        else:
            branches = []
            for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                if condition:
                    branches.append(f"if ({verilog_expression(condition)}) {names[0]} = {value}; else ")
            enable = verilog_expression(attribute(group, "enable"))
            data = verilog_expression(attribute(group, "data_in"))
            lines.append(f"  always_latch {''.join(branches)}if ({enable}) {names[0]} = {data};")

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise Failure(f"{name}: clock gate style {gating} is not handled")
        # The test enable (SCE) carries no clock gate attribute, so every input but the clock opens the latch.
        pin_bodies = dict(liberty_groups(body, "pin"))
        clock = next(pin for pin in ports if re.search(r"clock_gate_clock_pin\s*:\s*true", pin_bodies[pin]))
        enables = [pin for pin in ports if pins[pin][0] == "input" and pin != clock]
        lines.append("  reg enable_latch;")
        lines.append(f"  always_latch if (!{clock}) enable_latch = {' | '.join(enables)};")

    for pin in ports:
        direction, function, state_function = pins[pin]
        if direction != "output":
            continue
        if gating and state_function:
            clock = [word for word in re.findall(r"\w+", state_function) if word in ports][0]
            lines.append(f"  assign {pin} = {clock} & enable_latch;")
        elif function:
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        else:
            raise Failure(f"{name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(netlist, path):
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M))
    text = CELL_LIBERTY.read_text()
    models = []
    for name, body in liberty_groups(text, "cell"):
        if name in used:
            models.append(cell_model(name, body))
            used.discard(name)
    if used:
        raise Failure(f"cells without a Liberty model: {' '.join(sorted(used))}")
    Path(path).write_text("".join(models))
    return len(models)


# DATABASE
# Clock tree synthesis names its buffers after the gated nets, with an escaped divider inside a flat name
# (clkbuf_0_u_capture\/u_gate). A dump shows that name with a plain divider, which the power tool then reads
# as a hierarchy and cannot find, so such instances are renamed in the copy before its netlist is written.
def prepare_database(database, folder):
    netlist = folder / "netlist.v"
    written = folder / "netlist.new.v"
    script = folder / "prepare.tcl"
    script.write_text(f"""read_db {database}
foreach instance [[ord::get_db_block] getInsts] {{
  set name [$instance getName]
  if {{[string first "\\\\/" $name] >= 0}} {{
    $instance rename [string map {{"\\\\/" _ "\\\\[" _ "\\\\]" _}} $name]
  }}
}}
write_db {database}
write_verilog {written}
""")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], folder / "prepare.log")
    if netlist.exists() and filecmp.cmp(netlist, written, shallow=False):
        written.unlink()
    else:
        written.replace(netlist)
    return netlist


# SIMULATION
def build_simulation(netlist, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj/power_sim"
    models = folder / "cells.v"
    design = [ROOT / "tb/bharani_tb_stream.sv", ROOT / "tb/bharani_tb.sv", ROOT / "tests/power/power_dump.sv",
              Path(netlist), models] + SRAM_MODELS
    sources = [path for path in design if path != models] + [CELL_LIBERTY]
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in sources):
        return binary
    write_cell_models(netlist, models)
    # The generated C++ is compiled without optimization, because at the default level a netlist of this size
    # takes hours to compile, and the runs are short.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "power_dump",
               "-j", str(threads), "--build-jobs", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS",
               "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0", "--Mdir", str(folder / "obj"), "-o", "power_sim"]
    run(command + [str(path) for path in design], folder / "build.log")
    return binary


def simulate(binary, name, folder):
    window = RUNS[name]
    dump = folder / f"{name}.vcd"
    plusargs = [f"+test={name}", f"+power_vcd={dump}"]
    if "case" in window:
        plusargs += [f"+power_case={window['case']}", f"+power_from_line={window['from_line']}",
                     f"+power_to_line={window['to_line']}"]
    else:
        plusargs += [f"+power_from_ns={window['from_ns']}", f"+power_to_ns={window['to_ns']}"]
    log = folder / f"{name}.sim.log"
    text = run([str(binary)] + plusargs, log)

    # The flow stitches the scan chains between scan_in and scan_out, which the RTL wires together, so the idle
    # run's scan wire check fails on a placed netlist and is left out here.
    text = re.sub(r"^.*MISMATCH scan_out is .*$", "", text, flags=re.M)
    if re.search(r"MISMATCH|BENCH FAIL", text):
        raise Failure(f"{name}: the netlist disagrees with the testbench inside the run, see {log}")
    match = re.search(r"^POWER window \S+ ([\d.]+) ([\d.]+) ns", text, re.M)
    if not match:
        raise Failure(f"{name}: the run never reached its window, see {log}")
    plain_vcd_ids(dump)
    return dump, (float(match.group(1)), float(match.group(2)))


# DUMP IDENTIFIERS
# OpenSTA's read_vcd stops with "stoll" on the value change of a real variable whose identifier code starts with '#'
# (known tool fault, OpenSTA issue 360); codes with '#' on wires and vectors read correctly. VCD allows such codes,
# and Verilator hands them out by signal count, so a netlist with a few more nets can give one to a real variable of
# the SRAM models. Those codes are renamed to unused ones, in the header and in every value change; a dump without
# them is left as it is.
VCD_CODE_CHARACTERS = "".join(chr(code) for code in range(33, 127) if chr(code) != "#")


def plain_vcd_ids(dump, out=None):
    out = Path(out or dump)
    codes, reals, header = set(), set(), []
    with open(dump) as handle:
        for line in handle:
            header.append(line)
            words = line.split()
            if words[:1] == ["$var"]:
                if len(words) < 6:
                    raise Failure(f"{dump}: unreadable variable line {line.strip()}")
                codes.add(words[3])
                if words[1] == "real" and words[3].startswith("#"):
                    reals.add(words[3])
            elif words[:1] == ["$enddefinitions"]:
                break
        else:
            raise Failure(f"{dump} has no $enddefinitions")
        bad = sorted(reals)
        if not bad:
            if out != Path(dump):
                shutil.copy2(dump, out)
            return 0
        renamed, serial = {}, 0
        for code in bad:
            while True:
                serial += 1
                number, fresh = serial, "~"
                while number:
                    number, digit = divmod(number, len(VCD_CODE_CHARACTERS))
                    fresh += VCD_CODE_CHARACTERS[digit]
                if fresh not in codes:
                    break
            codes.add(fresh)
            renamed[code] = fresh
        temporary = out.with_name(out.name + ".part")
        with open(temporary, "w") as target:
            for line in header:
                words = line.split()
                if words[:1] == ["$var"] and words[3] in renamed:
                    line = line.replace(f" {words[3]} ", f" {renamed[words[3]]} ", 1)
                target.write(line)
            for line in handle:
                first = line[:1]
                if first in "bBrR":
                    value, _, code = line.rstrip("\n").rpartition(" ")
                    if code in renamed:
                        line = f"{value} {renamed[code]}\n"
                elif first in "01xXzZ":
                    code = line[1:].rstrip("\n")
                    if code in renamed:
                        line = f"{first}{renamed[code]}\n"
                target.write(line)
    os.replace(temporary, out)
    return len(renamed)


# POWER
def vcd_scope(dump):
    scopes = []
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
                if scopes[-1] == "dut":
                    return "/".join(scopes)
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    raise Failure(f"{dump} has no dut scope")


def estimate(database, sdc, stage, activity, log):
    scope = vcd_scope(activity) if str(activity).endswith(".vcd") else "bharani_tb/dut"
    environment = dict(os.environ, POWER_DB=str(database), POWER_SDC=str(sdc), POWER_STAGE=stage,
                       POWER_ACTIVITY=str(activity), POWER_SCOPE=scope)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/power_estimate.tcl")], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if result.returncode != 0 or "FLOPS" not in text:
        raise Failure(f"power estimate failed on {activity}, see {log}")
    figures = {"log": str(log), "activity": str(activity)}
    for group, values in re.findall(r"^POWER (\w+)\s+(.*)$", text, re.M):
        figures[group] = [float(value) for value in values.split()]
    figures["sram_leakage"] = float(re.search(r"^SRAM leakage (\S+)", text, re.M).group(1))
    flops, gated = re.search(r"^FLOPS (\d+) gated (\d+)", text, re.M).groups()
    figures["flops"], figures["gated"] = int(flops), int(gated)
    annotation = re.search(r"^vcd\s+(\d+)", text, re.M) or re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    figures["annotated"] = int(annotation.group(1)) if annotation else 0
    figures["unannotated"] = int(unannotated.group(1)) if unannotated else 0
    return figures


def standard_cell_power(figures):
    return figures["standard_cells"][3]


# FIGURES
def folder_of(stage):
    return FINAL if stage == "final" else RESULTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=list(STAGES),
                        help="netlist to estimate, by default the latest of the final, placed and synthesized databases")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FILE",
                        help="use this VCD or SAIF for a run instead of simulating it")
    parser.add_argument("--build", type=Path, default=ROOT / "build/power")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    stage = arguments.stage or next(name for name in ("final", "place", "synth")
                                    if (folder_of(name) / STAGES[name][0]).exists() or name == "synth")
    folder = arguments.build / stage
    folder.mkdir(parents=True, exist_ok=True)

    # The flow may rewrite its results during a run, so the database and its SDC are copied first, and the
    # simulated netlist is written from that copy.
    database, sdc = folder / STAGES[stage][0], folder / STAGES[stage][1]
    results = folder_of(stage)
    for name in STAGES[stage]:
        if not (results / name).exists():
            raise Failure(f"{results / name} is missing")
        shutil.copy2(results / name, folder / name)
    netlist = folder / "1_2_yosys.v" if stage == "synth" else prepare_database(database, folder)

    activities = {}
    for item in arguments.activity:
        name, _, path = item.partition("=")
        if name not in RUNS or not Path(path).is_file():
            raise Failure(f"bad activity {item}")
        if path.endswith(".saif"):
            activities[name] = Path(path)
        else:
            activities[name] = folder / f"{name}.given.vcd"
            plain_vcd_ids(path, activities[name])
    windows = {}
    to_simulate = [name for name in RUNS if name not in activities]
    if to_simulate:
        binary = build_simulation(netlist, folder / "sim", arguments.threads)
        with ThreadPoolExecutor(arguments.threads) as pool:
            for name, (dump, window) in zip(to_simulate, pool.map(lambda name: simulate(binary, name, folder),
                                                                  to_simulate)):
                activities[name] = dump
                windows[name] = window

    with ThreadPoolExecutor(arguments.threads) as pool:
        results = dict(zip(RUNS, pool.map(lambda name: estimate(database, sdc, stage, activities[name],
                                                                  folder / f"{name}.power.log"), RUNS)))

    print(f"database {database} ({stage}), typical corner typ_1p20V_25C")
    for name in RUNS:
        figures = results[name]
        window = windows.get(name)
        span = f", window {window[0]:.1f} to {window[1]:.1f} ns" if window else ""
        print(f"activity {name}: {figures['activity']}{span}, pins annotated {figures['annotated']}, "
              f"not annotated {figures['unannotated']}")
        print(f"  total {figures['total'][3] * 1e3:.3f} mW, standard cells {standard_cell_power(figures) * 1e3:.3f} mW, "
              f"SRAMs {figures['macro'][3] * 1e3:.4f} mW")

    full = standard_cell_power(results["workload"])
    idle = standard_cell_power(results["idle"]) / full
    fallback = standard_cell_power(results["fallback"]) / full
    gated = results["workload"]["gated"] / results["workload"]["flops"]
    sram_idle = results["idle"]["macro"][3]
    sram_leakage = results["idle"]["sram_leakage"]
    checks = [
        (idle <= IDLE_LIMIT, f"idle standard-cell power {idle:.1%} of full load (at most {IDLE_LIMIT:.0%})"),
        (fallback <= FALLBACK_LIMIT,
         f"fallback standard-cell power {fallback:.1%} of full load (at most {FALLBACK_LIMIT:.0%})"),
        (gated >= GATED_LIMIT, f"flops behind clock gates {results['workload']['gated']} of "
                               f"{results['workload']['flops']}, {gated:.1%} (at least {GATED_LIMIT:.0%})"),
        (sram_idle <= sram_leakage * (1 + SRAM_IDLE_MARGIN),
         f"idle SRAM power {sram_idle * 1e6:.3f} uW against SRAM leakage {sram_leakage * 1e6:.3f} uW (leakage only)"),
    ]
    for name in RUNS:
        annotated = results[name]["annotated"]
        pins = annotated + results[name]["unannotated"]
        checks.append((annotated >= ANNOTATED_LIMIT * pins,
                       f"{name} activity annotates {annotated} of {pins} pins (at least {ANNOTATED_LIMIT:.0%})"))
    for passed, text in checks:
        print(("PASS  " if passed else "FAIL  ") + text)
    return 0 if all(passed for passed, _ in checks) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
