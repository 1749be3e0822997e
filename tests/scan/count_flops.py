#!/usr/bin/env python3
"""Count the flops of a structural netlist: the top's own and one partition's.

Prints shell assignments (top_scan, top_plain, partition_scan,
partition_plain, partitions) for tests/scan/run.sh. Kit cells are told apart
by name: sky130_fd_sc_hd__s(e)df* are scan flops, (e)df* plain ones.
"""
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
SCAN = re.compile(r"^sky130_fd_sc_hd__se?df")
PLAIN = re.compile(r"^sky130_fd_sc_hd__e?df")


def read(path):
    cells = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                cells[module] = {}
                continue
            if module is None or line.lstrip().startswith("endmodule"):
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts = cells[module]
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return cells


def count(cells, module, skip, memo):
    if module in memo:
        return memo[module]
    scan = plain = 0
    for cell, number in cells[module].items():
        if SCAN.match(cell):
            scan += number
        elif PLAIN.match(cell):
            plain += number
        elif cell in cells and cell != skip:
            inner = count(cells, cell, skip, memo)
            scan += number * inner[0]
            plain += number * inner[1]
    memo[module] = (scan, plain)
    return memo[module]


def main(path):
    cells = read(path)
    for name in ("whf_top", "whf_hitfind"):
        if name not in cells:
            sys.exit(f"count_flops: no module {name} in {path}")
    top_scan, top_plain = count(cells, "whf_top", "whf_hitfind", {})
    partition_scan, partition_plain = count(cells, "whf_hitfind", None, {})
    partitions = cells["whf_top"].get("whf_hitfind", 0)
    print(f"top_scan={top_scan} top_plain={top_plain} partition_scan={partition_scan} "
          f"partition_plain={partition_plain} partitions={partitions}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: count_flops.py NETLIST")
    main(sys.argv[1])
