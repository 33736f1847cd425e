#!/usr/bin/env python3
"""Compare the chip's port timing with the block read as its Liberty model and as its netlist with SPEF."""

import argparse
import re
import sys
from pathlib import Path

ABSOLUTE = 0.020  # ns
RELATIVE = 0.03
CHECKS = ("setup", "hold")
GROUPS = {
    "func": ["antenna_inputs", "decoder_ready", "decoder_outputs", "host_inputs", "host_outputs"],
    "shift": ["antenna_inputs", "decoder_ready", "decoder_outputs", "host_inputs", "host_outputs", "scan_inputs",
              "scan_outputs", "scan_enable_clk_sym", "scan_enable_clk_dec", "scan_enable_clk_fab"],
}


class Unparsed(Exception):
    pass


def read_report(path, corner, mode, reading):
    """{(group, port, check): slack or None} from one chip_timing.tcl report, port None for the whole group and
    slack None where no path was found."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"chip corner {corner} mode {mode} reading {reading}":
        raise Unparsed(f"{path}: no header line for {corner} {mode} {reading}")
    end = re.fullmatch(r"end (\d+) checks", lines[-1])
    if not end:
        raise Unparsed(f"{path}: no end line, so the session stopped short")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = re.fullmatch(r"(?:group (\w+)|port (\w+) (\w+)) (setup|hold) "
                             r"(?:slack (-?\d+\.\d+) from \S+ to \S+ clock \S+|none)", line)
        if not match:
            raise Unparsed(f"{path}:{number}: {line}")
        group, port_group, port, check, slack = match.groups()
        key = (group or port_group, port, check)
        if key in slacks:
            raise Unparsed(f"{path}:{number}: given twice")
        slacks[key] = float(slack) if slack is not None else None
    if int(end[1]) != len(slacks):
        raise Unparsed(f"{path}: the end line counts {end[1]} checks, the report gives {len(slacks)}")
    return slacks


def judge(label, model, flat):
    """One comparison: (passed, line)."""
    if model == "missing" or flat == "missing":
        missing = " and ".join(name for name, value in (("model", model), ("flat", flat)) if value == "missing")
        return False, f"{label}: not in the {missing} report"
    if model is None or flat is None:
        untimed = " and ".join(name for name, value in (("model", model), ("flat", flat)) if value is None)
        return False, f"{label}: no path in the {untimed} reading"
    difference = model - flat
    allowed = max(ABSOLUTE, RELATIVE * abs(flat))
    return (abs(difference) <= allowed,
            f"{label}: model {model:.3f} ns, flat {flat:.3f} ns, difference {difference:+.3f} ns (within {allowed:.3f})")


def compare(folder, corner, mode):
    """(passed, line) of every group and port of one corner and mode."""
    reports = {}
    for reading in ("model", "flat"):
        path = Path(folder) / f"{corner}_{mode}_{reading}.txt"
        try:
            reports[reading] = read_report(path, corner, mode, reading)
        except (Unparsed, OSError) as error:
            return [(False, f"{corner} {mode} cannot be compared: {error}")]
    model, flat = reports["model"], reports["flat"]
    results = []
    for group in GROUPS[mode]:
        for check in CHECKS:
            key = (group, None, check)
            results.append(judge(f"{corner} {mode} {group} {check}", model.get(key, "missing"), flat.get(key, "missing")))
        ports = sorted({port for name, port, _ in set(model) | set(flat) if name == group and port is not None})
        if not ports:
            results.append((False, f"{corner} {mode} {group}: no port in either report"))
        for port in ports:
            for check in CHECKS:
                key = (group, port, check)
                results.append(judge(f"{corner} {mode} {group} {port} {check}", model.get(key, "missing"),
                                     flat.get(key, "missing")))
    for group in sorted({name for name, _, _ in set(model) | set(flat)} - set(GROUPS[mode])):
        results.append((False, f"{corner} {mode} {group}: a group that the comparison does not know"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of <corner>_<mode>_<model|flat>.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    results = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            if mode not in GROUPS:
                results.append((False, f"{corner} {mode}: no port groups for mode {mode}"))
                continue
            results += compare(arguments.reports, corner, mode)
    for passed, line in results:
        print(f"{'PASS' if passed else 'FAIL'}  {line}")
    failed = [line for passed, line in results if not passed]
    if failed or not results:
        print(f"CHIP TIMING FAIL  {len(failed)} of {len(results)} comparisons fail")
        sys.exit(1)
    print(f"CHIP TIMING PASS  {len(results)} comparisons agree")


if __name__ == "__main__":
    main()
