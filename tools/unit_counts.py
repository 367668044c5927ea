#!/usr/bin/env python3
"""Cells and area of each unit, from gatesyn's report_cell_usage of a run that kept the units."""

import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
MACRO = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(fake\w+)$")


def read_report(path):
    modules = {}
    name = None
    for line in open(path):
        line = line.rstrip("\n")
        match = HEADER.match(line)
        if match:
            name = match.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "macros": 0, "children": []}
            continue
        if name is None or name == "design hierarchy":
            continue
        if match := CELLS.match(line):
            modules[name]["cells"] = int(match.group(1))
            modules[name]["area"] = float(match.group(2))
        elif match := SUBMODULE.match(line):
            modules[name]["children"].append((int(match.group(1)), match.group(2)))
        elif match := MACRO.match(line):
            modules[name]["macros"] += int(match.group(1))
    return modules


def totals(modules, name, memo):
    if name not in memo:
        module = modules[name]
        cells, area, macros = module["cells"], module["area"], module["macros"]
        for count, child in module["children"]:
            child_cells, child_area, child_macros = totals(modules, child, memo)
            cells += count * child_cells
            area += count * child_area
            macros += count * child_macros
        memo[name] = (cells, area, macros)
    return memo[name]


def main():
    modules = read_report(sys.argv[1])
    used = {child for module in modules.values() for _, child in module["children"]}
    tops = [name for name in modules if name not in used and name != "design hierarchy"]
    if len(tops) != 1:
        print(f"cannot tell the top module: {tops}")
        return 2
    top = tops[0]

    memo = {}
    units = defaultdict(lambda: [0, 0, 0.0, 0])
    for count, child in modules[top]["children"]:
        cells, area, macros = totals(modules, child, memo)
        unit = re.sub(r"(\$\d+|__\w+)$", "", child)
        units[unit][0] += count
        units[unit][1] += count * (cells - macros)
        units[unit][2] += count * area
        units[unit][3] += count * macros
    units[f"{top} (own logic)"] = [1, modules[top]["cells"] - modules[top]["macros"],
                                   modules[top]["area"], modules[top]["macros"]]

    all_cells, all_area, all_macros = totals(modules, top, memo)
    print(f"{'unit':32} {'instances':>9} {'cells':>8} {'area um2':>10} {'macros':>6}")
    for unit, (count, cells, area, macros) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:32} {count:9d} {cells:8d} {area:10.1f} {macros:6d}")
    print(f"{'total':32} {'':9} {all_cells - all_macros:8d} {all_area:10.1f} {all_macros:6d}")
    print("cells are standard cells; the area includes the macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
