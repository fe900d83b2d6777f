#!/usr/bin/env python3
"""Cells per unit from the hierarchical synthesis statistics."""

import re
import sys
from collections import defaultdict

statistics = open(sys.argv[1]).read()
cells = defaultdict(int)
registers = defaultdict(int)
area = defaultdict(float)

# Each kept module is named after its instance path, such as sqf_tags$sqf.u_tags.
for block in re.split(r"^=== ", statistics, flags=re.M)[1:]:
    name = block.split(" ===")[0]
    if "$sqf." not in name:
        continue
    unit = name.split("$sqf.")[1].split(".")[0]
    if unit.startswith("g_buffer"):
        unit = "g_buffer"
    for count, cell_area, cell in re.findall(r"^\s+(\d+)\s+([0-9.E+]+)\s+(\S+_ASAP7_75t_\w+)$", block, re.M):
        cells[unit] += int(count)
        area[unit] += float(cell_area)
        if re.match(r"(DFF|SDF)", cell):
            registers[unit] += int(count)

print(f"{'unit':<18}{'cells':>8}{'registers':>11}{'area um2':>10}")
for unit in sorted(cells, key=cells.get, reverse=True):
    print(f"{unit:<18}{cells[unit]:>8}{registers[unit]:>11}{area[unit]:>10.0f}")
print(f"{'total':<18}{sum(cells.values()):>8}{sum(registers.values()):>11}{sum(area.values()):>10.0f}")
