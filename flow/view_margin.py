#!/usr/bin/env python3
"""Add a margin to the setup and hold constraints of a timing view's input pins.

write_timing_model leaves out the 5% early and late derates of the SDC, so
the view's input constraints are those of an underated partition. Sign-off
derates the top's paths but not the view's check arcs, so a path into a
partition pin looked up to 0.165 ns better at ss than the same path timed
flat (0.061 ns at ff). The margin restores that difference on the tables
of every setup_rising and hold_rising group.

    view_margin.py VIEW.lib CORNER
"""
import re
import sys


# The largest difference seen on N3e's partition pins at ss and ff, and at
# tt that of ss scaled by the cells' delay ratio
MARGINS = {"slow": 0.170, "typ": 0.110, "fast": 0.065}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in MARGINS:
        sys.exit("usage: view_margin.py VIEW.lib slow|typ|fast")
    path, margin = sys.argv[1], MARGINS[sys.argv[2]]
    values = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
    lines = open(path).read().split("\n")

    # A constraint group holds a rise table, and a fall table but for the reset
    inside = False
    tables = 0
    groups = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith(("timing()", "pin(", "bus(")) and inside:
            if tables == 0:
                sys.exit(f"view_margin: {path} line {number + 1}: a constraint group without tables")
            inside = False
        if stripped in ("timing_type : setup_rising;", "timing_type : hold_rising;"):
            inside = True
            tables = 0
            groups += 1
        elif inside and stripped.startswith("values("):
            match = values.match(line)
            if not match:
                sys.exit(f"view_margin: {path} line {number + 1}: cannot read {stripped}")
            shifted = ", ".join(f"{float(v) + margin:.5f}" for v in match.group(2).split(","))
            lines[number] = match.group(1) + shifted + match.group(3)
            tables += 1
    if groups == 0 or (inside and tables == 0):
        sys.exit(f"view_margin: {path}: no constraint group, or one without tables")
    open(path, "w").write("\n".join(lines))
    print(f"view_margin: {groups} constraint groups of {path} raised by {margin:.3f} ns")


if __name__ == "__main__":
    main()
