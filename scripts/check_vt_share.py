import re
import sys

netlist, limit = sys.argv[1], float(sys.argv[2])

# instances of kit cells, counted by the threshold flavour in the cell name
pattern = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.MULTILINE)
counts = {}
with open(netlist) as handle:
    for match in pattern.finditer(handle.read()):
        if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1

total = sum(counts.values())
if total == 0:
    print(f"vt share: no kit cells found in {netlist}")
    sys.exit(1)

for flavour in sorted(counts):
    print(f"vt share: {flavour} {counts[flavour]} {100.0 * counts[flavour] / total:.1f}%")
share = 100.0 * counts.get("SL", 0) / total
verdict = "PASS" if share <= limit else "FAIL"
print(f"vt share: SLVT {share:.1f}% of {total} cells, limit {limit}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
