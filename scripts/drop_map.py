import argparse
import csv
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--supply-volts", type=float, required=True)
parser.add_argument("--scale-pct", type=float, required=True)
parser.add_argument("--pixels-per-um", type=float, default=1.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# drop at every pin and wire node of the rail
points = []
with open(args.voltage) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = args.supply_volts - volts if args.net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    raise SystemExit(f"{args.voltage}: no points")
data = numpy.array(points)

# worst drop of the points that fall in each pixel, north up
width = int(numpy.ceil(data[:, 0].max() * args.pixels_per_um)) + 1
height = int(numpy.ceil(data[:, 1].max() * args.pixels_per_um)) + 1
grid = numpy.full((height, width), numpy.nan)
columns = (data[:, 0] * args.pixels_per_um).astype(int)
rows = height - 1 - (data[:, 1] * args.pixels_per_um).astype(int)
order = numpy.argsort(data[:, 2])
grid[rows[order], columns[order]] = data[order, 2]

# pixels without a point (macros, blockages) take their neighbours' worst
for _ in range(200):
    empty = numpy.isnan(grid)
    if not empty.any():
        break
    padded = numpy.pad(grid, 1, constant_values=numpy.nan)
    neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -1.0, neighbours), axis=0)
    grid = numpy.where(empty & (filled >= 0), filled, grid)
grid = numpy.nan_to_num(grid, nan=0.0)

# blue at no drop to red at the scale, which is the level's limit
fraction = numpy.clip(grid / (args.supply_volts * args.scale_pct / 100), 0, 1)
red = numpy.clip(2 * fraction, 0, 1)
blue = numpy.clip(2 - 2 * fraction, 0, 1)
green = 1 - numpy.abs(2 * fraction - 1)
image = (numpy.stack([red, green, blue], axis=2) * 255).astype(numpy.uint8)


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
worst = data[data[:, 2].argmax()]
print(f"{args.out}: {width} x {height} px, worst {worst[2] * 1000:.2f} mV "
      f"({100 * worst[2] / args.supply_volts:.3f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um")
