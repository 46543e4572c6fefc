# ----------------------------------------------------------------------------
# compare.py    Drop maps before and after the grid change
# ----------------------------------------------------------------------------

import argparse
import csv
import os

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--straps", help="end_straps.rpt of the grid change")
parser.add_argument("--fraction", type=float, default=0.001)
parser.add_argument("--gap", type=float, default=10.0)
arguments = parser.parse_args()


def read_map(folder, rail):
    with open(os.path.join(folder, f"ir_{rail}_map.csv")) as handle:
        rows = list(csv.DictReader(handle))
    return {(float(r["x_um"]), float(r["y_um"])): float(r["drop_mV"]) for r in rows}


def clusters(cells):
    points = numpy.array([(x, y, d) for (x, y), d in cells.items()])
    order = numpy.argsort(-points[:, 2])
    top = points[order[:max(1, int(round(len(points) * arguments.fraction)))]]
    labels = -numpy.ones(len(top), int)
    count = 0
    for start in range(len(top)):
        if labels[start] >= 0:
            continue
        labels[start] = count
        queue = [start]
        while queue:
            index = queue.pop()
            near = numpy.nonzero((numpy.abs(top[:, 0] - top[index, 0]) <= arguments.gap)
                                 & (numpy.abs(top[:, 1] - top[index, 1]) <= arguments.gap) & (labels < 0))[0]
            labels[near] = count
            queue.extend(near.tolist())
        count += 1
    result = []
    for label in range(count):
        members = top[labels == label]
        worst = members[numpy.argmax(members[:, 2])]
        result.append((worst, members))
    return sorted(result, key=lambda item: -item[0][2])


def summary(cells):
    values = numpy.array(list(cells.values()))
    key = max(cells, key=cells.get)
    return cells[key], key, numpy.percentile(values, 99), numpy.median(values), values.mean()


# Rail figures
print(f"{'rail':<5}{'case':<8}{'worst mV':>10}{'at x, y um':>22}{'p99':>8}{'median':>8}{'mean':>8}")
maps = {}
for rail in ("VDD", "VSS"):
    maps[rail] = (read_map(arguments.before, rail), read_map(arguments.after, rail))
    for case, cells in zip(("before", "after"), maps[rail]):
        worst, (x, y), p99, median, mean = summary(cells)
        print(f"{rail:<5}{case:<8}{worst:>10.2f}{f'({x:.1f}, {y:.1f})':>22}{p99:>8.2f}{median:>8.2f}{mean:>8.2f}")

# Former hot spots
print()
print(f"{'rail':<5}{'spot':>5}{'at x, y um':>22}{'cells':>6}{'before':>8}{'after':>8}{'cluster max after':>19}")
for rail in ("VDD", "VSS"):
    before, after = maps[rail]
    for index, (worst, members) in enumerate(clusters(before)):
        spot = (worst[0], worst[1])
        highest = max(after.get((m[0], m[1]), float("nan")) for m in members)
        print(f"{rail:<5}{index:>5}{f'({spot[0]:.1f}, {spot[1]:.1f})':>22}{len(members):>6}{worst[2]:>8.2f}"
              f"{after.get(spot, float('nan')):>8.2f}{highest:>19.2f}")

# Each added strap, worst cell beside it
if arguments.straps:
    print()
    print(f"{'rail':<5}{'end':<6}{'edge um':>9}{'y from':>9}{'y to':>9}{'before':>8}{'after':>8}")
    with open(arguments.straps) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 11 or fields[0] not in ("VDD", "VSS"):
                continue
            rail, side, edge = fields[0], fields[1], float(fields[2])
            low, high = float(fields[5]), float(fields[6])
            span = (edge - 100, edge) if side == "east" else (edge, edge + 100)
            before, after = maps[rail]
            inside = [key for key in before if span[0] <= key[0] <= span[1] and low <= key[1] <= high]
            worst_before = max((before[k] for k in inside), default=float("nan"))
            worst_after = max((after.get(k, float("nan")) for k in inside), default=float("nan"))
            print(f"{rail:<5}{side:<6}{edge:>9.2f}{low:>9.2f}{high:>9.2f}{worst_before:>8.2f}{worst_after:>8.2f}")
