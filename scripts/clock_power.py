#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from power_figures import ANNOTATED_LIMIT, ROOT, Failure, standard_cell_power, vcd_scope

RUNS = {"workload": "full load", "fallback": "fallback", "idle": "idle"}
ROOT_GATES = "u_clock_control/u_root_gate_*"
PORT_BRANCHES = "clock_port_*"    # the flow's port branch buffer of each clock; copies of gates on it are no roots
GATE_CELLS = "sg13g2_slgcp_*"
SRAM_CELLS = "RM_IHPSG13_*"
REGISTER_CELLS = re.compile(r"^sg13g2_s?df|^sg13g2_dl(?!ygate)")
TREE_PADDING = ["delaybuf_*", "*/delaybuf_*"]    # latency padding of the tree builder
SUM_TOLERANCE = 0.005


# SESSIONS
def measure(name, database, sdc, dump, work):
    table = work / f"{name}.clock.txt"
    log = work / f"{name}.clock.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_DB=str(database), POWER_SDC=str(sdc), POWER_STAGE=database.stem,
                       POWER_ACTIVITY=str(dump), POWER_SCOPE=vcd_scope(dump), CLOCK_POWER_OUT=str(table))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/clock_power.tcl")], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "CLOCK NETWORK written" not in text or not table.exists():
        raise Failure(f"clock power session failed on {dump}, see {log}")

    figures = {"log": log, "activity": dump}
    for group, values in re.findall(r"^POWER (\w+)\s+(.*)$", text, re.M):
        figures[group] = [float(value) for value in values.split()]
    annotation = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    figures["annotated"] = int(annotation.group(1)) if annotation else 0
    figures["unannotated"] = int(unannotated.group(1)) if unannotated else 0
    if "standard_cells" not in figures or not unannotated:
        raise Failure(f"{log} has no power groups or no annotation summary")
    figures["network"] = Network(table)
    return figures


class Network:
    def __init__(self, path):
        self.parent = {}
        self.clock = {}
        self.ref = {}
        self.kind = {}
        self.children = defaultdict(list)
        self.drivers = defaultdict(list)
        self.clocks = []
        self.cells = {}
        self.enables = defaultdict(list)
        self.no_output = {}
        self.sinks = {}
        self.ports = []
        self.group = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            tag = words[0] if words else ""
            if tag == "GROUP" and len(words) == 6:
                self.group = [float(value) for value in words[2:]]
            elif tag == "LOAD" and len(words) == 7:
                clock, driver, name, _, ref, kind = words[1:]
                if clock not in self.clocks:
                    self.clocks.append(clock)
                if name not in self.parent:
                    self.parent[name] = driver
                    self.clock[name] = clock
                if name not in self.children[driver]:
                    self.children[driver].append(name)
                self.drivers[name].append(driver)
                self.ref[name] = ref
                self.kind[name] = kind
            elif tag == "CELL" and len(words) == 6:
                self.cells[words[1]] = [float(value) for value in words[2:]]
            elif tag == "ENABLE" and len(words) == 5:
                self.enables[words[1]].append((float(words[3]), float(words[4])))
            elif tag == "NOOUTPUT" and len(words) == 7:
                self.no_output[words[1]] = (int(words[2]), [float(value) for value in words[3:]])
            elif tag == "SINK" and len(words) == 8:
                self.sinks[words[1]] = (words[2], words[3].split(","), [float(value) for value in words[4:]])
            elif tag == "PORT" and len(words) == 4:
                self.ports.append(words[3])
            else:
                raise Failure(f"{path}:{number} cannot be read: {line}")
        if self.group is None:
            raise Failure(f"{path} has no clock group")

    def ancestors(self, name):
        while self.parent.get(name, "-") != "-":
            name = self.parent[name]
            yield name

    # A load can take clocks from several nets, an SRAM from both ports, and lies below a set of cells only when
    # every one of its nets does.
    def below(self, name, cells):
        return all(driver in cells or any(cell in cells for cell in self.ancestors(driver))
                   for driver in self.drivers[name])

    def is_gate(self, name):
        return self.kind.get(name) == "clock" and fnmatch.fnmatchcase(self.ref[name], GATE_CELLS)


# PARTS
def part_names(clocks):
    names = []
    for clock in clocks:
        names += [f"{clock} port to the root gate", f"{clock} port branch", f"{clock} beside the root gate"]
    return names + ["root gates", "root gates to the gates below", "clock gates below the root gates",
                    "buffers below those gates", "cells without outputs"]


LOAD_PARTS = ["register clock pins below the root gates", "register clock pins beside the root gates",
              "SRAM clock pins", "other clock loads"]


