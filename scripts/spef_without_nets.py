#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the nets named in a list.

The ECO stage changes the pins of a few clock nets after it has extracted the routed database. Their extracted
parasitics no longer fit their pins, so the stage reads the SPEF again without them and times them on placement
estimates until it routes them again. Names are compared with their escapes removed, since the database escapes
brackets and the SPEF writer also escapes dots and slashes inside a name. A listed net that the SPEF does not hold is
an error.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("nets", help="file with one net name a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    codes = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                code, _, name = line.rstrip("\n").partition(" ")
                if plain(name) in wanted:
                    codes[code] = plain(name)
            if line.startswith("*D_NET "):
                code = line.split()[1]
                name = codes.get(code, plain(code))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_without_nets: {len(missing)} nets not in {args.spef}: {missing[:5]}")
    print(f"spef_without_nets: {len(dropped)} nets left out of {args.out}")


if __name__ == "__main__":
    main()
