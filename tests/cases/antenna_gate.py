#!/usr/bin/env python3
import argparse

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(left, bottom, right, top))


def stack(cell, layout, x, y, layers):
    """Metal pads and vias at (x, y), from Metal1 up through the given layers."""
    for layer in layers:
        if layer.startswith("Via"):
            box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        else:
            box(cell, layout, layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def gate_with_wire(cell, layout):
    """A 0.13 um2 gate whose poly pad climbs to a Metal4 wire 100 um long and 0.5 um wide (ratio about 385)."""
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.935, -0.5, 1.065, 1.5)
    box(cell, layout, "GatPoly", 0.75, 1.5, 1.25, 2.0)
    box(cell, layout, "Cont", 0.92, 1.67, 1.08, 1.83)
    stack(cell, layout, 1.0, 1.75, STACK)
    box(cell, layout, "Metal4", 1.0, 1.5, 101.0, 2.0)


def diode(cell, layout, x, layers):
    """An n diffusion of 4 um2 with its contact, taken up through the given layers."""
    box(cell, layout, "Activ", x - 1.0, 0.75, x + 1.0, 2.75)
    box(cell, layout, "Cont", x - 0.08, 1.67, x + 0.08, 1.83)
    stack(cell, layout, x, 1.75, layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001

    # The diode joins the gate's net on Metal1, before its Metal4 wire.
    early = layout.create_cell("antenna_early_diode")
    gate_with_wire(early, layout)
    diode(early, layout, 5.0, ["Metal1"])
    box(early, layout, "Metal1", 1.0, 1.5, 5.0, 2.0)

    # The diode joins only through Metal5, so the gate sees its Metal4 wire alone.
    late = layout.create_cell("antenna_late_diode")
    gate_with_wire(late, layout)
    diode(late, layout, 106.0, STACK + ["Via4", "Metal5"])
    box(late, layout, "Via4", 100.405, 1.655, 100.595, 1.845)
    box(late, layout, "Metal5", 100.0, 1.5, 106.3, 2.0)

    layout.write(args.out)
    print(f"wrote {args.out}: antenna_early_diode, antenna_late_diode")


if __name__ == "__main__":
    main()
