# ----------------------------------------------------------------------------
# track_cost.py    Signal tracks taken by the rail end straps
# ----------------------------------------------------------------------------

import math
import sys

report = sys.argv[1]

# Tracks, pads and spacing in um
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
SPACING = 0.21
HALF_WIRE = 0.10
PAD_WIDTH = {10.0: 9.72, 5.0: 4.80}
PAD_HEIGHT = {"Metal3": 0.29, "Metal5": 0.62}

print(f"{'rail':<5}{'end':<6}{'edge um':>9}{'width':>7}{'height':>8}{'stacks':>7}"
      f"{'M2/M4 tracks':>13}{'M2/M4 track um':>15}{'M3 track um':>12}{'M5 track um':>12}")
totals = [0, 0, 0, 0, 0]
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 11 or fields[0] not in ("VDD", "VSS"):
            continue
        rail, side, edge, x, width, low, high = fields[0], fields[1], *map(float, fields[2:7])
        stacks = int(fields[8])
        pad = PAD_WIDTH[width]
        blocked = pad + 2 * (SPACING + HALF_WIRE)

        # Vertical layers lose every track through the pad column over the
        # whole strap, since a stack sits on each rail of the net.
        vertical = math.floor(blocked / PITCH["Metal2"])
        height = high - low
        vertical_um = vertical * height

        # Horizontal layers lose the tracks at each pad over its length
        metal3 = math.ceil((PAD_HEIGHT["Metal3"] + 2 * (SPACING + HALF_WIRE)) / PITCH["Metal3"]) * blocked * stacks
        metal5 = math.ceil((PAD_HEIGHT["Metal5"] + 2 * (SPACING + HALF_WIRE)) / PITCH["Metal5"]) * blocked * stacks
        print(f"{rail:<5}{side:<6}{edge:>9.2f}{width:>7.1f}{height:>8.1f}{stacks:>7}"
              f"{vertical:>13}{vertical_um:>15.0f}{metal3:>12.0f}{metal5:>12.0f}")
        for index, value in enumerate((stacks, vertical, vertical_um, metal3, metal5)):
            totals[index] += value
print(f"{'total':<11}{'':>9}{'':>7}{'':>8}{totals[0]:>7}{totals[1]:>13}{totals[2]:>15.0f}{totals[3]:>12.0f}{totals[4]:>12.0f}")