def classify(network):
    branch = {name for name in network.cells if fnmatch.fnmatchcase(name, PORT_BRANCHES)
              or any(fnmatch.fnmatchcase(cell, PORT_BRANCHES) for cell in network.ancestors(name))}
    roots = {name for name in network.cells if network.is_gate(name) and fnmatch.fnmatchcase(name, ROOT_GATES)
             and name not in branch}
    above_root = set()
    for root in roots:
        above_root.update(network.ancestors(root))

    part = {}
    for name in network.cells:
        ancestors = list(network.ancestors(name))
        gates_above = [cell for cell in ancestors if network.is_gate(cell)]
        if name in roots:
            part[name] = "root gates"
        elif any(cell in roots for cell in ancestors):
            if network.is_gate(name):
                part[name] = "clock gates below the root gates"
            elif gates_above[0] in roots:
                part[name] = "root gates to the gates below"
            else:
                part[name] = "buffers below those gates"
        elif name in above_root:
            part[name] = f"{network.clock[name]} port to the root gate"
        elif name in branch:
            part[name] = f"{network.clock[name]} port branch"
        else:
            part[name] = f"{network.clock[name]} beside the root gate"

    load_part = {}
    for name, (ref, _, _) in network.sinks.items():
        under_root = network.below(name, roots)
        if REGISTER_CELLS.search(ref):
            load_part[name] = LOAD_PARTS[0] if under_root else LOAD_PARTS[1]
        elif fnmatch.fnmatchcase(ref, SRAM_CELLS):
            load_part[name] = LOAD_PARTS[2]
        else:
            load_part[name] = LOAD_PARTS[3]
    return roots, part, load_part


# FALLBACK
# A gate is stopped when every input but its clock stays low through the window. Above the stopped gates, a cell
# serves only stopped gates when every path from it to a clock pin passes a stopped gate.
def stopped_gates(network):
    return {name for name in network.cells if network.is_gate(name)
            and all(density == 0.0 and duty == 0.0 for density, duty in network.enables[name])}


