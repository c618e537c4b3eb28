#!/usr/bin/env python3
# Synthesized cell count
import re
import sys

path = sys.argv[1]
counts = {}
area = None
with open(path) as stat:
    for line in stat:
        cell = re.match(r"\s+(\d+)\s+[-\d.E+]+\s+(\S+_ASAP7_75t_\w+|fakeregfile_\w+)\s*$", line)
        if cell:
            counts[cell.group(2)] = counts.get(cell.group(2), 0) + int(cell.group(1))
        chip = re.match(r"\s+Chip area for module .*: ([\d.]+)", line)
        if chip:
            area = float(chip.group(1))
if not counts or area is None:
    sys.exit(f"cell_count: no cell table or area in {path}")


def total(pattern):
    return sum(n for name, n in counts.items() if re.match(pattern, name))


cells = sum(counts.values())
macros = total(r"fakeregfile_")
flops = total(r"(DFF|SDF)")
buffers = total(r"BUF")
ties = total(r"TIE")
print(f"cells {cells}  macros {macros}  flops {flops}  buffers {buffers}  ties {ties}  "
      f"logic {cells - buffers - ties}  area {area:.1f} um2 ({path})")
