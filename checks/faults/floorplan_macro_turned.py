# Deliberate bad input: state bank 0 of a placed DEF copy is turned from MY (FN) to R0 (N).
import re
import sys

source, output = sys.argv[1:3]

text = open(source).read()
pattern = re.compile(r"(- \S*state_bank\\?\[0\\?\]\S* fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( \S+ \S+ \) )FN( ;)")
text, count = pattern.subn(r"\1N\2", text)
if count != 1:
    sys.exit(f"floorplan_macro_turned: state bank 0 in MY not found in {source}")
open(output, "w").write(text)
print("floorplan_macro_turned: state bank 0 turned to R0")
