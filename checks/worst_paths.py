import argparse
import fnmatch
import os
import re
import sys

SCOPES = {"lane": "lane alone", "top": "top alone", "flat": "flat"}
CHECKS = {"max": "setup", "min": "hold"}
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
TOLERANCE = 0.005


class ParseError(Exception):
    pass


class Row:
    def __init__(self, values, edge, text):
        self.values = values
        self.edge = edge
        self.text = text
        match = re.fullmatch(r"(\S+) \((\S+)\)", text)
        self.pin, self.cell = match.groups() if match and edge else (None, None)

    def get(self, column):
        return self.values.get(column)


def parse_row(line, ends, text_at):
    values = {}
    for match in re.finditer(r"-?\d+(?:\.\d+)?", line[:text_at]):
        column = next((name for name, end in ends.items() if end == match.end()), None)
        if column is None:
            raise ParseError(f"number out of its column: {line!r}")
        values[column] = float(match.group())
    rest = line[text_at:]
    match = re.fullmatch(r"\s*(?:([\^v]) )?(.+?)\s*", rest)
    if not match:
        raise ParseError(f"no description: {line!r}")
    return Row(values, match.group(1), match.group(2))


def read_section(report):
    if not os.path.isfile(report):
        raise ParseError(f"{report}: missing")
    with open(report) as file:
        lines = file.read().splitlines()
    header = re.fullmatch(r"section (\w+): (\w+), mode (\w+), corner (\w+), path delay (max|min)",
                          lines[0] if lines else "")
    if not header:
        raise ParseError(f"{report}: no section header")
    section = dict(zip(("name", "design", "mode", "corner", "delay"), header.groups()))
    units = [line.split() for line in lines[1:8]]
    if units[:2] != [["time", "1ns"], ["capacitance", "1pF"]] or any(len(unit) != 2 for unit in units):
        raise ParseError(f"{report}: units are not ns and pF")
    section["paths"] = []
    section["worst"] = None

    path = None
    ends = None
    for number, line in enumerate(lines[8:], 9):
        where = f"{report} line {number}"
        if line.startswith("Startpoint: "):
            path = {"start": line.split()[1], "start_kind": line, "rows": [], "delay": None}
            ends = None
        elif path is None:
            worst = re.fullmatch(rf"section {section['name']}: worst slack (-?[\d.]+) ns", line)
            if worst:
                section["worst"] = float(worst.group(1))
            elif line.strip():
                raise ParseError(f"{where}: unparsed line {line!r}")
        elif not line.strip() or set(line.strip()) == {"-"} or line.startswith("Path Group: "):
            continue
        elif line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
            path["end_kind"] = line
        elif line.startswith("Path Type: "):
            path["delay"] = line.split()[-1]
        elif line.lstrip().startswith("(") and ends is None:
            key = "end_kind" if "end" in path else "start_kind"
            path[key] += " " + line.strip()
        elif line.startswith("Fanout"):
            if tuple(line.split()) != COLUMNS + ("Description",):
                raise ParseError(f"{where}: unexpected columns {line!r}")
            ends = {name: line.index(name) + len(name) for name in COLUMNS}
            text_at = ends["Time"] + 1
        elif ends is None:
            raise ParseError(f"{where}: unparsed line {line!r}")
        else:
            try:
                row = parse_row(line, ends, text_at)
            except ParseError as error:
                raise ParseError(f"{where}: {error}")
            path["rows"].append(row)
            if row.text.startswith("slack ("):
                section["paths"].append(path)
                path = None
    if path is not None:
        raise ParseError(f"{report}: last path has no slack")
    if section["worst"] is None:
        raise ParseError(f"{report}: no worst slack line")
    return section


def kind_of(cell, memories, block):
    if cell in ("in", "out"):
        return "port"
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in memories):
        return "SRAM"
    if cell == block:
        return block
    return "flop"


