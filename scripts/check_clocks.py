# ----------------------------------------------------------------------------
# check_clocks.py    Clock tree latencies and macro clock advance
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spef", help="extracted parasitics of the slow corner")
arguments = parser.parse_args()

# ============================================================================
# Clocks
# ============================================================================

CLOCKS = ["clk", "aclk", "tck"]
MACRO_CLOCK = "clk"
SYNCHRONOUS = ("aclk", "clk")

# Targets of the specification, section 12.1, slow corner
# The clock plan (CLOCK_PLAN=1) is held to its own, tighter targets
PLAN = os.environ.get("CLOCK_PLAN") == "1"
INSERTION_MAX_NS = {"clk": 2.6 if PLAN else 4.0}
SKEW_MAX_NS = 0.45 if PLAN else 0.97
SYNCHRONOUS_GAP_NS = 0.1
ADVANCE_NS = (0.45, 0.75)

# ============================================================================
# Database, slow corner and constraints
# ============================================================================

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
design.evalTclString("source flow/settings.tcl")
design.evalTclString("foreach lib $slow_libs { read_liberty $lib }")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc $sdc_func")
design.evalTclString("source $rc_script")
block = design.getBlock()
results = []


def check(name, passed, detail=""):
    results.append((name, "PASS" if passed else "FAIL", detail))


def report(name, detail):
    results.append((name, "INFO", detail))


# ============================================================================
# Parasitics
# ============================================================================

# Drivers that the SPEF leaves bare, where a clock reaches them
UNANNOTATED_CLOCK_DRIVERS = """
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] "\\n"]
    set bare {}
    foreach line $lines {
      set name [string map {[ \\[ ] \\]} [string trim $line]]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      if {$driver ne "" && ![catch {get_property $driver clocks} clocks] && $clocks ne ""} {
        lappend bare [get_full_name $driver]
      }
    }
    join $bare " "
"""


# The tree builder's dummy loads drive no net and need no parasitics
def loaded(driver):
    if "/" in driver:
        instance, pin = driver.rsplit("/", 1)
        inst = block.findInst(instance) or block.findInst(re.sub(r"([\[\]])", r"\\\1", instance))
        iterm = inst.findITerm(pin) if inst else None
        net = iterm.getNet() if iterm else None
    else:
        bterm = block.findBTerm(driver)
        net = bterm.getNet() if bterm else None
    return net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1


routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
if arguments.spef and not os.path.isfile(arguments.spef):
    check("parasitics", False, f"no file {arguments.spef}")
elif arguments.spef:
    design.evalTclString(f"read_spef {{{arguments.spef}}}")
    bare = [name for name in design.evalTclString(UNANNOTATED_CLOCK_DRIVERS).split() if loaded(name)]
    check("parasitics", not bare, arguments.spef
          + (f", {len(bare)} clock drivers unannotated, first {bare[0]}" if bare else ""))
elif routed:
    check("parasitics", False, "the database is routed, so the slow corner's SPEF must be given")
else:
    design.evalTclString("estimate_parasitics -placement")
    check("parasitics", True, "placement estimate, the database is not routed")

# ============================================================================
# Clock pin arrivals
# ============================================================================

# Late latencies at the slow corner, with the SDC's derates, the figure
# that the clock tree stage balances. A latency counts from the source edge
# that reaches the pin, so registers behind an inverted clock are not a
# half period late.
macro_masters = set(design.evalTclString("set macro_cells").split())
design.evalTclString("""
    proc clock_latencies {pins} {
      set rows {}
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set late {}
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\\S+ \\S+ \\S+ (\\S+) ([v^]) \\(clock prop} [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
          if {![dict exists $late $clock] || $latency > [dict get $late $clock]} {
            dict set late $clock $latency
          }
        }
        $paths finish
        set master [get_property [get_cells -of_objects $pin] ref_name]
        dict for {clock latency} $late {
          lappend rows "$clock $master $latency [get_full_name $pin]"
        }
        if {$late eq {}} {
          lappend rows "- $master 0 [get_full_name $pin]"
        }
      }
      join $rows "\\n"
    }
    worst_slack -max
""")


