#!/usr/bin/env python3
"""Draw the static IR-drop map of each supply net from sign-off's voltage files (sign-off judges the drop)."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

BIN_UM = 8.0
SUPPLY_V = 1.2    # typical corner, the one sign-off's power and drop are taken at
LIMIT_PCT = 1.6


class Failure(Exception):
    pass


# VOLTAGE FILE
def column(header, pattern):
    for index, name in enumerate(header):
        if re.fullmatch(pattern, name.strip(), re.IGNORECASE):
            return index
    raise Failure(f"no column like {pattern!r} in {header}")


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise Failure(f"{path} has no data")
    header = rows[0]
    x_index = column(header, r"x(\s*location)?(\s*\(um\))?")
    y_index = column(header, r"y(\s*location)?(\s*\(um\))?")
    v_index = column(header, r"voltage(\s*\(v\))?")
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            points.append((float(row[x_index]), float(row[y_index]), float(row[v_index])))
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number} cannot be read: {row}")
    return np.array(points)


# PICTURE
def colour(fraction):
    # Blue at no drop through green and yellow to red at the limit, and dark red beyond it.
    stops = np.array([[0.0, 40, 60, 170], [0.33, 40, 170, 90], [0.66, 230, 210, 40], [1.0, 210, 40, 30],
                      [2.0, 90, 0, 0]])
    fraction = np.clip(fraction, 0.0, 2.0)
    rgb = np.empty(fraction.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(fraction, stops[:, 0], stops[:, channel + 1])
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def draw(points, net, out):
    ground = net.upper().startswith("VSS")
    drop = points[:, 2] if ground else SUPPLY_V - points[:, 2]
    x = points[:, 0] - points[:, 0].min()
    y = points[:, 1] - points[:, 1].min()
    columns = int(x.max() // BIN_UM) + 1
    rows = int(y.max() // BIN_UM) + 1
    worst = np.zeros((rows, columns))
    seen = np.zeros((rows, columns), dtype=bool)
    np.maximum.at(worst, ((y // BIN_UM).astype(int), (x // BIN_UM).astype(int)), drop)
    seen[(y // BIN_UM).astype(int), (x // BIN_UM).astype(int)] = True
    image = colour(worst / (SUPPLY_V * LIMIT_PCT / 100.0))
    image[~seen] = (255, 255, 255)
    image = np.flipud(image)
    image = np.repeat(np.repeat(image, 3, axis=0), 3, axis=1)
    target = out / f"ir_{net.lower()}.png"
    write_png(target, np.ascontiguousarray(image))
    return drop.max(), target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True, help="sign-off's ir folder")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    files = sorted(arguments.ir.glob("*.voltage.csv"))
    nets = {path.name.split(".")[0] for path in files}
    if not {"VDD", "VSS"} <= nets:
        raise Failure(f"voltage files for VDD and VSS are needed in {arguments.ir}, found {sorted(nets) or 'none'}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for path in files:
        net = path.name.split(".")[0]
        worst, target = draw(read_voltages(path), net, arguments.out)
        print(f"map  {net} {target}, worst drop {worst * 1000:.2f} mV; colours reach red at {LIMIT_PCT}% "
              f"of {SUPPLY_V} V")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)
