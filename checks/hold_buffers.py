import argparse
import re
import sys

from layout import read_def, read_lef_sizes

parser = argparse.ArgumentParser(description="hold buffers against standard-cell area")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=10.0, help="percent of standard-cell area")
args = parser.parse_args()

sizes, classes = read_lef_sizes(args.lef)
units, die, components, text = read_def(args.def_file)

# repair names its hold buffers hold<N>; fill is no standard-cell area
cells = hold = 0.0
count = 0
for name, master, location in components:
    if classes.get(master) != "CORE" or re.match(r"sg13g2_(fill|decap)", master):
        continue
    width, height = sizes[master]
    cells += width * height
    if re.fullmatch(r"hold\d+", name):
        hold += width * height
        count += 1

share = 100.0 * hold / cells
print(f"{args.def_file}: {count} hold buffers, {hold:.1f} of {cells:.1f} um2 standard cells, {share:.2f}%")
if share >= args.limit:
    sys.exit(f"FAIL hold buffers take {share:.2f}% of standard-cell area, limit {args.limit}%")
print(f"PASS under {args.limit}%")
