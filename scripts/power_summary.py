# ----------------------------------------------------------------------------
# power_summary.py    Power figures, ratio and drop limits
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("power_dir", nargs="?", default="build/rosella/power")
parser.add_argument("--limits", default="signoff/rosella.limits.toml")
parser.add_argument("--config", default="signoff/rosella.toml")
arguments = parser.parse_args()
power_dir = arguments.power_dir

RUNS = ("workload", "capacity", "virus")
RAILS = ("VDD", "VSS")
SUPPLY_V = 1.2
BANK = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The specification asks the virus for 1.2 times the sustained power
RATIO_MIN = 1.2

# Pins annotated from the activity, as a share of all pins. The netlist
# pins that no run traces are the tie cells and unused outputs.
ANNOTATED_MIN = 0.9

problems = []


def fail(message):
    problems.append(message)


def present(name):
    path = os.path.join(power_dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        if f"{name} is missing or empty" not in problems:
            fail(f"{name} is missing or empty")
        return None
    return path


def read(name, size=-1):
    path = present(name)
    if path is None:
        return None
    with open(path, errors="replace") as handle:
        return handle.read(size)


# A figure is looked up by the label that starts its line, so that a line
# that is there but unreadable is told apart from one that is missing.
FLOAT = r"([-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?)"


def figure(text, name, label, pattern, what, group=1):
    if text is None:
        return None
    lines = [line for line in text.splitlines() if re.match(label, line)]
    if not lines:
        fail(f"{name} gives no {what}")
        return None
    match = re.match(pattern, lines[0])
    try:
        return float(match.group(group))
    except (AttributeError, ValueError):
        fail(f"{name} has an unreadable {what}: '{lines[0].strip()}'")
        return None


def setting(path, keys):
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle)
        for key in keys:
            value = value[key]
        return float(value)
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} gives no {'.'.join(keys)} ({error})")
        return None


DROP_PCT_MAX = setting(arguments.limits, ["limits", "ir_drop_pct"])
macro_mw = setting(arguments.config, ["power", "macro_mw", BANK])

# ============================================================================
# Runs and their activity
# ============================================================================

for run in RUNS:
    log = read(f"{run}.log")
    if log is not None:
        passed = re.search(r"^BENCH PASS$", log, re.M)
        broken = re.search(r"^(BENCH FAIL.*|%Error.*|POWER FAIL.*)$", log, re.M)
        if broken:
            fail(f"the {run} run failed: {broken.group(1)}")
        elif not passed:
            fail(f"the {run} run did not pass its bench")

    saif = read(f"{run}.saif", 1 << 16)
    if saif is not None:
        duration = re.search(r"\(DURATION\s+([0-9]+)\)", saif)
        if not duration or int(duration.group(1)) == 0:
            fail(f"{run}.saif has no duration")
        elif "(INSTANCE" not in saif:
            fail(f"{run}.saif holds no instance")

# ============================================================================
# Power by run
# ============================================================================

TOTAL = rf"^Total\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}"
power_mw = {}
annotated = {}
for run in RUNS:
    name = f"power_{run}.rpt"
    watts = figure(read(name), name, r"^Total\s", TOTAL, f"total power of {run}", group=4)
    power_mw[run] = None if watts is None else watts * 1e3
    if power_mw[run] is not None and power_mw[run] <= 0:
        fail(f"{name} gives no power for {run}")

    name = f"annotation_{run}.rpt"
    text = read(name)
    pins = figure(text, name, r"^\s*saif\s", rf"^\s*saif\s+{FLOAT}", f"annotated pins of {run}")
    left = figure(text, name, r"^\s*unannotated\s", rf"^\s*unannotated\s+{FLOAT}", f"unannotated pins of {run}")
    if pins is not None and left is not None:
        annotated[run] = pins / max(pins + left, 1)
        if annotated[run] < ANNOTATED_MIN:
            fail(f"only {100 * annotated[run]:.1f}% of pins annotated in {run}")

ratio = None
if power_mw.get("workload") and power_mw.get("virus") is not None:
    ratio = power_mw["virus"] / power_mw["workload"]
    if ratio < RATIO_MIN:
        fail(f"virus power is {ratio:.3f} times the workload, under {RATIO_MIN}")

# ============================================================================
# Added bank power
# ============================================================================

# The configuration states its macro power to two decimals
virus_log = read("virus.log")
accesses = figure(virus_log, "virus.log", r"^FIGURE bank_accesses_per_cycle\s",
                  rf"^FIGURE bank_accesses_per_cycle\s+{FLOAT}", "bank access figure")
analysis = read("analysis.rpt")
banks = figure(analysis, "analysis.rpt", r"^banks\s", rf"^banks\s+{FLOAT}", "bank count")
busy_bank_mw = figure(analysis, "analysis.rpt", r"^busy bank mW\s", rf"^busy bank mW\s+{FLOAT}", "busy bank power")
added_bank_mw = figure(analysis, "analysis.rpt", r"^added power per bank mW\s",
                       rf"^added power per bank mW\s+{FLOAT}", "added power per bank")
added_mw = figure(analysis, "analysis.rpt", r"^added bank power mW\s",
                  rf"^added bank power mW\s+{FLOAT}", "added bank power")
derived_mw = None
if None not in (accesses, banks, busy_bank_mw):
    derived_mw = (banks - accesses) * busy_bank_mw / banks
if None not in (derived_mw, macro_mw) and abs(derived_mw - macro_mw) > 0.005:
    fail(f"macro_mw of {macro_mw} mW does not match (banks - accesses) x {busy_bank_mw} mW / banks = {derived_mw:.3f}")