def served(network, stopped):
    leaves = {}

    def visit(name):
        if name in leaves:
            return leaves[name]
        gates, others = set(), False
        for child in network.children.get(name, []):
            if child in stopped:
                gates.add(child)
            elif network.kind[child] == "clock":
                child_gates, child_others = visit(child)
                gates |= child_gates
                others = others or child_others
            elif network.kind[child] != "none":
                others = True
        leaves[name] = (gates, others)
        return leaves[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
    for name in network.cells:
        visit(name)
    return leaves


def fallback_roles(network, stopped, leaves):
    role = {}
    for name in network.cells:
        gates, others = leaves[name]
        if name in stopped:
            role[name] = "stopped gates"
        elif any(cell in stopped for cell in network.ancestors(name)):
            role[name] = "below stopped gates"
        elif gates and not others:
            role[name] = "above, only stopped gates"
        elif gates:
            role[name] = "above, also running gates or registers"
        else:
            role[name] = "-"
    return role


# REPORT
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, required=True, help="database after the clock tree")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--activity", type=Path,
                        help="folder with the workload, fallback and idle dumps of power_figures.py for this database")
    parser.add_argument("--dump", action="append", default=[], metavar="RUN=FILE",
                        help="use this VCD for a run instead of the one in the activity folder")
    parser.add_argument("--padding", action="append", default=[], metavar="PATTERN",
                        help="count buffers whose names match this pattern as latency padding too")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="show the fallback view for the stopped gates whose names match")
    parser.add_argument("--work", type=Path, default=ROOT / "build/clock_power")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    # INPUTS
    dumps = {name: arguments.activity / f"{name}.vcd" for name in RUNS} if arguments.activity else {}
    for item in arguments.dump:
        name, _, path = item.partition("=")
        if name not in RUNS:
            raise Failure(f"bad dump {item}")
        dumps[name] = Path(path)
    groups = []
    for item in arguments.group:
        label, _, expression = item.partition("=")
        groups.append((label, re.compile(expression)))
    missing = [f"{name} activity {dumps[name]} is missing" if name in dumps else f"no {name} activity given"
               for name in RUNS if name not in dumps or not dumps[name].is_file()]
    for path in (arguments.db, arguments.sdc):
        if not path.is_file():
            missing.append(f"{path} is missing")
    if missing:
        for text in missing:
            print(f"FAIL  {text}")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(min(arguments.threads, len(RUNS))) as pool:
        results = dict(zip(RUNS, pool.map(lambda name: measure(name, arguments.db.resolve(), arguments.sdc.resolve(),
                                                                 dumps[name].resolve(), arguments.work), RUNS)))

    print(f"database {arguments.db}, sdc {arguments.sdc}, typical corner typ_1p20V_25C, placement parasitics")
    for name in RUNS:
        figures = results[name]
        print(f"activity {name}: {figures['activity']}, pins annotated {figures['annotated']}, "
              f"not annotated {figures['unannotated']}, log {figures['log']}")

    # ANNOTATION AND TREE
    checks = []
    for name in RUNS:
        annotated = results[name]["annotated"]
        pins = annotated + results[name]["unannotated"]
        checks.append((annotated >= ANNOTATED_LIMIT * pins,
                       f"{name} activity annotates {annotated} of {pins} pins (at least {ANNOTATED_LIMIT:.0%})"))
    network = results["workload"]["network"]
    for name in RUNS:
        other = results[name]["network"]
        if set(other.cells) != set(network.cells) or set(other.sinks) != set(network.sinks):
            raise Failure(f"the {name} session found another clock network than the workload session")
    buffers = [name for name in network.cells if not network.is_gate(name)]
    checks.append((bool(buffers), f"{arguments.db} has a clock tree ({len(buffers)} clock buffers and inverters "
                                  f"between the clock ports and the clock pins)"))
    roots, part, load_part = classify(network)
    for clock in network.clocks:
        clock_roots = sorted(root for root in roots if network.clock[root] == clock)
        checks.append((len(clock_roots) == 1, f"{clock} reaches one root gate {ROOT_GATES} "
                                              f"({', '.join(clock_roots) or 'none'})"))
    if not all(passed for passed, _ in checks[len(RUNS):]):
        for passed, text in checks:
            print(("PASS  " if passed else "FAIL  ") + text)
        return 1

    patterns = TREE_PADDING + arguments.padding
    padding = {name for name in buffers if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}

    # CLOCK NETWORK TABLE
    names = part_names(network.clocks)
    rows = {}
    for row in names + LOAD_PARTS:
        rows[row] = {"count": 0, "padding": 0, **{run: [0.0, 0.0] for run in RUNS}}
    for name in network.cells:
        row = rows[part[name]]
        row["count"] += 1
        row["padding"] += name in padding
        for run in RUNS:
            power = results[run]["network"].cells[name][3]
            row[run][0] += power
            if name in padding:
                row[run][1] += power
    for ref, (count, _) in network.no_output.items():
        rows["cells without outputs"]["count"] += count
        for run in RUNS:
            rows["cells without outputs"][run][0] += results[run]["network"].no_output[ref][1][3]
    # A load's figure is the internal power of its clock pins, which for an SRAM includes its access energy.
    for name, (_, pins, _) in network.sinks.items():
        row = rows[load_part[name]]
        row["count"] += len(pins)
        for run in RUNS:
            row[run][0] += results[run]["network"].sinks[name][2][0]

    heading = f"{'':44} {'cells':>6} {'padding':>7}"
    for run in RUNS:
        heading += f" {RUNS[run] + ' mW':>9} {'padding':>9}"
    print()
    print("CLOCK NETWORK (every clock cell in exactly one part, padding within each part)")
    print(heading)
    totals = {"count": 0, "padding": 0, **{run: [0.0, 0.0] for run in RUNS}}
    for row_name in names:
        row = rows[row_name]
        line = f"{row_name:44} {row['count']:6d} {row['padding']:7d}"
        for run in RUNS:
            line += f" {milliwatts(row[run][0])} {milliwatts(row[run][1])}"
            totals[run][0] += row[run][0]
            totals[run][1] += row[run][1]
        totals["count"] += row["count"]
        totals["padding"] += row["padding"]
        print(line)
    line = f"{'clock group, sum of the parts':44} {totals['count']:6d} {totals['padding']:7d}"
    for run in RUNS:
        line += f" {milliwatts(totals[run][0])} {milliwatts(totals[run][1])}"
    print(line)
    line = f"{'clock group, OpenSTA':44} {'':6} {'':7}"
    for run in RUNS:
        line += f" {milliwatts(results[run]['network'].group[3])} {'':9}"
    print(line)
    print(f"{'clock pins, internal power outside the group':44} {'pins':>6}")
    network_total = {run: totals[run][0] for run in RUNS}
    for row_name in LOAD_PARTS:
        row = rows[row_name]
        if row_name == "other clock loads" and not row["count"]:
            continue
        line = f"{row_name:44} {row['count']:6d} {'':7}"
        for run in RUNS:
            line += f" {milliwatts(row[run][0])} {'':9}"
            if row_name != "SRAM clock pins":
                network_total[run] += row[run][0]
        print(line)
    line = f"{'clock group and register clock pins':44} {'':6} {'':7}"
    for run in RUNS:
        line += f" {milliwatts(network_total[run])} {'':9}"
    print(line)
    if network.ports:
        print(f"clock nets also reach the output ports {' '.join(sorted(set(network.ports)))}")

    # STOPPED GATES IN FALLBACK
    fallback = results["fallback"]["network"]
    stopped = stopped_gates(fallback)
    leaves = served(network, stopped)
    role = fallback_roles(network, stopped, leaves)
    below_stopped = [name for name in network.sinks if network.below(name, stopped)]
    print()
    print(f"FALLBACK ({len(stopped)} of {sum(network.is_gate(name) for name in network.cells)} clock gates stopped, "
          f"every input but the clock low through the window)")
    print(f"{'':44} {'cells':>6} {'padding':>7} {'fallback mW':>11} {'padding':>9} {'full load mW':>12}")

    def role_line(label, members):
        count = len(members)
        padded = [name for name in members if name in padding]
        power = sum(fallback.cells[name][3] for name in members)
        padded_power = sum(fallback.cells[name][3] for name in padded)
        full = sum(results["workload"]["network"].cells[name][3] for name in members)
        print(f"{label:44} {count:6d} {len(padded):7d} {power * 1e3:11.3f} {padded_power * 1e3:9.3f} "
              f"{full * 1e3:12.3f}")

    for label in ["stopped gates", "below stopped gates", "above, only stopped gates",
                  "above, also running gates or registers"]:
        role_line(label, [name for name in role if role[name] == label])
    for label, kinds in [("register", LOAD_PARTS[:2]), ("SRAM", LOAD_PARTS[2:3])]:
        members = [name for name in below_stopped if load_part[name] in kinds]
        power = sum(fallback.sinks[name][2][0] for name in members)
        full = sum(results["workload"]["network"].sinks[name][2][0] for name in members)
        pins = sum(len(network.sinks[name][1]) for name in members)
        print(f"{label + ' clock pins below stopped gates':44} {pins:6d} {'':7} {power * 1e3:11.3f} {'':9} "
              f"{full * 1e3:12.3f}")

    for label, expression in groups:
        members = {name for name in stopped if expression.search(name)}
        print()
        print(f"stopped gates of {label} ({len(members)})")
        role_line("  gates", sorted(members))
        role_line("  below them", [name for name in role if role[name] == "below stopped gates"
                                   and any(cell in members for cell in network.ancestors(name))])
        above = [name for name in network.cells if leaves[name][0] & members and role[name].startswith("above")]
        role_line("  above, only these gates", [name for name in above
                                               if not leaves[name][1] and leaves[name][0] <= members])
        role_line("  above, these and other stopped gates", [name for name in above
                                                            if not leaves[name][1] and not leaves[name][0] <= members])
        role_line("  above, also running gates or registers", [name for name in above if leaves[name][1]])

    # CELL LIST
    with open(arguments.work / "clock_cells.tsv", "w") as handle:
        handle.write("cell\tref\tclock\tpart\tpadding\tfallback role\t" + "\t".join(f"{run} W" for run in RUNS) + "\n")
        for name in sorted(network.cells):
            handle.write(f"{name}\t{network.ref[name]}\t{network.clock[name]}\t{part[name]}\t{int(name in padding)}\t"
                         f"{role[name]}\t" + "\t".join(f"{results[run]['network'].cells[name][3]:.4e}" for run in RUNS)
                         + "\n")

    # STANDARD CELLS
    full = standard_cell_power(results["workload"])
    print()
    print(f"standard cells: full load {full * 1e3:.3f} mW, fallback "
          f"{standard_cell_power(results['fallback']) * 1e3:.3f} mW "
          f"({standard_cell_power(results['fallback']) / full:.1%} of full load), idle "
          f"{standard_cell_power(results['idle']) * 1e3:.3f} mW ({standard_cell_power(results['idle']) / full:.1%})")
    print(f"cell list {arguments.work / 'clock_cells.tsv'}")
    print()

    for run in RUNS:
        group = results[run]["network"].group[3]
        summed = totals[run][0]
        checks.append((abs(summed - group) <= SUM_TOLERANCE * group,
                       f"{run} clock parts sum to {summed * 1e3:.4f} mW against {group * 1e3:.4f} mW of the "
                       f"clock group (within {SUM_TOLERANCE:.1%})"))
    for passed, text in checks:
        print(("PASS  " if passed else "FAIL  ") + text)
    return 0 if all(passed for passed, _ in checks) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
