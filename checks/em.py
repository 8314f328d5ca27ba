import argparse
import csv
import math
import re
import sys
from collections import defaultdict

from layout import read_def, special_vias, special_wires

parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
parser.add_argument("def_file")
parser.add_argument("--tech", required=True, help="technology LEF with DCCURRENTDENSITY")
parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv of the drop analysis, in amperes")
args = parser.parse_args()

# limits in mA per um of width (routing layers) or per cut (cut layers)
limits, kinds, order, lef_cuts, lef_cut_layer = {}, {}, [], {}, {}
layer = via = None
for line in open(args.tech):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2 and via is None:
        layer = words[1]
        order.append(layer)
    elif words[:1] == ["TYPE"] and layer:
        kinds[layer] = words[1]
    elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
        limits[layer] = float(words[2])
    elif words[:1] == ["VIA"] and len(words) >= 2:
        via, layer = words[1], None
        lef_cuts[via] = 0
    elif via and words[:1] == ["LAYER"]:
        current_layer = words[1]
    elif via and words[:1] == ["RECT"] and kinds.get(current_layer) == "CUT":
        lef_cuts[via] += 1
        lef_cut_layer[via] = current_layer
    elif words[:1] == ["END"] and via and words[1:2] == [via]:
        via = None
routing = [name for name in order if kinds.get(name) == "ROUTING"]
cut_between = {}
for name in order:
    if kinds.get(name) == "CUT":
        position = order.index(name)
        below = [n for n in order[:position] if kinds.get(n) == "ROUTING"]
        above = [n for n in order[position:] if kinds.get(n) == "ROUTING"]
        if below and above:
            cut_between[(below[-1], above[0])] = name

units, die, components, text = read_def(args.def_file)
bin_size = 20.0
wires = defaultdict(list)
narrowest = {}
for net, layer, x0, y0, x1, y1 in special_wires(text, units):
    width = min(x1 - x0, y1 - y0)
    if width <= 0:
        continue
    narrowest[(net, layer)] = min(width, narrowest.get((net, layer), width))
    for i in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
        for j in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
            wires[(layer, i, j)].append((net, x0, y0, x1, y1, width))

placed, def_cuts, def_cut_layer = special_vias(text, units)
vias = defaultdict(list)
for net, name, x, y in placed:
    cut = def_cut_layer.get(name) or lef_cut_layer.get(name)
    count = def_cuts[name] if name in def_cut_layer else lef_cuts.get(name, 1)
    vias[(cut, int(x // bin_size), int(y // bin_size))].append((net, x, y, max(count, 1)))


def wire_width(net, layer, x, y):
    widths = [width for name, x0, y0, x1, y1, width in wires[(layer, int(x // bin_size), int(y // bin_size))]
              if name == net and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3]
    return max(widths) if widths else None


def via_cuts(net, cut, x, y):
    best = None
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            for name, vx, vy, count in vias[(cut, int(x // bin_size) + i, int(y // bin_size) + j)]:
                distance = math.hypot(vx - x, vy - y)
                if name == net and distance < 3.0 and (best is None or distance < best[0]):
                    best = (distance, count)
    return best[1] if best else None


faults = []
for path in args.current:
    net = re.sub(r"\.current\.csv$", "", path.split("/")[-1])
    worst = {}
    guessed = skipped = 0
    with open(path) as file:
        for row in csv.DictReader(file):
            layer_a, layer_b = row["Node0 Layer"], row["Node1 Layer"]
            xa, ya = float(row["Node0 X location"]), float(row["Node0 Y location"])
            xb, yb = float(row["Node1 X location"]), float(row["Node1 Y location"])
            milliamps = abs(float(row["Current"])) * 1e3
            if layer_a == layer_b:
                # a segment of a wire that the grid does not list, such as a
                # cell or block pin, is taken at the net's narrowest wire there
                size = wire_width(net, layer_a, (xa + xb) / 2, (ya + yb) / 2)
                if size is None:
                    size = narrowest.get((net, layer_a))
                    guessed += 1
                key = layer_a
            else:
                pair = tuple(sorted((layer_a, layer_b), key=routing.index))
                key = cut_between[pair]
                size = via_cuts(net, key, xb, yb) or via_cuts(net, key, xa, ya)
                if size is None:
                    size = 1
                    guessed += 1
            if size is None or key not in limits:
                skipped += 1
                continue
            density = milliamps / size
            if key not in worst or density / limits[key] > worst[key][0]:
                worst[key] = (density / limits[key], density, xa, ya)
    print(f"{net}: {guessed} segments without a wire or via of the grid, taken at its narrowest or as one cut; "
          f"{skipped} on layers where the grid has no wire (macro pins), not judged")
    for key in sorted(worst, key=lambda name: order.index(name)):
        share, density, x, y = worst[key]
        unit = "mA/cut" if kinds[key] == "CUT" else "mA/um"
        print(f"  {key:10s} {density:9.4f} {unit} of {limits[key]} ({100 * share:5.1f}%) at ({x:.2f}, {y:.2f})")
        if share > 1.0:
            faults.append(f"{net} {key} at ({x:.2f}, {y:.2f}): {density:.4f} {unit}, limit {limits[key]}")

for fault in faults:
    print("FAIL", fault)
if faults:
    sys.exit(f"{len(faults)} layers over their DC current limit")
print("PASS every layer and via of the grid within its DC current limit")
