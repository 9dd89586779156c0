#!/usr/bin/env python3
"""Hold the clock report of a built tree to the skew, insertion and balance targets."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "axi_clk")
ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$")
HEADER = re.compile(r"^corner\s+clock\s+sinks")


def read_report(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no clock table header")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        corner, clock = match.group(1), match.group(2)
        values = [float(match.group(i)) for i in range(4, 10)]
        rows[(corner, clock)] = dict(zip(("mean", "min", "max", "skew", "ocv", "ports"), values),
                                     sinks=int(match.group(3)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--skew", type=float, default=100.0, help="ps, register skew per clock and corner")
    parser.add_argument("--balance", type=float, default=25.0, help="ps, clk mean against axi_clk mean")
    parser.add_argument("--insertion", type=float, default=350.0, help="ps, latest register arrival at SS")
    args = parser.parse_args()

    try:
        rows = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    for corner in args.corners.split(","):
        for clock in CLOCKS:
            row = rows.get((corner, clock))
            if row is None:
                failures.append(f"{corner} {clock}: not in the report")
                continue
            print(f"{corner:4} {clock:8} sinks {row['sinks']:6d}  insertion {row['mean']:6.1f} ps "
                  f"(max {row['max']:6.1f})  skew {row['skew']:5.1f} ps")
            if row["sinks"] == 0:
                failures.append(f"{corner} {clock}: no register sinks")
            if row["skew"] > args.skew:
                failures.append(f"{corner} {clock}: skew {row['skew']:.1f} ps over {args.skew:.0f}")
            if corner == "ss" and row["max"] > args.insertion:
                failures.append(f"{corner} {clock}: insertion {row['max']:.1f} ps over {args.insertion:.0f}")
        if (corner, CLOCKS[0]) in rows and (corner, CLOCKS[1]) in rows:
            gap = rows[(corner, CLOCKS[0])]["mean"] - rows[(corner, CLOCKS[1])]["mean"]
            print(f"{corner:4} clk against axi_clk {gap:+.1f} ps")
            if abs(gap) > args.balance:
                failures.append(f"{corner}: trees {gap:+.1f} ps apart, over {args.balance:.0f}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: clock skew, insertion and balance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
