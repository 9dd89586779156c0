#!/usr/bin/env python3
"""Swap the cell of one instance in a netlist, in place, for a refusal case.

The case file holds one line "INSTANCE OLD_CELL NEW_CELL" (lines starting
with # are comments). The instance must appear exactly once, with OLD_CELL,
or the script fails.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_cell.py NETLIST CASE")
    netlist, case = sys.argv[1], sys.argv[2]
    lines = [line.split() for line in open(case) if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 3:
        sys.exit(f"swap_cell: {case} must hold one line: INSTANCE OLD_CELL NEW_CELL")
    instance, old, new = lines[0]
    text = open(netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+" + re.escape(instance) + r"\s*\()", re.M)
    text, count = pattern.subn(r"\g<1>" + new + r"\g<2>", text)
    if count != 1:
        sys.exit(f"swap_cell: found {count} instances {instance} of {old} in {netlist}")
    open(netlist, "w").write(text)
    print(f"swap_cell: {instance} is now {new} (was {old})")


if __name__ == "__main__":
    main()
