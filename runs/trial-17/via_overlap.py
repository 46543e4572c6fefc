# ----------------------------------------------------------------------------
# via_overlap.py    Supply via arrays that overlap or crowd each other
# ----------------------------------------------------------------------------

# Reads a database with the supply grid and lists each pair of supply via
# arrays with the same bottom layer whose boxes overlap: two arrays that
# the grid script put over each other merge their cuts into shapes that
# break the deck's width and spacing rules (run trial-17, x 925.46 um).
# Arrays that only lie near each other are not judged, since a via's box
# includes its metal enclosure and the cuts inside may stand far enough
# apart. Exits 1 when a pair is found.
#
#     openroad -python -exit runs/trial-17/via_overlap.py build/rosella/3_pdn.odb

import sys
from collections import defaultdict

from openroad import Design, Tech


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

arrays = defaultdict(list)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            bottom = via.getBottomLayer().getName()
            arrays[bottom].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName()))

found = 0
for bottom, boxes in sorted(arrays.items()):
    boxes = sorted(set(boxes))
    active = []
    for box in boxes:
        active = [other for other in active if other[2] > box[0]]
        for other in active:
            if other[1] < box[3] and other[3] > box[1] and other[:4] != box[:4]:
                found += 1
                if found <= 20:
                    print(f"overlap {bottom}: {other[4]} ({other[0] / dbu:.2f}, {other[1] / dbu:.2f}, "
                          f"{other[2] / dbu:.2f}, {other[3] / dbu:.2f}) and {box[4]} ({box[0] / dbu:.2f}, "
                          f"{box[1] / dbu:.2f}, {box[2] / dbu:.2f}, {box[3] / dbu:.2f})")
        active.append(box)
    print(f"{bottom}: {len(boxes)} arrays")

print(f"VIA OVERLAP {'FAIL' if found else 'PASS'}  {found} overlapping pairs")
sys.exit(1 if found else 0)
