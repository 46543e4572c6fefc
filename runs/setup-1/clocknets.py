# ----------------------------------------------------------------------------
# clocknets.py    Clock net length and clock gate output nets of a database
# ----------------------------------------------------------------------------

# usage: openroad -python -exit runs/setup-1/clocknets.py DATABASE
# Half-perimeter of every clock net over its pins, and of the output nets
# of the clock gates (sg13g2_slgcp_1, sg13g2_lgcp_1), whose drive is weak.
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
dbu = b.getDbUnitsPerMicron()
total = 0
gate_nets = []
for net in b.getNets():
    if net.getSigType() != "CLOCK":
        continue
    pts = []
    driver = None
    for it in net.getITerms():
        r = it.getBBox()
        pts.append(((r.xMin()+r.xMax())/2, (r.yMin()+r.yMax())/2))
        if it.isOutputSignal():
            driver = it.getInst()
    if len(pts) < 2:
        continue
    xs = [p[0] for p in pts]; ys = [p[1] for p in pts]
    hp = (max(xs)-min(xs)+max(ys)-min(ys))/dbu
    total += hp
    if driver is not None and driver.getMaster().getName() in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        gate_nets.append(hp)
gate_nets.sort()
print(f"clock net hpwl {total/1000:.2f} mm; gate output nets {len(gate_nets)}, median {gate_nets[len(gate_nets)//2]:.1f} um, p90 {gate_nets[int(.9*len(gate_nets))]:.1f}, max {gate_nets[-1]:.1f}, over 50 um {sum(1 for g in gate_nets if g>50)}")
