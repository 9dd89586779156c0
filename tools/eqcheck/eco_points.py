#!/usr/bin/env python3
import json
import sys

# One round of the comparison of the released and the patched netlist,
# register by register. It prints the points found to differ, as
# "CANDIDATE GOLDEN"; the caller frees them and compares again until nothing
# differs (exit 0 of the checker).
report_path, status = sys.argv[1], int(sys.argv[2])
if status == 0:
    sys.exit(0)
with open(report_path) as stream:
    report = json.load(stream)
differences = (report.get('comparison') or {}).get('differences')
if status != 1 or not differences:
    sys.exit(f'FAIL: no list of changed points (exit {status}): {report.get("why")}')
for point in differences:
    print(point['candidate'], point['golden'])
