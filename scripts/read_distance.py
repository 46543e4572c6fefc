# ----------------------------------------------------------------------------
# read_distance.py    Macro read pin to capture register distance
# ----------------------------------------------------------------------------

import sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
limit = 150.0


# A cell with a clock input (flip-flop, latch, clock gate) ends the walk
def is_clocked(inst):
    return any(term.getMTerm().getSigType() == "CLOCK" for term in inst.getITerms())


def is_register(inst):
    name = inst.getMaster().getName()
    return "dfr" in name or "dfb" in name


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu


# Straight distance from the pin to the register's D pin, and the path
# length through every cell between them (pin to pin, each leg Manhattan)
worst = {}
worst_path = {}
others = []
for macro in block.getInsts():
    if not macro.getMaster().isBlock():
        continue
    for pin in macro.getITerms():
        pin_name = pin.getMTerm().getName()
        if "DOUT" not in pin_name or pin.getNet() is None:
            continue
        start = centre(pin)
        frontier = [(pin.getNet(), start, 0.0)]
        seen = set()
        depth = 0
        while frontier and depth < 12:
            following = []
            for net, origin, length in frontier:
                if net.getId() in seen:
                    continue
                seen.add(net.getId())
                for sink in net.getITerms():
                    if not sink.isInputSignal():
                        continue
                    inst = sink.getInst()
                    if inst.getMaster().isBlock():
                        continue
                    leg = length + manhattan(origin, centre(sink))
                    if is_clocked(inst):
                        if "collar" in inst.getName():
                            continue
                        sink_name = sink.getMTerm().getName()
                        distance = manhattan(start, centre(sink))
                        if sink_name != "D" or not is_register(inst):
                            others.append((macro.getName(), pin_name, inst.getName(), sink_name, depth, distance))
                            continue
                        key = macro.getName()
                        if distance > worst.get(key, (0.0,))[0]:
                            worst[key] = (distance, f"{pin_name} -> {inst.getName()}")
                        if leg > worst_path.get(key, (0.0,))[0]:
                            worst_path[key] = (leg, pin_name)
                        continue
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append((output.getNet(), centre(output), leg))
            frontier = following
            depth += 1

# Capture registers: reached on their D pin
print(f"{'macro':50s} {'distance':>9s} {'path':>9s}  worst register")
for name in sorted(worst):
    distance, text = worst[name]
    flag = "" if distance <= limit else "  over"
    print(f"{name:50s} {distance:9.1f} {worst_path[name][0]:9.1f}  {text}{flag}")
print("worst distance", round(max(value[0] for value in worst.values()), 1),
      "worst path", round(max(value[0] for value in worst_path.values()), 1))

# Other clocked sinks, not counted as capture registers
if others:
    print(f"other clocked sinks {len(others)}")
    for row in sorted(others, key=lambda row: -row[5])[:10]:
        print("  ", row[0], row[1], "->", row[2], row[3], "depth", row[4], f"{row[5]:.1f} um")
