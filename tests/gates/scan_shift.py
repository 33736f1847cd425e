#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a bharani netlist in Verilator."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8
SCAN_CLOCKS = ["clk_sym", "clk_dec", "clk_fab"]
MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
WINDOW = 512                    # bits checked after the longest chain is flushed
# Three starts stand in for four-state X: a bit that still depends on the start state after the flush
# differs between the all-zero and the all-one start.
STARTS = [("zeros", "+verilator+rand+reset+0"), ("ones", "+verilator+rand+reset+1"),
          ("random", "+verilator+rand+reset+2 +verilator+seed+7")]

failures = []
passes = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {text}")
    (passes if passed else failures).append(text)
    return passed


def verdict():
    print(f"{len(passes)} passed, {len(failures)} failed")
    print("SCAN SHIFT PASS" if not failures else f"SCAN SHIFT FAIL  {len(failures)} checks failed")
    return 0 if not failures else 1


# NETLIST

def cell_pins():
    """Output pins of every kit cell, read from the kit's Verilog."""
    outputs = {}
    source = (kit_cells.CELL_DIR / "sg13g2_stdcell.v").read_text()
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", source, flags=re.S):
        pins = set()
        for group in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
            pins.update(pin.strip() for pin in group.split(","))
        outputs[name] = pins
    return outputs


def read_netlist(path):
    """Instances of the top module as {name: (cell, {pin: net})}, with single-bit connections only."""
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\S+)", text, flags=re.M)
    if modules != ["bharani"]:
        raise ValueError(f"{path} must hold the flat module bharani alone, not {modules}")
    body = text[text.index(";", text.index("module bharani")) + 1:text.rindex("endmodule")]

    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]']+)\s*\)", instance.group(3)):
            pins[pin] = net
        instances[instance.group(2)] = (instance.group(1), pins)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, pins) in instances.items():
        instances[name] = (cell, {pin: resolve(net) for pin, net in pins.items()})
    return instances


# CHAINS
# A chain is followed from scan_in[i] through buffers and inverters to the SCD pin of a scan flop, then from
# that flop's Q to the next SCD, until an output port is reached.

def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def trace_chains(instances, outputs):
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                sinks.setdefault(net, []).append((name, cell, pin))

    def next_stop(net, inverted):
        """Scan flops (by SCD) and scan_out ports that a net reaches through repeaters."""
        stops, others = [], []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            port = re.match(r"^scan_out\[(\d+)\]$", net)
            if port:
                stops.append(("port", int(port.group(1)), inverted))
            for name, cell, pin in sinks.get(net, []):
                if is_scan_flop(cell) and pin == "SCD":
                    stops.append(("flop", name, inverted))
                elif is_repeater(cell) and pin == "A":
                    flip = cell.startswith("sg13g2_inv")
                    for out in outputs[cell]:
                        if out in instances[name][1]:
                            pending.append((instances[name][1][out], inverted ^ flip))
                elif not is_scan_flop(cell):
                    others.append(f"{cell} {name}")
        return stops, others

    chains = {}
    on_chain = {}
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        flops, inverted, ending, problem = [], False, None, None
        net = start
        while True:
            stops, others = next_stop(net, inverted)
            if len(stops) != 1:
                where = flops[-1] if flops else start
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                problem = f"after {where} the scan path reaches {kinds}"
                break
            kind, name, inverted = stops[0]
            if kind == "port":
                ending = name
                break
            if name in on_chain:
                problem = f"{name} is reached twice (chains {on_chain[name]} and {index})"
                break
            on_chain[name] = index
            flops.append(name)
            cell, pins = instances[name]
            outs = [pin for pin in ("Q", "Q_N") if pin in pins]
            if len(outs) != 1:
                problem = f"{name} drives {len(outs)} scan outputs"
                break
            net = pins[outs[0]]
            inverted ^= outs[0] == "Q_N"
        chains[index] = {"flops": flops, "inverted": inverted, "ending": ending, "problem": problem}

    scan_flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    return chains, scan_flops, missing


# SHIFT PERIOD

def shift_period(sdc):
    periods = {}
    for period, clock in re.findall(r"create_clock\s+-name\s+(?:\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]",
                                    Path(sdc).read_text()):
        periods[clock] = float(period)
    if sorted(periods) != sorted(SCAN_CLOCKS) or len(set(periods.values())) != 1:
        raise ValueError(f"{sdc} must clock {', '.join(SCAN_CLOCKS)} at one period, found {periods}")
    return periods["clk_sym"]


# SIMULATION

