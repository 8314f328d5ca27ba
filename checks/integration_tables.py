import argparse
import re
import sys
import textwrap
from collections import defaultdict

from layout import read_def, special_wires

parser = argparse.ArgumentParser(description="tables of the integration document from a signed-off build")
parser.add_argument("document", help="reStructuredText file whose generated blocks are replaced")
parser.add_argument("--source", required=True, help="the build the tables come from, as the document names it")
parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
parser.add_argument("--insertion", nargs="+", required=True, help="insertion reports, one a corner")
parser.add_argument("--ports", nargs="+", required=True, help="port timing reports, one a corner")
parser.add_argument("--flat", nargs="+", required=True, help="flat timing reports, one a mode and corner")
parser.add_argument("--chains", required=True, help="scan chain report of the top")
parser.add_argument("--spares", nargs="+", required=True, help="spare pool reports, one a level")
parser.add_argument("--strap-layer", default="TopMetal2")
args = parser.parse_args()


def fail(message):
    sys.exit(f"integration tables: {message}")


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for i, cell in enumerate(row):
            lines.append((("   * - " if i == 0 else "     - ") + str(cell)).rstrip())
    return lines


def number(value):
    return f"{value:,.2f}"


# pins of the routed top
units, die, components, text = read_def(args.def_file)
die_width, die_height = die[2] - die[0], die[3] - die[1]
start = text.find("\nPINS ")
if start < 0:
    fail(f"no PINS section in {args.def_file}")
body = text[start:text.index("\nEND PINS", start)]
declared = int(re.match(r"\nPINS (\d+) ;", body).group(1))
statements = re.findall(r"\n\s*- (\S+) (.*?);", body, re.S)
if len(statements) != declared:
    fail(f"{len(statements)} pins read, the PINS section declares {declared}")

pins = []
for name, rest in statements:
    if "+ SPECIAL" in rest:
        continue
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    layer = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
    if not direction or len(layer) != 1 or not place:
        fail(f"pin {name} has no single shape and location: {rest.split()}")
    x, y = float(place.group(1)) / units, float(place.group(2)) / units
    layer_name, x0, y0, x1, y1 = layer[0]
    size = (abs(float(x1) - float(x0)) / units, abs(float(y1) - float(y0)) / units)
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    if distance[edge] > max(size):
        fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the die's edge")
    along = y if edge in ("west", "east") else x
    bus = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    pins.append((bus.group(1), int(bus.group(2)) if bus.group(2) else None, direction.group(1).lower(),
                 edge, layer_name, size, along))
if not pins:
    fail(f"no signal pins in {args.def_file}")

# one row a port, in the order of its first pin along each edge
ports = defaultdict(list)
for port, bit, direction, edge, layer, size, along in pins:
    ports[port].append((bit, direction, edge, layer, size, along))
edge_order = {"south": 0, "west": 1, "north": 2, "east": 3}
rows = []
for port, bits in ports.items():
    edges = {bit[2] for bit in bits}
    layers = {bit[3] for bit in bits}
    directions = {bit[1] for bit in bits}
    if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
        fail(f"port {port} is spread over edges {edges}, layers {layers} or directions {directions}")
    bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
    places = [bit[5] for bit in bits]
    label = port if bits[0][0] is None else f"{port}[{bits[-1][0]}:{bits[0][0]}]"
    if len(bits) == 1:
        span, order = number(places[0]), ""
    else:
        steps = [b - a for a, b in zip(places, places[1:])]
        pitch = number(abs(places[-1] - places[0]) / (len(bits) - 1))
        if all(step > 0 for step in steps):
            order = f"bit {bits[0][0]} lowest, {pitch} apart"
        elif all(step < 0 for step in steps):
            order = f"bit {bits[-1][0]} lowest, {pitch} apart"
        else:
            order = "not in bit order"
        span = f"{number(min(places))} to {number(max(places))}"
    edge = edges.pop()
    rows.append((edge_order[edge], min(places), [f"``{label}``", directions.pop(), len(bits), edge, layers.pop(), span, order]))
rows.sort(key=lambda row: (row[0], row[1]))

shapes = sorted({(pin[3], pin[4], pin[5]) for pin in pins})
shape_text = ", ".join(f"{layer} {size[0]:.2f} x {size[1]:.2f} um on the {edge} edge" for edge, layer, size in shapes)
pin_block = [f"Generated by ``checks/integration_tables.py`` from ``plh_top/final.def`` of {args.source}: "
             f"{len(pins)} signal pins on a die of {number(die_width)} x {number(die_height)} um. Positions are "
             f"pin centres in um, along y on the west and east edges and along x on the south and north "
             f"edges, from the die's south-west corner. The order names the bit at the lowest position and the "
             f"mean distance between neighbouring pins. Pin shapes: {shape_text}.", ""]
