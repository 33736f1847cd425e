#!/usr/bin/env python3
"""Hold the hand-off abstract and the three Liberty models to each other and to the corners."""

import argparse
import re
import statistics
import sys
from pathlib import Path

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"TopMetal1"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
ORDERED_TABLES = ("cell_rise", "cell_fall")
LEAST_STEP = 0.05  # slow over typical and typical over fast, in the median arc

failures = []
passes = []


class Unparsed(Exception):
    pass


def check(condition, message):
    (passes if condition else failures).append(message)
    return condition


# LEF
def read_lef(path, design):
    """{pin: {"direction", "use", "layers", "ports"}} of the design's macro."""
    pins = {}
    pin = None
    in_macro = in_port = in_obs = False
    macro_class = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if not in_macro:
            if keyword == "MACRO" and words[1] == design:
                in_macro = True
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO"):
                if keyword == "MACRO":
                    raise Unparsed(f"{path}:{number}: a macro other than {design}: {words[1]}")
            else:
                raise Unparsed(f"{path}:{number}: {line}")
            continue
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword not in ("LAYER", "RECT", "POLYGON"):
                raise Unparsed(f"{path}:{number}: {line}")
            continue
        if pin is None:
            if keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "layers": set(), "ports": 0})
                name = words[1]
            elif keyword == "CLASS":
                macro_class = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and words[1:] == [design]:
                in_macro = False
            elif keyword not in ("FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                raise Unparsed(f"{path}:{number}: {line}")
            continue
        if in_port:
            if keyword == "END":
                in_port = False
            elif keyword == "LAYER":
                pin["layers"].add(words[1])
            elif keyword not in ("RECT", "POLYGON"):
                raise Unparsed(f"{path}:{number}: {line}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            pin["ports"] += 1
        elif keyword == "END" and words[1:] == [name]:
            pin = None
        elif keyword not in ("SHAPE",) and not keyword.startswith("ANTENNA"):
            raise Unparsed(f"{path}:{number}: {line}")
    if not pins:
        raise Unparsed(f"{path}: no pin of {design}")
    return macro_class, pins


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    """The library as nested groups. Every line must be a group, an attribute or a closing brace."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", path)
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}:{number}: unbalanced brace")
            continue
        match = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if match:
            group = Group(match[1], match[2])
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', line)
        if match:
            stack[-1].attributes[match[1]] = match[2]
            continue
        match = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;?', line)
        if match:
            stack[-1].attributes.setdefault(match[1], []).append(match[2])
            continue
        raise Unparsed(f"{path}:{number}: {line}")
    if len(stack) != 1:
        raise Unparsed(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(entries):
    found = []
    for entry in entries:
        found += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", entry)]
    return found


def cell_of(path, design):
    libraries = read_liberty(path).find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.name == design]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {design}")
    return library, cells[0]


def liberty_pins(cell):
    """{pin: direction} with bus members one by one."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name] = pin.attributes.get("direction")
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if not members:
            raise Unparsed(f"bus {bus.name} lists no member pin")
        for pin in members:
            pins[pin.name] = pin.attributes.get("direction", bus.attributes.get("direction"))
    return pins


def arcs(cell):
    """{(pin, related pin, timing type, table): mean value} over every timing group."""
    found = {}
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        for timing in pin.find("timing"):
            key = (pin.name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.name)
            for table in timing.children:
                values = numbers(table.attributes.get("values", []))
                if not values:
                    raise Unparsed(f"{pin.name}: {table.kind} has no values")
                found[key + (table.kind,)] = statistics.fmean(values)
    return found


# CHECKS
def check_lef(lef, design, taps):
    macro_class, pins = read_lef(lef, design)
    check(macro_class == "BLOCK", f"LEF macro {design} is CLASS {macro_class}, BLOCK expected")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        if not check(pin is not None, f"LEF has the supply pin {supply}"):
            continue
        check(pin["use"] == use, f"LEF {supply} is USE {pin['use']}, {use} expected")
        check(pin["layers"] == SUPPLY_LAYERS, f"LEF {supply} taps on {', '.join(sorted(pin['layers']))}, TopMetal1 expected")
        check(pin["ports"] == taps, f"LEF {supply} has {pin['ports']} taps, {taps} expected")
    wrong = sorted(name for name, pin in signals.items() if not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS)
    check(not wrong, f"LEF signal pins on Metal2 to Metal5 only ({len(signals)} pins"
          + (f"; off those layers: {', '.join(wrong[:8])}" if wrong else "") + ")")
    unset = sorted(name for name, pin in signals.items() if pin["direction"] is None)
    check(not unset, "LEF signal pins all have a direction" + (f" (not {', '.join(unset[:8])})" if unset else ""))
    return {name: pin["direction"] for name, pin in signals.items()}


def check_liberty(corner, path, design, lef_pins):
    library, cell = cell_of(path, design)
    voltage, temperature = (float(library.attributes.get(key, "nan")) for key in ("nom_voltage", "nom_temperature"))
    check((voltage, temperature) == CORNERS[corner],
          f"{corner} Liberty is at {voltage} V and {temperature} C, {CORNERS[corner][0]} V and {CORNERS[corner][1]} C expected")
    check(library.attributes.get("time_unit") == "1ns", f"{corner} Liberty time unit is {library.attributes.get('time_unit')}, 1ns expected")
    supplies = {pin.name: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    expected = {name: f"primary_{use.lower()}" for name, use in SUPPLIES.items()}
    check(supplies == expected, f"{corner} Liberty has the supply pg_pins {', '.join(f'{name} {kind}' for name, kind in expected.items())}"
          + ("" if supplies == expected else f" (it has {supplies or 'none'})"))
    pins = liberty_pins(cell)
    missing = sorted(set(lef_pins) - set(pins))
    extra = sorted(set(pins) - set(lef_pins))
    turned = sorted(name for name in set(pins) & set(lef_pins) if pins[name] != lef_pins[name])
    check(not missing and not extra, f"{corner} Liberty has the LEF's {len(lef_pins)} signal pins"
          + (f" (missing {', '.join(missing[:8])})" if missing else "") + (f" (extra {', '.join(extra[:8])})" if extra else ""))
    check(not turned, f"{corner} Liberty pin directions match the LEF"
          + (f" (not {', '.join(f'{name} {pins[name]}/{lef_pins[name]}' for name in turned[:8])})" if turned else ""))
    found = arcs(cell)
    delays = [key for key in found if key[4] in ORDERED_TABLES]
    check(delays, f"{corner} Liberty has {len(delays)} clock-to-output or clock-tree delay tables")
    return found


def check_corners(models):
    keys = {corner: set(found) for corner, found in models.items()}
    common = set.intersection(*keys.values())
    for corner, own in keys.items():
        check(own == common, f"{corner} Liberty has the same {len(common)} arcs as the other corners"
              + (f" ({len(own - common)} of its own)" if own != common else ""))
    delays = sorted(key for key in common if key[4] in ORDERED_TABLES)
    if not check(delays, "the corners share delay tables to compare"):
        return
    for slower, faster in (("slow", "typ"), ("typ", "fast")):
        ratios = [models[slower][key] / models[faster][key] for key in delays if models[faster][key] > 0]
        inverted = [key for key in delays if models[slower][key] <= models[faster][key]]
        median = statistics.median(ratios) if ratios else 0.0
        check(not inverted, f"every delay is longer at {slower} than at {faster} ({len(delays)} tables"
              + (f"; not {', '.join('/'.join(filter(None, key[:5])) for key in inverted[:4])}" if inverted else "") + ")")
        check(median >= 1 + LEAST_STEP, f"{slower} delays are {median:.2f} times {faster} in the median table, at least {1 + LEAST_STEP:.2f} expected")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
    parser.add_argument("--design", default="bharani")
    parser.add_argument("--taps", type=int, default=5, help="supply taps a rail")
    args = parser.parse_args()

    try:
        lef_pins = check_lef(args.lef, args.design, args.taps)
        models = {corner: check_liberty(corner, path, args.design, lef_pins) for corner, path in zip(CORNERS, args.lib)}
        check_corners(models)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        failures.append(f"could not read the views: {error}")

    for message in passes:
        print(f"pass  {message}")
    for message in failures:
        print(f"FAIL  {message}")
    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)
