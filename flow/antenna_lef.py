#!/usr/bin/env python3
"""Copy a LEF with ANTENNAGATEAREA on every input pin of its macros.

The SRAM LEF and OpenROAD's abstract of a partition carry no antenna values,
so without this the nets into them can break the antenna rule in the GDS
while check_antennas passes.
"""
import re
import sys

GATE_AREA = 0.06

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
out = []
added = 0
for line in lines:
    if re.match(r"\s*VERSION\s+5\.[0-6]\s*;", line):
        line = "VERSION 5.7 ;"
    out.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = re.match(r"\s*", line).group(0)
        out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
        added += 1
if added == 0:
    sys.exit(f"antenna_lef.py: no input pin in {source}")
open(target, "w").write("\n".join(out) + "\n")
print(f"antenna_lef.py: {added} input pins in {target}")
