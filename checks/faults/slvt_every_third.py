# Deliberate bad input: every third standard cell of a netlist copy becomes its SLVT twin, a share of about 33%.
import re
import sys

netlist, output = sys.argv[1:3]

cell = re.compile(r"^(\s*)([A-Z]\w*)_ASAP7_75t_(?:R|L)(\s)")
count = 0
lines = []
for line in open(netlist):
    match = cell.match(line)
    if match:
        count += 1
        if count % 3 == 0:
            line = cell.sub(r"\1\2_ASAP7_75t_SL\3", line, count=1)
    lines.append(line)
if count == 0:
    sys.exit(f"slvt_every_third: no cell instance found in {netlist}")
open(output, "w").writelines(lines)
print(f"slvt_every_third: {count // 3} of {count} cells made SLVT")
