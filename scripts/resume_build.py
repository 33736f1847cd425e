#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_INPUTS = ["rtl", "flow", "constraints", "scripts/floorplan.py", "scripts/spef_without_nets.py"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="commit whose checkout built the folder")
    parser.add_argument("--build", default=str(ROOT / "build" / "flow"), help="flow folder of that build")
    args = parser.parse_args()

    # SAME INPUTS
    # A stage may be kept only if nothing that the flow reads has changed since that commit.
    diff = subprocess.run(["git", "diff", "--stat", args.commit, "--"] + FLOW_INPUTS, cwd=ROOT,
                          capture_output=True, text=True)
    if diff.returncode != 0:
        print(diff.stderr.strip())
        print(f"RESUME FAIL  cannot compare with {args.commit}")
        return 1
    if diff.stdout.strip():
        print(diff.stdout.rstrip())
        print(f"RESUME FAIL  the flow's inputs differ from {args.commit}")
        return 1

    build = Path(args.build)
    files = [path for path in build.rglob("*") if path.is_file() and not path.is_symlink()]
    if not files:
        print(f"RESUME FAIL  no files under {build}")
        return 1

    # NEW TIME STAMPS
    # Every file moves to the present in its old order, so that outputs stay newer than their inputs and newer
    # than the checkout.
    files.sort(key=lambda path: path.stat().st_mtime_ns)
    start = time.time_ns()
    for index, path in enumerate(files):
        stamp = start + index * 1000
        os.utime(path, ns=(stamp, stamp))
    print(f"RESUME PASS  {len(files)} files under {build} made current, inputs equal to {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
