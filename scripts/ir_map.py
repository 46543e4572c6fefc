# ----------------------------------------------------------------------------
# ir_map.py    Static drop maps of VDD and VSS
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("power_dir", nargs="?", default="build/rosella/power")
parser.add_argument("--limits", default="signoff/rosella.limits.toml")
arguments = parser.parse_args()
power_dir = arguments.power_dir

RAILS = {"VDD": 1.2, "VSS": 0.0}
SUPPLY_V = 1.2
CELL_UM = 5.0
BAR = 90

problems = []


def fail(message):
    problems.append(message)
    print(f"POWER FAIL {message}")


# ============================================================================
# Limit and outline
# ============================================================================

try:
    with open(arguments.limits, "rb") as handle:
        limit_mv = tomllib.load(handle)["limits"]["ir_drop_pct"] / 100 * SUPPLY_V * 1e3
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"POWER FAIL no drop limit in {arguments.limits} ({error})")

outline = {"macro": [], "keepout": [], "tap": []}
outline_path = os.path.join(power_dir, "outline.txt")
try:
    with open(outline_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu":
                outline["dbu"] = int(fields[1])
            elif fields[0] == "die":
                outline["die"] = [int(v) for v in fields[1:5]]
            elif fields[0] in outline:
                outline[fields[0]].append([int(v) for v in fields[1:5]] + fields[5:])
            else:
                raise ValueError(line.strip())
except (OSError, ValueError, IndexError) as error:
    sys.exit(f"POWER FAIL {outline_path} cannot be read ({error})")
if "die" not in outline or "dbu" not in outline:
    sys.exit(f"POWER FAIL {outline_path} gives no die")

dbu = outline["dbu"]
x0, y0, x1, y1 = [v / dbu for v in outline["die"]]
width = int((x1 - x0) / CELL_UM) + 1
height = int((y1 - y0) / CELL_UM) + 1

# ============================================================================
# Picture helpers
# ============================================================================

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def text(image, left, top, string, scale=2):
    for k, char in enumerate(string):
        for r, row in enumerate(GLYPHS[char].split()):
            for c, bit in enumerate(row):
                if bit == "1":
                    y = top + r * scale
                    x = left + (6 * k + c) * scale
                    image[y:y + scale, x:x + scale] = 0


def colours(fraction):
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 80], [255, 230, 0], [220, 0, 0]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


# Neither matplotlib nor Pillow is installed, so the PNG is written here
def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def pixel(x, y):
    return int((x - x0) / CELL_UM), height - 1 - int((y - y0) / CELL_UM)


def frame(image, box, colour):
    left, top = pixel(box[0] / dbu, box[3] / dbu)
    right, bottom = pixel(box[2] / dbu, box[1] / dbu)
    image[top:bottom + 1, [left, right]] = colour
    image[[top, bottom], left:right + 1] = colour


# ============================================================================
# Voltage files
# ============================================================================

COLUMNS = ("X location", "Y location", "Voltage")
worst_mv = {}
for rail, supply in RAILS.items():
    path = os.path.join(power_dir, f"ir_{rail}.csv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"ir_{rail}.csv is missing or empty")
        continue
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = [name.strip() for name in next(reader)]
            where = [header.index(name) for name in COLUMNS]
            nodes = numpy.array([[float(row[k]) for k in where] for row in reader if row])
    except (StopIteration, ValueError, IndexError) as error:
        fail(f"ir_{rail}.csv is not a voltage table ({error})")
        continue
    if len(nodes) == 0:
        fail(f"ir_{rail}.csv holds no nodes")
        continue
    x, y, volts = nodes.T
    drop = (supply - volts if supply > 0 else volts) * 1e3
    worst_mv[rail] = drop.max()

    # Worst drop in each cell of the map
    columns = ((x - x0) / CELL_UM).astype(int).clip(0, width - 1)
    lines = (height - 1 - ((y - y0) / CELL_UM).astype(int)).clip(0, height - 1)
    worst = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(worst, (lines, columns), drop)
    known = worst > -numpy.inf

    table = os.path.join(power_dir, f"ir_{rail}_map.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x_um", "y_um", "drop_mV"])
        for line, column in zip(*numpy.nonzero(known)):
            writer.writerow([f"{x0 + (column + 0.5) * CELL_UM:.1f}", f"{y0 + (height - 1 - line + 0.5) * CELL_UM:.1f}",
                             f"{worst[line, column]:.3f}"])

    # Rows of cells leave gaps between pins, which take their neighbours' worst
    grid = numpy.where(known, worst, numpy.nan)
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        stack = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        empty = numpy.all(numpy.isnan(stack), axis=0)
        filled = numpy.nanmax(numpy.where(numpy.isnan(stack), -numpy.inf, stack), axis=0)
        grid = numpy.where(numpy.isnan(grid), numpy.where(empty, numpy.nan, filled), grid)

    image = numpy.full((height, width + BAR, 3), 255, numpy.uint8)
    for box in outline["macro"]:
        left, top = pixel(box[0] / dbu, box[3] / dbu)
        right, bottom = pixel(box[2] / dbu, box[1] / dbu)
        image[top:bottom + 1, left:right + 1] = 200
    shown = ~numpy.isnan(grid)
    image[:, :width][shown] = colours(grid[shown] / limit_mv)
    for box in outline["macro"]:
        frame(image, box, 60)
    for box in outline["keepout"]:
        frame(image, box, (200, 0, 0))
    for box in outline["tap"]:
        if box[4] == rail:
            left, top = pixel(box[0] / dbu, box[3] / dbu)
            right, bottom = pixel(box[2] / dbu, box[1] / dbu)
            image[max(top - 2, 0):bottom + 3, max(left - 2, 0):right + 3] = 0
    image[:, [0, width - 1]] = 0
    image[[0, height - 1], :width] = 0

    # Scale from no drop to the limit
    bar_top, bar_bottom = 40, height - 40
    span = numpy.linspace(1, 0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, width + 20:width + 40] = colours(span)[:, None, :]
    text(image, width + 10, 8, rail)
    text(image, width + 44, bar_top, f"{limit_mv:.1f}")
    text(image, width + 44, bar_top + 18, "mV")
    text(image, width + 44, bar_bottom - 14, "0")
    write_png(os.path.join(power_dir, f"ir_{rail}.png"), image)
    print(f"{rail}  worst {worst_mv[rail]:.3f} mV over {len(nodes)} nodes  ir_{rail}.png  ir_{rail}_map.csv")

sys.exit(1 if problems else 0)
