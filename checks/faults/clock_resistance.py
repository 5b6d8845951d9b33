# Deliberate bad input: every resistance on the clock nets of a SPEF copy is made a thousand times larger.
import re
import sys

source, output, port = sys.argv[1:4]

names = {}
clock = False
scaled = 0
with open(source) as spef, open(output, "w") as result:
    section = ""
    for line in spef:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
        if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif words[:1] == ["*D_NET"]:
            name = names.get(words[1], words[1])
            clock = name == port or name.startswith("clknet")
        elif clock and section == "*RES" and len(words) == 4:
            line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * 1000:g}\n"
            scaled += 1
        result.write(line)
if scaled == 0:
    sys.exit(f"clock_resistance: no resistance on a clock net in {source}")
print(f"clock_resistance: {scaled} clock resistances scaled")
