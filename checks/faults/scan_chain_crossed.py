# Deliberate bad input: the first flop of chain 0 (core_clk) is listed again at the end of chain 15 (reg_clk).
import sys

source, output = sys.argv[1:3]

lines = open(source).read().splitlines()
heads = {line.split()[1]: number for number, line in enumerate(lines) if line.startswith("chain ")}
if "0" not in heads or "15" not in heads:
    sys.exit(f"scan_chain_crossed: chains 0 and 15 are not both in {source}")
stolen = lines[heads["0"] + 1].split()[1]
words = lines[heads["15"]].split()
words[3] = str(int(words[3]) + 1)
lines[heads["15"]] = " ".join(words)
end = heads["15"] + int(words[3])
lines.insert(end, f"{words[3]} {stolen}")
open(output, "w").write("\n".join(lines) + "\n")
print(f"scan_chain_crossed: {stolen} added to chain 15")
