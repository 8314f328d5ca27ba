#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from congestion import write_png
from layout import read_def, read_lef_sizes

BACKGROUND = (20, 30, 90)
CELL = (120, 130, 150)
BLOCK = (60, 60, 60)
SPARE = (230, 30, 30)


def box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="picture of a level's spare groups among its cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--mark", type=int, default=3, help="least size of a group's mark, in pixels")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    _, die, components, _ = read_def(args.def_file)
    width = int(np.ceil((die[2] - die[0]) / args.resolution))
    height = int(np.ceil((die[3] - die[1]) / args.resolution))
    pixels = np.zeros((height, width, 3))
    pixels[:, :] = BACKGROUND

    def paint(outline, colour, least=1):
        x0, y0, x1, y1 = [(value - die[index % 2]) / args.resolution for index, value in enumerate(outline)]
        column, row = int(x0), int(height - y1)
        columns = max(int(np.ceil(x1 - x0)), least)
        rows = max(int(np.ceil(y1 - y0)), least)
        pixels[max(row, 0):row + rows, max(column, 0):column + columns] = colour

    groups = {}
    for name, master, location in components:
        if location is None or master not in sizes:
            sys.exit(f"FAIL {name} ({master}) has no place or no LEF size")
        outline = box(location, sizes[master])
        if classes.get(master) != "CORE":
            paint(outline, BLOCK)
        elif name.startswith("u_spare_"):
            group = name.split("_")[2]
            previous = groups.get(group, outline)
            groups[group] = (min(previous[0], outline[0]), min(previous[1], outline[1]),
                             max(previous[2], outline[2]), max(previous[3], outline[3]))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            paint(outline, CELL)
    if not groups:
        sys.exit(f"FAIL no spare group in {args.def_file}")
    for outline in groups.values():
        paint(outline, SPARE, args.mark)
    write_png(args.out, pixels)
    print(f"{args.out}: {len(groups)} spare groups, {width} x {height} pixels")


if __name__ == "__main__":
    main()
