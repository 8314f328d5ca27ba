import argparse
import re
import sys

from layout import read_def, read_lef_sizes

parser = argparse.ArgumentParser(description="lane utilization and the channels between lanes")
parser.add_argument("--lane", required=True, help="placed lane DEF")
parser.add_argument("--top", required=True, help="top DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=54.0)
parser.add_argument("--tolerance", type=float, default=1.0)
parser.add_argument("--channel", type=float, default=35.0)
parser.add_argument("--master", default="plh_lane")
args = parser.parse_args()

sizes, classes = read_lef_sizes(args.lef)
faults = []

# utilization: standard cells and macros over the lane rectangle
units, die, components, text = read_def(args.lane)
area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in components
           if not re.match(r"sg13g2_(fill|decap)", master))
outline = (die[2] - die[0]) * (die[3] - die[1])
utilization = 100.0 * area / outline
print(f"lane {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, cells and macros {area:.0f} um2, {utilization:.2f}%")
if abs(utilization - args.utilization) > args.tolerance:
    faults.append(f"lane utilization {utilization:.2f}%, target {args.utilization}% within {args.tolerance}")

# plain channels: the gaps between the lanes stacked in the top
units, die, components, text = read_def(args.top)
width, height = sizes[args.master]
lanes = sorted((location[1], location[0], name) for name, master, location in components if master == args.master)
if len(lanes) < 2:
    faults.append(f"{len(lanes)} lanes found in {args.top}")
for (y0, x0, lower), (y1, x1, upper) in zip(lanes, lanes[1:]):
    gap = y1 - (y0 + height)
    print(f"channel between {lower} and {upper}: {gap:.2f} um")
    if gap > args.channel or gap < 0 or x0 != x1:
        faults.append(f"channel between {lower} and {upper} is {gap:.2f} um, at most {args.channel} um")

for fault in faults:
    print("FAIL", fault)
if faults:
    sys.exit(1)
print(f"PASS lane at {args.utilization}% and channels of at most {args.channel} um")
