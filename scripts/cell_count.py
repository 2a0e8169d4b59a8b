#!/usr/bin/env python3
"""Cell count after synthesis"""
import re
import sys


def main():
    path = sys.argv[1]
    print(f"cell_count: reading {path}")
    with open(path) as stat:
        text = stat.read()
    counts = {}
    for name, number in re.findall(r"^\s+(\d+)\s+[\d.E+-]*\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", text, re.M):
        counts[number] = counts.get(number, 0) + int(name)
    if not counts:
        sys.exit(f"cell_count: no cells found in {path}")
    total = sum(counts.values())
    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_buf_\d+$", cell))
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfr", cell))
    print(f"cell_count: {total} cells, {total - buffers} without buffers, "
          f"{buffers} buffers, {flops} flops, {macros} macros")


main()
