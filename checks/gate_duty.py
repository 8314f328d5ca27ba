#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["Level", "Gate instance", "Registers", "Enabled at most (%)", "Reason"]


def fail(message):
    sys.exit(f"gate duty FAIL: {message}")


def read_bounds(spec, title):
    """Rows of the list-table in the section of the given title: (level, pattern, percent)."""
    lines = spec.read_text().splitlines()
    starts = [index for index, line in enumerate(lines[:-1])
              if line.strip() == title and re.fullmatch(r"([=~\-^])\1*", lines[index + 1].strip() or "x")]
    if len(starts) != 1:
        fail(f"{spec} has {len(starts)} sections titled {title!r}, not one")
    section = []
    for index, line in enumerate(lines[starts[0] + 2:], starts[0] + 2):
        if index + 1 < len(lines) and line.strip() and re.fullmatch(r"([=~\-^])\1{2,}", lines[index + 1].strip()):
            break
        section.append(line)

    rows = []
    for line in section:
        if rows and line.strip() and not line[0].isspace():
            break
        if match := re.match(r"\s*\* - (.*)", line):
            rows.append([match[1].strip()])
        elif (match := re.match(r"\s+- (.*)", line)) and rows:
            rows[-1].append(match[1].strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0] != COLUMNS:
        fail(f"the table under {title!r} in {spec} must have the columns {', '.join(COLUMNS)}")

    bounds = []
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            fail(f"a row of the table under {title!r} has {len(row)} cells: {row}")
        level, pattern, _registers, percent, _reason = row
        pattern = re.fullmatch(r"``([\w\[\]*.]+)``", pattern)
        if not pattern or not re.fullmatch(r"\d+(\.\d+)?", percent):
            fail(f"a row of the table under {title!r} does not read as a pattern in double backquotes and a "
                 f"percentage: {row}")
        bounds.append((level, pattern[1], float(percent)))
    return bounds


def matches(pattern, path):
    # a star stands for any part of one path element, and brackets are indices
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"[^.]*"), path) is not None


def read_run(log, scope):
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text(errors="replace")
    gates = {}
    blocks = {}
    levels = set()
    prefix = scope + "."
    for line in text.splitlines():
        if not line.startswith("gate duty "):
            continue
        if match := re.fullmatch(r"gate duty (\S+)\.u_duty: enabled (\d+) unknown (\d+) edges (\d+)", line):
            path = match[1]
            if not path.startswith(prefix):
                fail(f"{log}: the gate {path} is not inside {scope}")
            gates[path[len(prefix):]] = tuple(int(match[number]) for number in (2, 3, 4))
        elif match := re.fullmatch(r"gate duty block (\w+) (\S+)\.u_duty_block", line):
            if match[2] == scope:
                levels.add(match[1])
            elif match[2].startswith(prefix):
                blocks[match[2][len(prefix):]] = match[1]
            else:
                fail(f"{log}: the block {match[2]} is not inside {scope}")
        else:
            fail(f"{log}: a line of the counters that does not parse: {line!r}")
    passed = any(line.strip() == "BENCH PASS" for line in text.splitlines())
    return gates, blocks, levels, passed


def judge(level, scope, log, bounds, report):
    gates, blocks, levels, passed = read_run(log, scope)
    faults = []
    if levels - {level}:
        faults.append(f"the design of the {level} run is marked as the {', '.join(sorted(levels))} level")
    if not passed:
        faults.append(f"the {level} workload run did not end in BENCH PASS ({log})")
    if not gates:
        faults.append(f"no clock gate counted in {log}")

    used = {}
    lines = []
    for path in sorted(gates):
        enabled, unknown, edges = gates[path]
        inside = [block for block in blocks if path.startswith(block + ".")]
        own_level, below = (blocks[inside[0]], path[len(inside[0]) + 1:]) if inside else (level, path)
        rows = [row for row in bounds if row[0] == own_level and matches(row[1], below)]
        if edges == 0:
            faults.append(f"{path} saw no clock edge after the reset")
            continue
        # an unknown enable may open the gate, so it counts as enabled
        share = 100.0 * (enabled + unknown) / edges
        if len(rows) != 1:
            faults.append(f"{path} matches {len(rows)} rows of the {own_level} table, not one"
                          + (f" ({', '.join(row[1] for row in rows)})" if rows else ""))
            lines.append(f"{path:56} {share:8.3f}%  no bound")
            continue
        row = rows[0]
        used.setdefault(row, []).append(share)
        verdict = "pass" if share <= row[2] else "FAIL"
        lines.append(f"{path:56} {share:8.3f}%  at most {row[2]:g}%  {verdict}"
                     + (f"  ({unknown} edges unknown)" if unknown else ""))
        if share > row[2]:
            faults.append(f"{path} is enabled on {share:.3f}% of {edges} workload cycles, over its bound of "
                          f"{row[2]:g}% ({row[1]})")

    levels_here = {level} | set(blocks.values())
    for row in bounds:
        if row[0] in levels_here and row not in used:
            faults.append(f"the {row[0]} row {row[1]} matches no clock gate of the {level} run")

    report.append(f"{level} workload run: {len(gates)} clock gates, {len(blocks)} blocks, "
                  f"{'BENCH PASS' if passed else 'no BENCH PASS'}")
    report += lines
    report.append("")
    report.append(f"{'row':48} {'gates':>5} {'least':>8} {'most':>8} {'bound':>7}")
    for row in bounds:
        if row in used:
            shares = used[row]
            report.append(f"{row[0] + ' ' + row[1]:48} {len(shares):5d} {min(shares):7.3f}% {max(shares):7.3f}% "
                          f"{row[2]:6g}%")
    report.append("")
    return faults


def tie_enable(source, gate, out):
    """Copy source with the enable of the gate instance tied to 1'b1."""
    text = source.read_text()
    match = re.search(rf"\bplh_clock_gate\s+{re.escape(gate)}\s*\(", text)
    if not match:
        fail(f"{source} has no clock gate {gate}")
    pin = re.compile(r"\.enable\s*\(").search(text, match.end())
    if not pin:
        fail(f"the gate {gate} in {source} has no enable connection")
    depth, end = 1, pin.end()
    while depth:
        if end >= len(text):
            fail(f"the enable of {gate} in {source} does not close")
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:pin.end()] + "1'b1" + text[end - 1:])


def main():
    parser = argparse.ArgumentParser(description="each clock gate's enabled share of the workload's cycles")
    parser.add_argument("--spec", type=Path, default=Path("doc/spec.rst"))
    parser.add_argument("--section", default="Clock gates")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LEVEL", "SCOPE", "LOG"),
                        help="a level's workload log, with the design's instance in its testbench")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tie", nargs=3, metavar=("SOURCE", "GATE", "OUT"),
                        help="write a copy of SOURCE with the enable of GATE tied high, and stop")
    args = parser.parse_args()

    if args.tie:
        tie_enable(Path(args.tie[0]), args.tie[1], Path(args.tie[2]))
        return
    if not args.run:
        fail("no --run given")

    bounds = read_bounds(args.spec, args.section)
    report = []
    faults = []
    for level, scope, log in args.run:
        faults += judge(level, scope, Path(log), bounds, report)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if not re.match(r"\S+ +[\d.]+%  at most .*pass$", line)))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"gate duty FAIL: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    print(f"PASS every clock gate within its bound in {', '.join(run[0] for run in args.run)}")


if __name__ == "__main__":
    main()
