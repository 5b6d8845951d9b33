# Deliberate bad input: the net driven by the root clock buffer gets a copy of its longest M6 or M7 wire on M4.
import re
import sys

source, output, port = sys.argv[1:4]

lines = open(source).read().split("\n")
start = lines.index(next(line for line in lines if re.match(r"^NETS \d+", line)))
end = lines.index("END NETS", start)
heads = [row for row in range(start + 1, end) if re.match(r"^\s*- \S+ ", lines[row])]


def statement(head):
    rows = []
    for row in range(head, end):
        rows.append(row)
        if lines[row].rstrip().endswith(";"):
            return rows
    return rows


# The root buffer is the load on the clock port's net, and its output net is the top of the tree.
root = next((head for head in heads if f"( PIN {port} )" in lines[head]), None)
if root is None:
    sys.exit(f"clock_root_low: no net of port {port} in {source}")
buffers = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", lines[root]) if name != "PIN"]
top = next((head for head in heads for name in buffers if f"( {name} Y )" in lines[head]), None)
if top is None:
    sys.exit(f"clock_root_low: no net driven by {', '.join(buffers)} in {source}")

segment = re.compile(r"\b(?:ROUTED|NEW) M[67] (\( (\d+) (\d+) \) \( (\S+) (\S+) \))")
best = None
for row in statement(top):
    match = segment.search(lines[row])
    if match:
        x0, y0, x1, y1 = match.group(2, 3, 4, 5)
        length = abs(int(x1) - int(x0)) if x1 != "*" else abs(int(y1) - int(y0)) if y1 != "*" else 0
        if best is None or length > best[0]:
            best = (length, row, match.group(1))
if best is None:
    sys.exit(f"clock_root_low: the top clock net has no M6 or M7 wire in {source}")

# The copy takes the middle half of the wire, so that neither end lies near a
# pin and the check cannot take it for pin access.
length, row, points = best
x0, y0, x1, y1 = segment.search(lines[row]).group(2, 3, 4, 5)
x0, y0 = int(x0), int(y0)
if x1 != "*":
    quarter = (int(x1) - x0) // 4
    points = f"( {x0 + quarter} {y0} ) ( {int(x1) - quarter} * )"
else:
    quarter = (int(y1) - y0) // 4
    points = f"( {x0} {y0 + quarter} ) ( * {int(y1) - quarter} )"
last = lines[row].rstrip().endswith(";")
lines[row] = lines[row].rstrip().rstrip(";").rstrip()
lines.insert(row + 1, "      NEW M4 " + points + (" ;" if last else ""))
open(output, "w").write("\n".join(lines))
print(f"clock_root_low: M4 copy of the wire {points} of {lines[top].split()[1]}")
