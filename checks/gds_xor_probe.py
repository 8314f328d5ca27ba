import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="copies of a level's GDS with one cell moved or swapped, for the GDS XOR")
parser.add_argument("gds")
parser.add_argument("out", type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="cell LEF that defines the core site")
parser.add_argument("--master", default="sg13g2_nand2_1")
parser.add_argument("--swap-to", default="sg13g2_nor2_1")
args = parser.parse_args()


def site_width(path):
    match = re.search(r"^SITE\s+(\S+)\s.*?CLASS\s+CORE\s*;.*?SIZE\s+([\d.]+)\s+BY", Path(path).read_text(), re.M | re.S)
    if not match:
        sys.exit(f"gds xor probe: no core site in {path}")
    return match[1], float(match[2])


def first_instance(layout):
    master = layout.cell(args.master)
    if master is None:
        sys.exit(f"gds xor probe: {args.gds} has no cell {args.master}")
    instances = [instance for instance in layout.cell(args.top).each_inst()
                 if instance.cell_index == master.cell_index() and not instance.is_regular_array()]
    if not instances:
        sys.exit(f"gds xor probe: {args.top} places no {args.master}")
    return min(instances, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))


def load():
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"gds xor probe: {args.gds} has no cell {args.top}")
    return layout


args.out.mkdir(parents=True, exist_ok=True)
site, width = site_width(args.lef)

# one cell moved by one site
layout = load()
instance = first_instance(layout)
where = instance.dcplx_trans.disp
instance.transform(db.DTrans(width, 0))
layout.write(str(args.out / "moved.gds"))
print(f"gds xor probe: {args.master} at ({where.x:.2f}, {where.y:.2f}) moved by one {site} ({width:.2f} um) "
      f"in {args.out / 'moved.gds'}")

# one cell given another master of the same size
layout = load()
instance = first_instance(layout)
other = layout.cell(args.swap_to)
if other is None or other.bbox() != instance.cell.bbox():
    sys.exit(f"gds xor probe: {args.gds} has no {args.swap_to} of the size of {args.master}")
instance.cell_index = other.cell_index()
layout.write(str(args.out / "swapped.gds"))
print(f"gds xor probe: {args.master} at ({where.x:.2f}, {where.y:.2f}) swapped for {args.swap_to} "
      f"in {args.out / 'swapped.gds'}")
