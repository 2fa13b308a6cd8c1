#!/usr/bin/env python3
"""Draw a PNG map of a rail's static drop from sign-off's ir/NET.voltage.csv."""
import argparse
import csv
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("voltage_csv")
parser.add_argument("png")
parser.add_argument("--supply", type=float, default=0.63, help="rail voltage, 0 for a ground rail")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--full-scale", type=float, default=18.9, help="drop in mV drawn at the top of the scale")
args = parser.parse_args()

points = []
with open(args.voltage_csv) as file:
    for row in csv.DictReader(file):
        drop = abs(args.supply - float(row["Voltage"])) * 1000
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    raise SystemExit(f"drop map: no points in {args.voltage_csv}")
data = np.array(points)
columns = int(data[:, 0].max() / args.bin) + 2
rows = int(data[:, 1].max() / args.bin) + 2
grid = np.full((rows, columns), np.nan)
for x, y, drop in data:
    row, column = int(y / args.bin), int(x / args.bin)
    if np.isnan(grid[row, column]) or drop > grid[row, column]:
        grid[row, column] = drop

# Blue at no drop, through green and yellow, to red at full scale and above; grey where no cell is
level = np.clip(np.nan_to_num(grid, nan=-1) / args.full_scale, 0, 1)
anchors = np.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
position = level * (len(anchors) - 1)
low = np.minimum(position.astype(int), len(anchors) - 2)
fraction = (position - low)[..., None]
image = anchors[low] * (1 - fraction) + anchors[low + 1] * fraction
image[np.isnan(grid)] = [90, 90, 90]
image = image[::-1].astype(np.uint8)
scale = 3
image = image.repeat(scale, axis=0).repeat(scale, axis=1)

# PNG, 8-bit RGB
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"drop map: worst {np.nanmax(grid):.1f} mV, {width} x {height} pixels, full scale {args.full_scale} mV")
