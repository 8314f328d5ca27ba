#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def point_name(point):
    name, _, kind = point.rpartition(":")
    name = re.sub(r"\$_\w+$", "", name)
    return name, kind


def main():
    parser = argparse.ArgumentParser(description="the points at which eqcheck found a netlist to differ from the RTL")
    parser.add_argument("report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    faults = []
    try:
        report = json.loads(args.report.read_text())
        verdict = report["verdict"]
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        found = diagnosis["failing_found"]
        undecided = [entry["point"] for entry in diagnosis.get("open") or []]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"cannot read {args.report}: {error!r}")
        sys.exit(1)

    if verdict != "NOT-EQUIVALENT":
        faults.append(f"the verdict is {verdict}, not a difference")
    if len(failing) != found:
        faults.append(f"{found} points differ but {len(failing)} are listed")

    lines = [f"points that differ: {len(failing)} (verdict {verdict}, from {args.report})", ""]
    lines.append(f"{'netlist point':56} {'kind':6} {'netlist':>7} {'RTL':>4}")
    rows = []
    for entry in failing:
        name, kind = point_name(entry["candidate"])
        golden, candidate = entry["values"]
        rows.append((name, kind, candidate, golden))
    for name, kind, candidate, golden in sorted(rows, key=lambda row: [int(part) if part.isdigit() else part
                                                                        for part in re.split(r"(\d+)", row[0])]):
        lines.append(f"{name:56} {kind:6} {candidate:7} {golden:4}")
    # points that the search left open are listed as such: the patched
    # netlist's own proof decides every point
    lines.append("")
    for point in undecided:
        name, kind = point_name(point)
        lines.append(f"not decided: {name} {kind}")
    lines += [f"FAIL {fault}" for fault in faults] or [f"{len(failing)} points differ, {len(undecided)} not decided"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
