#!/usr/bin/env python3
"""Compare the Liberty models' port arcs with flat timing of the netlist at the same corner."""

import argparse
import bisect
import re
import sys
from pathlib import Path

from views_check import Unparsed, cell_of

ABSOLUTE = 0.020  # ns
RELATIVE = 0.03
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "max", "min")
EDGES = ("rise", "fall")
NAMES = {"setup": "input setup", "hold": "input hold", "max": "clock-to-output max", "min": "clock-to-output min"}


# FLAT REPORT
def read_flat(path, corner, design):
    """The derate, {(port, clock, kind, edge): ns} and {(port, clock, kind): (axis, value)} from port_timing.tcl."""
    lines = Path(path).read_text().splitlines()
    header = re.fullmatch(rf"ports {design} corner {corner} derate (func|none)", lines[0]) if lines else None
    if not header:
        raise Unparsed(f"{path}: no header line for {design} at {corner}")
    if not lines[-1].startswith("end "):
        raise Unparsed(f"{path}: no end line, so the session stopped short")
    periods = {}
    figures = {}
    points = {}
    clock = None
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) == 3 and words[0] == "input" and words[2] in ("constant", "unconnected") and clock is None:
            continue
        if len(words) == 4 and words[0] == "clock" and words[2] == "period":
            clock = words[1]
            periods[clock] = float(words[3])
            continue
        match = re.fullmatch(r"(input|output) (\S+) (\S+) (setup|hold|max|min) slack rise (\S+) fall (\S+) (slew|load) (\S+)", line)
        if not match or match[3] != clock or (match[1] == "input") != (match[4] in ("setup", "hold")):
            raise Unparsed(f"{path}:{number}: {line}")
        _, port, _, kind, rise, fall, axis, point = match.groups()
        points[(port, clock, kind)] = (axis, float(point))
        for edge, text in zip(EDGES, (rise, fall)):
            if text == "INF":
                continue
            try:
                slack = float(text)
            except ValueError:
                raise Unparsed(f"{path}:{number}: {line}") from None
            if kind in ("setup", "max"):
                figures[(port, clock, kind, edge)] = periods[clock] - slack
            elif kind == "hold":
                figures[(port, clock, kind, edge)] = -slack
            else:
                figures[(port, clock, kind, edge)] = slack
    if not periods:
        raise Unparsed(f"{path}: no clock section")
    return header[1], figures, points


# MODEL
def numbers(entries, where):
    """The numbers of a values or index attribute, each entry a quoted list separated by commas."""
    found = []
    for entry in entries:
        quoted = re.fullmatch(r'\s*"([^"]*)"\s*', entry)
        if not quoted:
            raise Unparsed(f"{where}: cannot read ({entry})")
        for text in quoted[1].split(","):
            try:
                found.append(float(text))
            except ValueError:
                raise Unparsed(f"{where}: cannot read ({entry})") from None
    return found


