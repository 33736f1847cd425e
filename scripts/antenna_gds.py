#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{kind}_{layer}" for kind in "be" for layer in METALS] \
    + [f"Ant.{kind}_{layer}" for kind in "df" for layer in VIAS]


# STRICT DECK
# The kit's deck gives a gate the limit with a diode (Ant.e, 20000) when a diode or driver joins its net at any
# metal. The copy counts no diode for the whole net, and a layer's area adds to a gate's ratio only while no diode or
# driver (diffusion over 0.16 um2) has joined the gate's net through that layer and those below it. So every gate is
# held to Ant.b (200) on the metal that it sees before its net reaches a diode.
def strict_deck(source, work):
    text = source.read_text()
    edits = [
        ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
        ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
        ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"the kit's antenna deck has {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    line = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)
    if len(line.findall(text)) != 1:
        raise ValueError("the kit's antenna deck does not set script_dir once")
    text = line.sub(lambda match: f"{match.group(1)}script_dir = '{source.parent}'", text)
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {item.findtext("name") for item in root.iter("category")}
    cells = {}
    for cell in root.iter("cell"):
        cells[cell.findtext("name")] = cell
    items = []
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


RATIO_KEYS = {f"Ant.{kind}_{layer}": key for kind in "be" for layer, key in zip(
    METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"])}
RATIO_KEYS.update({f"Ant.{kind}_{layer}": key for kind in "df" for layer, key in zip(
    VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"])})


def ratio(category, values):
    key = RATIO_KEYS.get(category)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)", value)
        if key and match and match.group(1) == key:
            return float(match.group(2))
    return None


def first_point(values):
    for value in values:
        match = re.search(r"\(([-0-9.]+),([-0-9.]+)", value)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / "antenna.lyrdb"
    if report.exists():
        report.unlink()
    if not gds.is_file():
        print(f"ANTENNA GDS FAIL  {gds} does not exist")
        return 1
    try:
        deck = strict_deck(DECKS / "antenna.drc", work)
    except (OSError, ValueError) as error:
        print(f"ANTENNA GDS FAIL  {error}")
        return 1

    # RUN
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={work / 'antenna.log'}", "-rd", f"threads={args.threads}",
               "-rd", "run_mode=deep"]
    (work / "run.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"ANTENNA GDS FAIL  KLayout took longer than {args.timeout} s")
        return 1
    (work / "klayout.txt").write_text(done.stdout + done.stderr)
    print(f"info  strict antenna deck on {gds.name} ({args.top}) took {time.time() - started:.0f} s")
    if done.returncode != 0 or not report.is_file():
        print(f"ANTENNA GDS FAIL  KLayout exited {done.returncode} without a report, see {work / 'klayout.txt'}")
        return 1

    # VERDICT
    try:
        categories, items = read_report(report)
    except (ElementTree.ParseError, AttributeError) as error:
        print(f"ANTENNA GDS FAIL  the report {report} cannot be read: {error}")
        return 1
    missing = [rule for rule in RULES if rule not in categories]
    for rule in missing:
        print(f"FAIL  rule {rule} is not in the report")
    counts = {}
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
        point = first_point(values)
        where = f"gate near ({point[0]:.2f}, {point[1]:.2f}) um" if point else "no location"
        value = ratio(category, values)
        print(f"FAIL  {category}: {where}" + (f", ratio {value:.1f}" if value is not None else ""))
    for category in sorted(counts):
        print(f"info  {category}: {counts[category]} gates")
    print(f"info  {len(RULES) - len(missing)} of {len(RULES)} rules in the report, {len(items)} items")
    if missing or items:
        print(f"ANTENNA GDS FAIL  {len(items)} gates over the limit, {len(missing)} rules missing from the report")
        return 1
    print(f"ANTENNA GDS PASS  no gate over the limit in any of {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
