#!/usr/bin/env python3
"""Cells, flops, latches and area of each kept module from synthesis's cell counts by module.

usage: scripts/area_by_block.py CELLS_BY_MODULE [CELLS_BY_MODULE_AFTER]

A module counts once for each of its instances, since synthesis may share one
module between identical instances (the lanes' units at two lanes).
"""
import re
import sys
from collections import defaultdict


def base_name(name):
    # parameter variants of one module are added up
    while True:
        shorter = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)
        if shorter == name:
            return name
        name = shorter


def modules(path):
    own = {}
    children = defaultdict(list)
    name = None
    top = None
    with open(path) as report:
        for line in report:
            if "design hierarchy" in line:
                break
            header = re.match(r"=== (\S+) ===", line)
            if header:
                name = header.group(1)
                own[name] = [0, 0, 0, 0.0]
                continue
            row = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)", line)
            if row and name:
                count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
                own[name][0] += count
                own[name][3] += area
                if "dfrbp" in cell:
                    own[name][1] += count
                if re.match(r"sg13g2_dl[hl]", cell):
                    own[name][2] += count
                continue
            child = re.match(r"\s+(\d+)\s+-\s{2,}(\S+)$", line)
            if child and name:
                children[name].append((int(child.group(1)), child.group(2)))
    if not own:
        sys.exit(f"area_by_block: no module in {path}")

    # the top is the one module that no other instantiates
    instantiated = {child for rows in children.values() for _, child in rows}
    tops = [module for module in own if module not in instantiated]
    if len(tops) != 1:
        sys.exit(f"area_by_block: {len(tops)} top modules in {path}")
    top = tops[0]

    instances = defaultdict(int)

    def walk(module, count):
        instances[module] += count
        for number, child in children[module]:
            if child not in own:
                sys.exit(f"area_by_block: {child} has no cell counts in {path}")
            walk(child, count * number)

    walk(top, 1)
    table = {}
    for module, count in instances.items():
        row = table.setdefault(base_name(module), [0, 0, 0, 0.0])
        for index in range(4):
            row[index] += own[module][index] * count
    return table


tables = [modules(path) for path in sys.argv[1:3]]
if not tables:
    sys.exit(__doc__)
names = sorted(set().union(*tables), key=lambda n: -max(t.get(n, [0, 0, 0, 0.0])[3] for t in tables))
totals = [[0, 0, 0, 0.0] for _ in tables]
print("%-18s" % "module" + "".join("%9s %7s %7s %11s" % ("cells", "flops", "latches", "area_um2") for _ in tables))
for name in names:
    line = "%-18s" % name
    for index, table in enumerate(tables):
        row = table.get(name, [0, 0, 0, 0.0])
        line += "%9d %7d %7d %11.0f" % tuple(row)
        totals[index] = [total + value for total, value in zip(totals[index], row)]
    print(line)
print("%-18s" % "total" + "".join("%9d %7d %7d %11.0f" % tuple(total) for total in totals))
