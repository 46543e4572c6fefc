# ----------------------------------------------------------------------------
# signal_overlap.py    Routed signal shapes under the added supply shapes
# ----------------------------------------------------------------------------

import collections
import os
import sys

import odb
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from added_shapes import open_block, read_added  # noqa: E402

database, added_path, report_path = sys.argv[1:4]
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BUCKET = 20000

tech, design, block = open_block(database)
wanted = read_added(added_path)

# Added shapes by layer
added = collections.defaultdict(list)
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            bbox = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getBlockVia()
                if ("via", net_name, via.getBottomLayer().getName(), bbox) not in wanted:
                    continue
                origin_x, origin_y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getName() in SIGNAL_LAYERS:
                        added[layer.getName()].append((part.xMin() + origin_x, part.yMin() + origin_y,
                                                       part.xMax() + origin_x, part.yMax() + origin_y))
            elif box.getTechLayer().getName() in SIGNAL_LAYERS:
                if ("wire", net_name, box.getTechLayer().getName(), bbox) in wanted:
                    added[box.getTechLayer().getName()].append(bbox)

buckets = collections.defaultdict(list)
for layer, rects in added.items():
    for index, rect in enumerate(rects):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                buckets[layer, bx, by].append(index)


def touching(layer, rect):
    found = set()
    for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            for index in buckets.get((layer, bx, by), ()):
                other = added[layer][index]
                if other[0] < rect[2] and other[2] > rect[0] and other[1] < rect[3] and other[3] > rect[1]:
                    found.add(index)
    return found


# Signal shapes
hit = collections.defaultdict(set)
nets_hit = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [shape.getTechLayer().getName()]
            for layer in layers:
                if layer in added:
                    found = touching(layer, rect)
                    if found:
                        hit[layer] |= found
                        nets_hit[layer].add(net.getName())

with open(report_path, "w") as handle:
    handle.write(f"{'layer':<8}{'added shapes':>14}{'over signal':>14}{'places':>10}{'places hit':>12}{'signal nets':>14}\n")
    every = set()
    for layer in SIGNAL_LAYERS:
        places = {((r[0] + r[2]) // 2, (r[1] + r[3]) // 2) for r in added[layer]}
        struck = {((added[layer][i][0] + added[layer][i][2]) // 2, (added[layer][i][1] + added[layer][i][3]) // 2) for i in hit[layer]}
        handle.write(f"{layer:<8}{len(added[layer]):>14}{len(hit[layer]):>14}{len(places):>10}{len(struck):>12}{len(nets_hit[layer]):>14}\n")
        every |= nets_hit[layer]
    handle.write(f"nets touched on any layer {len(every)}\n")
print(open(report_path).read())