def latencies(pins):
    found = {}
    for line in design.evalTclString(f"clock_latencies {pins}").splitlines():
        clock, master, latency, pin = line.split(" ", 3)
        found.setdefault(pin, {"master": master})
        if clock != "-":
            found[pin][clock] = float(latency)
    return found


registers = latencies('[all_registers -clock_pins]')
unclocked = sorted(pin for pin, found in registers.items() if not set(found) & set(CLOCKS))
check("clock pins reached", not unclocked,
      f"{len(registers) - len(unclocked)} of {len(registers)}"
      + (f", none of {' '.join(CLOCKS)} reaches {unclocked[0]}" if unclocked else ""))

# ============================================================================
# Insertion delay and skew
# ============================================================================

means = {}
for clock in CLOCKS:
    values = [found[clock] for found in registers.values()
              if clock in found and found["master"] not in macro_masters]
    check(f"registers {clock}", values, f"{len(values)} clock pins")
    if not values:
        continue
    means[clock] = sum(values) / len(values)
    insertion = f"mean {means[clock]:.3f} ns, min {min(values):.3f}, max {max(values):.3f}"
    if clock in INSERTION_MAX_NS:
        check(f"insertion {clock}", means[clock] <= INSERTION_MAX_NS[clock],
              f"{insertion}, at most {INSERTION_MAX_NS[clock]:.2f}")
    else:
        report(f"insertion {clock}", insertion)
    skew = max(values) - min(values)
    check(f"skew {clock}", skew <= SKEW_MAX_NS, f"{skew:.3f} ns, at most {SKEW_MAX_NS:.2f}")

late, early = SYNCHRONOUS
if late in means and early in means:
    gap = means[late] - means[early]
    check(f"latency {late} - {early}", abs(gap) <= SYNCHRONOUS_GAP_NS,
          f"{gap:+.3f} ns between register means, within {SYNCHRONOUS_GAP_NS:.2f}")
else:
    check(f"latency {late} - {early}", False, "a clock reaches no register")

# ============================================================================
# Macro clock advance
# ============================================================================

# The advance is the clk register mean less the pin latency, so a macro
# clocked ahead of its registers has a positive one.
patterns = [("bank", r"g_bank\\?\[(\d+)\\?\]"), ("flag", r"g_copy\\?\[(\d+)\\?\]"),
            ("lane", r"g_lane\\?\[(\d+)\\?\]")]


def role(name):
    for prefix, pattern in patterns:
        found = re.search(pattern, name)
        if found:
            return prefix + found.group(1)
    return name


macro_pins = latencies('[get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]')
check("macro clock pins", macro_pins, f"{len(macro_pins)} pins")
advances = []
for pin in sorted(macro_pins, key=lambda name: (role(name), name)):
    name = f"{role(pin)} {pin.rsplit('/', 1)[1]}"
    found = macro_pins[pin]
    if MACRO_CLOCK not in found or MACRO_CLOCK not in means:
        check(f"advance {name}", False, f"not reached by {MACRO_CLOCK}")
        continue
    advances.append(means[MACRO_CLOCK] - found[MACRO_CLOCK])
    check(f"advance {name}", ADVANCE_NS[0] <= advances[-1] <= ADVANCE_NS[1],
          f"{advances[-1]:+.3f} ns, pin at {found[MACRO_CLOCK]:.3f} ns, target {ADVANCE_NS[0]:.2f} to {ADVANCE_NS[1]:.2f}")
if advances:
    report("advance range", f"{min(advances):+.3f} to {max(advances):+.3f} ns over {len(advances)} pins")

# ============================================================================
# Verdict
# ============================================================================

print(f"{arguments.database}, slow corner 1.08 V 125 C")
width = max(len(name) for name, _, _ in results)
for name, verdict, detail in results:
    print(f"{verdict}  {name:<{width}}  {detail}")
failed = [name for name, verdict, _ in results if verdict == "FAIL"]
judged = [name for name, verdict, _ in results if verdict != "INFO"]
print(f"\nCLOCK CHECK {'PASS' if not failed else 'FAIL'} ({len(judged) - len(failed)} of {len(judged)}, "
      f"{len(results) - len(judged)} figures without a target)")
if failed:
    sys.exit(1)
