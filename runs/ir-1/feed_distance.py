# ----------------------------------------------------------------------------
# feed_distance.py    Drop against distance to the nearest via stack
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import csv
import os

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("grid")
parser.add_argument("power_dir")
arguments = parser.parse_args()

# Rails and feeds
rails = collections.defaultdict(list)
feeds = collections.defaultdict(lambda: collections.defaultdict(list))
with open(arguments.grid) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "wire" and fields[2] == "Metal1":
            box = [int(v) / 1000 for v in fields[3:7]]
            rails[fields[1]].append(((box[1] + box[3]) / 2, box[0], box[2]))
        elif fields[0] == "via" and fields[2] == "Metal1":
            box = [int(v) / 1000 for v in fields[4:8]]
            feeds[fields[1]][round((box[1] + box[3]) / 2, 2)].append((box[0] + box[2]) / 2)

for rail, supply in (("VDD", 1.2), ("VSS", 0.0)):
    levels = sorted(set(r[0] for r in rails[rail]))
    pieces = collections.defaultdict(list)
    for y, x0, x1 in rails[rail]:
        pieces[round(y, 2)].append((x0, x1))
    with open(os.path.join(arguments.power_dir, f"ir_{rail}.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        points = [(float(r[3]), float(r[4]), abs(supply - float(r[5])) * 1e3) for r in reader if r and r[2].strip() == "Metal1"]

    # Distance from each pin to the nearest feed of its own rail piece
    result = []
    for x, y, drop in points:
        k = bisect.bisect_left(levels, y)
        level = min(levels[max(k - 1, 0):k + 1], key=lambda v: abs(v - y))
        if abs(level - y) > 1.5:
            continue
        level = round(level, 2)
        for x0, x1 in pieces[level]:
            if x0 - 0.5 <= x <= x1 + 0.5:
                xs = sorted(f for f in feeds[rail][level] if x0 <= f <= x1)
                if not xs:
                    distance, outside = float("inf"), True
                else:
                    distance = min(abs(f - x) for f in xs)
                    outside = x < xs[0] or x > xs[-1]
                result.append((drop, distance, outside))
                break
    table = numpy.array([(d, s, o) for d, s, o in result if s != float("inf")])
    order = numpy.argsort(-table[:, 0])
    top = table[order[:max(1, len(table) // 1000)]]
    print(f"{rail}: {len(points)} pins, {len(table)} placed on a fed rail piece")
    print(f"  all pins    median feed distance {numpy.median(table[:, 1]):6.1f} um, beyond the last feed {100 * table[:, 2].mean():5.1f} %")
    print(f"  worst 0.1%  median feed distance {numpy.median(top[:, 1]):6.1f} um, beyond the last feed {100 * top[:, 2].mean():5.1f} %")
    for low, high in ((0, 25), (25, 40), (40, 55), (55, 70), (70, 100)):
        chosen = table[(table[:, 1] >= low) & (table[:, 1] < high)]
        inner = chosen[chosen[:, 2] == 0]
        outer = chosen[chosen[:, 2] == 1]
        text = []
        for name, part in (("between feeds", inner), ("beyond last feed", outer)):
            if len(part):
                text.append(f"{name} n {len(part):>6} median {numpy.median(part[:, 0]):5.2f} p99 {numpy.percentile(part[:, 0], 99):5.2f} max {part[:, 0].max():5.2f}")
        print(f"  {low:>3}..{high:<3} um  " + " | ".join(text))
