# ----------------------------------------------------------------------------
# check_layout.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]

# ============================================================================
# Targets
# ============================================================================

DIE_UM = (3385.44, 2116.80)
DIE_AREA_UM2 = (7159000, 7173500)
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
FROZEN_CELL_AREA_UM2 = 1768693
KEEPOUT_WIDTH = 0.18
KEEPOUT_HEIGHT = 0.22
CHANNEL_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
TAPS_PER_EDGE = 3
CHAINS = 8
CHAIN_SPREAD = 0.05
WEST_PINS = ["tone_*", "din_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in"]
EAST_PINS = ["dout_*", "scan_out"]
NORTH_PINS = ["s_axi_*", "aclk", "aresetn", "tck", "trst_n", "tms", "tdi", "tdo", "tdo_en"]
SCAN_CLOCKS = ["clk", "aclk"]
LOCKUP = "sg13g2_dllrq_1"

tech = Tech()
design = Design(tech)
if not os.path.isfile(database):
    sys.exit(f"LAYOUT CHECK FAIL  {database}  no database")
design.readDb(database)
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
db_tech = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
results = []


def setting(name):
    return design.evalTclString("set " + name)


def check(name, passed, detail=""):
    results.append((name, bool(passed), detail))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master.getName()) is not None


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            yield step.shape


def base_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


# ============================================================================
# Flow settings
# ============================================================================

check("setting die", abs(float(setting("floorplan(die_width)")) - DIE_UM[0]) < 1e-6
      and abs(float(setting("floorplan(die_height)")) - DIE_UM[1]) < 1e-6,
      f"{setting('floorplan(die_width)')} x {setting('floorplan(die_height)')} um")
check("setting keep-out",
      float(setting("floorplan(keepout_width)")) >= KEEPOUT_WIDTH
      and float(setting("floorplan(keepout_height)")) >= KEEPOUT_HEIGHT,
      f"{setting('floorplan(keepout_width)')} x {setting('floorplan(keepout_height)')}")
check("setting channel", float(setting("floorplan(channel)")) >= CHANNEL_UM,
      setting("floorplan(channel)"))
check("setting signal layers",
      setting("signal_layer_min") in SIGNAL_LAYERS and setting("signal_layer_max") in SIGNAL_LAYERS,
      f"{setting('signal_layer_min')}-{setting('signal_layer_max')}")
pin_layers = [setting("pins(layer_west)"), setting("pins(layer_east)")] + setting("pins(layer_north)").split()
check("setting pin layers", all(layer in SIGNAL_LAYERS for layer in pin_layers), " ".join(pin_layers))
check("setting chains", int(setting("scan(chains)")) == CHAINS
      and float(setting("scan(balance)")) <= CHAIN_SPREAD,
      f"{setting('scan(chains)')} chains, {setting('scan(balance)')}")
check("setting taps", int(setting("pdn(taps_north)")) == TAPS_PER_EDGE
      and int(setting("pdn(taps_south)")) == TAPS_PER_EDGE)

# ============================================================================
# Outline and utilization
# ============================================================================

die = box_tuple(block.getDieArea())
core = box_tuple(block.getCoreArea())
die_w = (die[2] - die[0]) / dbu
die_h = (die[3] - die[1]) / dbu
check("die", DIE_AREA_UM2[0] <= die_w * die_h <= DIE_AREA_UM2[1],
      f"{die_w:.2f} x {die_h:.2f} um, {die_w * die_h:.0f} um2, {die_w / die_h:.4f}:1")