def analyse(path, check, memories, block):
    rows = path["rows"]
    texts = [row.text for row in rows]
    if path["delay"] != {"setup": "max", "hold": "min"}[check]:
        raise ParseError(f"path to {path['end']} is of type {path['delay']}")
    try:
        arrived = texts.index("data arrival time")
        required = texts.index("data required time", arrived)
    except ValueError:
        raise ParseError(f"path to {path['end']} lacks its arrival or required time")
    launch_rows = rows[:arrived]
    capture_rows = rows[arrived + 1:required]
    slack_row = rows[-1]
    if not re.fullmatch(r"slack \((MET|VIOLATED)\)", slack_row.text):
        raise ParseError(f"path to {path['end']}: {slack_row.text!r}")
    for row in rows:
        known = row.pin or re.fullmatch(
            r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
            r"|(input|output) external delay|clock uncertainty|clock reconvergence pessimism"
            r"|library (setup|hold) time|data (arrival|required) time|slack \((MET|VIOLATED)\)", row.text)
        if not known:
            raise ParseError(f"path to {path['end']}: unknown line {row.text!r}")

    # launch: clock arrival at the start, then what the start adds
    launch_edge = launch_rows[0].get("Time")
    if "(input port" in path["start_kind"]:
        at = [row.text for row in launch_rows].index("input external delay")
        launch_clock = launch_rows[at - 1].get("Time") - launch_edge
        launch = ("input delay", launch_rows[at].get("Time") - launch_rows[at - 1].get("Time"))
        data = launch_rows[at + 1:]
    else:
        prefix = path["start"] + "/"
        at = next((index for index, row in enumerate(launch_rows) if row.pin and row.pin.startswith(prefix)), None)
        if at is None or at + 1 >= len(launch_rows) or not (launch_rows[at + 1].pin or "").startswith(prefix):
            raise ParseError(f"path from {path['start']}: start pins not found")
        launch_clock = launch_rows[at].get("Time") - launch_edge
        kind = kind_of(launch_rows[at].cell, memories, block)
        name = {"flop": "clock to Q", "SRAM": "SRAM access"}.get(kind, f"{kind} clock to output")
        launch = (name, launch_rows[at + 1].get("Time") - launch_rows[at].get("Time"))
        data = launch_rows[at + 2:]
    if not data:
        raise ParseError(f"path to {path['end']}: empty data path")
    start_pin = data[0].pin if "(input port" in path["start_kind"] else launch_rows[at + 1].pin

    # data path: a row with a fanout drives a net (a cell arc), the others
    # are the loads at its end (a wire arc)
    cells = wires = 0.0
    stage = None
    previous = launch_rows[launch_rows.index(data[0]) - 1].get("Time")
    for row in data:
        if row.pin is None:
            raise ParseError(f"path to {path['end']}: {row.text!r} inside the data path")
        delay = row.get("Time") - previous
        previous = row.get("Time")
        if abs(delay - row.get("Delay")) > 0.002:
            raise ParseError(f"path to {path['end']}: {row.pin} takes {row.get('Delay')} ns, not the step of its time")
        if row.get("Fanout") is not None:
            cells += delay
            if row.cell == "in":
                continue
            if stage is None or row.get("Delay") > stage.get("Delay"):
                stage = row
        else:
            wires += delay
    arrival = rows[arrived].get("Time")
    if abs(launch_edge + launch_clock + launch[1] + cells + wires - arrival) > TOLERANCE:
        raise ParseError(f"path to {path['end']}: arrival {arrival} does not add up")

    # capture: clock arrival at the end or at the port's reference register,
    # then uncertainty, pessimism removal and the end's own check
    capture_edge = capture_rows[0].get("Time")
    pins = [row for row in capture_rows if row.pin]
    clock_rows = [row for row in capture_rows if row.pin or row.text.startswith("clock network delay")]
    if not clock_rows:
        raise ParseError(f"path to {path['end']}: no capture clock")
    capture_clock = clock_rows[-1].get("Time") - capture_edge
    adjust = {row.text: row.get("Delay") for row in capture_rows if not row.pin}
    uncertainty = adjust.get("clock uncertainty", 0.0)
    pessimism = adjust.get("clock reconvergence pessimism", 0.0)
    if "(output port" in path["end_kind"]:
        end_kind = "port"
        check_value = adjust.get("output external delay")
        check_name = "output delay"
    else:
        end_cells = [row.cell for row in launch_rows if row.pin and row.pin.startswith(path["end"] + "/")]
        end_kind = kind_of(end_cells[-1], memories, block) if end_cells else "flop"
        check_value = adjust.get(f"library {check} time")
        check_name = {"flop": f"{check} time", "SRAM": f"SRAM {check}"}.get(end_kind, f"{end_kind} {check}")
    if check_value is None:
        raise ParseError(f"path to {path['end']}: no {check} check line")
    requirement = -check_value if check == "setup" else check_value
    required_time = rows[required].get("Time")
    if abs(capture_edge + capture_clock + uncertainty + pessimism + check_value - required_time) > TOLERANCE:
        raise ParseError(f"path to {path['end']}: required time {required_time} does not add up")
    if not pins and end_kind != "port":
        raise ParseError(f"path to {path['end']}: capture clock not expanded")

    # the largest term that works against the path names its limit; skew is
    # capture minus launch clock arrival
    skew = capture_clock - launch_clock
    if check == "setup":
        terms = [launch, ("logic", cells), ("wires", wires), ("skew", -skew), (check_name, requirement)]
    else:
        terms = [("skew", skew), (check_name, requirement)]
    limit = max(terms, key=lambda term: term[1])

    end_pin = data[-1].pin
    return {
        "start": start_pin,
        "end": end_pin,
        "slack": slack_row.get("Time"),
        "launch": launch,
        "cells": cells,
        "wires": wires,
        "skew": skew,
        "check": (check_name, requirement),
        "limit": limit,
        "stage": stage,
    }


