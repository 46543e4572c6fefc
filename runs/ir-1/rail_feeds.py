# ----------------------------------------------------------------------------
# rail_feeds.py    Via stack spacing along each Metal1 rail
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections

parser = argparse.ArgumentParser()
parser.add_argument("grid")
parser.add_argument("--worst", type=int, default=30)
parser.add_argument("--near", nargs="*", default=[], help="x,y,rail points to describe")
arguments = parser.parse_args()

# Shapes
rails = collections.defaultdict(list)
feeds = collections.defaultdict(list)
straps = collections.defaultdict(list)
macros = []
with open(arguments.grid) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "wire" and fields[2] == "Metal1":
            rails[fields[1]].append([int(v) for v in fields[3:7]])
        elif fields[0] == "wire" and fields[2] in ("TopMetal1", "Metal5") and fields[7] == "STRIPE":
            straps[fields[1], fields[2]].append([int(v) for v in fields[3:7]])
        elif fields[0] == "via" and fields[2] == "Metal1":
            box = [int(v) for v in fields[4:8]]
            feeds[fields[1]].append(((box[1] + box[3]) // 2, (box[0] + box[2]) // 2))
        elif fields[0] == "macro":
            macros.append((fields[1].replace("\\", ""), [int(v) for v in fields[2:6]]))

# Span of each rail piece
pieces = []
for rail, boxes in rails.items():
    by_row = collections.defaultdict(list)
    for y, x in feeds[rail]:
        by_row[y].append(x)
    for box in boxes:
        y = (box[1] + box[3]) // 2
        xs = sorted(x for x in by_row.get(y, []) if box[0] <= x <= box[2])
        if not xs:
            pieces.append((float("inf"), rail, box, xs, "unfed"))
            continue
        west = xs[0] - box[0]
        east = box[2] - xs[-1]
        inner = max([b - a for a, b in zip(xs, xs[1:])], default=0)
        # uniform load: cantilever L gives L^2/2, a span fed at both ends L^2/8
        score = max(west ** 2 / 2, east ** 2 / 2, inner ** 2 / 8)
        kind = "west end" if score == west ** 2 / 2 else "east end" if score == east ** 2 / 2 else "span"
        equivalent = (8 * score) ** 0.5 / 1000
        pieces.append((equivalent, rail, box, xs, kind))

# Worst pieces, as the span that fed at both ends gives the same drop
pieces.sort(key=lambda item: -item[0])
print(f"{'rail':<5}{'y um':>9}{'x from':>10}{'x to':>10}{'feeds':>6}{'first':>9}{'last':>9}{'equal span':>11}  worst part")
for equivalent, rail, box, xs, kind in pieces[:arguments.worst]:
    first = xs[0] / 1000 if xs else float("nan")
    last = xs[-1] / 1000 if xs else float("nan")
    print(f"{rail:<5}{(box[1] + box[3]) / 2000:>9.2f}{box[0] / 1000:>10.2f}{box[2] / 1000:>10.2f}{len(xs):>6}"
          f"{first:>9.2f}{last:>9.2f}{equivalent:>11.1f}  {kind}")

# Histogram of the equal span
print()
edges = [0, 60, 80, 100, 110, 130, 160, 200, 1e9]
for low, high in zip(edges, edges[1:]):
    for rail in ("VDD", "VSS"):
        count = sum(1 for p in pieces if p[1] == rail and low <= p[0] < high)
        print(f"{rail} equal span {low:>5}..{high:<10} {count}")

# Points
for point in arguments.near:
    x, y, rail = point.split(",")
    x = float(x) * 1000
    y = float(y) * 1000
    print(f"\nnear ({x / 1000}, {y / 1000}) {rail}")
    for equivalent, name, box, xs, kind in pieces:
        if name == rail and abs((box[1] + box[3]) / 2 - y) < 6000 and box[0] - 20000 <= x <= box[2] + 20000:
            print(f"  rail y {(box[1] + box[3]) / 2000:.2f} x {box[0] / 1000:.2f}..{box[2] / 1000:.2f}"
                  f" feeds {[round(v / 1000, 2) for v in xs]} equal span {equivalent:.1f} {kind}")
    for layer in ("TopMetal1",):
        near = sorted(s for s in straps[rail, layer] if s[0] - 150000 <= x <= s[2] + 150000 and s[1] <= y <= s[3])
        print(f"  {layer} {rail} straps over y: " + " ".join(f"{s[0] / 1000:.2f}..{s[2] / 1000:.2f}" for s in near))
        cut = sorted(s for s in straps[rail, layer] if s[0] - 150000 <= x <= s[2] + 150000 and not (s[1] <= y <= s[3]))
        print(f"  {layer} {rail} straps not over y: " + " ".join(f"{s[0] / 1000:.2f} ({s[1] / 1000:.1f}..{s[3] / 1000:.1f})" for s in cut))
