#!/usr/bin/env python3
"""Write a copy of a scan netlist with two chains broken in the middle."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "gates"))
import scan_shift  # noqa: E402


def statement_of(text, name):
    start = re.search(rf"^\s*sg13g2_sdf\w*\s+{re.escape(name)}\s*\(", text, flags=re.M)
    if not start:
        raise ValueError(f"{name} is not found")
    return start.start(), text.index(";", start.end())


def middle_flop(chains, index):
    flops = chains[index]["flops"]
    if chains[index]["problem"] or len(flops) < 3:
        raise ValueError(f"chain {index} is not whole, so there is nothing to break")
    return flops[len(flops) // 2], len(flops) // 2 + 1, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-chain", type=int, default=3, help="chain whose middle flop gets SCD and D swapped")
    parser.add_argument("--hold-chain", type=int, default=5, help="chain whose middle flop gets SCE tied low")
    args = parser.parse_args()

    instances = scan_shift.read_netlist(args.netlist)
    chains, _, _ = scan_shift.trace_chains(instances, scan_shift.cell_pins())
    text = Path(args.netlist).read_text()

    # SCD AND D SWAPPED
    # The trace stops at this flop, and the shift shows no pattern on the chain's output.
    name, position, length = middle_flop(chains, args.swap_chain)
    begin, end = statement_of(text, name)
    statement = text[begin:end]
    scan = re.search(r"\.SCD\(([^()]*)\)", statement)
    data = re.search(r"\.D\(([^()]*)\)", statement)
    if not scan or not data:
        raise ValueError(f"{name} has no SCD or D connection")
    swapped = statement.replace(scan.group(0), ".SCD(@D@)").replace(data.group(0), f".D({scan.group(1)})")
    text = text[:begin] + swapped.replace("@D@", data.group(1)) + text[end:]
    print(f"chain {args.swap_chain}: {name}, flop {position} of {length}, takes SCD from {data.group(1).strip()} "
          f"and D from {scan.group(1).strip()}")

    # SCAN ENABLE HELD LOW
    # The chain still traces whole, so only the shift can find this one.
    tie = next((pins["L_LO"] for cell, pins in instances.values() if cell == "sg13g2_tielo" and "L_LO" in pins), None)
    if tie is None:
        raise ValueError("the netlist has no tie-low cell to hold SCE with")
    name, position, length = middle_flop(chains, args.hold_chain)
    begin, end = statement_of(text, name)
    statement = text[begin:end]
    enable = re.search(r"\.SCE\(([^()]*)\)", statement)
    if not enable:
        raise ValueError(f"{name} has no SCE connection")
    text = text[:begin] + statement.replace(enable.group(0), f".SCE({tie})") + text[end:]
    print(f"chain {args.hold_chain}: {name}, flop {position} of {length}, takes SCE from {tie.strip()}")

    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"no broken copy written: {error}")
        sys.exit(1)
