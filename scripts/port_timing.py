#!/usr/bin/env python3
"""Compare the Liberty models' port arcs with flat timing of the netlist at the same corner and mode."""

import argparse
import bisect
import sys
from pathlib import Path

from flat_report import EDGES, read_flat
from views_check import Unparsed, cell_of, numbers

ABSOLUTE = 0.020  # ns
RELATIVE = 0.03
NOMINAL_LOAD = 0.020  # pF, the SDC's load
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
NAMES = {"setup": "input setup", "hold": "input hold", "max": "latest clock-to-output",
         "min": "earliest clock-to-output", "late": "late port-register arrival", "early": "early port-register arrival"}


# MODEL
def interpolate(index, values, point):
    """Linear between and beyond the table's points, as the timer reads it."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}"
        template = templates.get(group.name)
        if template is None:
            raise Unparsed(f"{self.where} uses the unknown template {group.name}")
        self.variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2) if f"variable_{axis}" in template.attributes]
        self.indexes = []
        for axis in range(1, len(self.variables) + 1):
            index = numbers(group.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}", [])))
            if not index or index != sorted(index):
                raise Unparsed(f"{self.where}: index_{axis} is missing or not ascending")
            self.indexes.append(index)
        values = numbers(group.attributes.get("values", []))
        columns = len(self.indexes[1]) if len(self.indexes) == 2 else 1
        if len(values) != len(self.indexes[0]) * columns:
            raise Unparsed(f"{self.where}: {len(values)} values for a {len(self.indexes[0])} by {columns} table")
        self.rows = [values[row * columns:(row + 1) * columns] for row in range(len(self.indexes[0]))]

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise Unparsed(f"{self.where} runs over {variable}, which the comparison does not give")
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], [row[0] for row in self.rows], point[self.variables[0]])
        across = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], across, point[self.variables[0]])

    def points(self, variable):
        return self.indexes[self.variables.index(variable)] if variable in self.variables else []


def read_model(path, design):
    """{(port, clock, kind, edge): [Table]}, every timing group of a kind; the timer takes the worst of them."""
    library, cell = cell_of(path, design)
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != ["1,pF"]:
        raise Unparsed(f"{path}: units are not ns and pF")
    templates = {template.name: template for template in library.find("lu_table_template")}
    tables = {}
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            timing_type = timing.attributes.get("timing_type")
            where = f"{path}: {pin.name} {timing_type} {clock}"
            if direction == "input" and timing_type in TREES and clock == pin.name:
                kinds, prefix = [TREES[timing_type]], "cell_"
            elif direction == "input" and timing_type in CHECKS:
                kinds, prefix = [CHECKS[timing_type]], ""
            elif direction == "output" and timing_type == "rising_edge":
                kinds, prefix = ["max", "min"], "cell_"
            else:
                raise Unparsed(f"{where}: no flat figure to compare with")
            for group in timing.children:
                if group.kind in ("rise_transition", "fall_transition"):
                    continue
                edge = group.kind[len(prefix):].split("_")[0] if group.kind.startswith(prefix) else None
                expected = f"{prefix}{edge}" if prefix else f"{edge}_constraint"
                if edge not in EDGES or group.kind != expected:
                    raise Unparsed(f"{where}: {group.kind} not understood")
                for kind in kinds:
                    tables.setdefault((pin.name, clock, kind, edge), []).append(Table(group, templates, where))
    return tables


def model_value(tables, kind, point):
    values = [table.at(point) for table in tables]
    return min(values) if kind in ("min", "early") else max(values)


# COMPARISON
def tolerance(flat):
    return max(ABSOLUTE, RELATIVE * abs(flat))


def compared_ports(report, port):
    """Every port that the mode does not hold constant; the test modes time the functional ports too."""
    return port not in report.constants


def compare(report, tables):
    """One line for the corner and mode, then a line for every figure that differs or is on one side only."""
    faults = [] if report.derate == "func" else ["flat run without derates, which shows the rest of the model only"]
    worst = {}
    compared = 0

    def judge(label, kind, flat, model):
        nonlocal compared
        compared += 1
        difference = model - flat
        if abs(difference) > abs(worst.get(kind, (0.0, None))[0]):
            worst[kind] = (difference, label.replace(f" {NAMES[kind]}", ""))
        if abs(difference) > tolerance(flat):
            faults.append(f"{label}: flat {flat:.3f} ns, model {model:.3f} ns, {difference:+.3f} ns")

    # Arcs, at the smallest and largest point of each table axis and at the SDC's load
    arcs = {}
    for key, value in report.figures.items():
        port, clock, kind, edge, axis, clock_slew = key
        if compared_ports(report, port):
            arcs.setdefault((port, clock, kind, edge), {})[(axis, clock_slew)] = value
    for (port, clock, kind, edge), figures in sorted(arcs.items()):
        label = f"{port} {NAMES[kind]} {edge} to {clock}"
        if (port, clock, kind, edge) not in tables:
            faults.append(f"{label}: flat {min(figures.values()):.3f} to {max(figures.values()):.3f} ns, no arc in the model")
            continue
        found = tables[(port, clock, kind, edge)]
        if kind in ("setup", "hold"):
            axis_name, clock_name = "constrained_pin_transition", "related_pin_transition"
        else:
            axis_name, clock_name = "total_output_net_capacitance", "input_net_transition"
        axes = sorted({point for table in found for point in table.points(axis_name)})
        clocks = sorted({point for table in found for point in table.points(clock_name)})
        if not axes or not clocks:
            faults.append(f"{label}: the model's tables do not run over {axis_name} and {clock_name}")
            continue
        wanted = {axes[0], axes[-1]} | ({NOMINAL_LOAD} if kind in ("max", "min") else set())
        for axis in sorted(wanted):
            for clock_slew in (clocks[0], clocks[-1]):
                if (axis, clock_slew) not in figures:
                    faults.append(f"{label}: the flat run has no point at {axis} and clock slew {clock_slew}")
                    continue
                point = {axis_name: axis, clock_name: clock_slew}
                judge(f"{label} at {axis} and clock slew {clock_slew}", kind, figures[(axis, clock_slew)],
                      model_value(found, kind, point))
    for port, clock, kind, edge in sorted(tables):
        if kind in ("late", "early") or not compared_ports(report, port) or port in report.constants:
            continue
        if (port, clock, kind, edge) not in arcs:
            faults.append(f"{port} {NAMES[kind]} {edge} to {clock}: an arc in the model, no path in the flat run")

    # Clock-tree paths, the port registers' mean arrival
    if report.mode == "func":
        for clock in sorted(report.periods):
            for side in ("late", "early"):
                for edge in EDGES:
                    label = f"{clock} {NAMES[side]} {edge}"
                    found = tables.get((clock, clock, side, edge))
                    if not found:
                        faults.append(f"{label}: no clock-tree path in the model")
                        continue
                    clocks = sorted({point for table in found for point in table.points("input_net_transition")})
                    for clock_slew in (clocks[0], clocks[-1]) if clocks else ():
                        key = (clock, side, edge, clock_slew)
                        if key not in report.trees:
                            faults.append(f"{label}: the flat run has no arrival at clock slew {clock_slew}")
                            continue
                        judge(f"{label} at clock slew {clock_slew}", side, report.trees[key],
                              model_value(found, side, {"input_net_transition": clock_slew}))

    # Both clock-to-output sides must be there and differ where flat timing has them apart
    for port, clock, kind, edge in sorted(arcs):
        if kind != "max" or (port, clock, "min", edge) not in tables or (port, clock, "max", edge) not in tables:
            continue
        late, early = tables[(port, clock, "max", edge)], tables[(port, clock, "min", edge)]
        point = {"total_output_net_capacitance": NOMINAL_LOAD, "input_net_transition": min(report.clock_slews)}
        if model_value(late, "max", point) == model_value(early, "min", point):
            flat_late = arcs[(port, clock, "max", edge)].get((NOMINAL_LOAD, min(report.clock_slews)))
            flat_early = arcs.get((port, clock, "min", edge), {}).get((NOMINAL_LOAD, min(report.clock_slews)))
            if flat_late is not None and flat_early is not None and abs(flat_late - flat_early) > tolerance(flat_late):
                faults.append(f"{port} {edge} to {clock}: the model's earliest clock-to-output equals its latest "
                              f"({model_value(late, 'max', point):.3f} ns), flat {flat_early:.3f} to {flat_late:.3f} ns")

    summary = ", ".join(f"{NAMES[kind]} {worst[kind][0]:+.3f} ns at {worst[kind][1]}" for kind in NAMES if kind in worst)
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  {report.corner} {report.mode} model agrees with flat timing within {ABSOLUTE * 1000:.0f} ps or "
          f"{RELATIVE:.0%} ({compared} figures; worst model less flat: {summary or 'none'})")
    for fault in faults:
        print(f"FAIL  {report.corner} {report.mode} {fault}")
    return not faults and compared > 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat reports, <corner>_<mode>.txt")
    parser.add_argument("--lib", required=True, help="folder of the models, bharani_<corner>.lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--design", default="bharani")
    arguments = parser.parse_args()

    passed = []
    for corner in arguments.corners:
        try:
            tables = read_model(Path(arguments.lib) / f"{arguments.design}_{corner}.lib", arguments.design)
        except (Unparsed, OSError, ValueError, KeyError) as error:
            print(f"FAIL  {corner} model cannot be read: {error}")
            passed += [False] * len(arguments.modes)
            continue
        for mode in arguments.modes:
            try:
                report = read_flat(Path(arguments.flat) / f"{corner}_{mode}.txt", corner, mode, arguments.design)
                passed.append(compare(report, tables))
            except (Unparsed, OSError, ValueError, KeyError) as error:
                print(f"FAIL  {corner} {mode} cannot be compared: {error}")
                passed.append(False)
    failed = passed.count(False)
    print(f"PORT TIMING {'PASS' if not failed else 'FAIL'}  {len(passed) - failed} of {len(passed)} corners and modes agree")
    sys.exit(0 if passed and not failed else 1)