blockages = [box_tuple(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
corner = [b for b in blockages if b[0] <= die[0] and b[1] <= die[1]]
keep = corner[0] if corner else None
check("keep-out blockage", keep is not None)
if keep is None:
    keep = (0, 0, 0, 0)
keep_w = (keep[2] - die[0]) / dbu
keep_h = (keep[3] - die[1]) / dbu
check("keep-out size",
      keep_w >= KEEPOUT_WIDTH * die_w and keep_w <= KEEPOUT_WIDTH * die_w + 1.0
      and keep_h >= KEEPOUT_HEIGHT * die_h and keep_h <= KEEPOUT_HEIGHT * die_h + 4.0,
      f"{keep_w:.2f} x {keep_h:.2f} um, {100 * keep_w / die_w:.2f} % x {100 * keep_h / die_h:.2f} %")

core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
keep_core = (max(0, min(keep[2], core[2]) - core[0]) * max(0, min(keep[3], core[3]) - core[1])) / dbu / dbu
free = core_area - keep_core
macro_area = 0.0
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += size
    elif not master.isFiller() and not master.getName().startswith("sg13g2_decap"):
        cell_area += size
# The outline was sized on the frozen netlist's cells at the floorplan. A
# later netlist fills the same die further, up to the placer's density.
frozen_util = (FROZEN_CELL_AREA_UM2 + macro_area) / free
check("utilization at freeze", abs(frozen_util - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{100 * frozen_util:.2f} % on the frozen netlist's {FROZEN_CELL_AREA_UM2} um2 of cells")
density = float(setting("place(density)"))
sized = odb.dbDoubleProperty_find(block, "floorplan_cell_area")
if sized is None:
    check("utilization at floorplan", False, "no floorplan_cell_area on the block")
else:
    floorplan_util = (sized.getValue() + macro_area) / free
    check("utilization at floorplan", UTILIZATION - UTILIZATION_TOLERANCE <= floorplan_util < density
          and sized.getValue() <= cell_area + 1.0,
          f"{100 * floorplan_util:.2f} % on {sized.getValue():.0f} um2 of netlist cells, "
          f"placement density {100 * density:.0f} %")
placed_util = (cell_area + macro_area) / free
check("utilization placed", placed_util >= UTILIZATION - UTILIZATION_TOLERANCE,
      f"{100 * placed_util:.2f} % (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

# ============================================================================
# Keep-out contents
# ============================================================================

layers_blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box_tuple(box) == keep or (box.xMin() <= keep[0] and box.yMin() <= keep[1]
                                  and box.xMax() >= keep[2] and box.yMax() >= keep[3]):
        layers_blocked.add(box.getTechLayer().getName())
missing = [layer for layer in ALL_LAYERS if layer not in layers_blocked]
check("keep-out obstructions", not missing, "missing " + " ".join(missing) if missing else "every layer")

cells_in = [i.getName() for i in block.getInsts() if overlaps(box_tuple(i.getBBox()), keep)]
check("keep-out cells", not cells_in, ", ".join(cells_in[:3]))
rows_in = [r.getName() for r in block.getRows() if overlaps(box_tuple(r.getBBox()), keep)]
check("keep-out rows", not rows_in, ", ".join(rows_in[:3]))

metal_in = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box_tuple(box), keep):
                metal_in.append(net.getName())
                break
    wire = net.getWire()
    if wire is not None:
        for shape in wire_boxes(wire):
            if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), keep):
                metal_in.append(net.getName())
                break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(box_tuple(box), keep):
                metal_in.append(bterm.getName() + " (pin)")
check("keep-out metal", not metal_in, ", ".join(sorted(set(metal_in))[:4]))

# ============================================================================
# Macros
# ============================================================================

patterns = [("bank", r"g_bank\\?\[(\d+)\\?\]"), ("flag", r"g_copy\\?\[(\d+)\\?\]"),
            ("lane", r"g_lane\\?\[(\d+)\\?\]")]
roles = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for prefix, pattern in patterns:
        found = re.search(pattern, inst.getName())
        if found:
            roles[prefix + found.group(1)] = inst
            break
expected = [f"bank{i}" for i in range(10)] + ["flag0", "flag1", "lane0", "lane1"]
check("macro roles", sorted(roles) == sorted(expected),
      f"{len(roles)} of {len(expected)}" + (" extra " + " ".join(sorted(set(roles) - set(expected)))
                                            if set(roles) - set(expected) else ""))

grid = db_tech.getManufacturingGrid()
channel = int(CHANNEL_UM * dbu) - 1
row_height = max(r.getSite().getHeight() for r in block.getRows()) if list(block.getRows()) else 0
boxes = {role: box_tuple(inst.getBBox()) for role, inst in roles.items()}


def orient_is(role, value):
    return role in roles and roles[role].getOrient() == value


def macro_rule(role, condition, detail=""):
    if role not in roles:
        check(f"macro {role}", False, "missing")
        return
    check(f"macro {role}", condition(boxes[role]),
          f"{roles[role].getOrient()} at ({boxes[role][0] / dbu:.2f}, {boxes[role][1] / dbu:.2f}) {detail}")


north = [f"bank{i}" for i in range(5)]
south = [f"bank{i}" for i in range(5, 9)]
if all(r in roles for r in expected):
    north_bottom = min(boxes[r][1] for r in north)
    south_top = max(boxes[r][3] for r in south)
    for index, role in enumerate(north):
        left = boxes[north[index - 1]][2] if index else core[0]
        macro_rule(role, lambda b, left=left, index=index: orient_is(role, "R0")
                   and core[3] - b[3] < row_height + 1 and b[0] >= left
                   and (index != 2 or b[0] - left >= float(setting("floorplan(axi_channel)")) * dbu - 1),
                   "north strip, pins south")
    for index, role in enumerate(south):
        left = boxes[south[index - 1]][2] if index else keep[2]
        macro_rule(role, lambda b, left=left: orient_is(role, "MX")
                   and b[1] - core[1] < row_height + 1 and b[0] - left >= channel,
                   "south strip, pins north")
    macro_rule("bank9", lambda b: orient_is("bank9", "MX") and b[2] <= keep[2]
               and b[1] - keep[3] >= channel, "above the keep-out, pins north")
    for role in ("flag0", "flag1"):
        macro_rule(role, lambda b, role=role: orient_is(role, "R0") and (b[0] + b[2]) / 2 < die[2] / 2
                   and b[1] - south_top >= channel and north_bottom - b[3] >= channel,
                   "middle band west, pins south")
    north_east = max(boxes[r][2] for r in north)
    south_east = max(boxes[r][2] for r in south)
    macro_rule("lane0", lambda b: orient_is("lane0", "R0") and b[0] - north_east >= channel
               and core[3] - b[3] < row_height + 1, "northeast corner, pins south")
    macro_rule("lane1", lambda b: orient_is("lane1", "MX") and b[0] - south_east >= channel
               and b[1] - core[1] < row_height + 1, "southeast corner, pins north")

off_grid = [r for r, i in roles.items() if i.getLocation()[0] % grid or i.getLocation()[1] % grid]
check("macros on grid", not off_grid, " ".join(off_grid))
loose = [r for r, i in roles.items() if i.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
check("macros fixed", not loose, " ".join(loose))
close = []
ordered = sorted(boxes)
for i, first in enumerate(ordered):
    for second in ordered[i + 1:]:
        a, b = boxes[first], boxes[second]
        if max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3]) < channel:
            close.append(f"{first}/{second}")
check("macro channels", not close, " ".join(close))

# ============================================================================
# Pins
# ============================================================================

bank1_right = boxes["bank1"][2] if "bank1" in boxes else die[2]
bank2_left = boxes["bank2"][0] if "bank2" in boxes else die[0]
wrong_side = []
wrong_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = base_name(bterm.getName())
    pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not pins:
        wrong_side.append(bterm.getName() + " unplaced")
        continue
    for box in pins:
        b = box_tuple(box)
        if box.getTechLayer().getName() not in SIGNAL_LAYERS:
            wrong_layer.append(bterm.getName())
        if any(fnmatch.fnmatchcase(name, p) for p in WEST_PINS):
            good = b[0] == die[0] and b[1] >= keep[3]
        elif any(fnmatch.fnmatchcase(name, p) for p in EAST_PINS):
            good = b[2] == die[2]
        elif any(fnmatch.fnmatchcase(name, p) for p in NORTH_PINS):
            good = b[3] == die[3] and b[0] >= bank1_right and b[2] <= bank2_left
        else:
            good = False
        if not good:
            wrong_side.append(bterm.getName())
check("pin sides", not wrong_side, ", ".join(wrong_side[:4]))
check("pin layers", not wrong_layer, ", ".join(wrong_layer[:4]))

# ============================================================================
# Routing layers
# ============================================================================

high_layers = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    for guide in net.getGuides():
        if guide.getLayer().getName() not in SIGNAL_LAYERS:
            high_layers.add(guide.getLayer().getName())
    wire = net.getWire()
    if wire is not None:
        for shape in wire_boxes(wire):
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                high_layers.add(layer.getName())
check("signal routing layers", not high_layers, " ".join(sorted(high_layers)))

# ============================================================================
# Supply taps
# ============================================================================

for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    boxes_top = [box_tuple(box) for bpin in (bterm.getBPins() if bterm else [])
                 for box in bpin.getBoxes()]
    layers = {box.getTechLayer().getName() for bpin in (bterm.getBPins() if bterm else [])
              for box in bpin.getBoxes()}
    north_taps = [b for b in boxes_top if b[3] == die[3]]
    south_taps = [b for b in boxes_top if b[1] == die[1] and b[0] >= keep[2]]
    check(f"taps {net_name}",
          len(boxes_top) == 2 * TAPS_PER_EDGE and layers == {"TopMetal2"}
          and len(north_taps) == TAPS_PER_EDGE and len(south_taps) == TAPS_PER_EDGE,
          f"{len(north_taps)} north, {len(south_taps)} south, {len(boxes_top)} pins on {' '.join(sorted(layers))}")

# ============================================================================
# Tap straps
# ============================================================================

# The north taps aim at 1/6, 1/2 and 5/6 of the die width, the south taps
# at the same fractions of the span east of the keep-out. Each target must
# have a tap on its rail's nearest TopMetal1 strap, and no strap two taps.
spans = {"north": (die[0], die[2]), "south": (keep[2], die[2])}
fractions = [(2 * i + 1) / (2 * TAPS_PER_EDGE) for i in range(TAPS_PER_EDGE)]


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return (via.getBottomLayer().getName(), via.getTopLayer().getName()) if via else (None, None)


def inside(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    bterm = block.findBTerm(net_name)
    shapes = [box for swire in (net.getSWires() if net else []) for box in swire.getWires()]
    straps = [box_tuple(box) for box in shapes if not box.isVia() and box.getTechLayer().getName() == "TopMetal1"]
    vias = [box_tuple(box) for box in shapes if box.isVia() and via_layers(box) == ("TopMetal1", "TopMetal2")]
    pins = [box_tuple(box) for bpin in (bterm.getBPins() if bterm else []) for box in bpin.getBoxes()
            if box.getTechLayer().getName() == "TopMetal2"]

    for edge in ("north", "south"):
        if edge == "north":
            edge_straps = [s for s in straps if s[3] >= die[3]]
            edge_pins = [p for p in pins if p[3] == die[3]]
        else:
            edge_straps = [s for s in straps if s[1] <= die[1] and s[0] >= keep[2]]
            edge_pins = [p for p in pins if p[1] == die[1] and p[0] >= keep[2]]

        def strap_of(pin):
            under = [s for s in edge_straps if s[0] <= pin[0] and pin[2] <= s[2]
                     and any(inside(v, pin) and s[0] <= v[0] and v[2] <= s[2] for v in vias)]
            return under[0] if under else None

        carried = [strap_of(p) for p in edge_pins]
        loose = [f"{p[0] / dbu:.2f}" for p, s in zip(edge_pins, carried) if s is None]
        shared = len({s for s in carried if s is not None}) < len([s for s in carried if s is not None])
        check(f"tap pins {net_name} {edge}",
              len(edge_pins) == TAPS_PER_EDGE and not loose and not shared,
              f"{len(edge_pins)} pins at x " + " ".join(f"{p[0] / dbu:.2f}" for p in sorted(edge_pins))
              + (f", off a strap at {' '.join(loose)}" if loose else "")
              + (", two on one strap" if shared else ""))

        # Two TopVia2 arrays that overlap merge their cuts, which breaks
        # TV2.a and TV2.b (run signoff-1).
        stacked = [f"{p[0] / dbu:.2f}" for p in edge_pins
                   if sum(1 for v in vias if overlaps(v, p)) != 1]
        check(f"tap vias {net_name} {edge}", edge_pins and not stacked,
              f"{len(edge_pins)} taps" + (f", not one TopVia2 array at x {' '.join(stacked)}" if stacked else ", one TopVia2 array each"))

        low, high = spans[edge]
        for index, fraction in enumerate(fractions):
            target = low + fraction * (high - low)
            nearest = min(edge_straps, key=lambda s: abs((s[0] + s[2]) / 2 - target), default=None)
            found = nearest is not None and nearest in carried
            where = f"strap at {(nearest[0] + nearest[2]) / 2 / dbu:.2f}" if nearest else "no strap"
            check(f"tap {net_name} {edge} {index + 1}", found,
                  f"target {target / dbu:.2f} um, nearest {where}" + ("" if found else ", no tap on it"))

# ============================================================================
# Scan chains
# ============================================================================

swap = setting("scan(swap)").split()
scan_masters = set(swap[1::2])
excluded = [re.compile(re.escape(p) + r"[./]") for p in setting("scan(excluded)").split()]
sync_first = re.compile(r"[./]stage1(_reg)?(\\?\[\d+\\?\])?(\$\w+)?$")


def clock_root(net, depth=0):
    while net is not None and depth < 64:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        pin = inst.findITerm("CLK")
        if pin is None:
            inputs = [i for i in inst.getITerms() if i.isInputSignal()]
            pin = inputs[0] if len(inputs) == 1 else None
        if pin is None:
            return None
        net = pin.getNet()
        depth += 1
    return None


def port(name, index):
    return block.findBTerm(f"{name}[{index}]") or block.findBTerm(f"{name}\\[{index}\\]")


def follow(net):
    # Next scan element on a net, through buffers that repair may have added
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD" and master in scan_masters:
            return inst, "flop"
        if master == LOCKUP and pin == "D":
            return inst, "lockup"
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and (is_buffer(inst.getMaster())):
            outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
            if outputs and outputs[0].getNet() is not None:
                found = follow(outputs[0].getNet())
                if found[0] is not None:
                    return found
    return None, None


def reaches_port(net, target, depth=0):
    if net is None or depth > 8:
        return False
    if any(b.getName() == target.getName() for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst.getMaster()):
            outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
            if outputs and reaches_port(outputs[0].getNet(), target, depth + 1):
                return True
    return False


scan_flops = {i.getName() for i in block.getInsts()
              if i.getMaster().getName() in scan_masters and not any(p.match(i.getName()) for p in excluded)}
seen = set()
lengths = []
chain_faults = []
for index in range(CHAINS):
    scan_in = port(setting("scan(in_port)"), index)
    scan_out = port(setting("scan(out_port)"), index)
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        chain_faults.append(f"chain {index} has no ports")
        lengths.append(0)
        continue
    net = scan_in.getNet()
    count = 0
    domain = None
    last = None
    while True:
        inst, kind = follow(net)
        if inst is None:
            break
        if kind == "lockup":
            net = inst.findITerm("Q").getNet()
            domain = "lockup"
            continue
        if inst.getName() in seen:
            chain_faults.append(f"chain {index} loops at {inst.getName()}")
            break
        seen.add(inst.getName())
        this_domain = clock_root(inst.findITerm("CLK").getNet())
        if this_domain not in SCAN_CLOCKS:
            chain_faults.append(f"chain {index} holds {inst.getName()} on clock {this_domain}")
        if domain not in (None, "lockup") and this_domain != domain:
            chain_faults.append(f"chain {index} changes clock without a lockup at {inst.getName()}")
        domain = this_domain
        count += 1
        last = inst
        net = inst.findITerm("Q").getNet()
        if net is None:
            break
    if last is None or not reaches_port(last.findITerm("Q").getNet(), scan_out):
        chain_faults.append(f"chain {index} does not end on {scan_out.getName() if scan_out else 'scan_out'}")
    elif sync_first.search(last.getName()):
        chain_faults.append(f"chain {index} ends on {last.getName()}")
    lengths.append(count)

off_chain = scan_flops - seen
stray = seen - scan_flops
check("chains stitched", not chain_faults and not off_chain and not stray,
      "; ".join(chain_faults[:3]) + (f"; {len(off_chain)} scan flip-flops off every chain" if off_chain else "")
      + (f"; {len(stray)} excluded flip-flops on a chain" if stray else ""))
spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
check("chain lengths", spread <= CHAIN_SPREAD, f"{min(lengths)} to {max(lengths)}, {100 * spread:.2f} %")
def driven_from(net, target, depth=0):
    if net is None or depth > 16:
        return False
    if any(b.getName() == target for b in net.getBTerms()):
        return True
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster()):
        return False
    inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
    return driven_from(inputs[0].getNet(), target, depth + 1)


enable_name = setting("scan(enable_port)")
unenabled = [name for name in scan_flops
             if not driven_from(block.findInst(name).findITerm("SCE").getNet(), enable_name)]
check("scan enables", not unenabled, ", ".join(unenabled[:3]))

plain_masters = set(swap[0::2])
tap_clocks = setting("scan(tap_clocks)").split()
plain = [i.getName() for i in block.getInsts() if i.getMaster().getName() in plain_masters
         and not any(p.match(i.getName()) for p in excluded)
         and clock_root(i.findITerm("CLK").getNet()) not in tap_clocks]
check("scan flip-flops", not plain, f"{len(plain)} plain outside the TAP" + (f", first {plain[0]}" if plain else ""))

# ============================================================================
# Macro read pins
# ============================================================================

# Each read pin drives one buffer and nothing else, within the read limit
read_master = setting("place(read_buffer)")
read_limit = float(setting("place(read_limit)"))
read_faults = []
read_pins = 0
farthest = 0.0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        if "DOUT" not in iterm.getMTerm().getName() or iterm.getNet() is None:
            continue
        read_pins += 1
        sinks = [term for term in iterm.getNet().getITerms() if term.isInputSignal()]
        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if len(sinks) != 1 or sinks[0].getInst().getMaster().getName() != read_master:
            read_faults.append(f"{name} drives {len(sinks)} pins")
            continue
        pin_box = box_tuple(iterm.getBBox())
        buffer_box = box_tuple(sinks[0].getInst().getBBox())
        reach = (abs(pin_box[0] + pin_box[2] - buffer_box[0] - buffer_box[2])
                 + abs(pin_box[1] + pin_box[3] - buffer_box[1] - buffer_box[3])) / 2 / dbu
        farthest = max(farthest, reach)
        if reach > read_limit:
            read_faults.append(f"{name} buffer at {reach:.1f} um")
check("read pin buffers", read_pins > 0 and not read_faults,
      f"{read_pins} pins, farthest {farthest:.1f} um" + (f"; {len(read_faults)} faults, first {read_faults[0]}" if read_faults else ""))

# ============================================================================
# Strong clock cells
# ============================================================================

# Two strong clock cells in the same or adjacent rows share a Metal1 rail,
# and must stand apart along it by the larger of their masters' distances.
# A clock gate's current lies below the bound that sets the distances, so
# a pair with a gate needs none.
distance_words = setting("spread(distance)").split()
strong_distance = {master: float(value) for master, value in zip(distance_words[0::2], distance_words[1::2])}
strong_names = setting("spread(names)").split()
rows = list(block.getRows())
row_height = rows[0].getSite().getHeight()
row_origin = rows[0].getBBox().yMin()


def is_strong(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    if not outputs or outputs[0].getNet().getSigType() != "CLOCK":
        return False
    return inst.getMaster().getName() in strong_distance or any(fnmatch.fnmatchcase(inst.getName(), p) for p in strong_names)


strong = []
for inst in block.getInsts():
    if is_strong(inst):
        box = inst.getBBox()
        need = strong_distance.get(inst.getMaster().getName(), 0.0)
        strong.append((round((box.yMin() - row_origin) / row_height), (box.xMin() + box.xMax()) / 2 / dbu, need, inst.getName()))
by_row = {}
for row, centre, need, name in strong:
    by_row.setdefault(row, []).append((centre, need, name))
close_pairs = []
for row, cells in by_row.items():
    for other_row in (row, row + 1):
        others = by_row.get(other_row, [])
        for centre, need, name in cells:
            for other_centre, other_need, other_name in others:
                if other_row == row and other_name <= name:
                    continue
                if need == 0 or other_need == 0:
                    continue
                gap = abs(centre - other_centre)
                if gap < max(need, other_need):
                    close_pairs.append((gap - max(need, other_need), gap, name, other_name))
close_pairs.sort()
check("strong clock cells apart", not close_pairs,
      f"{len(strong)} cells, {len(close_pairs)} pairs too close"
      + (f", worst {close_pairs[0][2]} and {close_pairs[0][3]} {close_pairs[0][1]:.2f} um apart" if close_pairs else ""))

# ============================================================================
# Verdict
# ============================================================================

width = max(len(name) for name, _, _ in results)
for name, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
failed = [name for name, passed, _ in results if not passed]
print(f"\nLAYOUT CHECK {'PASS' if not failed else 'FAIL'} ({len(results) - len(failed)} of {len(results)})")
if failed:
    sys.exit(1)