if None not in (added_bank_mw, macro_mw) and abs(added_bank_mw - macro_mw) > 0.0005:
    fail(f"the IR analysis added {added_bank_mw} mW a bank, not the configured {macro_mw}")

# ============================================================================
# Drop by rail
# ============================================================================

drop_mv = {}
drop_pct = {}
map_worst_mv = {}
for rail in RAILS:
    name = f"ir_{rail}.rpt"
    report = read(name)
    if report is not None and not re.search(rf"^Net\s*:\s*{rail}\s*$", report, re.M):
        fail(f"{name} holds no report of {rail}")
        continue
    worst = figure(report, name, r"^Worstcase IR drop", rf"^Worstcase IR drop\s*:\s*{FLOAT}\s*V", f"worst drop of {rail}")
    if worst is not None:
        drop_mv[rail] = worst * 1e3
        drop_pct[rail] = 100 * worst / SUPPLY_V
        if DROP_PCT_MAX is not None and drop_pct[rail] > DROP_PCT_MAX:
            fail(f"{rail} drops {drop_mv[rail]:.2f} mV, over {DROP_PCT_MAX}% of {SUPPLY_V} V")

    # The report rounds to three digits
    if present(f"ir_{rail}.png") is None:
        continue
    table = read(f"ir_{rail}_map.csv")
    if table is None:
        continue
    try:
        rows = [line.split(",") for line in table.splitlines()[1:] if line]
        map_worst_mv[rail] = max(float(row[2]) for row in rows)
    except (IndexError, ValueError):
        fail(f"ir_{rail}_map.csv is not a drop table")
        continue
    if rail in drop_mv and abs(map_worst_mv[rail] - drop_mv[rail]) > max(0.01, 0.006 * drop_mv[rail]):
        fail(f"the {rail} map peaks at {map_worst_mv[rail]:.3f} mV, the report at {drop_mv[rail]:.3f} mV")

# ============================================================================
# Steps
# ============================================================================

steps = []
for step in ("bench",) + RUNS + ("analysis",):
    path = os.path.join(power_dir, "times", f"{step}.txt")
    text = open(path).read() if os.path.isfile(path) else ""
    clock = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\):\s*(\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\):\s*([0-9]+)", text)
    seconds = None
    if clock:
        seconds = sum(float(part) * 60 ** k for k, part in enumerate(reversed(clock.group(1).split(":"))))
    steps.append((step, seconds, int(memory.group(1)) / 1e6 if memory else None))

# ============================================================================
# Report
# ============================================================================


def shown(value, form):
    return "missing" if value is None else format(value, form)


def verdict(ok):
    return "" if ok is None else "pass" if ok else "FAIL"


limit_mv = None if DROP_PCT_MAX is None else DROP_PCT_MAX / 100 * SUPPLY_V * 1e3
lines = [f"{'Figure':<34}{'Value':>12}{'Limit':>12}  Result"]
for run in RUNS:
    lines.append(f"{run + ' power mW':<34}{shown(power_mw.get(run), '.3f'):>12}")
lines.append(f"{'virus / workload':<34}{shown(ratio, '.3f'):>12}{'>= ' + str(RATIO_MIN):>12}  "
             f"{verdict(None if ratio is None else ratio >= RATIO_MIN)}")
lines.append(f"{'bank accesses per cycle':<34}{shown(accesses, '.3f'):>12}")
lines.append(f"{'added power per bank mW':<34}{shown(added_bank_mw, '.3f'):>12}{shown(derived_mw, '.3f'):>12}  "
             f"{verdict(None if None in (derived_mw, macro_mw) else abs(derived_mw - macro_mw) <= 0.005)}")
lines.append(f"{'added bank power mW':<34}{shown(added_mw, '.3f'):>12}")
ir_power = None if None in (power_mw.get("virus"), added_mw) else power_mw["virus"] + added_mw
lines.append(f"{'IR analysis power mW':<34}{shown(ir_power, '.3f'):>12}")
for rail in RAILS:
    ok = None if rail not in drop_pct or DROP_PCT_MAX is None else drop_pct[rail] <= DROP_PCT_MAX
    lines.append(f"{rail + ' worst drop mV':<34}{shown(drop_mv.get(rail), '.3f'):>12}{shown(limit_mv, '.2f'):>12}")
    lines.append(f"{rail + ' worst drop %':<34}{shown(drop_pct.get(rail), '.3f'):>12}"
                 f"{'<= ' + shown(DROP_PCT_MAX, ''):>12}  {verdict(ok)}")
    lines.append(f"{rail + ' worst drop in map mV':<34}{shown(map_worst_mv.get(rail), '.3f'):>12}")
for run in RUNS:
    share = None if run not in annotated else 100 * annotated[run]
    lines.append(f"{run + ' pins annotated %':<34}{shown(share, '.1f'):>12}{'>= ' + str(int(100 * ANNOTATED_MIN)):>12}  "
                 f"{verdict(None if share is None else share >= 100 * ANNOTATED_MIN)}")
lines.append("")
lines.append(f"{'Step':<34}{'Wall s':>12}{'Peak GB':>12}")
for step, seconds, gigabytes in steps:
    lines.append(f"{step:<34}{shown(seconds, '.0f'):>12}{shown(gigabytes, '.2f'):>12}")
lines.append("")
lines.append("Virus power is measured from its activity. The IR analysis adds the configured "
             f"{shown(macro_mw, '.2f')} mW to each bank, so that the drop is for every bank busy.")
lines.append("")
for problem in problems:
    lines.append(f"FAIL {problem}")
lines.append("POWER FAIL" if problems else "POWER PASS")

os.makedirs(power_dir, exist_ok=True)
with open(os.path.join(power_dir, "summary.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
