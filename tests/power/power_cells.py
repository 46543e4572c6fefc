# ----------------------------------------------------------------------------
# power_cells.py    Liberty cell models for the netlist activity runs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import cell_models

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("models")
parser.add_argument("--macros", nargs="*", default=[])
arguments = parser.parse_args()

# ============================================================================
# Cells of the netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?\S+\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

if not os.path.isfile(arguments.netlist):
    sys.exit(f"POWER FAIL no netlist {arguments.netlist}")
with open(arguments.netlist) as handle:
    used = {name for name in INSTANCE.findall(handle.read()) if name not in KEYWORDS}
used -= {"rosella"}

library = cell_models.parse(arguments.liberty)
known = {cell.args[0] for cell in library.find("cell")}
standard = sorted(used & known)
unknown = sorted(used - known - set(arguments.macros))
if unknown:
    sys.exit(f"POWER FAIL no Liberty model for {' '.join(unknown)}")
if not standard:
    sys.exit(f"POWER FAIL no standard cell found in {arguments.netlist}")

# ============================================================================
# Models
# ============================================================================

# The kit models pass CLK, D and RESET_B through nets that only $setuphold
# drives, and Verilator ignores specify blocks, so their flops never move.
# Models from the Liberty functions have no such nets.
try:
    cell_models.write_models(library, standard, arguments.models + ".part")
except (KeyError, ValueError, AssertionError) as error:
    sys.exit(f"POWER FAIL {error}")
os.replace(arguments.models + ".part", arguments.models)
print(f"{len(standard)} cell models written to {arguments.models}")
