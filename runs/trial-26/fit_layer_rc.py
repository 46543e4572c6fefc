# fit_layer_rc.py    Resistance and capacitance per um of each layer, fitted
#                    to an extraction
#
# Usage: python3 fit_layer_rc.py LENGTHS.csv ROUTED.spef [NET]
# LENGTHS.csv comes from net_lengths.py on the routed database. Each net's
# extracted total capacitance (scaled by the file's C_UNIT) and the sum of
# its resistors are fitted, by least squares, to its length on each layer
# (and its via count, for resistance). Prints the fit next to the
# platform's set_layer_rc values, in set_layer_rc's units (kohm/um, pF/um),
# and the ratio of extracted to estimated wire capacitance and resistance,
# by the net's longest layer, under both. NET prints that net's figures.
import csv
import re
import sys
import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM = {"Metal2": (2.53519e-03, 1.69121e-04), "Metal3": (1.54329e-03, 1.82832e-04),
            "Metal4": (6.31424e-04, 1.66454e-04), "Metal5": (6.84051e-04, 8.57431e-05)}


def read_spef(path, wanted):
    names, totals, resistance = {}, {}, {}
    c_unit, r_unit = 1.0, 1.0
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and section is None:
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                net = name if name in wanted else None
                if net:
                    totals[net] = float(total) * c_unit
                    resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net, section = None, "done"
            elif section == "res" and net and line.strip() and not line.startswith("*"):
                resistance[net] += float(line.split()[3]) * r_unit
    return totals, resistance


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    wanted = {row["net"] for row in rows}
    totals, resistance = read_spef(sys.argv[2], wanted)
    rows = [row for row in rows if row["net"] in totals and sum(float(row[l]) for l in LAYERS) > 20]
    if len(rows) < 100:
        print(f"only {len(rows)} nets matched the extraction: no fit")
        sys.exit(1)
    length = numpy.array([[float(row[l]) for l in LAYERS] for row in rows])
    vias = numpy.array([float(row["vias"]) for row in rows])
    metal1 = numpy.array([float(row["Metal1"]) for row in rows])
    cap = numpy.array([totals[row["net"]] for row in rows])
    res = numpy.array([resistance[row["net"]] for row in rows])
    cap_fit, *_ = numpy.linalg.lstsq(numpy.column_stack([length, metal1, numpy.ones(len(rows))]), cap, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(numpy.column_stack([length, vias, metal1]), res, rcond=None)
    print(f"{len(rows)} nets over 20 um on Metal2 to Metal5")
    print(f"{'layer':8s} {'R fit':>11s} {'R platform':>11s} {'C fit':>11s} {'C platform':>11s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {res_fit[index]:11.4e} {PLATFORM[layer][0]:11.4e} {cap_fit[index]:11.4e} {PLATFORM[layer][1]:11.4e}")
    print(f"via R fit {res_fit[4]:.4e} kohm, Metal1 C fit {cap_fit[4]:.4e} pF/um, C offset {cap_fit[5]:.4e} pF")
    platform_c = length @ numpy.array([PLATFORM[l][1] for l in LAYERS])
    platform_r = length @ numpy.array([PLATFORM[l][0] for l in LAYERS]) + 2e-3 * vias
    fitted_c = numpy.column_stack([length, metal1, numpy.ones(len(rows))]) @ cap_fit
    fitted_r = numpy.column_stack([length, vias, metal1]) @ res_fit
    longest = length.argmax(axis=1)
    print(f"{'longest':8s} {'nets':>6s} {'C/plat':>7s} {'C/fit':>7s} {'R/plat':>7s} {'R/fit':>7s}")
    for index, layer in enumerate(LAYERS):
        pick = longest == index
        if pick.sum() == 0:
            continue
        print(f"{layer:8s} {pick.sum():6d} {cap[pick].sum() / platform_c[pick].sum():7.3f} "
              f"{cap[pick].sum() / fitted_c[pick].sum():7.3f} {res[pick].sum() / platform_r[pick].sum():7.3f} "
              f"{res[pick].sum() / fitted_r[pick].sum():7.3f}")
    for row in rows:
        if len(sys.argv) > 3 and row["net"] == sys.argv[3]:
            print(sys.argv[3], row, "C", totals[row["net"]], "R", resistance[row["net"]])


main()
