#!/usr/bin/env python3
"""Copy a SPEF with / as its hierarchy divider.

Sign-off writes its SPEF with the divider |, so the / inside the flat instance
names of a level stands unescaped. A netlist read from Verilog names those
instances with an escaped /, and the flat checks read every SPEF with the
divider /. The copy escapes each / in a name and turns | into /.
"""
import re
import sys

HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\b")
SLASH = re.compile(r"(?<!\\)/")


def main(source, target):
    divider = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            match = re.match(r"^\*DIVIDER\s+(\S)", line)
            if match:
                divider = match.group(1)
                out.write("*DIVIDER /\n")
            elif divider is None or HEADER.match(line):
                out.write(line)
            elif divider == "/":
                out.write(line)
            else:
                out.write(SLASH.sub(r"\\/", line).replace(divider, "/"))
    if divider is None:
        sys.exit(f"spef_divider: no *DIVIDER in {source}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spef_divider.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
