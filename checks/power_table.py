#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import textwrap
from pathlib import Path

CLASSES = ["clock network", "clock gates", "registers every cycle", "registers gated", "logic", "memories", "other"]
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
REPEATER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
LOGIC_CELL = re.compile(r"sg13g2_(buf|inv|and|or|nand|nor|xor|xnor|mux|a\d|o\d|dlygate)\w*$")
OTHER_CELL = re.compile(r"sg13g2_(fill|decap|tiehi|tielo|antenna)\w*$")
MEMORY_CELL = re.compile(r"RM_IHPSG13_\w+$")
CLOCK_PIN = re.compile(r"(CLK|\w+_CLK|clk)$")
BIST_PIN = re.compile(r"\w*BIST\w*$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
SPARE = re.compile(r"u_spare_\d+_")
REGISTER_GROUP_MINIMUM = 40
REGISTER_DRAW_W = 2e-6
TOTAL_TOLERANCE_MW = 1e-3


def fail(message):
    sys.exit(f"power_table: {message}")


def read_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: the first line is not the table's header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, not 6: {line[:80]!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            fail(f"{path} line {number}: a power that is negative or not finite")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, watts[3]) + 1e-15:
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} stands twice")
        rows[fields[0]] = (fields[1], *watts)
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    pins = {}
    loop = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match and not loop:
            try:
                toggles, high = float(match[2]), float(match[3])
            except ValueError:
                fail(f"{path} line {number}: an activity that is not a number: {line[:80]!r}")
            pins[re.sub(r"\\(.)", r"\1", match[1])] = (toggles, high)
        elif loop or line.startswith("foreach "):
            loop.append(line)
        elif line.strip():
            fail(f"{path} line {number}: not an activity: {line[:80]!r}")

    # the closing loop applies the table and sets nothing itself
    text = "\n".join(loop)
    if loop and (text.count("{") != text.count("}") or "::so::activity(" not in text or re.search(r"^\s*set\s+\S*::so::activity", text, re.M)):
        fail(f"{path}: the loop after the activity table is not the one that applies it")
    if "clk" not in pins:
        fail(f"{path}: no activity at the clock port clk")
    return pins


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    modules = 0
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if re.match(r"(endmodule\s+)?module\s", statement):
            modules += 1
            continue
        if re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.fullmatch(rf"({name})\s+({name})\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: statement {number} is neither a declaration nor an instance: {statement[:80]!r}")
        connections = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match[3])
        instances[match[2].lstrip("\\")] = (match[1], {pin: net.strip().lstrip("\\") for pin, net in connections})
    if modules != 1:
        fail(f"{path}: {modules} modules, the flat netlist of one level has one")
    return instances


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return {key: float(value) for key, value in figures.items() if key.endswith("power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def clock_tree(netlist, ports):
    """The buffers and inverters between the clock pins and the port or a clock gate, and each clock pin's root."""
    drivers = {}
    for instance, (cell, pins) in netlist.items():
        if REPEATER_CELL.match(cell):
            for pin in ("X", "Y"):
                if pin in pins:
                    drivers[pins[pin]] = (instance, pins.get("A"))
        elif GATE_CELL.match(cell):
            drivers[pins.get("GCLK")] = (instance, pins.get("CLK"))

    network = set()
    roots = {}
    for instance, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not CLOCK_PIN.fullmatch(pin) or BIST_PIN.fullmatch(pin) or REPEATER_CELL.match(cell):
                continue
            seen = []
            while net in drivers and not GATE_CELL.match(netlist[drivers[net][0]][0]):
                seen.append(drivers[net][0])
                net = drivers[net][1]
            network.update(seen)
            if net in drivers:
                roots[(instance, pin)] = drivers[net][0]
            elif net in ports:
                roots[(instance, pin)] = net
            else:
                fail(f"the clock pin {instance}.{pin} traces back to {net}, neither a port nor a clock gate")
    return network, roots


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else None


# spare cells are a unit of their own, whatever their level
def unit_name(instance, classes):
    if SPARE.match(instance):
        return "(spare cells)"
    unit = unit_of(instance)
    if unit is None:
        unit = "(clock tree)" if classes[instance] == "clock network" else "(own cells)"
    return unit


def group_of(register):
    if SPARE.match(register):
        return "u_spare_*_reg"
    name = REGISTER_SUFFIX.sub("", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def share(toggles, clock_toggles):
    return toggles / clock_toggles


def table(header, rows, align=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(header) - 1)

    def line(row):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(value):
    return f"{100 * value:.2f}"


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def analyse(signoff, level, levels):
    folder = signoff / level
    power = read_power(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    report = read_report(folder / "report.json")
    netlist = read_netlist(folder / "layout" / "final.v")
    if "power_mw" not in report:
        fail(f"{folder / 'report.json'} has no power_mw")

    # every cell of the netlist needs its row
    missing = sorted(set(netlist) - set(power))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, e.g. {missing[0]} "
             f"({folder / 'power' / 'instances.tsv'} may be cut short)")
    for instance, row in power.items():
        if instance not in netlist and not OTHER_CELL.match(row[0]):
            fail(f"{instance} ({row[0]}) has a power row but is not in the netlist")
        if instance in netlist and netlist[instance][0] != row[0]:
            fail(f"{instance} is a {row[0]} in the power table and a {netlist[instance][0]} in the netlist")

    clock_toggles = activity["clk"][0]
    if clock_toggles <= 0:
        fail(f"the clock clk does not toggle in {level}'s activity")
    network, roots = clock_tree(netlist, {"clk"})

    def pin_activity(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for the pin {key}")
        return activity[key]

    # classes
    classes = {}
    blocks = {}
    for instance, (cell, *_watts) in power.items():
        pins = netlist.get(instance, ("", {}))[1]
        if instance in network:
            classes[instance] = "clock network"
        elif GATE_CELL.match(cell):
            classes[instance] = "clock gates"
        elif cell.startswith("sg13g2_") and "CLK" in pins:
            toggles = pin_activity(instance, "CLK")[0]
            if toggles > clock_toggles * 1.001:
                fail(f"the clock pin of {instance} toggles faster than clk")
            gated = toggles < clock_toggles * 0.999
            if gated != (roots[(instance, "CLK")] != "clk"):
                fail(f"{instance}: its clock pin's activity and its clock's source ({roots[(instance, 'CLK')]}) disagree")
            classes[instance] = "registers gated" if gated else "registers every cycle"
        elif MEMORY_CELL.match(cell):
            classes[instance] = "memories"
        elif cell in levels:
            blocks.setdefault(cell, []).append(instance)
            classes[instance] = "memories"
        elif OTHER_CELL.match(cell):
            classes[instance] = "other"
        elif LOGIC_CELL.match(cell):
            classes[instance] = "logic"
        else:
            fail(f"{instance} ({cell}) fits no class")

    # hardened blocks count with their own run's power
    block_mw = {}
    for cell, copies in blocks.items():
        own = read_report(signoff / cell / "report.json").get("power_mw")
        if own is None or own <= 0:
            fail(f"{signoff / cell / 'report.json'} has no power_mw for the {len(copies)} copies of {cell}")
        if any(sum(power[copy][1:4]) > 0 for copy in copies):
            fail(f"the power table gives {cell} a power of its own")
        block_mw[cell] = (len(copies), own)

    total_w = sum(row[4] for row in power.values())
    expected_mw = total_w * 1e3 + sum(count * own for count, own in block_mw.values())
    if abs(expected_mw - report["power_mw"]) > TOTAL_TOLERANCE_MW:
        fail(f"{level}: the instances add up to {expected_mw:.4f} mW with the blocks, sign-off's power_mw is "
             f"{report['power_mw']:.4f} mW")

    # clock gates and what they clock
    gates = {instance: [] for instance, name in classes.items() if name == "clock gates"}
    for (instance, pin), root in roots.items():
        if root in gates:
            if classes.get(instance) != "registers gated":
                fail(f"{instance}.{pin} is clocked by the gate {root} but is not a gated register")
            if pin_activity(instance, pin) != pin_activity(root, "GCLK"):
                fail(f"{instance}.{pin} and its gate {root} have a different activity")
            gates[root].append(instance)

    return dict(level=level, power=power, activity=activity, report=report, classes=classes, blocks=block_mw,
                total_w=total_w, expected_mw=expected_mw, clock_toggles=clock_toggles, gates=gates)


def write_level(found, out):
    level, power, activity, classes = found["level"], found["power"], found["activity"], found["classes"]
    clock_toggles = found["clock_toggles"]
    cycles = clock_toggles / 2
    report = found["report"]
    out += heading(level, "-")

    text = (f"The clock ``clk`` toggles {clock_toggles:.6g} times a second on the workload. Sign-off gives "
            f"``power_mw`` {report['power_mw']:.3f} mW, and the rows of its table add up to "
            f"{found['total_w'] * 1e3:.3f} mW.")
    for cell, (count, own) in found["blocks"].items():
        text += (f" The table gives each of the {count} ``{cell}`` instances 0 W, and sign-off counts each with the "
                 f"``power_mw`` of the {cell} run ({own:.3f} mW), {count * own:.3f} mW in all.")
    text += f" The two sides differ by {abs(found['expected_mw'] - report['power_mw']):.4f} mW."
    out += paragraph(text)

    # by unit and class
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for instance, row in power.items():
        units[unit_name(instance, classes)][classes[instance]] += row[4]
    totals = collections.defaultdict(float)
    rows = []
    for unit in sorted(units, key=lambda name: (name.startswith("("), name)):
        rows.append([literal(unit) if not unit.startswith("(") else unit]
                    + [mw(units[unit][name]) for name in CLASSES] + [mw(sum(units[unit].values()))])
        for name in CLASSES:
            totals[name] += units[unit][name]
    rows.append(["total"] + [mw(totals[name]) for name in CLASSES] + [mw(sum(totals.values()))])
    out += heading("Power by unit and class (mW)", "~")
    out += table(["Unit", "Clock network", "Clock gates", "Registers every cycle", "Registers gated", "Logic",
                  "Memories", "Other", "Total"], rows)
    block_total = sum(count * own for count, own in found["blocks"].values())
    if block_total:
        out += paragraph(f"With the blocks' {block_total:.3f} mW, the level's total is {found['expected_mw']:.3f} mW.")

    sides = [["clock network and clock gates", mw(totals["clock network"] + totals["clock gates"]),
              f"{report.get('clock_power_mw', float('nan')):.3f}", "``clock_power_mw``"],
             ["registers", mw(totals["registers every cycle"] + totals["registers gated"]),
              f"{report.get('sequential_power_mw', float('nan')):.3f}", "``sequential_power_mw``"],
             ["logic and other", mw(totals["logic"] + totals["other"]),
              f"{report.get('combinational_power_mw', float('nan')):.3f}", "``combinational_power_mw``"],
             ["memories and blocks", f"{(totals['memories']) * 1e3 + block_total:.3f}",
              f"{report.get('macro_power_mw', float('nan')):.3f}", "``macro_power_mw``"],
             ["all", f"{found['expected_mw']:.3f}", f"{report['power_mw']:.3f}", "``power_mw``"]]
    out += paragraph("Set against sign-off's own split:")
    out += table(["Classes", "Here (mW)", "Sign-off (mW)", "Figure"], sides, ["<", ">", ">", "<"])

    # registers by unit
    registers = [instance for instance, name in classes.items() if name.startswith("registers")]
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
    for instance in registers:
        entry = by_unit[unit_name(instance, classes)]
        entry[0] += 1
        entry[1 if classes[instance] == "registers every cycle" else 2] += 1
        entry[3] += power[instance][4]
        if power[instance][1] >= REGISTER_DRAW_W:
            entry[4] += 1
            entry[5] += power[instance][4]
    rows = []
    for unit in sorted(by_unit, key=lambda name: (name.startswith("("), name)):
        entry = by_unit[unit]
        rows.append([literal(unit) if not unit.startswith("(") else unit, entry[0], entry[1], entry[2], mw(entry[3]),
                     entry[4], mw(entry[5])])
    sums = [sum(entry[index] for entry in by_unit.values()) for index in range(6)]
    rows.append(["total", sums[0], sums[1], sums[2], mw(sums[3]), sums[4], mw(sums[5])])
    out += heading("Registers by unit", "~")
    out += paragraph(f"A register draws the clock power of an ungated flop where its internal power is "
                     f"{REGISTER_DRAW_W * 1e6:g} uW or more.")
    out += table(["Unit", "Registers", "Every cycle", "Gated", "Power (mW)", "2 uW or more", "Their power (mW)"], rows)

    # clock gates
    rows = []
    for gate in sorted(found["gates"]):
        clocked = found["gates"][gate]
        rows.append([literal(gate), len(clocked), percent(share(activity[f"{gate}.GCLK"][0], clock_toggles)),
                     f"{power[gate][4] * 1e6:.2f}", mw(sum(power[register][4] for register in clocked))])
    out += heading("Clock gates", "~")
    out += paragraph("A gate's enabled share is its output's toggle rate over the clock's. Its registers are those "
                     "whose clock pin it reaches through buffers and inverters, each with the gate's own activity.")
    if rows:
        out += table(["Gate", "Registers", "Enabled (%)", "Gate (uW)", "Registers (mW)"], rows)
    else:
        out += paragraph("The level has no clock gate.")

    # register groups clocked every cycle
    groups = collections.defaultdict(list)
    for instance in registers:
        if classes[instance] == "registers every cycle":
            groups[group_of(instance)].append(instance)
    ranked = []
    for group, bits in groups.items():
        shares = [share(activity.get(f"{bit}.Q", (math.nan,))[0], cycles) for bit in bits]
        if any(math.isnan(value) for value in shares):
            fail(f"a register of {group} has no activity at its output Q")
        ranked.append((sum(power[bit][4] for bit in bits), group, len(bits), max(shares), sum(shares) / len(shares)))
    ranked.sort(key=lambda entry: (-entry[0], entry[1]))
    shown = ranked[:REGISTER_GROUP_MINIMUM]
    rows = [[literal(group), bits, mw(watts), percent(largest), percent(mean)]
            for watts, group, bits, largest, mean in shown]
    rest = ranked[len(shown):]
    if rest:
        rows.append([f"{len(rest)} further groups", sum(entry[2] for entry in rest), mw(sum(entry[0] for entry in rest)),
                     "", ""])
    out += heading("Register groups clocked every cycle", "~")
    out += paragraph("A group is a register name without its bit index and synthesis suffix. The shares are of the "
                     "workload's cycles on which a bit's output changes, the largest of the group's bits and their "
                     "mean. The group as a whole changes on no fewer cycles than its largest bit.")
    out += table(["Group", "Bits", "Power (mW)", "Largest bit (%)", "Mean bit (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description="power by unit and class from sign-off's per-instance tables")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder, one folder a level")
    parser.add_argument("--source", required=True, help="the build that the tables come from")
    parser.add_argument("--title", default="Power by unit and class")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    found = [analyse(args.signoff, level, set(args.levels)) for level in args.levels]

    out = [f".. generated by checks/power_table.py from {args.source}; not to be edited", ""]
    out += heading(args.title, "=")
    out += paragraph("These tables come from sign-off's per-instance power table of each level, on the workload run "
                     "of the final netlist at the typical corner, with the activity that sign-off annotated. The "
                     "clock network is every buffer and inverter whose output reaches the clock pin of a register, "
                     "clock gate or macro through buffers and inverters alone, traced back from each clock pin in "
                     "sign-off's netlist. A register is clocked every cycle where its clock pin toggles at the "
                     "clock's rate, and gated where it toggles less. Logic holds every other cell with a logic function, the "
                     "hold buffers included, and other holds tie and fill cells. Synthesis flattens each level and "
                     "names its logic and the clock tree with no unit, so these stand in the rows of the level's "
                     "own cells. The spare cells (u_spare_*) stand in a row of their own, by the same classes, and "
                     "their registers count as one group.")
    for level in found:
        write_level(level, out)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out).rstrip() + "\n")
    for level in found:
        print(f"{level['level']}: {level['expected_mw']:.3f} mW from the instances and blocks, "
              f"sign-off's power_mw {level['report']['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
