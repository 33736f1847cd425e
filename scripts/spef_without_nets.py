#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the nets named in a list.

The ECO stage changes the pins of a few clock nets after it has extracted the routed database, and deletes others.
Their extracted parasitics no longer fit, so the stage reads the SPEF again without them and times the changed nets
on placement estimates until it routes them again. Names are compared with their escapes removed, since the
database escapes brackets and the SPEF writer also escapes dots and slashes inside a name. A listed net that the SPEF
does not hold is an error.

The nets that stay keep their coupling capacitances to a left-out net as capacitances to ground, of the same value:
the parasitics reader finds no node of a deleted net (STA-1650 and STA-1648 in r39's ECO log), and the timer counts a
coupling capacitance as one to ground in any case.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def read_names(path, wanted):
    """{code or name as written: plain name} of the listed nets, and their written pin and node names."""
    codes = {}
    in_map = False
    sections = {}
    pins = set()
    current = None
    in_conn = False
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line[1:2].isdigit():
                    code, _, name = line.rstrip("\n").partition(" ")
                    if plain(name) in wanted:
                        codes[code] = plain(name)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET "):
                written = line.split()[1]
                name = codes.get(written, plain(written))
                current = written if name in wanted else None
                if current is not None:
                    sections[written] = name
                in_conn = False
                continue
            if current is None:
                continue
            if line.startswith("*END"):
                current = None
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*RES"):
                in_conn = False
            elif in_conn and (line.startswith("*I ") or line.startswith("*P ")):
                pins.add(line.split()[1])
    return sections, pins


def left_out(node, sections, pins):
    """Whether a written node name belongs to a left-out net: one of its pins, or one of its inner nodes."""
    if node in pins:
        return True
    net, separator, _ = node.rpartition(":")
    return bool(separator) and net in sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("nets", help="file with one net name a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    sections, pins = read_names(args.spef, wanted)
    missing = sorted(wanted - set(sections.values()))
    if missing:
        sys.exit(f"spef_without_nets: {len(missing)} nets not in {args.spef}: {missing[:5]}")

    grounded = 0
    skipping = False
    in_cap = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in sections
                in_cap = False
                if skipping:
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                in_cap = False
            elif in_cap:
                words = line.split()
                if len(words) == 4:
                    number, first, second, value = words
                    gone = [left_out(node, sections, pins) for node in (first, second)]
                    if all(gone):
                        sys.exit(f"spef_without_nets: a kept net's coupling joins two left-out nodes: {line.strip()}")
                    if any(gone):
                        kept = second if gone[0] else first
                        line = f"{number} {kept} {value}\n"
                        grounded += 1
            out.write(line)
    print(f"spef_without_nets: {len(sections)} nets left out of {args.out}, {grounded} coupling capacitances to them"
          " kept as capacitances to ground")


if __name__ == "__main__":
    main()