def literal(text):
    return f"``{text}``"


def stage_text(stage):
    if stage is None:
        return "none"
    instance = stage.pin.rsplit("/", 1)[0] if "/" in stage.pin else stage.pin
    load = stage.get("Cap")
    load = f", {load * 1000:.1f} fF" if load is not None else ""
    return f"{literal(instance)} ({stage.cell}) {stage.get('Delay'):.3f} ns{load}, slew {stage.get('Slew'):.3f} ns"


def table(lines, header, rows, widths):
    lines += [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--memories", action="append", default=[])
    parser.add_argument("--block", default="")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    sections = []
    try:
        for report in args.reports:
            section = read_section(report)
            check = CHECKS[section["delay"]]
            if not section["paths"]:
                raise ParseError(f"{report}: no paths")
            section["check"] = check
            section["results"] = [analyse(path, check, args.memories, args.block) for path in section["paths"]]
            section["results"].sort(key=lambda result: result["slack"])
            section["results"] = section["results"][:5]
            if abs(section["results"][0]["slack"] - section["worst"]) > TOLERANCE:
                raise ParseError(f"{report}: worst path {section['results'][0]['slack']} "
                                 f"is not the worst slack {section['worst']}")
            section["scope"] = section["name"].split("_")[0]
            sections.append(section)
    except (ParseError, TypeError, ValueError, IndexError) as error:
        print(f"FAIL worst paths: {error}")
        sys.exit(1)

    title = "Worst paths on record"
    lines = [title, "=" * len(title), "",
             "Generated by ``checks/worst_paths.py`` from the reports of ``checks/worst_paths.tcl``",
             "(``make check-paths``). Do not edit.", "",
             "Setup paths are at the slow corner in mode ``func``, hold paths at the",
             "fast corner in ``func`` and ``shift``. Times are in ns. Skew is the",
             "capture clock arrival minus the launch clock arrival, at the end and start",
             "registers, at a port's reference register, or at the clock pin of a lane",
             "view (whose own tree is inside its arcs). The check is the end's setup or",
             "hold requirement, or the port's output delay.", "",
             "The limit is the largest term that works against the path. For setup",
             "these are the start's delay (clock to Q, SRAM access, the lane view's",
             "clock to output, or the input delay), the logic cells, the wires, the",
             "negative part of the skew and the check. For hold they are the positive",
             "part of the skew and the check. The largest stage is the data path cell",
             "with the largest delay, with its load and output slew.", ""]

    summary = []
    for section in sections:
        worst = section["results"][0]
        summary.append([SCOPES[section["scope"]], section["check"], f"``{section['mode']}``", section["corner"],
                        f"{worst['slack']:+.3f}", literal(worst["start"]), literal(worst["end"]),
                        f"{worst['limit'][0]} {worst['limit'][1]:.3f}"])
    table(lines, ["Timing", "Check", "Mode", "Corner", "Slack", "Start", "End", "Limit"], summary,
          [12, 6, 6, 6, 7, 25, 25, 13])

    for section in sections:
        heading = (f"{SCOPES[section['scope']].capitalize()}, {section['check']} in {section['mode']} "
                   f"at the {section['corner']} corner")
        lines += [heading, "-" * len(heading), ""]
        rows = []
        for result in section["results"]:
            rows.append([f"{result['slack']:+.3f}", literal(result["start"]), literal(result["end"]),
                         f"{result['launch'][0]} {result['launch'][1]:.3f}, cells {result['cells']:.3f}, "
                         f"wires {result['wires']:.3f}",
                         f"{result['skew']:+.3f}", f"{result['check'][0]} {result['check'][1]:.3f}",
                         f"{result['limit'][0]} {result['limit'][1]:.3f}", stage_text(result["stage"])])
        table(lines, ["Slack", "Start", "End", "Data arrival", "Skew", "Check", "Limit", "Largest stage"], rows,
              [6, 18, 18, 16, 6, 10, 10, 16])

    with open(args.out, "w") as file:
        file.write("\n".join(lines))

    negative = [(section["name"], result) for section in sections for result in section["results"]
                if result["slack"] < 0]
    for name, result in negative:
        print(f"FAIL {name}: {result['start']} to {result['end']} slack {result['slack']:.3f} ns")
    for section in sections:
        worst = section["results"][0]
        print(f"{section['name']}: {len(section['results'])} paths, worst {worst['slack']:+.3f} ns, "
              f"{worst['start']} to {worst['end']}, {worst['limit'][0]} {worst['limit'][1]:.3f}")
    if negative:
        sys.exit(1)
    print(f"all {len(sections)} sections written to {args.out}")


if __name__ == "__main__":
    main()
