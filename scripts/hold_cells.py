# ----------------------------------------------------------------------------
# hold_cells.py    Hold cells by stage and by cause
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# repair_timing -hold names its cells hold<n> in every stage, the ECO
# rounds included. Cells on clock nets are clock-tree delays, whatever
# their name or master.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_MASTER = "sg13g2_dlygate"

SKEW_LIMIT_NS = 0.05
HISTOGRAM_STEP_NS = 0.05
WALK_DEPTH = 12
WALK_NETS = 4000

CAUSES = ["macro input", "scan path", "register to register, clock skew",
          "register to register, path hold", "other"]
MACRO_PINS = ["A_DIN", "A_ADDR", "A_BM", "B_ADDR", "A_REN"]
REACH = ["direct", "through buffers", "through logic"]


def fail(message):
    print(f"[ERROR HOLD] {message}", file=sys.stderr)
    sys.exit(1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_hold(inst):
    net = output_net(inst)
    return HOLD_NAME.match(inst.getName()) is not None and (net is None or net.getSigType() != "CLOCK")


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", plain(name))


# ============================================================================
# Hold cells in each stage
# ============================================================================

def stage_cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    holds = {}
    clock_delays = 0
    data_delays = []
    for inst in chip.getBlock().getInsts():
        net = output_net(inst)
        clocked = net is not None and net.getSigType() == "CLOCK"
        if is_hold(inst):
            holds[inst.getName()] = inst.getMaster().getName()
        elif inst.getMaster().getName().startswith(DELAY_MASTER):
            if clocked:
                clock_delays += 1
            else:
                data_delays.append(inst.getName())
    odb.dbDatabase.destroy(db)
    return holds, clock_delays, data_delays


# ============================================================================
# Timing session: chains, endpoints and clock arrivals
# ============================================================================

TIMING_PROCS = r"""
proc hold_db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return "port [get_full_name $pin]"
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hold_clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc hold_path_row {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    if {[regexp {^(hold\d+)/} [get_full_name [get_property $point pin]] -> cell]} {
      lappend cells $cell
    }
  }
  set capture [get_property $path_end endpoint_clock_pin]
  set capture [expr {$capture eq "" || $capture eq "NULL" ? "-" : [hold_db_name $capture]}]
  return [join [list [hold_db_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [hold_db_name [get_property $path_end startpoint]] \
    [hold_clock_name [get_property $path_end startpoint_clock]] \
    [hold_clock_name [get_property $path_end endpoint_clock]] $capture [join [lsort -unique $cells] " "]] \t]
}

proc hold_read_pins {list_file} {
  set pins {}
  set file [open $list_file]
  while {[gets $file name] >= 0} {
    if {[string match "port *" $name]} {
      lappend pins {*}[get_ports -quiet [string map {[ \\[ ] \\]} [string range $name 5 end]]]
    } else {
      lappend pins {*}[get_pins -quiet $name]
    }
  }
  close $file
  return $pins
}

# Worst hold path to each endpoint, at any corner
proc hold_worst_paths {list_file} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay min -to [hold_read_pins $list_file] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend rows [hold_path_row $path_end]
  }
  return [join $rows \n]
}

proc hold_through_path {pin_name} {
  set best ""
  foreach path_end [find_timing_paths -path_delay min -through [get_pins $pin_name]] {
    if {$best eq "" || [get_property $path_end slack] < [get_property $best slack]} {
      set best $path_end
    }
  }
  return [expr {$best eq "" ? "" : [hold_path_row $best]}]
}

# Early and late latency of the rise at each pin, by clock and corner. A
# latency counts from the source edge, so a register behind an inverted
# clock is not a half period late.
proc hold_latencies {list_file} {
  set rows {}
  foreach pin [hold_read_pins $list_file] {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set key "$clock $corner $side"
        if {![dict exists $found $key]} {
          dict set found $key $latency
        } elseif {$side eq "min"} {
          dict set found $key [expr {min($latency, [dict get $found $key])}]
        } else {
          dict set found $key [expr {max($latency, [dict get $found $key])}]
        }
      }
      $paths finish
    }
    dict for {key latency} $found {
      lappend rows "[hold_db_name $pin]\t$key\t$latency"
    }
  }
  return [join $rows \n]
}

proc hold_register_clock_pins {list_file} {
  set file [open $list_file w]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin is_register_clock]} {
      puts $file [hold_db_name $pin]
    }
  }
  close $file
}
"""


class Session:
    def __init__(self, database, spef, scratch):
        from openroad import Design, Tech

        # The design keeps no reference to its tech, which must outlive it
        self.tech = Tech()
        self.design = Design(self.tech)
        self.scratch = scratch
        self.tcl("source flow/settings.tcl")
        self.tcl("set ::clock_tree_built 1")

        # The tree stage is read as cts.tcl left it, at both corners on
        # placement estimates. A routed database is read at the fast corner
        # with its extraction.
        if spef:
            self.tcl("define_corners fast")
            self.tcl("read_lef $tech_lef")
            self.tcl("read_lef $cell_lef")
            self.tcl("foreach lef $macro_lefs { read_lef $lef }")
            self.tcl("read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib")
            self.tcl("foreach cell $macro_cells { read_liberty -corner fast $sram_dir/lib/${cell}_fast_1p32V_m55C.lib }")
            self.tcl(f"read_db {{{database}}}")
            self.tcl("read_sdc $sdc_func")
            self.tcl(f"read_spef -corner fast {{{spef}}}")
            self.parasitics = f"fast corner, {os.path.basename(spef)}"
            self.corners = ["fast"]
        else:
            self.tcl(f"read_stage_corners {{{database}}}")
            if any(net.getWire() is not None for net in self.block().getNets() if not net.isSpecial()):
                fail(f"{database} is routed, so its fast extraction must be given")
            self.tcl("estimate_parasitics -placement")
            self.parasitics = "slow and fast corners, placement estimate"
            self.corners = ["slow", "fast"]
        self.tcl(TIMING_PROCS)

    def tcl(self, command):
        return self.design.evalTclString(command)

    def block(self):
        return self.design.getBlock()

    def rows(self, proc, names):
        list_file = os.path.join(self.scratch, "pins.txt")
        with open(list_file, "w") as handle:
            handle.write("\n".join(names) + "\n")
        text = self.tcl(f"{proc} {{{list_file}}}")
        return [line.split("\t") for line in text.splitlines() if line]


class Netlist:
    def __init__(self, block, session):
        self.block = block
        swap = session.tcl("set scan(swap)").split()
        self.scan_masters = set(swap[1::2])
        self.lockup = session.tcl("set scan(lockup)")
        self.scan_out = session.tcl("set scan(out_port)")
        self.clocked = {}

    def is_clocked(self, master):
        name = master.getName()
        if name not in self.clocked:
            self.clocked[name] = master.isBlock() or any(
                mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())
        return self.clocked[name]

    # Hold cells joined net to net, by the first cell, with each cell's
    # hold cell driver
    def chains(self):
        holds = [inst for inst in self.block.getInsts() if is_hold(inst)]
        names = {inst.getName() for inst in holds}
        parent = {}
        for inst in holds:
            source = driver(input_iterm(inst).getNet())
            if source is not None and source.getInst().getName() in names:
                parent[inst.getName()] = source.getInst().getName()

        def head(name):
            while name in parent:
                name = parent[name]
            return name

        groups = collections.defaultdict(list)
        for inst in holds:
            groups[head(inst.getName())].append(inst)
        return groups, parent

    # Cells in series behind each cell of a chain that drives a macro pin
    def macro_runs(self, cells, parent):
        drivers = [inst.getName() for inst in cells if any(
            iterm.isInputSignal() and iterm.getInst().getMaster().isBlock()
            for iterm in output_net(inst).getITerms())]
        members = set()
        for name in drivers:
            members.add(name)
            while name in parent:
                name = parent[name]
                members.add(name)
        return [len(drivers), sorted(members)]

    # Timing endpoints that a chain feeds, through any logic, each with how
    # it is reached: by a hold cell's own net, through buffers, or through logic
    def endpoints(self, cells):
        names = {inst.getName() for inst in cells}
        found = {}
        seen = set()
        frontier = [(output_net(inst), 0) for inst in cells]
        for _ in range(WALK_DEPTH):
            following = []
            for net, reach in frontier:
                if net is None or net.getId() in seen or net.getSigType() == "CLOCK" or len(seen) > WALK_NETS:
                    continue
                seen.add(net.getId())
                ends = ["port " + plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal() or inst.getName() in names:
                        continue
                    if self.is_clocked(inst.getMaster()):
                        ends.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                    else:
                        buffer = re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None
                        following.append((output_net(inst), max(reach, 1 if buffer else 2)))
                for end in ends:
                    found[end] = min(found.get(end, reach), reach)
            frontier = following
        return {end: REACH[reach] for end, reach in found.items()}

    # Driver of a chain, through any buffers in front of it
    def source(self, head):
        net = input_iterm(head).getNet()
        for _ in range(WALK_DEPTH):
            iterm = driver(net)
            if iterm is None:
                ports = list(net.getBTerms())
                return "port " + ports[0].getName() if ports else "undriven"
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("sg13g2_buf") or is_hold(inst):
                return f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = input_iterm(inst).getNet()
        return "buffers"

    def iterm(self, name):
        if name.startswith("port ") or "/" not in name:
            return None
        inst_name, pin = name.rsplit("/", 1)
        inst = self.block.findInst(inst_name)
        return inst.findITerm(pin) if inst else None

    # Clock pin of a launching register or macro
    def clock_pin(self, name):
        iterm = self.iterm(name)
        if iterm is None:
            return None
        inst = iterm.getInst()
        clocks = [term for term in inst.getITerms() if term.getNet() is not None
                  and (term.getMTerm().getSigType() == "CLOCK" or term.getMTerm().getName().endswith("CLK"))]
        if inst.getMaster().isBlock():
            side = iterm.getMTerm().getName()[:2]
            clocks = [term for term in clocks if term.getMTerm().getName() == side + "CLK"]
        return f"{inst.getName()}/{clocks[0].getMTerm().getName()}" if clocks else None

    # Cause of a chain from the endpoint and startpoint of its hold path
    def cause(self, end, start):
        if end.startswith("port "):
            if plain(end[5:]).startswith(self.scan_out):
                return "scan path", "scan_out port"
            return "other", "output port"
        iterm = self.iterm(end)
        if iterm is None:
            return "other", "endpoint not in the database"
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            return "macro input", bus(pin)
        if master.getName() in self.scan_masters and pin == "SCD":
            return "scan path", "SCD"
        if master.getName() == self.lockup and pin == "D":
            return "scan path", "lockup latch"
        if pin in ("RESET_B", "SET_B"):
            return "other", "reset pin"
        if not self.is_clocked(master):
            return "other", "no register at the end"
        if start.startswith("port "):
            return "other", "input port to register"
        return "register to register", pin

    # Cause from the endpoints alone, for a chain on no timed path
    def untimed_cause(self, ends):
        ranked = []
        for end in ends:
            cause, detail = self.cause(end, "")
            rank = CAUSES.index(cause) if cause in CAUSES else 2
            ranked.append((rank, end, cause, detail))
        if not ranked:
            return "", "other", "no endpoint found"
        rank, end, cause, detail = min(ranked)
        if cause == "register to register":
            return end, "other", "register, no timed path"
        return end, cause, detail + ", no timed path"


def analyse(database, spef, output):
    started = time.time()
    with tempfile.TemporaryDirectory(prefix="hold_cells.") as scratch:
        session = Session(database, spef, scratch)
        netlist = Netlist(session.block(), session)
        groups, parent = netlist.chains()
        if not groups:
            fail(f"{database} holds no hold cells")

        chains = []
        wanted = set()
        for head, cells in groups.items():
            ends = netlist.endpoints(cells)
            wanted |= set(ends)
            chains.append({"head": head, "cells": sorted(inst.getName() for inst in cells),
                           "source": netlist.source(session.block().findInst(head)), "ends": ends,
                           "macro_runs": netlist.macro_runs(cells, parent)})

        # A chain takes the least slack of the endpoint paths that run
        # through it. Where no endpoint's worst path does, the worst path
        # through its first cell is searched, which costs some 0.1 s a chain.
        worst = {}
        for row in session.rows("hold_worst_paths", sorted(wanted)):
            worst[row[0]] = row
        through_searches = 0
        for chain in chains:
            members = set(chain["cells"])
            rows = [worst[end] for end in chain["ends"] if end in worst
                    and members & set(worst[end][6].split())]
            if not rows:
                through_searches += 1
                head = session.block().findInst(chain["head"])
                text = session.tcl(f"hold_through_path {{{chain['head']}/{input_iterm(head).getMTerm().getName()}}}")
                rows = [text.split("\t")] if text else []
            if rows:
                end, slack, start, launch_clock, capture_clock, capture_pin, _ = min(rows, key=lambda row: float(row[1]))
                cause, detail = netlist.cause(end, start)
                chain.update(end=end, slack=float(slack), start=start, launch_clock=launch_clock,
                             capture_clock=capture_clock, capture_pin=capture_pin, cause=cause, detail=detail,
                             reach=chain["ends"].get(end, "not on the walk"))
            else:
                end, cause, detail = netlist.untimed_cause(chain["ends"])
                chain.update(end=end, slack=None, start=chain["source"], cause=cause, detail=detail,
                             reach=chain["ends"].get(end, "-"))

        # Nominal latency, midway between early and late at the fast
        # corner, since the SDC's derates would part two registers on one leaf
        register_list = os.path.join(scratch, "registers.txt")
        session.tcl(f"hold_register_clock_pins {{{register_list}}}")
        with open(register_list) as handle:
            registers = handle.read().split()
        pins = set(registers)
        timed = [chain for chain in chains if chain["cause"] in ("register to register", "scan path")
                 and not chain["start"].startswith("port ") and chain.get("capture_pin", "-") != "-"]
        for chain in timed:
            chain["launch_pin"] = netlist.clock_pin(chain["start"])
            pins |= {chain["launch_pin"], chain["capture_pin"]} - {None}
        latencies = collections.defaultdict(dict)
        for pin, key, value in session.rows("hold_latencies", sorted(pins)):
            latencies[pin][key] = float(value)

        def nominal(pin, clock):
            early = latencies.get(pin, {}).get(f"{clock} fast min")
            late = latencies.get(pin, {}).get(f"{clock} fast max")
            return None if early is None or late is None else (early + late) / 2

        for chain in timed:
            launch = nominal(chain["launch_pin"], chain["launch_clock"]) if chain["launch_pin"] else None
            capture = nominal(chain["capture_pin"], chain["capture_clock"])
            if launch is None or capture is None:
                if chain["cause"] == "register to register":
                    chain.update(cause="other", detail="register, clock arrival not read")
                continue
            chain.update(launch=launch, capture=capture, skew=capture - launch)
            split = "clock skew" if chain["skew"] > SKEW_LIMIT_NS else "path hold"
            if chain["cause"] == "scan path":
                chain["detail"] += ", " + split
            else:
                chain["cause"] = "register to register, " + split
                chain["detail"] = f"{chain['launch_clock']} to {chain['capture_clock']}"
        for chain in chains:
            if chain["cause"] == "register to register":
                chain.update(cause="other", detail="register, clock pin not found")

        macros = {f"{inst.getName()}/" for inst in session.block().getInsts() if inst.getMaster().isBlock()}

        def spread(corner, side, flops_only):
            values = []
            for pin in registers:
                if flops_only and pin[:pin.rfind("/") + 1] in macros:
                    continue
                if side == "nominal":
                    value = nominal(pin, "clk")
                else:
                    value = latencies.get(pin, {}).get(f"clk {corner} {side}")
                if value is not None:
                    values.append(value)
            return [min(values), max(values), len(values)] if values else None

        arrivals = {"fast nominal, registers and macros": spread("fast", "nominal", False),
                    "fast nominal, registers": spread("fast", "nominal", True)}
        if "slow" in session.corners:
            arrivals = {"slow late, registers and macros": spread("slow", "max", False),
                        "slow late, registers": spread("slow", "max", True), **arrivals}
        if not any(arrivals.values()):
            fail(f"no clk register clock arrival read in {database}")

    with open(output, "w") as handle:
        json.dump({"database": database, "parasitics": session.parasitics, "chains": chains,
                   "arrivals": arrivals, "through_searches": through_searches,
                   "seconds": time.time() - started}, handle)


# ============================================================================
# Report
# ============================================================================

# Names to the left, figures to the right
def table(header, rows, left=(0,)):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [f"{cell:<{width}}" if k in left else f"{cell:>{width}}"
                 for k, (cell, width) in enumerate(zip(row, widths))]
        lines.append("   ".join(cells).rstrip())
    return "\n".join(lines)


def title(number, text):
    heading = f"{number}. {text}"
    return f"\n\n{heading}\n{'=' * len(heading)}\n"


# Chains with cells in the counted set, and those cells
def counted_chains(analysis, counted):
    for chain in analysis["chains"]:
        cells = [cell for cell in chain["cells"] if cell in counted]
        if cells:
            yield chain, cells


def tally(analysis, counted, key, keep=lambda chain: True):
    chains = collections.Counter()
    cells = collections.Counter()
    for chain, members in counted_chains(analysis, counted):
        if keep(chain):
            chains[key(chain)] += 1
            cells[key(chain)] += len(members)
    return chains, cells


def cause_table(analysis, counted):
    chains, cells = tally(analysis, counted, lambda chain: chain["cause"])
    rows = [[cause, chains[cause], cells[cause]] for cause in CAUSES]
    rows.append(["total", sum(chains.values()), sum(cells.values())])
    return table(["cause", "chains", "cells"], rows)


def macro_table(analysis, counted):
    chains, cells = tally(analysis, counted, lambda chain: (chain["detail"], chain["reach"]),
                          lambda chain: chain["cause"] == "macro input")
    pins = [pin for pin in MACRO_PINS if any(key[0] == pin for key in chains)]
    pins += sorted({key[0] for key in chains} - set(pins))
    rows = []
    for pin in pins + ["total"]:
        row = [pin]
        for reach in REACH + [None]:
            keys = [key for key in chains if (pin == "total" or key[0] == pin) and (reach is None or key[1] == reach)]
            row.append(f"{sum(cells[key] for key in keys)} / {sum(chains[key] for key in keys)}")
        rows.append(row)
    return table(["pin", *REACH, "all"], rows)


# Runs that end in a cell driving a macro pin, whatever the cause of their
# chain, as the release record counts them
def macro_runs(analysis, counted):
    runs = 0
    cells = set()
    for chain, members in counted_chains(analysis, counted):
        drivers, run_cells = chain["macro_runs"]
        runs += drivers
        cells |= set(run_cells) & set(members)
    return (f"Hold cells in series behind a hold cell that drives a macro pin, whatever the cause of their chain: "
            f"{len(cells)} cells\nin {runs} runs.")


def split_table(analysis, counted, causes, header):
    rows = []
    for cause in causes:
        chains, cells = tally(analysis, counted, lambda chain: chain["detail"], lambda chain: chain["cause"] == cause)
        prefix = cause.split(", ")[1] + ", " if ", " in cause else ""
        rows += [[prefix + key, chains[key], cells[key]] for key in sorted(chains)]
    return table([header, "chains", "cells"], rows)


def other_rows(analysis, counted):
    rows = []
    for chain, members in counted_chains(analysis, counted):
        if chain["cause"] == "other":
            slack = "-" if chain["slack"] is None else f"{chain['slack']:+.3f}"
            rows.append([chain["detail"], len(members), slack, plain(chain["start"]), plain(chain["end"])])
    return sorted(rows, key=lambda row: (row[0], row[3], row[4]))


def cause_section(analysis, counted):
    text = ["Chains and cells by cause:", "", cause_table(analysis, counted), "",
            "Macro inputs by pin, as cells / chains, by how the chain reaches the pin:", "",
            macro_table(analysis, counted), "", macro_runs(analysis, counted), "",
            f"Scan paths by endpoint, split at a capture clock {SKEW_LIMIT_NS:.2f} ns later than the launch clock:", "",
            split_table(analysis, counted, ["scan path"], "endpoint"), "",
            "Register to register paths by clocks, with the same split:", "",
            split_table(analysis, counted, CAUSES[2:4], "split, launch to capture")]
    return text


def histogram(analysis, counted):
    values = collections.defaultdict(list)
    for chain, members in counted_chains(analysis, counted):
        if "skew" in chain:
            kind = "scan path" if chain["cause"] == "scan path" else "register to register"
            values[kind] += [chain["skew"]] * len(members)
    every = values["register to register"] + values["scan path"]
    if not every:
        return "No register to register or scan path hold cell has both clock arrivals."
    rows = []
    first = math.floor(min(every) / HISTOGRAM_STEP_NS)
    last = math.floor(max(every) / HISTOGRAM_STEP_NS)
    for step in range(first, last + 1):
        low, high = step * HISTOGRAM_STEP_NS, (step + 1) * HISTOGRAM_STEP_NS
        row = [f"{low:+.2f} to {high:+.2f}"]
        for kind in ("register to register", "scan path"):
            row.append(sum(1 for value in values[kind] if low <= value < high))
        rows.append(row)
    return table(["capture - launch ns", "register to register", "scan path"], rows)


def arrival_table(arrivals):
    rows = [[name, f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}", count]
            for name, (low, high, count) in ((name, found) for name, found in arrivals.items() if found)]
    return table(["clk clock pins", "earliest", "latest", "spread", "pins"], rows)


def run_analysis(database, spef, threads, scratch, label):
    output = os.path.join(scratch, label + ".json")
    log_path = os.path.join(scratch, label + ".log")
    command = ["openroad", "-threads", str(threads), "-python", "-exit", os.path.abspath(__file__),
               "--analyse", database, "--json", output] + (["--spef", spef] if spef else [])
    environment = dict(os.environ, THREADS=str(threads))
    print(f"tracing {database}", file=sys.stderr)
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output):
        with open(log_path) as log:
            lines = [line.strip() for line in log if line.strip()]
        errors = [line for line in lines if "ERROR" in line or "Error" in line]
        fail(f"timing session on {database} exited {status}: {(errors or lines or ['no output'])[-1]}")
    with open(output) as handle:
        return json.load(handle)


def main():
    if sys.argv[1:2] == ["--analyse"]:
        session = argparse.ArgumentParser()
        session.add_argument("--analyse")
        session.add_argument("--json")
        session.add_argument("--spef")
        arguments = session.parse_args()
        analyse(arguments.analyse, arguments.spef, arguments.json)
        return

    parser = argparse.ArgumentParser(description="Hold cells by stage and by cause.")
    parser.add_argument("databases", nargs="+", help="stage databases in flow order, the final one last")
    parser.add_argument("--spef", help="fast corner extraction of the final database")
    parser.add_argument("--tree", help="tree stage database (7_cts.odb of the list by default)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("--report", help="file to write the report to as well")
    arguments = parser.parse_args()
    started = time.time()

    databases = [os.path.abspath(path) for path in arguments.databases]
    final = databases[-1]
    tree = os.path.abspath(arguments.tree) if arguments.tree else next(
        (path for path in databases if os.path.basename(path) == "7_cts.odb"), None)
    if tree is None:
        fail("no tree stage database: give 7_cts.odb in the list or name it with --tree")
    spef = os.path.abspath(arguments.spef) if arguments.spef else os.path.splitext(final)[0] + "_fast.spef"
    for path in databases + [tree, spef]:
        if not os.path.isfile(path):
            fail(f"no file {path}" + (" (name the final extraction with --spef)" if path == spef else ""))

    # Hold cells by stage
    stages = []
    for path in databases:
        print(f"counting {path}", file=sys.stderr)
        stages.append((path, *stage_cells(path)))
    if not any(holds for _, holds, _, _ in stages):
        fail("no database holds a hold cell, so none can be counted or traced")
    if not stages[-1][1]:
        fail(f"{final} holds no hold cells, so no cause can be traced")
    if tree in databases:
        index = databases.index(tree)
        tree_holds = stages[index][1]
        before = stages[index - 1][1] if index > 0 else {}
    else:
        tree_holds, before = stage_cells(tree)[0], {}
    if not tree_holds:
        fail(f"{tree} holds no hold cells, so the tree stage has none to trace")
    tree_added = set(tree_holds) - set(before)

    rows = []
    previous = None
    for path, holds, clock_delays, data_delays in stages:
        added = "-" if previous is None else len(set(holds) - set(previous))
        removed = "-" if previous is None else len(set(previous) - set(holds))
        rows.append([os.path.basename(path), len(holds) if holds else "none", added, removed,
                     clock_delays, len(data_delays)])
        previous = holds

    with tempfile.TemporaryDirectory(prefix="hold_cells.") as scratch:
        final_analysis = run_analysis(final, spef, arguments.threads, scratch, "final")
        tree_analysis = run_analysis(tree, None, arguments.threads, scratch, "tree")
    for analysis, expected in ((final_analysis, stages[-1][1]), (tree_analysis, tree_holds)):
        traced = {cell for chain in analysis["chains"] for cell in chain["cells"]}
        if traced != set(expected):
            fail(f"the timing session traced {len(traced)} hold cells in {analysis['database']}, "
                 f"against {len(expected)} counted")
    final_cells = set(stages[-1][1])

    lines = [f"Hold cells of {os.path.dirname(final)}", "",
             "Hold cells are the cells that repair_timing -hold inserts in the tree, route and ECO stages, "
             "all named hold<n>.",
             "Delay cells that drive clock nets (aclk_delay_*, macro_delay_* and any other) belong to the clock "
             "tree and are not counted."]

    lines.append(title(1, "Hold cells by stage"))
    lines.append("The table gives the hold cells in each database, those that are new against the database "
                 "before it and those\nthat it no longer holds, with the delay cells left out on clock nets "
                 "and any delay cell on a data net\nthat is not named as a hold cell.\n")
    lines.append(table(["database", "hold cells", "added", "removed", "clock delay cells", "other data delay cells"],
                       rows))
    strays = sorted({name for _, _, _, data_delays in stages for name in data_delays})
    if strays:
        lines.append(f"\nDelay cells on data nets not named as hold cells: {' '.join(strays[:20])}")

    lines.append(title(2, "Final database by cause"))
    lines.append(f"{os.path.basename(final)} is timed at the {final_analysis['parasitics']}, with "
                 "constraints/func.sdc. A chain is a group of hold cells\njoined net to net. It takes "
                 "the cause of its worst hold path, by that path's endpoint and startpoint. Clock arrivals "
                 "are\nnominal, midway between the early and late arrival at the fast corner.\n")
    lines += cause_section(final_analysis, final_cells)
    final_other = other_rows(final_analysis, final_cells)
    lines += ["", "Chains under other, each with its worst hold path:", ""]
    lines.append(table(["reason", "cells", "slack ns", "start", "end"], final_other, (0, 3, 4)) if final_other
                 else "No chain falls under other.")

    lines.append(title(3, "Tree stage by cause"))
    lines.append(f"{os.path.basename(tree)} added {len(tree_added)} hold cells. The database is timed at the "
                 f"{tree_analysis['parasitics']}, as\ncts.tcl left it.\n")
    lines += cause_section(tree_analysis, tree_added)
    listed = {tuple(row[0:1] + row[3:]) for row in final_other}
    tree_other = [row for row in other_rows(tree_analysis, tree_added) if tuple(row[0:1] + row[3:]) not in listed]
    lines += [""]
    if tree_other:
        lines += ["Chains under other that the final list does not hold:", ""]
        lines.append(table(["reason", "cells", "slack ns", "start", "end"], tree_other, (0, 3, 4)))
    else:
        lines.append("Every chain of the tree stage under other is also in the final list.")
    lines += ["", "Clock arrivals at the clk register clock pins (ns). The slow late spread of registers and "
              "macros is the\nregister arrival spread of cts.tcl's summary.", ""]
    lines.append(arrival_table(tree_analysis["arrivals"]))
    lines += ["", "Capture clock arrival less launch clock arrival of the tree stage's hold cells:", ""]
    lines.append(histogram(tree_analysis, tree_added))

    lines.append(title(4, "Run"))
    lines.append("Each database was traced in an OpenROAD session of its own, at "
                 f"{arguments.threads} threads.\n")
    lines.append(table(["session", "seconds", "chains searched through"],
                       [[os.path.basename(analysis["database"]), f"{analysis['seconds']:.0f}",
                         analysis["through_searches"]] for analysis in (final_analysis, tree_analysis)]
                       + [["whole run", f"{time.time() - started:.0f}", ""]]))

    report = "\n".join(lines) + "\n"
    print(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
