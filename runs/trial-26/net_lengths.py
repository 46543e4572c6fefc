# net_lengths.py    Routed length of each signal net by layer, and its vias
#
# Usage: openroad -python -exit net_lengths.py ROUTED.odb OUT.csv [EVERY]
# Writes one row a signal net (every EVERY-th net, 1 by default): name,
# length in um on each routing layer, and the number of vias.
import csv
import sys
import openroad
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    every = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rows = 0
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net"] + LAYERS + ["vias"])
        for index, net in enumerate(block.getNets()):
            if index % every or net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
                continue
            length = dict.fromkeys(LAYERS, 0.0)
            vias = 0
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            layer, last = None, None
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                    layer, last = decoder.getLayer().getName(), None
                elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    point = decoder.getPoint()[:2]
                    if last is not None and layer in length:
                        length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000
                    last = point
                elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                    # The wire goes on from the via's point on its other layer
                    vias += 1
                    layer = decoder.getLayer().getName()
            writer.writerow([net.getName()] + [f"{length[l]:.3f}" for l in LAYERS] + [vias])
            rows += 1
    print(f"{rows} nets written to {sys.argv[2]}")


main()