pin_block += list_table(["Port", "Dir", "Bits", "Edge", "Layer", "Position (um)", "Order"],
                        [row[2] for row in rows], [18, 6, 10, 7, 8, 22, 24])

# supply straps on the top layer, and the supply pins over them
straps = defaultdict(list)
for net, layer, x0, y0, x1, y1 in special_wires(text, units):
    if layer != args.strap_layer:
        continue
    if x1 - x0 <= y1 - y0:
        fail(f"{net} {layer} wire at ({x0:.2f}, {y0:.2f}) is not horizontal")
    straps[(net, round(y1 - y0, 3), round((y0 + y1) / 2, 3))].append((x0, x1))
if not straps:
    fail(f"no {args.strap_layer} wires in {args.def_file}")

pin_shapes = defaultdict(list)
for name, rest in statements:
    if "+ SPECIAL" not in rest:
        continue
    net = re.search(r"\+ NET (\S+)", rest).group(1)
    for port in rest.split("+ PORT")[1:] or [rest]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
        if not place or place.group(3) != "N":
            fail(f"supply pin {name} has a port without a location in orientation N")
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
            if layer == args.strap_layer:
                pin_shapes[net].append((x + float(x0) / units, y + float(y0) / units,
                                        x + float(x1) / units, y + float(y1) / units))

# a strap is a pin where one shape of its net's pin covers all of it
spans = []
pinned = 0
for (net, width, centre), pieces in straps.items():
    pieces.sort()
    merged = [list(pieces[0])]
    for x0, x1 in pieces[1:]:
        if x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    for x0, x1 in merged:
        spans.append((net, width, round(x0, 3), round(x1, 3), centre))
        if any(px0 <= x0 + 0.001 and px1 >= x1 - 0.001 and py0 <= centre - width / 2 + 0.001 and
               py1 >= centre + width / 2 - 0.001 for px0, py0, px1, py1 in pin_shapes[net]):
            pinned += 1

# runs of straps of one net, width and length at the most common pitch
groups = defaultdict(list)
for net, width, x0, x1, centre in spans:
    groups[(net, width, x0, x1)].append(centre)
strap_rows = []
for (net, width, x0, x1), centres in groups.items():
    centres.sort()
    steps = defaultdict(int)
    for low, high in zip(centres, centres[1:]):
        steps[round(high - low, 2)] += 1
    pitch = max(steps, key=steps.get) if steps else None
    left = list(centres)
    while left:
        run = [left.pop(0)]
        while pitch and steps[pitch] > 1:
            following = [centre for centre in left if abs(centre - run[-1] - pitch) < 0.005]
            if not following:
                break
            run.append(following[0])
            left.remove(following[0])
        if len(run) > 2:
            place = f"{number(run[0])} to {number(run[-1])}, every {number(pitch)}"
        else:
            left = sorted(run[1:] + left)
            run = run[:1]
            place = number(run[0])
        strap_rows.append((run[0], [net, place, number(width), f"{number(x0)} to {number(x1)}", len(run)]))
strap_rows = [row for _, row in sorted(strap_rows)]
nets = defaultdict(int)
for net, *_ in spans:
    nets[net] += 1
counts = " and ".join(f"{count} {net}" for net, count in sorted(nets.items()))
covered = "Every strap is" if pinned == len(spans) else f"{pinned} of the {len(spans)} straps are"
strap_block = [f"Generated by ``checks/integration_tables.py`` from the {args.strap_layer} wires of "
               f"``plh_top/final.def`` of {args.source}: {len(spans)} horizontal straps ({counts}), given by "
               f"their centres and widths in um. {covered} a pin of its net over its whole length.", ""]
strap_block += list_table(["Net", "Centre y (um)", "Width (um)", "x (um)", "Straps"], strap_rows, [8, 30, 10, 20, 8])

