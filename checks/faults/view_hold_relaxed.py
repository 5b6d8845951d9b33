# Deliberate bad input: the hold constraints of one input pin in a copy of a Liberty view are halved.
import re
import sys

source, output, pin = sys.argv[1:4]

text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"view_hold_relaxed: no pin {pin} in {source}")
end = text.find("\n    pin(", start + 1)
group = text[start:end]


def halve(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) / 2:g}", match.group(2))
    return match.group(1) + numbers + match.group(3)


changed = 0
for hold in re.finditer(r"timing_type : hold_rising;.*?\n      }\n", group, re.S):
    body = re.sub(r'(values\()([^)]*)(\))', halve, hold.group())
    group = group.replace(hold.group(), body)
    changed += 1
if changed == 0:
    sys.exit(f"view_hold_relaxed: pin {pin} has no hold check in {source}")
open(output, "w").write(text[:start] + group + text[end:])
print(f"view_hold_relaxed: {changed} hold checks of {pin} halved")