def build(netlist, work, threads):
    sources = kit_cells.write_cells(work / "kit", two_state=True) + kit_cells.sram_files(MACROS)
    # With scan_en and scan_mode tied, Verilator drops the D cones, and what is left runs in well under a second
    # unoptimized, while an optimizing C++ build would take minutes.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "-CFLAGS", "-O0",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "shift"]
    command += [str(path) for path in sources] + [str(netlist), str(ROOT / "tests" / "gates" / "scan_shift_tb.sv")]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(work / "build.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = work / "obj" / "shift"
    if done.returncode != 0 or not binary.is_file():
        raise RuntimeError(f"Verilator exited {done.returncode}, see {work / 'build.log'}")
    return binary


def run(binary, work, label, plusargs, timeout):
    command = [str(binary)] + plusargs
    (work / f"run_{label}.cmd").write_text(" ".join(command) + "\n")
    done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (work / f"run_{label}.log").write_text(done.stdout + done.stderr)
    sent, seen = {}, {}
    for kind, index, bits in re.findall(r"^(SENT|SEEN) (\d+) ([01]+)$", done.stdout, flags=re.M):
        (sent if kind == "SENT" else seen)[int(index)] = bits
    if done.returncode != 0 or "SHIFT DONE" not in done.stdout or len(sent) != CHAINS or len(seen) != CHAINS:
        raise RuntimeError(f"the {label} run exited {done.returncode} without its bit strings, "
                           f"see {work / f'run_{label}.log'}")
    return sent, seen


def delay_found(sent, seen, inverted):
    """The delay at which seen repeats sent over at least WINDOW bits, or None."""
    flip = str.maketrans("01", "10") if inverted else None
    for delay in range(0, len(seen) - WINDOW + 1):
        expected = sent[:len(seen) - delay]
        if flip:
            expected = expected.translate(flip)
        if seen[delay:] == expected:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the build and the logs")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "shift.sdc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation run")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    if not netlist.is_file():
        report(False, f"netlist {netlist} exists")
        return verdict()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # CHAINS FROM THE NETLIST
    started = time.time()
    instances = read_netlist(netlist)
    chains, scan_flops, missing = trace_chains(instances, cell_pins())
    print(f"info  {netlist.name}: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"read in {time.time() - started:.0f} s")
    report(bool(scan_flops), f"the netlist has scan flops ({len(scan_flops)})")
    for index, chain in chains.items():
        length = len(chain["flops"])
        if chain["problem"]:
            report(False, f"chain {index} can be followed from scan_in[{index}]: {chain['problem']}")
        else:
            report(chain["ending"] == index and length > 0,
                   f"chain {index} runs from scan_in[{index}] to scan_out[{chain['ending']}] through {length} flops"
                   + (", inverted" if chain["inverted"] else ""))
    report(not missing, "every scan flop is on a chain"
           + (f" ({len(missing)} are not, e.g. {missing[0]})" if missing else ""))
    traced = {index: chain for index, chain in chains.items() if not chain["problem"] and chain["ending"] == index}

    # SHIFT
    period = shift_period(args.sdc)
    longest = max([len(chain["flops"]) for chain in chains.values()] + [1])
    cycles = longest + WINDOW + 16
    print(f"info  shift at {period} ns on {', '.join(SCAN_CLOCKS)} for {cycles} cycles, scan_mode 1, scan_en 1")
    started = time.time()
    try:
        binary = build(netlist, work, args.threads)
    except RuntimeError as error:
        report(False, f"the netlist builds in Verilator: {error}")
        return verdict()
    print(f"info  Verilator build took {time.time() - started:.0f} s")

    results = {index: [] for index in range(CHAINS)}
    for label, plusargs in STARTS:
        started = time.time()
        try:
            sent, seen = run(binary, work, label, [f"+period_ns={period}", f"+cycles={cycles}"] + plusargs.split(),
                             args.timeout)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            report(False, f"the {label} start runs: {error}")
            return verdict()
        print(f"info  {label} start ran in {time.time() - started:.1f} s")
        distinct = len(set(sent.values())) == CHAINS
        report(distinct, f"{label} start: every scan input carries its own pattern")
        for index in range(CHAINS):
            chain = chains[index]
            inverted = chain["inverted"]
            found = delay_found(sent[index], seen[index], inverted)
            results[index].append((label, found))

    # VERDICT PER CHAIN
    for index in range(CHAINS):
        length = len(chains[index]["flops"])
        delays = ", ".join(f"{label} {found if found is not None else 'none'}" for label, found in results[index])
        if index in traced:
            ok = all(found == length for _, found in results[index])
            report(ok, f"chain {index}: scan_out[{index}] repeats scan_in[{index}] {length} cycles later "
                       f"with no start-state dependence after the flush (delay seen: {delays})")
        else:
            report(False, f"chain {index}: no traced length to hold scan_out[{index}] to (delay seen: {delays})")

    return verdict()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        report(False, str(error))
        sys.exit(verdict())
