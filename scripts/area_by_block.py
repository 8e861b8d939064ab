#!/usr/bin/env python3
"""Cells, flops and area of each kept module from synthesis's cell counts by module.

usage: scripts/area_by_block.py CELLS_BY_MODULE [CELLS_BY_MODULE_AFTER]
"""
import re
import sys


def modules(path):
    table = {}
    name = None
    with open(path) as report:
        for line in report:
            if "design hierarchy" in line:
                break
            header = re.match(r"=== (\S+) ===", line)
            if header:
                # parameter variants of one module are added up
                name = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", header.group(1))
                table.setdefault(name, [0, 0, 0.0])
                continue
            row = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)", line)
            if row and name:
                count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
                table[name][0] += count
                table[name][2] += area
                if "dfrbp" in cell:
                    table[name][1] += count
    if not table:
        sys.exit(f"area_by_block: no module in {path}")
    return table


tables = [modules(path) for path in sys.argv[1:3]]
if not tables:
    sys.exit(__doc__)
names = sorted(set().union(*tables), key=lambda n: -max(t.get(n, [0, 0, 0.0])[2] for t in tables))
totals = [[0, 0, 0.0] for _ in tables]
print("%-18s" % "module" + "".join("%9s %7s %11s" % ("cells", "flops", "area_um2") for _ in tables))
for name in names:
    line = "%-18s" % name
    for index, table in enumerate(tables):
        cells, flops, area = table.get(name, [0, 0, 0.0])
        line += "%9d %7d %11.0f" % (cells, flops, area)
        totals[index] = [totals[index][0] + cells, totals[index][1] + flops, totals[index][2] + area]
    print(line)
print("%-18s" % "total" + "".join("%9d %7d %11.0f" % tuple(total) for total in totals))
