import argparse
import sys

from layout import read_def, special_wires

parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (the kit's TM2.bR)")
parser.add_argument("def_file")
parser.add_argument("--layer", default="TopMetal2")
parser.add_argument("--wide", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
parser.add_argument("--spacing", type=float, default=5.0)
args = parser.parse_args()

units, die, components, text = read_def(args.def_file)
lines = [wire for wire in special_wires(text, units) if wire[1] == args.layer]
if not lines:
    sys.exit(f"no {args.layer} wires in {args.def_file}")

faults = []
for i, (net_a, _, ax0, ay0, ax1, ay1) in enumerate(lines):
    for net_b, _, bx0, by0, bx1, by1 in lines[i + 1:]:
        width = max(min(ax1 - ax0, ay1 - ay0), min(bx1 - bx0, by1 - by0))
        gap_x = max(bx0 - ax1, ax0 - bx1)
        gap_y = max(by0 - ay1, ay0 - by1)
        if gap_x < 0 and gap_y < 0:
            if net_a != net_b:
                faults.append(f"{net_a} and {net_b} overlap at ({ax0:.2f}, {ay0:.2f})")
            continue
        # side by side: apart in one direction, running together in the other
        gap, run = (gap_y, -gap_x) if gap_x < 0 else (gap_x, -gap_y)
        if width > args.wide and run > args.run and 0 <= gap < args.spacing:
            faults.append(f"{net_a} at ({ax0:.2f}, {ay0:.2f})-({ax1:.2f}, {ay1:.2f}) and {net_b} at "
                          f"({bx0:.2f}, {by0:.2f})-({bx1:.2f}, {by1:.2f}): {gap:.2f} um apart over {run:.1f} um")

widths = sorted({round(min(x1 - x0, y1 - y0), 3) for _, _, x0, y0, x1, y1 in lines})
print(f"{args.layer}: {len(lines)} lines, widths {widths} um")
for fault in faults:
    print("FAIL", fault)
if faults:
    sys.exit(f"{len(faults)} {args.layer} pairs closer than {args.spacing} um")
print(f"PASS every {args.layer} line wider than {args.wide} um keeps {args.spacing} um from its neighbours")
