# compare_pins.py    Compare the die, core and block pins of two databases
#
# Usage: openroad -python -exit compare_pins.py A.odb B.odb
# Prints the die and core boxes of each database and every block pin whose
# name, direction, layer or shape differs between them, then one verdict
# line: "pins and outline equal" (exit 0) or "pins or outline differ" (exit 1).
import sys
import openroad
import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    pins = {}
    for term in block.getBTerms():
        shapes = []
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
        pins[term.getName()] = (term.getIoType(), tuple(sorted(shapes)))
    return ((die.xMin(), die.yMin(), die.xMax(), die.yMax()),
            (core.xMin(), core.yMin(), core.xMax(), core.yMax()), pins)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py A.odb B.odb")
        sys.exit(2)
    a, b = read(sys.argv[1]), read(sys.argv[2])
    diffs = 0
    for what, i in (("die", 0), ("core", 1)):
        print(f"{what}: {a[i]} against {b[i]}")
        if a[i] != b[i]:
            diffs += 1
    names = sorted(set(a[2]) | set(b[2]))
    for name in names:
        if a[2].get(name) != b[2].get(name):
            diffs += 1
            print(f"pin {name}: {a[2].get(name)} against {b[2].get(name)}")
    unplaced = sum(1 for n in names if not a[2].get(n, (0, ()))[1])
    print(f"{len(names)} pins compared, {unplaced} without a shape in the first")
    if unplaced:
        diffs += 1
    print("pins and outline equal" if diffs == 0 else "pins or outline differ")
    sys.exit(0 if diffs == 0 else 1)


main()
