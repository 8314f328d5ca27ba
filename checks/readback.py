#!/usr/bin/env python3
"""Judge the log of one view's read-back and add its line to the report."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("view", help="view as named in the report")
parser.add_argument("log", help="log of the read-back session")
parser.add_argument("report", help="report that the verdict line is added to")
args = parser.parse_args()

try:
    lines = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    lines = []
    faults = [f"no log ({error.strerror})"]
else:
    faults = []

begun = False
ended = False
warnings = 0
errors = 0
checked = []
for line in lines:
    if line.startswith("readback begin"):
        begun = True
    elif not begun:
        continue
    elif line.startswith("readback end"):
        ended = True
    elif line.startswith("readback checked: "):
        checked.append(line.split(": ", 1)[1])
    elif line.startswith("readback fail: "):
        faults.append(line.split(": ", 1)[1])
    elif re.search(r"\[WARNING\b|^Warning\b|\bWARNING:", line):
        warnings += 1
        faults.append(line.strip())
    elif re.search(r"\[ERROR\b|^Error\b|\bERROR:", line):
        errors += 1
        faults.append(line.strip())

if lines and not begun:
    faults.append("session stopped before the view was read")
elif lines and not ended:
    faults.append("session stopped before the end of its checks")

verdict = "FAIL" if faults else "pass"
summary = f"{verdict:4} {args.view}: {warnings} warnings, {errors} errors"
if checked:
    summary += "; " + "; ".join(checked)
if faults:
    summary += "; first fault: " + faults[0]

with open(args.report, "a") as report:
    report.write(summary + "\n")
print(summary)
sys.exit(1 if faults else 0)
