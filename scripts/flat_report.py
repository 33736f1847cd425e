"""Read the flat port timing that scripts/port_timing.tcl writes for one corner and mode."""

import re
from dataclasses import dataclass, field
from pathlib import Path

from views_check import Unparsed

EDGES = ("rise", "fall")


@dataclass
class FlatReport:
    corner: str
    mode: str
    derate: str
    periods: dict = field(default_factory=dict)
    capacitances: dict = field(default_factory=dict)
    constants: set = field(default_factory=set)
    registers: dict = field(default_factory=dict)
    # (port, clock, kind, edge, axis value, clock slew): ns. Inputs run over the input slew, outputs over the load.
    # Kinds: setup and hold (the requirement at the port), max and min (the clock-to-output).
    figures: dict = field(default_factory=dict)
    # (port, clock, max or min, edge, load, clock slew): ns
    transitions: dict = field(default_factory=dict)
    # (clock, late or early, edge, clock slew): ns, the port registers' mean clock arrival
    trees: dict = field(default_factory=dict)
    slews: set = field(default_factory=set)
    loads: set = field(default_factory=set)
    clock_slews: set = field(default_factory=set)
    ports: dict = field(default_factory=dict)  # port: input or output


POINT = r"slew (\S+) load (\S+) clock_slew (\S+)"


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(where) from None


def read_flat(path, corner, mode, design="bharani"):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("# ")]
    header = re.fullmatch(rf"ports {design} corner {corner} mode {mode} derate (func|none)", lines[0]) if lines else None
    if not header:
        raise Unparsed(f"{path}: no header line for {design} at {corner} in {mode}")
    if not lines[-1].startswith("end "):
        raise Unparsed(f"{path}: no end line, so the session stopped short")
    report = FlatReport(corner, mode, header[1])
    clock = None
    for number_, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{number_}: {line}"
        words = line.split()
        if len(words) == 3 and words[0] == "input" and words[2] in ("constant", "unconnected") and clock is None:
            report.ports[words[1]] = "input"
            if words[2] == "constant":
                report.constants.add(words[1])
            continue
        if len(words) == 3 and words[0] == "capacitance" and clock is None:
            report.capacitances[words[1]] = number(words[2], where)
            continue
        if len(words) == 4 and words[0] == "clock" and words[2] == "period":
            clock = words[1]
            report.periods[clock] = number(words[3], where)
            continue
        if len(words) == 3 and words[0] == "registers" and words[1] == clock:
            report.registers[clock] = int(words[2])
            continue
        match = re.fullmatch(rf"tree (\S+) late rise (\S+) fall (\S+) early rise (\S+) fall (\S+) {POINT}", line)
        if match and match[1] == clock:
            slew, load, clock_slew = (number(match[index], where) for index in (6, 7, 8))
            for side, edge, index in (("late", "rise", 2), ("late", "fall", 3), ("early", "rise", 4), ("early", "fall", 5)):
                report.trees[(clock, side, edge, clock_slew)] = number(match[index], where)
            continue
        match = re.fullmatch(rf"(input|output) (\S+) (\S+) (setup|hold|max|min) slack rise (\S+) fall (\S+)"
                             rf"(?: transition rise (\S+) fall (\S+))? {POINT}", line)
        if not match or match[3] != clock or (match[1] == "input") != (match[4] in ("setup", "hold")) \
                or (match[1] == "output") != (match[7] is not None):
            raise Unparsed(where)
        direction, port, _, kind, rise, fall, rise_slew, fall_slew = match.groups()[:8]
        slew, load, clock_slew = (number(match[index], where) for index in (9, 10, 11))
        report.ports[port] = direction
        report.slews.add(slew)
        report.loads.add(load)
        report.clock_slews.add(clock_slew)
        axis = slew if direction == "input" else load
        period = report.periods[clock]
        for edge, text, transition in zip(EDGES, (rise, fall), (rise_slew, fall_slew)):
            if text == "INF":
                continue
            slack = number(text, where)
            if kind in ("setup", "max"):
                figure = period - slack
            elif kind == "hold":
                figure = -slack
            else:
                figure = slack
            report.figures[(port, clock, kind, edge, axis, clock_slew)] = figure
            if direction == "output":
                report.transitions[(port, clock, kind, edge, load, clock_slew)] = number(transition, where)
    if not report.periods:
        raise Unparsed(f"{path}: no clock section")
    return report
