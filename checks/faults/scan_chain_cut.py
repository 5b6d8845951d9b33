# Deliberate bad input: ties the scan input of the 100th flop of chain 7 low, so that chain is cut.
import re
import sys

chains, netlist, output = sys.argv[1:4]

chain = None
victim = None
for line in open(chains):
    words = line.split()
    if words[:1] == ["chain"]:
        chain = words[1]
    elif chain == "7" and len(words) == 2 and words[0] == "100":
        victim = words[1].replace("\\", "")
if victim is None:
    sys.exit(f"scan_chain_cut: {chains} has no flop 100 on chain 7")

text = open(netlist).read()
start = text.find("\\" + victim + " ")
if start < 0:
    sys.exit(f"scan_chain_cut: {victim} is not in {netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan_chain_cut: {victim} has no SI pin")
open(output, "w").write(text[:start] + cell + text[end:])
print(f"scan_chain_cut: SI of {victim} tied low")