def lookup(table, templates, at, where):
    """The table's value at the flat run's slew or load, linear between and beyond its points."""
    values = numbers(table.attributes.get("values", []), where)
    if table.name == "scalar":
        if len(values) != 1:
            raise Unparsed(f"{where}: scalar {table.kind} has {len(values)} values")
        return values[0]
    template = templates.get(table.name)
    if template is None:
        raise Unparsed(f"{where}: {table.kind} uses the unknown template {table.name}")
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2) if f"variable_{axis}" in template.attributes]
    if len(variables) != 1:
        raise Unparsed(f"{where}: {table.kind} has {len(variables)} axes, one expected")
    index = numbers(table.attributes.get("index_1", template.attributes.get("index_1", [])), where)
    if variables[0] not in at:
        raise Unparsed(f"{where}: {table.kind} runs over {variables[0]}, which the flat run does not give")
    if len(index) < 2 or len(index) != len(values) or index != sorted(index):
        raise Unparsed(f"{where}: {table.kind} has {len(index)} points and {len(values)} values")
    point = at[variables[0]]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def read_model(path, design, points):
    """{(port, clock, kind, edge): ns}, with the clock-to-output table standing for both max and min."""
    library, cell = cell_of(path, design)
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != ["1,pF"]:
        raise Unparsed(f"{path}: units are not ns and pF")
    templates = {template.name: template for template in library.find("lu_table_template")}
    figures = {}
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            timing_type = timing.attributes.get("timing_type")
            where = f"{path}: {pin.name} {timing_type} {clock}"
            if direction == "input" and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if direction == "input" and timing_type in CHECKS:
                kinds = [CHECKS[timing_type]]
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif direction == "output" and timing_type == "rising_edge":
                kinds = ["max", "min"]
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                raise Unparsed(f"{where}: no flat figure to compare with")
            for table in timing.children:
                if table.kind in ("rise_transition", "fall_transition"):
                    continue
                if table.kind not in tables:
                    raise Unparsed(f"{where}: {table.kind} not understood")
                for kind in kinds:
                    # An input the flat run did not time has no slew, but its arc still has to be reported.
                    untimed = ("slew", 0.0) if direction == "input" else (None, None)
                    axis, point = points.get((pin.name, clock, kind), untimed)
                    if axis is None:
                        raise Unparsed(f"{where}: the flat report has no line for {pin.name} on {clock}")
                    at = {"total_output_net_capacitance": point} if axis == "load" else \
                         {"constrained_pin_transition": point, "input_net_transition": point}
                    figures[(pin.name, clock, kind, tables[table.kind])] = lookup(table, templates, at, where)
    return figures


# COMPARISON
def tolerance(flat):
    return max(ABSOLUTE, RELATIVE * abs(flat))


def compare(corner, derate, flat, model):
    """One line for the corner, then a line for every arc that differs or is on one side only."""
    faults = [] if derate == "func" else ["flat run without derates, which shows the rest of the model only"]
    worst = {kind: (0.0, None) for kind in KINDS}
    ports = {key[0] for key in flat} | {key[0] for key in model}
    for key in sorted(set(flat) | set(model)):
        port, clock, kind, edge = key
        label = f"{port} {NAMES[kind]} {edge} to {clock}"
        if key not in model:
            faults.append(f"{label}: flat {flat[key]:.3f} ns, no arc in the model")
            continue
        if key not in flat:
            faults.append(f"{label}: model {model[key]:.3f} ns, no path in the flat run")
            continue
        difference = model[key] - flat[key]
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{port} {edge}")
        if abs(difference) > tolerance(flat[key]):
            faults.append(f"{label}: flat {flat[key]:.3f} ns, model {model[key]:.3f} ns, {difference:+.3f} ns")
    summary = ", ".join(f"{NAMES[kind]} {worst[kind][0]:+.3f} ns" + (f" at {worst[kind][1]}" if worst[kind][1] else "")
                        for kind in KINDS)
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  {corner} model agrees with flat timing within {ABSOLUTE * 1000:.0f} ps or {RELATIVE:.0%} "
          f"({len(ports)} ports; worst model less flat: {summary})")
    for fault in faults:
        print(f"FAIL  {corner} {fault}")
    return not faults


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat reports, <corner>.txt")
    parser.add_argument("--lib", required=True, help="folder of the models, bharani_<corner>.lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--design", default="bharani")
    arguments = parser.parse_args()

    passed = []
    for corner in arguments.corners:
        try:
            derate, flat, points = read_flat(Path(arguments.flat) / f"{corner}.txt", corner, arguments.design)
            model = read_model(Path(arguments.lib) / f"{arguments.design}_{corner}.lib", arguments.design, points)
        except (Unparsed, OSError, ValueError) as error:
            print(f"FAIL  {corner} cannot be compared: {error}")
            passed.append(False)
            continue
        passed.append(compare(corner, derate, flat, model))
    failed = passed.count(False)
    print(f"PORT TIMING {'PASS' if not failed else 'FAIL'}  {len(passed) - failed} of {len(passed)} corners agree")
    sys.exit(0 if passed and not failed else 1)
