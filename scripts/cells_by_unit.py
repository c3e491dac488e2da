#!/usr/bin/env python3
"""Cell and flop counts by unit from the hierarchical synthesized netlist."""
import re
import sys
from collections import defaultdict

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/isoe.v"
text = open(netlist).read()

# instances of each module
modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
    name = match.group(1).strip("\\")
    body = match.group(0)
    instances = re.findall(r"^[ \t]+(\\?\S+)[ \t]+(\\?\S+)[ \t]*\(", body, re.M)
    modules[name] = [(cell.strip("\\"), inst) for cell, inst in instances if cell not in ("module", "input", "output", "wire", "inout", "assign")]

if "isoe" not in modules:
    sys.exit(f"cells_by_unit: no module isoe in {netlist}")


def count(module):
    cells = 0
    flops = 0
    macros = 0
    for cell, _ in modules.get(module, []):
        if cell in modules:
            sub = count(cell)
            cells += sub[0]
            flops += sub[1]
            macros += sub[2]
        elif cell.startswith("fake"):
            macros += 1
        else:
            cells += 1
            if cell.startswith(("DFF", "SDF")):
                flops += 1
    return cells, flops, macros


units = defaultdict(lambda: [0, 0, 0])
for cell, inst in modules["isoe"]:
    unit = re.sub(r"^\\?u_", "", inst).split(".")[0]
    if cell in modules:
        result = count(cell)
    else:
        result = (1, int(cell.startswith(("DFF", "SDF"))), int(cell.startswith("fake")))
        unit = "top"
    for k in range(3):
        units[unit][k] += result[k]

total = [sum(v[k] for v in units.values()) for k in range(3)]
print(f"{'unit':<14} {'cells':>8} {'flops':>7} {'macros':>6}")
for unit, (cells, flops, macros) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:<14} {cells:>8} {flops:>7} {macros:>6}")
print(f"{'total':<14} {total[0]:>8} {total[1]:>7} {total[2]:>6}")
