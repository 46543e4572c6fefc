# ----------------------------------------------------------------------------
# xstate_check.py    Four-state reset check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist on kit cells instead of the RTL")
parser.add_argument("--rtl-dir", default="rtl", help="folder that holds the RTL files")
parser.add_argument("--work", default="build/checks/xstate")
arguments = parser.parse_args()
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
started = time.time()
subject = arguments.netlist or arguments.rtl_dir

SIMULATION_SECONDS = 600

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cell_dir = os.path.join(kit, "sg13g2_stdcell")
sram_dir = os.path.join(kit, "sg13g2_sram")
project = json.load(open("design.json"))
macros = project["macros"]
bench = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "xstate",
                                      "xstate_tb.sv"))


def verdict(passed, detail):
    print(f"XSTATE {'PASS' if passed else 'FAIL'}  {subject}  {detail}")
    sys.exit(0 if passed else 1)


def run(command, log_name, seconds):
    with open(os.path.join(work, log_name), "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            verdict(False, f"{command[0]} past {seconds} s, see {log.name}")


# ============================================================================
# RTL elaboration
# ============================================================================

# Icarus cannot read every construct of the RTL, so Yosys elaborates it and
# writes processes and memories back as plain Verilog. No optimization runs,
# and registers keep no initial value, so every one of them starts at X.
if arguments.netlist:
    design_files = [os.path.abspath(arguments.netlist)]
else:
    sources = [os.path.join(arguments.rtl_dir, os.path.basename(f)) for f in project["files"]]
    missing = [f for f in sources if not os.path.isfile(f)]
    if missing:
        verdict(False, f"missing {missing[0]}")
    elaborated = os.path.join(work, "rtl.v")
    script = [f"read_liberty -lib {cell_dir}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    script += [f"read_liberty -lib {sram_dir}/lib/{m}_typ_1p20V_25C.lib" for m in macros]
    script += [
        f"read_slang --top {project['top']} --ignore-assertions {' '.join(sources)}",
        "setattr -unset init",
        f"hierarchy -check -top {project['top']}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]
    with open(os.path.join(work, "elaborate.ys"), "w") as target:
        target.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", os.path.join(work, "elaborate.ys")], "yosys.log", 300) != 0:
        verdict(False, f"Yosys elaboration failed, see {work}/yosys.log")
    # A few cells, such as $bwmux, have no Verilog form of their own
    library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    design_files = [os.path.join(library, "simlib.v"), elaborated]

# ============================================================================
# Simulation
# ============================================================================

models = [os.path.join(cell_dir, "verilog", "sg13g2_udp.v"),
          os.path.join(cell_dir, "verilog", "sg13g2_stdcell.v"),
          os.path.join(sram_dir, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          os.path.join(sram_dir, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
models += [os.path.join(sram_dir, "verilog", m + ".v") for m in macros]
image = os.path.join(work, "xstate.vvp")
# A netlist runs with the kit's specify delays. At zero delay, the registers
# behind the clock trees capture in delta cycles one after another, so a
# register can take its neighbour's next state in the same edge: trial-14's
# final netlist read the ID register as 0 that way and passed with delays.
# The RTL has no tree and runs at zero delay.
delays = ["-gspecify"] if arguments.netlist else []
compile_command = (["iverilog", "-g2012"] + delays + ["-o", image, "-s", "xstate_tb"]
                   + models + design_files + [bench])
if run(compile_command, "iverilog.log", 300) != 0:
    verdict(False, f"Icarus compile failed, see {work}/iverilog.log")

if run(["vvp", "-n", image], "vvp.log", SIMULATION_SECONDS) != 0:
    verdict(False, f"simulation failed, see {work}/vvp.log")
output = open(os.path.join(work, "vvp.log")).read().splitlines()
for line in output:
    if line.startswith("XSTATE MISS") or line.startswith("XSTATE READ"):
        print(line)

# ============================================================================
# Verdict
# ============================================================================

summary = [line.split() for line in output if line.startswith("XSTATE SAMPLES")]
passed = "XSTATE PASS" in output and summary and summary[-1][4] == "0"
samples = summary[-1][2] if summary else "no"
misses = summary[-1][4] if summary else "unknown"
verdict(bool(passed), f"{samples} samples of 9 control outputs, {misses} unknown, "
        f"{time.time() - started:.0f} s")
