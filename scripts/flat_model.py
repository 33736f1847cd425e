#!/usr/bin/env python3
"""Write the block's Liberty model of one corner from flat timing of its netlist and SPEF in every mode."""

import argparse
import re
import sys
from pathlib import Path

from flat_report import EDGES, read_flat
from views_check import Unparsed

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
TEST_MODES = ("shift", "capture")
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


def bus_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match[1], int(match[2])) if match else (port, None)


def values_line(rows):
    return ", \\\n            ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)


def index_line(points):
    return '"' + ", ".join(f"{point:g}" for point in points) + '"'


def choose(reports, port, clock, kind):
    """The figures of one arc: the functional mode's where it times the arc, else the worst of the test modes."""
    def found(report):
        return {key: value for key, value in report.figures.items() if key[:3] == (port, clock, kind)}

    functional = found(reports["func"])
    if functional:
        return functional, "func"
    chosen = {}
    for mode in TEST_MODES:
        for key, value in found(reports[mode]).items():
            worse = min if kind == "min" else max
            chosen[key] = worse(chosen[key], value) if key in chosen else value
    return chosen, "test"


def table(figures, edge, rows, columns, where):
    """Rows over the clock slew, columns over the input slew or load; every point must be there."""
    values = []
    for row in rows:
        line = []
        for column in columns:
            key = (edge, column, row)
            if key not in figures:
                raise Unparsed(f"{where}: no {edge} figure at {column} and clock slew {row}")
            line.append(figures[key])
        values.append(line)
    return values


