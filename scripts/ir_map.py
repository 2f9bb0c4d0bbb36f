"""Static IR drop map, as a PNG, from sign-off's per-pin voltages."""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("image")
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is V, not supply - V")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--scale", type=int, default=4, help="pixels a bin")
args = parser.parse_args()

# worst drop in each bin
points = []
with open(args.voltages) as table:
    for row in csv.DictReader(table):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        points.append((x, y, drop))
if not points:
    sys.exit(f"ir_map: no pins in {args.voltages}")

width = int(max(p[0] for p in points) / args.bin) + 1
height = int(max(p[1] for p in points) / args.bin) + 1
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x / args.bin), int(y / args.bin)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop
peak = max(p[2] for p in points)

# blue through green and yellow to red, white where no pin is
def colour(drop):
    if drop is None:
        return (255, 255, 255)
    t = max(0.0, min(1.0, drop / peak)) if peak > 0 else 0.0
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]

rows = []
for row in reversed(range(height)):
    line = bytearray()
    for column in range(width):
        line += bytes(colour(worst[row][column])) * args.scale
    rows += [b"\x00" + bytes(line)] * args.scale

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(args.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * args.scale, height * args.scale, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    image.write(chunk(b"IEND", b""))
print(f"{args.image}: {width * args.scale} x {height * args.scale} px, worst drop {peak * 1000:.2f} mV "
      f"({100 * peak / args.supply:.3f}% of {args.supply} V)")
