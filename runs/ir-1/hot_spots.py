# ----------------------------------------------------------------------------
# hot_spots.py    Clusters of the worst drop map cells
# ----------------------------------------------------------------------------

import argparse
import csv
import os

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("power_dir")
parser.add_argument("--fraction", type=float, default=0.001)
parser.add_argument("--gap", type=float, default=10.0)
parser.add_argument("--outline", default=None)
arguments = parser.parse_args()

# Outline
outline = arguments.outline or os.path.join(arguments.power_dir, "outline.txt")
macros = []
with open(outline) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "macro":
            box = [int(v) / 1000 for v in fields[1:5]]
            name = fields[5].replace("\\", "")
            macros.append((box, name))


def nearest_macro(x, y):
    best = None
    for box, name in macros:
        dx = max(box[0] - x, 0, x - box[2])
        dy = max(box[1] - y, 0, y - box[3])
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, name, box)
    return best


# Clusters by rail
for rail in ("VDD", "VSS"):
    path = os.path.join(arguments.power_dir, f"ir_{rail}_map.csv")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    cells = numpy.array([[float(r["x_um"]), float(r["y_um"]), float(r["drop_mV"])] for r in rows])
    count = max(1, int(round(len(cells) * arguments.fraction)))
    order = numpy.argsort(-cells[:, 2])
    top = cells[order[:count]]
    threshold = top[-1, 2]

    labels = -numpy.ones(count, int)
    cluster = 0
    for start in range(count):
        if labels[start] >= 0:
            continue
        labels[start] = cluster
        queue = [start]
        while queue:
            index = queue.pop()
            near = numpy.nonzero((numpy.abs(top[:, 0] - top[index, 0]) <= arguments.gap)
                                 & (numpy.abs(top[:, 1] - top[index, 1]) <= arguments.gap)
                                 & (labels < 0))[0]
            labels[near] = cluster
            queue.extend(near.tolist())
        cluster += 1

    median = numpy.median(cells[:, 2])
    p99 = numpy.percentile(cells[:, 2], 99)
    print(f"{rail}  cells {len(cells)}  worst {cells[order[0], 2]:.3f} mV at ({cells[order[0], 0]}, {cells[order[0], 1]})"
          f"  p99 {p99:.3f}  median {median:.3f}  top {count} cells >= {threshold:.3f} mV  clusters {cluster}")
    print(f"  {'id':>3}{'cells':>6}{'worst':>8}{'x':>9}{'y':>9}{'x range':>20}{'y range':>20}  nearest macro")
    summary = []
    for label in range(cluster):
        members = top[labels == label]
        worst = members[numpy.argmax(members[:, 2])]
        summary.append((worst[2], members, worst))
    for index, (value, members, worst) in enumerate(sorted(summary, key=lambda item: -item[0])):
        distance, name, box = nearest_macro(worst[0], worst[1])
        print(f"  {index:>3}{len(members):>6}{value:>8.3f}{worst[0]:>9.1f}{worst[1]:>9.1f}"
              f"{members[:, 0].min():>10.1f}{members[:, 0].max():>10.1f}{members[:, 1].min():>10.1f}{members[:, 1].max():>10.1f}"
              f"  {name} at {distance:.1f} um")
