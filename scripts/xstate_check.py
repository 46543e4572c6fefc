# ----------------------------------------------------------------------------
# xstate_check.py    Four-state reset check of the control outputs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import threading
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist on kit cells instead of the RTL")
parser.add_argument("--rtl-dir", default="rtl", help="folder that holds the RTL files")
parser.add_argument("--sdf", help="SDF of the netlist, from the final database")
parser.add_argument("--def", dest="def_file", help="placed DEF of the netlist, for its SDF groups")
parser.add_argument("--drop-stale", action="store_true",
                    help="drop INTERCONNECTs of pins that an edited netlist has moved")
parser.add_argument("--work", default="build/checks/xstate")
arguments = parser.parse_args()
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
started = time.time()
subject = arguments.netlist or arguments.rtl_dir
if arguments.sdf and not (arguments.netlist and arguments.def_file):
    parser.error("--sdf needs --netlist and --def")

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


models = [os.path.join(cell_dir, "verilog", "sg13g2_udp.v"),
          os.path.join(cell_dir, "verilog", "sg13g2_stdcell.v"),
          os.path.join(sram_dir, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          os.path.join(sram_dir, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
models += [os.path.join(sram_dir, "verilog", m + ".v") for m in macros]


# ============================================================================
# RTL elaboration
# ============================================================================

# Icarus cannot read every construct of the RTL, so Yosys elaborates it and
# writes processes and memories back as plain Verilog. No optimization runs,
# and registers keep no initial value, so every one of them starts at X.
for given in (arguments.netlist, arguments.sdf, arguments.def_file):
    if given and not os.path.isfile(given):
        verdict(False, f"no file {given}")

if arguments.netlist and not arguments.sdf:
    design_files = [os.path.abspath(arguments.netlist)]
elif arguments.sdf:
    annotation = os.path.join(work, "annotation")
    preparation = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "icarus_sdf.py"),
                   "--netlist", arguments.netlist, "--sdf", arguments.sdf, "--def", arguments.def_file,
                   "--output", annotation, "--models"] + models[1:]
    if arguments.drop_stale:
        preparation.append("--drop-stale")
    if run(preparation, "icarus_sdf.log", 600) != 0:
        verdict(False, f"SDF preparation failed, see {work}/icarus_sdf.log")
    design_files = [os.path.join(annotation, "netlist.v")]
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

image = os.path.join(work, "xstate.vvp")
# The kit's specify delays are all zero, so without SDF the registers behind
# the clock trees capture in delta cycles one after another, and the result
# depends on their order: trial-15's final netlist read ID as 0 with
# -gspecify and passed without it, trial-14's the other way round. A
# netlist run is trusted only with --sdf. The RTL has no tree and runs at
# zero delay.
delays = ["-gspecify"] if arguments.netlist else []
if arguments.sdf:
    delays += ["-ginterconnect", "-DSDF_ANNOTATE", "-I", annotation]
compile_command = (["iverilog", "-g2012"] + delays + ["-o", image, "-s", "xstate_tb"]
                   + models + design_files + [bench])
if run(compile_command, "iverilog.log", 300) != 0:
    verdict(False, f"Icarus compile failed, see {work}/iverilog.log")

# Icarus reports every SDF entry that it cannot apply. Its info lines, one
# per loaded file and per interconnect, are counted and left out of the log.
simulation = ["vvp", "-n", image] + (["-sdf-verbose"] if arguments.sdf else [])
information = {"loaded": 0, "interconnects": 0}
output = []
with open(os.path.join(work, "vvp.log"), "w") as log:
    process = subprocess.Popen(simulation, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    # vvp ignores SIGTERM, so the watchdog sends SIGKILL
    watchdog = threading.Timer(SIMULATION_SECONDS, process.kill)
    watchdog.start()
    for line in process.stdout:
        if line.startswith("SDF INFO:"):
            information["loaded"] += "Loading" in line
            information["interconnects"] += "Created a vpiInterModPath" in line
            continue
        log.write(line)
        output.append(line.rstrip("\n"))
    returncode = process.wait()
    watchdog.cancel()
if returncode != 0:
    verdict(False, f"simulation failed or ran past {SIMULATION_SECONDS} s, see {work}/vvp.log")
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
detail = f"{samples} samples of 9 control outputs, {misses} unknown"

# Any SDF message, or an entry of the SDF that was not applied, fails the run
if arguments.sdf:
    prepared = json.load(open(os.path.join(annotation, "summary.json")))
    messages = [line for line in output if line.startswith(("SDF ", "VPI error", "ERROR"))
                or "Could not" in line or "sorry" in line]
    for line in messages[:20]:
        print(line)
    problems = []
    if messages:
        problems.append(f"{len(messages)} SDF or VPI messages")
    if information["loaded"] != prepared["sdf files"]:
        problems.append(f"{information['loaded']} of {prepared['sdf files']} SDF files loaded")
    if information["interconnects"] != prepared["interconnect native"]:
        problems.append(f"{information['interconnects']} of {prepared['interconnect native']} "
                        "interconnects annotated")
    if prepared.get("stale interconnect dropped"):
        problems.append(f"{prepared['stale interconnect dropped']} stale interconnects dropped")
    print(f"XSTATE SDF  {prepared['cells']} cells, {prepared['iopath written']} IOPATHs in "
          f"{prepared['sdf files']} files, {information['interconnects']} interconnects native and "
          f"{prepared['interconnect as wire cell']} as wire cells, {len(messages)} messages")
    passed = passed and not problems
    detail = "; ".join(problems + [detail])
verdict(bool(passed), f"{detail}, {time.time() - started:.0f} s")