# clock insertion at each corner
corner_order = {"slow": 0, "typical": 1, "fast": 2}
insertion = {}
totals = {}
for path in args.insertion:
    lines = open(path).read().splitlines()
    head = re.match(r"clock insertion delay from port (\S+), corner (\S+), mode (\S+)$", lines[0] if lines else "")
    total = re.match(r"all sinks (\d+): insertion ([\d.]+) ns \(limit [\d.]+\), skew ([\d.]+) ns", lines[-1] if lines else "")
    if not head or not total or not lines[1].split()[:1] == ["sinks"]:
        fail(f"{path} is not an insertion report")
    corner = head.group(2)
    groups = {}
    for line in lines[2:-1]:
        match = re.match(r"(\S+(?: flops)?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        sink, count, earliest, latest = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        if sink.endswith(" flops"):
            key = sink
        elif re.match(r"u_census\d+\.", sink):
            key = "census bank clock pins"
        elif re.match(r"u_lane\d+/", sink):
            key = "capture buffer clock pins (A and B)"
        else:
            fail(f"unknown sink {sink} in {path}")
        low, high, number_of = groups.get(key, (earliest, latest, 0))
        groups[key] = (min(low, earliest), max(high, latest), number_of + count)
    insertion[corner] = groups
    totals[corner] = (int(total.group(1)), float(total.group(2)), float(total.group(3)))
corners = sorted(insertion, key=lambda corner: corner_order.get(corner, 9))
keys = list(insertion[corners[0]])
for corner in corners:
    if list(insertion[corner]) != keys:
        fail(f"the {corner} report has other sink groups than the {corners[0]} report")
insertion_rows = []
for key in keys:
    sinks = re.sub(r"^(u_lane\d+)", r"``\1``", key.replace(" flops", " registers"))
    row = [sinks, f"{insertion[corners[0]][key][2]:,}"]
    row += [f"{insertion[corner][key][0]:.3f} to {insertion[corner][key][1]:.3f}" for corner in corners]
    insertion_rows.append(row)
insertion_rows.append(["every sink, latest and skew", f"{totals[corners[0]][0]:,}"] +
                      [f"{totals[corner][1]:.3f}, skew {totals[corner][2]:.3f}" for corner in corners])
insertion_block = [f"Generated by ``checks/integration_tables.py`` from ``checks/insertion_CORNER.rpt`` of "
                   f"{args.source}: late arrivals from the ``clk`` pin in mode ``func``, with the 5% derates of "
                   f"the constraints, in ns.", ""]
insertion_block += list_table(["Sinks", "Count"] + [f"{corner.capitalize()} corner (ns)" for corner in corners],
                              insertion_rows)

# slack at the top's ports, the loads of its inputs, and the mean clock arrival
# that the budgets count from
port_slacks = {}
means = {}
clock_loads = {}
for path in args.ports:
    lines = open(path).read().splitlines() + ["", "", "", ""]
    head = re.match(r"port timing of plh_top, mode func, corner (\S+)$", lines[0])
    mean = re.match(r"mean clock arrival ([\d.]+) ns$", lines[1])
    clock = re.match(r"clk load ([\d.]+) fF$", lines[2])
    if not head or not mean or not clock or lines[3].split() != ["ports", "count", "setup", "hold", "load"]:
        fail(f"{path} is not a port timing report")
    corner = head.group(1)
    means[corner] = float(mean.group(1))
    clock_loads[corner] = float(clock.group(1))
    port_slacks[corner] = []
    body = [line for line in lines[4:] if line]
    closing = re.match(r"(\d+) port groups$", body.pop() if body else "")
    if not closing or int(closing.group(1)) != len(body):
        fail(f"{path} does not end with the count of its port groups")
    for line in body:
        match = re.match(r"(\S.*?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+|-)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        port_slacks[corner].append((match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                    match.group(5)))
    if not port_slacks[corner]:
        fail(f"no port group in {path}")
port_corners = sorted(port_slacks, key=lambda corner: corner_order.get(corner, 9))
labels = [row[:2] for row in port_slacks[port_corners[0]]]
for corner in port_corners:
    if [row[:2] for row in port_slacks[corner]] != labels:
        fail(f"the {corner} port report has other groups than the {port_corners[0]} report")
port_rows = []
for i, (label, count) in enumerate(labels):
    loads = [port_slacks[corner][i][4] for corner in port_corners]
    load = "" if loads[0] == "-" else f"{max(float(load) for load in loads):.1f}"
    port_rows.append([label, count, load] + [f"{port_slacks[corner][i][2]:+.3f} / {port_slacks[corner][i][3]:+.3f}"
                                             for corner in port_corners])
arrivals = [f"{means[corner]:.3f} ns at the {corner} corner" for corner in port_corners]
arrivals = ", ".join(arrivals[:-1]) + " and " + arrivals[-1] if len(arrivals) > 1 else arrivals[0]
port_block = [f"Generated by ``checks/integration_tables.py`` from ``checks/ports_CORNER.rpt`` "
              f"(``checks/port_timing.tcl``) of {args.source}: worst setup and hold slack in ns of the paths "
              f"from or to each group of pins in mode ``func``, flat, with each level's extracted parasitics, and "
              f"the largest load of an input pin (pin and wire, at any corner). The ``clk`` pin's load is "
              f"{max(clock_loads.values()):.1f} fF. The mean clock arrival at the registers, from which the budgets "
              f"count, is {arrivals}.", ""]
port_block += list_table(["Pins", "Count", "Load (fF)"] + [f"{corner.capitalize()}, setup / hold" for corner in port_corners],
                         port_rows)

# lane boundary paths and the flat worst slacks
flat_rows = []
lane_rows = []
for path in args.flat:
    report = open(path).read()
    total = re.search(r"^flat (\S+) (\S+): setup (-?[\d.]+) ns, hold (-?[\d.]+) ns$", report, re.M)
    if not total:
        fail(f"{path} has no closing line")
    mode, corner, setup, hold = total.group(1), total.group(2), float(total.group(3)), float(total.group(4))
    flat_rows.append((mode != "func", corner_order.get(corner, 9), [f"``{mode}``", corner, f"{setup:+.3f}", f"{hold:+.3f}"]))
    sections = re.findall(r"^(max_delay/setup|min_delay/hold) group \S+\n\n.*?\n-+\n(\S+) (?:\(\S+\) )?\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)",
                          report, re.M | re.S)
    if len(sections) != 8 or [kind for kind, *_ in sections] != ["max_delay/setup", "min_delay/hold"] * 4:
        fail(f"{path} has {len(sections)} lane boundary sections, 8 expected (setup and hold for four lanes)")
    if mode != "func":
        continue
    for lane in range(4):
        (_, setup_end, _, _, setup_slack), (_, hold_end, _, _, hold_slack) = sections[2 * lane:2 * lane + 2]
        for end in (setup_end, hold_end):
            named = re.match(r"u_lane(\d+)/", end)
            if named and int(named.group(1)) != lane:
                fail(f"{path}: section {lane} ends at {end}, which is in another lane")
        lane_rows.append((corner_order.get(corner, 9), lane, [f"``u_lane{lane}``", corner, f"{float(setup_slack):+.3f}",
                          f"``{setup_end}``", f"{float(hold_slack):+.3f}", f"``{hold_end}``"]))
flat_rows = [row[2] for row in sorted(flat_rows, key=lambda row: row[:2])]
lane_rows = [row[2] for row in sorted(lane_rows, key=lambda row: row[:2])]
if not lane_rows:
    fail("no flat report of mode func")
flat_block = [f"Generated by ``checks/integration_tables.py`` from ``checks/flat_MODE_CORNER.rpt`` of "
              f"{args.source}: worst slack in ns over every path, and over the paths through each lane's "
              f"pins in ``func``, with each level's extracted parasitics.", ""]
flat_block += list_table(["Mode", "Corner", "Setup", "Hold"], flat_rows)
flat_block += [""] + list_table(["Lane", "Corner", "Setup", "Setup endpoint", "Hold", "Hold endpoint"], lane_rows,
                                [10, 8, 8, 30, 8, 30])

# scan chains as traced in the top's netlist
chains = []
level = None
for line in open(args.chains).read().splitlines():
    head = re.match(r"(\S+): (\d+) chains, (\d+) scan flops in this netlist(, \d+ spare registers)?$", line)
    chain = re.match(r"  scan_in\[(\d+)\]\s+(\d+) flops\s+to scan_out\[(\d+)\]$", line)
    through = re.match(r"    through (\S+)\.scan_in\[(\d+)\] \((\d+) flops\)$", line)
    if head:
        level = head.group(1)
    elif level is None or not (chain or through):
        fail(f"unparsed line in {args.chains}: {line}")
    elif level != "plh_top":
        continue
    elif chain:
        if chain.group(1) != chain.group(3):
            fail(f"chain scan_in[{chain.group(1)}] ends at scan_out[{chain.group(3)}]")
        chains.append([int(chain.group(1)), int(chain.group(2)), None, None])
    elif chains:
        chains[-1][2:] = [through.group(1), int(through.group(2))]
if not chains:
    fail(f"no chain of plh_top in {args.chains}")

# runs of consecutive chains of one length and one place
groups = []
for index, length, instance, inner in chains:
    last = groups[-1] if groups else None
    if last and last["length"] == length and last["instance"] == instance and last["last"] == index - 1:
        last["last"] = index
        last["inner_last"] = inner
    else:
        groups.append({"first": index, "last": index, "length": length, "instance": instance,
                       "inner_first": inner, "inner_last": inner})
chain_table = []
for group in groups:
    first, last = group["first"], group["last"]
    span = f"{first}" if first == last else f"{first} to {last}"
    if group["instance"] is None:
        where = "the top's own flops"
    else:
        inner = group["inner_first"] if first == last else f"{group['inner_first']} to {group['inner_last']}"
        where = f"``{group['instance']}``, lane chain {inner}"
    chain_table.append([span, f"{group['length']:,}", where])
longest = max(chain[1] for chain in chains)
chain_block = [f"Generated by ``checks/integration_tables.py`` from ``checks/scan_plh_top/chains.rpt`` of "
               f"{args.source}: {len(chains)} chains, the longest {longest:,} flops. Chain *n* runs from "
               f"``scan_in[n]`` to ``scan_out[n]``.", ""]
chain_block += list_table(["Chains", "Flops each", "Through"], chain_table)

# spare pools as the pool check measured them
pools = []
for path in args.spares:
    pool = {"groups": []}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "PASS":
        fail(f"{path} does not end in PASS")
    pool["level"] = lines[0].split()[0]
    for line in lines:
        fields = [("count", r"groups: (\d+), specified"),
                  ("share", r"spare area: ([\d.]+) um2 over [\d.]+ um2 of other cells, ([\d.]+)%"),
                  ("group", r"largest distance to a group: ([\d.]+) um from (\S+),"),
                  ("register", r"largest distance to a spare register: ([\d.]+) um from (\S+),"),
                  ("clock", r"clock tree, largest distance to a group: ([\d.]+) um from (\S+),"),
                  ("used", r"spare cells in use: (\d+)$"),
                  ("left", r"pool left: (\d+) cells, ([\d.]+) um2 \(([\d.]+)% of the other cell area\), "
                           r"(\d+) of (\d+) groups untouched$")]
        for key, pattern in fields:
            found = re.match(pattern, line)
            if found:
                pool[key] = found.groups()
        centre = re.match(r"group u_spare_(\d+): centre ([\d.]+) ([\d.]+)$", line)
        if centre:
            pool["groups"].append((int(centre.group(1)), float(centre.group(2)), float(centre.group(3))))
    missing = [key for key in ("count", "share", "group", "register", "clock", "used", "left") if key not in pool]
    if missing or len(pool["groups"]) != int(pool.get("count", ("-1",))[0]):
        fail(f"{path} lacks {', '.join(missing) or 'a centre for every group'}")
    pools.append(pool)
spare_rows = [[f"``{pool['level']}``", pool["count"][0], f"{float(pool['share'][0]):,.0f} ({pool['share'][1]}%)",
               f"{pool['group'][0]}", f"{pool['register'][0]}", f"{pool['clock'][0]}", pool["used"][0],
               f"{float(pool['left'][1]):,.0f} ({pool['left'][2]}%), {pool['left'][3]} groups untouched"]
              for pool in pools]
spare_block = [f"Generated by ``checks/integration_tables.py`` from the pool check's reports "
               f"(``checks/spares_<level>.rpt``) of {args.source}. Distances are the largest from a function "
               f"cell's centre, in um.", ""]
spare_block += list_table(["Level", "Groups", "Spare area (um2)", "To a group", "To a spare register",
                           "Clock tree to a group", "Cells in use", "Pool left (um2)"], spare_rows)
spare_block += ["", "Centres of the groups, in um from the level's south-west corner:", ""]
position_rows = []
for pool in pools:
    for number, x, y in sorted(pool["groups"], key=lambda entry: (entry[2], entry[1])):
        position_rows.append([f"``{pool['level']}``", f"``u_spare_{number}``", f"{x:,.1f}", f"{y:,.1f}"])
spare_block += list_table(["Level", "Group", "x", "y"], position_rows)

# replace the generated blocks of the document
blocks = {"pins": pin_block, "straps": strap_block, "insertion": insertion_block, "ports": port_block, "flat": flat_block,
          "chains": chain_block, "spares": spare_block}
document = open(args.document).read()
for name, block in blocks.items():
    pattern = re.compile(rf"(^\.\. generated {name} begin\n).*?(^\.\. generated {name} end\n)", re.M | re.S)
    if len(pattern.findall(document)) != 1:
        fail(f"{args.document} needs exactly one '.. generated {name} begin' and '.. generated {name} end'")
    text = textwrap.fill(block[0], 76, break_long_words=False, break_on_hyphens=False)
    lines = [text] + block[1:]
    document = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(2), document)
open(args.document, "w").write(document)
print(f"{args.document}: {len(pins)} pins, {len(spans)} straps, insertion at {', '.join(corners)}, "
      f"{len(flat_rows)} flat reports, {len(chains)} chains from {args.source}")
