#!/usr/bin/env python3
"""Hold the ECO stage's log to reading its own extractions whole."""

import argparse
import re
import sys
from pathlib import Path

WARNINGS = re.compile(r"\[WARNING (STA-1650|STA-1648)\]")
READS = re.compile(r"^ECO read extraction (.+)$", re.M)
FINISHED = re.compile(r"^ECO routing check: 0 nets without wiring, 0 router violations", re.M)

if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    log = parser.parse_args().log
    try:
        text = Path(log).read_text()
    except OSError as error:
        print(f"FAIL  the ECO log cannot be read: {error}")
        sys.exit(1)
    failures = []
    found = WARNINGS.findall(text)
    names = sorted({match.split(":")[0] for match in found})
    reads = READS.findall(text)
    if not reads:
        failures.append(f"{log} shows no read_spef of the stage's own extraction")
    if found:
        failures.append(f"{len(found)} warnings {', '.join(names)}: nets or pins of the extraction that the timer could not find")
    if not FINISHED.search(text):
        failures.append(f"{log} has no clean routing check line, so the stage did not finish")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("ECO EXTRACTION FAIL")
        sys.exit(1)
    print(f"PASS  the ECO stage read {len(reads)} extractions ({', '.join(reads)}) with no STA-1650 or STA-1648 warning")
    print("ECO EXTRACTION PASS")
