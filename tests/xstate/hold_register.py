# ----------------------------------------------------------------------------
# hold_register.py    Netlist copy with one register holding, without reset
# ----------------------------------------------------------------------------

# The netlist form of remove_reset.py: the named register's reset is tied
# off and its data input is its own output, so it keeps its power-up X.

import re
import sys

source, target, register = sys.argv[1:4]

lines = open(source).read().split("\n")
header = re.compile(r"^\s*sg13g2_\w+\s+\\\S*" + re.escape(register) + r"\S*\s+\(")
starts = [i for i, line in enumerate(lines) if header.match(line)]
if len(starts) != 1:
    sys.exit(f"{len(starts)} cells match {register} in {source}")
# The first pin can sit on the header line and the closing ");" on the last
# pin's line, as OpenROAD writes them.
output = None
pins = {}
end = starts[0]
while True:
    found = re.search(r"\.(\w+)\(([^()]*)\)(,|\);)?\s*$", lines[end])
    if found:
        pins[found.group(1)] = end
        if found.group(1) == "Q":
            output = found.group(2)
    if lines[end].rstrip().endswith(");"):
        break
    end += 1
if output is None or "D" not in pins or "RESET_B" not in pins:
    sys.exit(f"{register} has no D, Q and RESET_B pins in {source}")
for pin, value in (("D", output), ("RESET_B", "1'b1")):
    line = lines[pins[pin]]
    lines[pins[pin]] = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", line)
print(f"{lines[starts[0]].strip()} holds {output} and has no reset")
open(target, "w").write("\n".join(lines))
