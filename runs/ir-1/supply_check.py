# ----------------------------------------------------------------------------
# supply_check.py    Spacing of added supply shapes to the other rail
# ----------------------------------------------------------------------------

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from added_shapes import open_block, read_added  # noqa: E402

database, added_path = sys.argv[1:3]
BUCKET = 20000

tech, design, block = open_block(database)
wanted = read_added(added_path)

# Supply shapes by layer, marked when added
shapes = collections.defaultdict(list)
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            bbox = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getBlockVia()
                new = ("via", net_name, via.getBottomLayer().getName(), bbox) in wanted
                origin_x, origin_y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getRoutingLevel() > 0:
                        shapes[layer.getName()].append((part.xMin() + origin_x, part.yMin() + origin_y,
                                                        part.xMax() + origin_x, part.yMax() + origin_y, net_name, new))
            else:
                new = ("wire", net_name, box.getTechLayer().getName(), bbox) in wanted
                shapes[box.getTechLayer().getName()].append(bbox + (net_name, new))

# Added shapes closer than the layer spacing to the other rail
print(f"{'layer':<10}{'spacing':>8}{'added':>8}{'too close':>10}")
for layer_name, rects in sorted(shapes.items()):
    spacing = tech.getDB().getTech().findLayer(layer_name).getSpacing()
    buckets = collections.defaultdict(list)
    for index, rect in enumerate(rects):
        for bx in range((rect[0] - spacing) // BUCKET, (rect[2] + spacing) // BUCKET + 1):
            for by in range((rect[1] - spacing) // BUCKET, (rect[3] + spacing) // BUCKET + 1):
                buckets[bx, by].append(index)
    close = set()
    added = 0
    for index, rect in enumerate(rects):
        if not rect[5]:
            continue
        added += 1
        for bx in range((rect[0] - spacing) // BUCKET, (rect[2] + spacing) // BUCKET + 1):
            for by in range((rect[1] - spacing) // BUCKET, (rect[3] + spacing) // BUCKET + 1):
                for other_index in buckets[bx, by]:
                    other = rects[other_index]
                    if other[4] == rect[4]:
                        continue
                    if other[0] < rect[2] + spacing and other[2] > rect[0] - spacing \
                            and other[1] < rect[3] + spacing and other[3] > rect[1] - spacing:
                        close.add(index)
                        if len(close) <= 3:
                            print(f"  {layer_name} {rect[4]} {[v / 1000 for v in rect[:4]]} near {other[4]} {[v / 1000 for v in other[:4]]}")
    print(f"{layer_name:<10}{spacing / 1000:>8.2f}{added:>8}{len(close):>10}")
