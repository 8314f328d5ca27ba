#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout import read_def, read_lef_sizes

SECTION = "Spare cells"
KIND_COLUMNS = ["Cell", "Per group", "Inputs held by"]
LEVEL_COLUMNS = ["Level", "Groups", "Share of cell area (%)", "To a group (um)", "To a spare register (um)"]
SPARE = re.compile(r"u_spare_(\d+)_(\w+)")
FILL = re.compile(r"sg13g2_(fill|decap)")
CLOCK_TREE = ("clkbuf_", "clkload", "clock_entry")

# the kit gives its tie cells a fanout limit of 8
TIE_LOADS = 8


class SpecError(Exception):
    pass


def section_lines(spec, title):
    lines = spec.read_text().splitlines()
    underline = re.compile(r"([=~\-^])\1{2,}")
    starts = [index for index, line in enumerate(lines[:-1])
              if line.strip() == title and underline.fullmatch(lines[index + 1].strip())]
    if len(starts) != 1:
        raise SpecError(f"{spec} has {len(starts)} sections titled {title!r}, not one")
    section = []
    for index in range(starts[0] + 2, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and underline.fullmatch(lines[index + 1].strip()):
            break
        section.append(lines[index])
    return section


def list_tables(lines):
    tables = []
    rows = None
    for line in lines:
        if line.strip() == ".. list-table::":
            rows = []
            tables.append(rows)
        elif rows is None:
            continue
        elif line.strip() and not line[0].isspace():
            rows = None
        elif match := re.match(r"\s*\* - (.*)", line):
            rows.append([match[1].strip()])
        elif (match := re.match(r"\s+- (.*)", line)) and rows:
            rows[-1].append(match[1].strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def pick_table(tables, first, columns):
    found = [table for table in tables if table and table[0][:1] == [first]]
    if len(found) != 1:
        raise SpecError(f"the section {SECTION!r} has {len(found)} list-tables headed {first!r}, not one")
    header = found[0][0]
    missing = [column for column in columns if column not in header]
    if missing:
        raise SpecError(f"the {first!r} table of {SECTION!r} has no column {', '.join(map(repr, missing))}")
    rows = []
    for row in found[0][1:]:
        if len(row) != len(header):
            raise SpecError(f"a row of the {first!r} table has {len(row)} cells, not {len(header)}: {row}")
        rows.append({column: value.strip("`") for column, value in zip(header, row)})
    return rows


def number(text, what):
    if not re.fullmatch(r"\d[\d,]*(\.\d+)?", text):
        raise SpecError(f"{what} reads {text!r}, not a number")
    return float(text.replace(",", ""))


def read_spec(spec, level):
    tables = list_tables(section_lines(spec, SECTION))

    kinds = {}
    held = {}
    for row in pick_table(tables, "Cell", KIND_COLUMNS):
        cell = row["Cell"]
        if cell in kinds:
            raise SpecError(f"the cell {cell} has two rows in the group table")
        kinds[cell] = int(number(row["Per group"], f"the count of {cell}"))
        held[cell] = row["Inputs held by"]
    ties = {}
    for cell, tie in held.items():
        if tie == "none":
            continue
        named = [other for other in kinds if other.endswith("_" + tie)]
        if len(named) != 1:
            raise SpecError(f"the inputs of {cell} are held by {tie!r}, which is no one cell of the group table")
        ties[cell] = named[0]

    rows = [row for row in pick_table(tables, "Level", LEVEL_COLUMNS) if row["Level"] == level]
    if len(rows) != 1:
        raise SpecError(f"the level table of {SECTION!r} has {len(rows)} rows for {level}, not one")
    row = rows[0]
    share = re.fullmatch(r"([\d.]+) to ([\d.]+)", row["Share of cell area (%)"])
    if not share:
        raise SpecError(f"the share of {level} reads {row['Share of cell area (%)']!r}, not a range such as '1 to 2'")
    return {
        "kinds": kinds,
        "ties": ties,
        "groups": int(number(row["Groups"], f"the groups of {level}")),
        "share": (float(share[1]), float(share[2])),
        "group_distance": number(row["To a group (um)"], f"the distance to a group for {level}"),
        "register_distance": number(row["To a spare register (um)"], f"the distance to a register for {level}"),
    }


def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                pins[macro][pin]["use"] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    return pins


def read_nets(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[start:end], re.S | re.M):
        # connections come before the first property, and routing after it
        head = match[2].partition(" + ")[0]
        pairs = re.findall(r"\( (\S+) (\S+) \)", head)
        clock = re.search(r"\+ USE CLOCK\b", match[2]) is not None
        nets[match[1]] = (pairs, clock)
    return nets


def placement_status(text):
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {match[1]: match[2] for match in
            re.finditer(r"- (u_spare_\S+) \S+[^;]*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", body)}


def outline(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def where(location):
    return f"({location[0]:.2f}, {location[1]:.2f}) {location[2]}" if location else "no place"


def farthest(points, targets):
    """The point furthest from its nearest target: (distance, name)."""
    worst = (-1.0, None)
    for name, x, y in points:
        nearest = min(((x - tx) ** 2 + (y - ty) ** 2 for tx, ty in targets), default=math.inf)
        if nearest > worst[0]:
            worst = (nearest, name)
    return math.sqrt(worst[0]) if worst[1] else math.inf, worst[1]


def check(args, spec, report):
    faults = []
    sizes, classes = read_lef_sizes(args.lef)
    pins = read_lef_pins(args.lef)
    _, _, components, text = read_def(args.final)
    nets = read_nets(text)
    status = placement_status(text)
    _, _, start_components, _ = read_def(args.start)

    unknown = sorted({master for _, master, _ in components if master not in sizes})
    if unknown:
        faults.append(f"no LEF macro for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
        return faults

    # cells of the level
    spares = {}
    groups = defaultdict(list)
    others = []
    for name, master, location in components:
        if classes.get(master) != "CORE" or FILL.match(master):
            continue
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        if name.startswith("u_spare_"):
            match = SPARE.fullmatch(name)
            if not match:
                faults.append(f"{name} does not read as u_spare_<group>_<kind>")
                continue
            spares[name] = (master, location)
            groups[int(match[1])].append(name)
        else:
            others.append((name, master, location))

    # kinds, counts and area
    kinds = Counter(master for master, _ in spares.values())
    spare_area = 0.0
    report.append(f"{'kind':20} {'count':>6} {'area (um2)':>11}")
    for master in sorted(kinds):
        area = kinds[master] * sizes[master][0] * sizes[master][1]
        spare_area += area
        report.append(f"{master:20} {kinds[master]:6d} {area:11.1f}")
    report.append(f"{'total':20} {len(spares):6d} {spare_area:11.1f}")
    report.append("")

    report.append(f"groups: {len(groups)}, specified {spec['groups']}")
    if len(groups) != spec["groups"]:
        faults.append(f"{len(groups)} groups where the specification gives {spec['groups']}")
    expected = Counter(spec["kinds"])
    differences = defaultdict(list)
    for group in sorted(groups):
        found = Counter(spares[name][0] for name in groups[group])
        if found != expected:
            extra = [f"{cell} +{count}" for cell, count in sorted((found - expected).items())]
            short = [f"{cell} -{count}" for cell, count in sorted((expected - found).items())]
            differences[", ".join(extra + short)].append(str(group))
    for difference, members in differences.items():
        listed = ", ".join(members[:10]) + (f" and {len(members) - 10} more" if len(members) > 10 else "")
        verb = "group {} differs" if len(members) == 1 else "groups {} differ"
        faults.append(f"{verb.format(listed)} from the group table: {difference}")

    # share of cell area
    other_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in others)
    share = 100.0 * spare_area / other_area if other_area else math.inf
    low, high = spec["share"]
    report.append(f"spare area: {spare_area:.1f} um2 over {other_area:.1f} um2 of other cells, "
                  f"{share:.2f}%, specified {low:g} to {high:g}%")
    if not low <= share <= high:
        faults.append(f"spare cells take {share:.2f}% of the other cell area, outside {low:g} to {high:g}%")

    # distances
    group_centres = []
    for group in groups.values():
        boxes = [outline(spares[name][1], sizes[spares[name][0]]) for name in group]
        group_centres.append(centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                     max(box[2] for box in boxes), max(box[3] for box in boxes))))
    registers = [name for name, (master, _) in spares.items()
                 if pins[master].get("CLK", {}).get("direction") == "INPUT"]
    register_centres = [centre(outline(spares[name][1], sizes[spares[name][0]])) for name in registers]

    function = []
    clock_tree = []
    for name, master, location in others:
        if master == "sg13g2_antennanp":
            continue
        x, y = centre(outline(location, sizes[master]))
        (clock_tree if name.startswith(CLOCK_TREE) else function).append((name, x, y))
    if not function:
        faults.append("no function cell in the layout")
        return faults
    to_group, group_cell = farthest(function, group_centres)
    to_register, register_cell = farthest(function, register_centres)
    clock_distance, clock_cell = farthest(clock_tree, group_centres)
    report.append(f"largest distance to a group: {to_group:.1f} um from {group_cell}, "
                  f"specified {spec['group_distance']:g}")
    report.append(f"largest distance to a spare register: {to_register:.1f} um from {register_cell}, "
                  f"specified {spec['register_distance']:g}")
    if clock_tree:
        report.append(f"clock tree, largest distance to a group: {clock_distance:.1f} um from {clock_cell}, unbounded")
    else:
        report.append("no clock-tree cells")
    report.append(f"{len(function)} function cells, {len(clock_tree)} clock-tree cells, {len(registers)} spare registers")
    for group, (x, y) in sorted(zip(groups, group_centres), key=lambda entry: int(entry[0])):
        report.append(f"group u_spare_{group}: centre {x:.1f} {y:.1f}")
    if not to_group <= spec["group_distance"]:
        faults.append(f"{group_cell} is {to_group:.1f} um from the nearest group, over {spec['group_distance']:g} um")
    if not to_register <= spec["register_distance"]:
        faults.append(f"{register_cell} is {to_register:.1f} um from the nearest spare register, "
                      f"over {spec['register_distance']:g} um")

    # connections
    on = defaultdict(list)
    for net, (pairs, _) in nets.items():
        for instance, pin in pairs:
            if instance in spares:
                on[instance, pin].append(net)
    group_of = {name: SPARE.fullmatch(name)[1] for name in spares}
    tie_masters = set(spec["ties"].values())
    tie_nets = {}
    for net, (pairs, _) in nets.items():
        drivers = [(instance, pin) for instance, pin in pairs
                   if instance in spares and spares[instance][0] in tie_masters
                   and pins[spares[instance][0]].get(pin, {}).get("direction") == "OUTPUT"]
        if len(drivers) > 1:
            faults.append(f"the net {net} is driven by {len(drivers)} tie cells")
        if drivers:
            tie_nets[net] = drivers[0]

    # a spare whose output drives a net is in use, and must be one that the
    # metal-only patch names; its inputs may then be on function nets
    used = {}
    for name, (master, _) in sorted(spares.items()):
        if master in tie_masters:
            continue
        outputs = [pin for pin, info in pins[master].items() if info["direction"] == "OUTPUT"]
        driven = [net for pin in outputs for net in on.get((name, pin), [])]
        if driven:
            used[name] = driven[0]
    for name in sorted(used.keys() - args.used):
        faults.append(f"output {name} is connected to {used[name]}, and no patch takes {name} into use")
    for name in sorted(args.used - used.keys()):
        faults.append(f"the patch takes {name} into use, but its output is open")

    for name, (master, _) in sorted(spares.items()):
        if not pins[master]:
            faults.append(f"the LEF gives {master} no pins")
        for pin, info in sorted(pins[master].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            connected = on.get((name, pin), [])
            if len(connected) > 1:
                faults.append(f"{name} {pin} is on {len(connected)} nets")
            if info["direction"] == "OUTPUT":
                continue
            if not connected:
                faults.append(f"input {name} {pin} is floating")
                continue
            net = connected[0]
            if name in used and net not in tie_nets:
                continue
            if pin == "CLK" and name in registers:
                if net in tie_nets or not nets[net][1]:
                    faults.append(f"clock {name} {pin} is on {net}, which is not a clock net")
                continue
            driver = tie_nets.get(net, (None, None))[0]
            if driver is None or group_of[driver] != group_of[name]:
                faults.append(f"input {name} {pin} is on {net}, which no tie cell of its group drives")
            elif name not in used and master in spec["kinds"] and spares[driver][0] != spec["ties"].get(master):
                faults.append(f"input {name} {pin} is held by {spares[driver][0]}, where the group table gives "
                              f"{spec['ties'].get(master, 'none')}")

    most = 0
    for net, (driver, output) in sorted(tie_nets.items()):
        loads = [pair for pair in nets[net][0] if pair != (driver, output)]
        most = max(most, len(loads))
        if len(loads) > TIE_LOADS:
            faults.append(f"the tie net {net} has {len(loads)} loads, over {TIE_LOADS}")
        for instance, pin in loads:
            if instance not in spares or group_of[instance] != group_of[driver] \
                    or pins[spares[instance][0]].get(pin, {}).get("direction") != "INPUT":
                faults.append(f"the tie net {net} of group {group_of[driver]} reaches {instance} {pin}")
    report.append(f"{len(tie_nets)} tie nets, at most {most} loads on one")

    report.append("")
    report.append(f"spare cells in use: {len(used)}")
    for name in sorted(used, key=lambda entry: (int(SPARE.fullmatch(entry)[1]), entry)):
        inputs = [f"{pin}={on[name, pin][0]}" for pin, info in sorted(pins[spares[name][0]].items())
                  if info["direction"] == "INPUT" and on.get((name, pin))]
        report.append(f"used {name} {spares[name][0]} drives {used[name]} from {' '.join(inputs)}")
    left = Counter(master for name, (master, _) in spares.items() if name not in used)
    left_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in left.items())
    whole = sorted(int(group) for group, members in groups.items() if not any(name in used for name in members))
    report.append(f"pool left: {sum(left.values())} cells, {left_area:.1f} um2 "
                  f"({100.0 * left_area / other_area if other_area else math.inf:.2f}% of the other cell area), "
                  f"{len(whole)} of {len(groups)} groups untouched")
    for master in sorted(left):
        report.append(f"left {master:20} {left[master]:6d} of {kinds[master]}")

    # against the layout at insertion
    start = {name: (master, location) for name, master, location in start_components if name.startswith("u_spare_")}
    final = {name: (master, location) for name, master, location in components if name.startswith("u_spare_")}
    if not start:
        faults.append(f"{args.start} holds no spare cell")
    for name in sorted(start.keys() - final.keys()):
        faults.append(f"{name} was inserted but is missing from the final layout")
    for name in sorted(final.keys() - start.keys()):
        faults.append(f"{name} is in the final layout but was not inserted")
    moved = 0
    for name in sorted(start.keys() & final.keys()):
        if start[name][0] != final[name][0]:
            faults.append(f"{name} changed from {start[name][0]} to {final[name][0]}")
        if start[name][1] != final[name][1]:
            faults.append(f"{name} moved from {where(start[name][1])} to {where(final[name][1])}")
            moved += 1
        if status.get(name) != "FIXED":
            faults.append(f"{name} is {status.get(name, 'without a placement status')}, not FIXED")
    report.append(f"{len(start.keys() & final.keys())} spare cells compared with {args.start}, {moved} moved")
    return faults


def main():
    parser = argparse.ArgumentParser(description="the spare-cell pool of a level's final layout")
    parser.add_argument("level")
    parser.add_argument("--def", dest="final", type=Path, required=True)
    parser.add_argument("--start", type=Path, required=True, help="the layout after the spares were inserted")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spec", type=Path, default=Path("doc/spec.rst"))
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--patch", type=Path, help="the metal-only patch, whose patch_spare lines name the spares in use")
    args = parser.parse_args()
    args.used = set()
    if args.patch:
        try:
            args.used = set(re.findall(r"^patch_spare (\S+)", args.patch.read_text(), re.M))
        except OSError as error:
            print(f"cannot read the patch: {error!r}")
            sys.exit(1)
        if not args.used:
            print(f"{args.patch} takes no spare into use")
            sys.exit(1)

    report = [f"{args.level} spare cells in {args.final}", ""]
    try:
        faults = check(args, read_spec(args.spec, args.level), report)
    except SpecError as error:
        faults = [f"specification: {error}"]
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        faults = [f"cannot read the inputs: {error!r}"]

    report.append("")
    report += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
