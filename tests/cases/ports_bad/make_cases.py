#!/usr/bin/env python3
"""Write the bad inputs of make views-ports-bad: flat reports and models of a few ports, with known faults."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))

from flat_model import write  # noqa: E402
from flat_report import read_flat  # noqa: E402

SLEWS = (0.02, 0.2, 0.8)
LOADS = (0.002, 0.02, 0.15)
CLOCK_SLEWS = (0.05, 0.4)
PERIODS = {"func": 20.0, "shift": 40.0, "capture": 40.0}
SCALE = {"slow": 1.6, "typ": 1.0, "fast": 0.7}


def report(corner, mode):
    """A flat report of ahb_hsel and irq on clk_fab, with scan_en held and scan_mode left open."""
    scale, period = SCALE[corner], PERIODS[mode]
    lines = ["# Written by tests/cases/ports_bad/make_cases.py.",
             f"ports bharani corner {corner} mode {mode} derate func",
             "input scan_en constant",
             "input scan_mode unconnected",
             f"capacitance ahb_hsel {0.0054 * scale:.6f}",
             f"capacitance scan_en {0.0310:.6f}",
             f"capacitance scan_mode {0.0:.6f}",
             f"capacitance clk_fab {0.1592:.6f}",
             f"clock clk_fab period {period:.5f}"]
    if mode == "func":
        lines.append("registers clk_fab 2")
    for slew, load in zip(SLEWS, LOADS):
        for clock_slew in CLOCK_SLEWS:
            at = f"slew {slew} load {load} clock_slew {clock_slew}"
            setup = scale * (0.40 + 0.3 * slew - 0.2 * clock_slew)
            hold = scale * (0.90 - 0.2 * slew + 0.25 * clock_slew)
            latest = scale * (2.50 + 4.0 * load + 0.3 * clock_slew)
            earliest = scale * (1.90 + 3.8 * load + 0.25 * clock_slew)
            transition = scale * (0.03 + 6.0 * load)
            lines += [f"input ahb_hsel clk_fab setup slack rise {period - setup:.6f} fall {period - setup - 0.01:.6f} {at}",
                      f"input ahb_hsel clk_fab hold slack rise {-hold:.6f} fall {-hold + 0.01:.6f} {at}",
                      f"output irq clk_fab max slack rise {period - latest:.6f} fall {period - latest + 0.02:.6f} "
                      f"transition rise {transition:.6f} fall {transition * 0.8:.6f} {at}",
                      f"output irq clk_fab min slack rise {earliest:.6f} fall {earliest - 0.02:.6f} "
                      f"transition rise {transition:.6f} fall {transition * 0.8:.6f} {at}"]
            if mode == "func":
                tree = scale * (1.40 + 0.3 * clock_slew)
                lines.append(f"tree clk_fab late rise {tree:.6f} fall {tree - 0.1:.6f} early rise {tree * 0.9:.6f} "
                             f"fall {tree * 0.9 - 0.1:.6f} {at}")
    lines.append(f"end 1 of 3 inputs, 1 outputs, {len(SLEWS) * len(CLOCK_SLEWS)} points")
    return "\n".join(lines) + "\n"


def main():
    lef = HERE / "bharani.lef"
    lef.write_text("MACRO bharani\n  SIZE 100 BY 100 ;\nEND bharani\n")
    for corner in SCALE:
        for mode in PERIODS:
            (HERE / f"{corner}_{mode}.txt").write_text(report(corner, mode))
        reports = {mode: read_flat(HERE / f"{corner}_{mode}.txt", corner, mode) for mode in PERIODS}
        write(reports, corner, "bharani", 10000.0, HERE / f"bharani_{corner}.lib")
        (HERE / f"{corner}_shift.txt").unlink()
        (HERE / f"{corner}_capture.txt").unlink()
    lef.unlink()
    for corner in SCALE:
        model = HERE / f"bharani_{corner}.lib"
        text = model.read_text()
        start = text.index("  comment : ")
        end = text.index("\n", start)
        model.write_text(text[:start] + '  comment : "Written by tests/cases/ports_bad/make_cases.py with flat_model.py, faults added";' + text[end:])

    # IRQ 0.3 NS LATE AT TYPICAL
    model = HERE / "bharani_typ.lib"
    text = model.read_text()
    values = text.index("values (", text.index("cell_rise (delay)", text.index("timing (latest)")))
    first = text.index('"', values) + 1
    last = text.index('"', first)
    row = text[first:last].split(", ")
    row[1] = f"{float(row[1]) + 0.3:.5f}"
    model.write_text(text[:first] + ", ".join(row) + text[last:])

    # ONE CLOCK-TO-OUTPUT ARC AT SLOW
    model = HERE / "bharani_slow.lib"
    text = model.read_text()
    start = text.index("      timing (earliest)")
    end = text.index("\n      }\n", start) + len("\n      }\n")
    model.write_text(text[:start] + text[end:])

    # FAST REPORT STOPS SHORT
    flat = HERE / "fast_func.txt"
    flat.write_text("".join(flat.read_text().splitlines(keepends=True)[:-1]))


if __name__ == "__main__":
    main()
