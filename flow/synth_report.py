#!/usr/bin/env python3
"""Cell count of a synthesized netlist, from Yosys's stat report."""

import re
import sys

cells = {}
areas = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\S+|fakeram\S+)\s*$", line)
        if match:
            cells[match.group(3)] = int(match.group(1))
            areas[match.group(3)] = float(match.group(2))

if not cells:
    sys.exit("no cells found in " + sys.argv[1])

def count(predicate):
    return sum(number for name, number in cells.items() if predicate(name))

def area(predicate):
    return sum(value for name, value in areas.items() if predicate(name))

def is_macro(name):
    return name.startswith("fakeram")

def is_buffer_or_tie(name):
    return name.startswith(("BUF", "TIE", "HB"))

def is_flop(name):
    return name.startswith(("DFF", "SDF"))

def is_slvt(name):
    return name.endswith("_SL")

standard = lambda name: not is_macro(name)
total = count(standard)
rows = [
    ("cells", total),
    ("cells without buffers and ties", count(lambda name: standard(name) and not is_buffer_or_tie(name))),
    ("flops", count(is_flop)),
    ("clock gates", count(lambda name: name.startswith("ICG"))),
    ("SLVT cells", count(is_slvt)),
    ("macros", count(is_macro)),
]
for label, value in rows:
    print(f"{label:32s} {value:10d}")
print(f"{'standard-cell area (um2)':32s} {area(standard):10.1f}")
print(f"{'macro area (um2)':32s} {area(is_macro):10.1f}")
if total and count(is_slvt) > 0.35 * total:
    sys.exit("SLVT cells exceed 35% of all cells")