def write(reports, corner, design, area, out):
    func = reports["func"]
    clock_slews = sorted(func.clock_slews)
    slews = sorted(func.slews)
    loads = sorted(func.loads)
    for report in reports.values():
        if (sorted(report.clock_slews), sorted(report.slews), sorted(report.loads)) != (clock_slews, slews, loads):
            raise Unparsed(f"{report.mode} was timed on another grid than func")
    clocks = sorted(func.periods)
    ports = {}
    for report in reports.values():
        ports.update(report.ports)
    for clock in clocks:
        ports[clock] = "input"
    voltage, temperature = CORNERS[corner]

    lines = [f"library ({design}_{corner}) {{",
             '  comment : "Written by scripts/flat_model.py from flat timing of the final netlist with SPEF, not to be edited";',
             "  delay_model : table_lookup;",
             "  time_unit : \"1ns\";",
             "  voltage_unit : \"1V\";",
             "  current_unit : \"1uA\";",
             "  pulling_resistance_unit : \"1kohm\";",
             "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1,pF);",
             "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 20;",
             "  slew_lower_threshold_pct_fall : 20;",
             "  slew_upper_threshold_pct_rise : 80;",
             "  slew_upper_threshold_pct_fall : 80;",
             "  slew_derate_from_library : 1.0;",
             "  nom_process : 1.0;",
             f"  nom_temperature : {temperature};",
             f"  nom_voltage : {voltage};",
             f"  voltage_map (VDD, {voltage});",
             "  voltage_map (VSS, 0.0);",
             "  lu_table_template (constraint) {",
             "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;",
             f"    index_1 ({index_line(clock_slews)});",
             f"    index_2 ({index_line(slews)});",
             "  }",
             "  lu_table_template (delay) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f"    index_1 ({index_line(clock_slews)});",
             f"    index_2 ({index_line(loads)});",
             "  }",
             "  lu_table_template (tree) {",
             "    variable_1 : input_net_transition;",
             f"    index_1 ({index_line(clock_slews)});",
             "  }"]

    buses = {}
    for port in ports:
        name, bit = bus_of(port)
        if bit is not None:
            buses.setdefault(name, []).append(bit)
    for name, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            raise Unparsed(f"bus {name} has the bits {sorted(bits)}")
        lines += [f"  type ({name}) {{", "    base_type : array;", "    data_type : bit;", f"    bit_width : {len(bits)};",
                  f"    bit_from : {len(bits) - 1};", "    bit_to : 0;", "  }"]

    lines += [f"  cell ({design}) {{", f"    area : {area:.3f};", "    is_macro_cell : true;", "    dont_touch : true;",
              "    dont_use : true;",
              "    pg_pin (VDD) {", "      pg_type : primary_power;", "      voltage_name : VDD;", "    }",
              "    pg_pin (VSS) {", "      pg_type : primary_ground;", "      voltage_name : VSS;", "    }"]
    counts = {"setup": 0, "hold": 0, "max": 0, "min": 0, "tree": 0, "test": 0}

    def pin_lines(port, indent):
        direction = ports[port]
        pad = " " * indent
        body = [f'{pad}pin ("{port}") {{', f"{pad}  direction : {direction};"]
        if port in clocks:
            body.append(f"{pad}  clock : true;")
        if direction == "input":
            if port not in func.capacitances:
                raise Unparsed(f"func report gives no capacitance of {port}")
            body.append(f"{pad}  capacitance : {func.capacitances[port]:.6f};")
        if port in clocks:
            for side, timing_type in (("late", "max_clock_tree_path"), ("early", "min_clock_tree_path")):
                body += [f"{pad}  timing () {{", f'{pad}    related_pin : "{port}";', f"{pad}    timing_type : {timing_type};",
                         f"{pad}    timing_sense : positive_unate;"]
                for edge in EDGES:
                    row = []
                    for clock_slew in clock_slews:
                        key = (port, side, edge, clock_slew)
                        if key not in func.trees:
                            raise Unparsed(f"func report gives no {side} port-register arrival of {port} at clock slew {clock_slew}")
                        row.append(func.trees[key])
                    body += [f"{pad}    cell_{edge} (tree) {{", f"{pad}      values ({values_line([row])});", f"{pad}    }}"]
                body.append(f"{pad}  }}")
                counts["tree"] += 1
            body.append(f"{pad}}}")
            return body
        for clock in clocks:
            kinds = ("setup", "hold") if direction == "input" else ("max", "min")
            for kind in kinds:
                figures, source = choose(reports, port, clock, kind)
                if not figures:
                    continue
                counts[kind] += 1
                counts["test"] += source == "test"
                where = f"{port} {kind} to {clock}"
                columns = slews if direction == "input" else loads
                edges = {edge: {key[3:]: value for key, value in figures.items() if key[3] == edge} for edge in EDGES}
                if direction == "input":
                    body += [f"{pad}  timing () {{", f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : {CHECK_TYPES[kind]};"]
                    for edge in EDGES:
                        if edges[edge]:
                            body += [f"{pad}    {edge}_constraint (constraint) {{",
                                     f"{pad}      values ({values_line(table(edges[edge], edge, clock_slews, columns, where))});",
                                     f"{pad}    }}"]
                    body.append(f"{pad}  }}")
                    continue
                # Both clock-to-output sides as arcs of their own: the timer takes the larger delay in setup
                # analysis and the smaller in hold analysis. OpenSTA takes two arcs of one pin pair, type and
                # condition for the same arc and reads the first one's tables for both, so the earliest carries an
                # SDF condition of its own.
                side = "latest" if kind == "max" else "earliest"
                body += [f"{pad}  timing ({side}) {{", f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : rising_edge;",
                         f"{pad}    timing_sense : non_unate;"]
                if side == "earliest":
                    body.append(f'{pad}    sdf_cond : "earliest";')
                transitions = {}
                for mode in ("func",) if source == "func" else TEST_MODES:
                    for key, value in reports[mode].transitions.items():
                        if key[:3] == (port, clock, kind):
                            worse = min if kind == "min" else max
                            transitions[key] = worse(transitions[key], value) if key in transitions else value
                for edge in EDGES:
                    if not edges[edge]:
                        continue
                    slew_figures = {(edge, key[4], key[5]): value for key, value in transitions.items() if key[3] == edge}
                    body += [f"{pad}    cell_{edge} (delay) {{",
                             f"{pad}      values ({values_line(table(edges[edge], edge, clock_slews, columns, where))});",
                             f"{pad}    }}",
                             f"{pad}    {edge}_transition (delay) {{",
                             f"{pad}      values ({values_line(table(slew_figures, edge, clock_slews, columns, where + ' transition'))});",
                             f"{pad}    }}"]
                body.append(f"{pad}  }}")
        body.append(f"{pad}}}")
        return body

    for port in sorted(ports, key=lambda name: bus_of(name)):
        name, bit = bus_of(port)
        if bit is None:
            lines += pin_lines(port, 4)
    for name, bits in sorted(buses.items()):
        direction = ports[f"{name}[0]"]
        lines += [f"    bus ({name}) {{", f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in sorted(bits, reverse=True):
            lines += pin_lines(f"{name}[{bit}]", 6)
        lines.append("    }")
    lines += ["  }", "}"]
    Path(out).write_text("\n".join(lines) + "\n")
    return counts


def area_of(lef, design):
    match = re.search(rf"MACRO {design}\b.*?\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef).read_text(), re.S)
    if not match:
        raise Unparsed(f"{lef}: no SIZE of {design}")
    return float(match[1]) * float(match[2])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat reports, <corner>_<mode>.txt")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--lef", required=True, help="the block's abstract, for its area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="bharani")
    arguments = parser.parse_args()
    try:
        reports = {mode: read_flat(Path(arguments.flat) / f"{arguments.corner}_{mode}.txt", arguments.corner, mode, arguments.design)
                   for mode in ("func",) + TEST_MODES}
        if any(report.derate != "func" for report in reports.values()):
            raise Unparsed("a flat report was timed without the derates")
        counts = write(reports, arguments.corner, arguments.design, area_of(arguments.lef, arguments.design), arguments.out)
    except (Unparsed, OSError, ValueError) as error:
        sys.exit(f"flat_model: {error}")
    print(f"flat_model: {arguments.out}: {counts['setup']} setup, {counts['hold']} hold, {counts['max']} latest and "
          f"{counts['min']} earliest clock-to-output arcs ({counts['test']} of them from the test modes), "
          f"{counts['tree']} clock-tree paths")
