import argparse
import concurrent.futures
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="layer by layer XOR of a level's GDS against a released one")
parser.add_argument("base", help="GDS of the released level")
parser.add_argument("new", help="GDS of the level to compare")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--metal", required=True, help="metal and via layers, comma separated")
parser.add_argument("--purposes", default="drawing,pin,label,text,filler",
                    help="purposes of a metal or via layer that may differ")
parser.add_argument("--threads", type=int, default=8, help="worker processes, each comparing one layer at a time")
parser.add_argument("--report", required=True)
args = parser.parse_args()


class CannotCompare(Exception):
    pass


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = (properties.findtext("source") or "").split("@")[0].strip()
        if not name or "*" in source or source.count("/") != 1:
            continue
        layer, datatype = source.split("/")
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotCompare(f"no layer names in {path}")
    return names


def read(path, top):
    if not os.path.isfile(path):
        raise CannotCompare(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        raise CannotCompare(f"{path} has no cell {top}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise CannotCompare(f"{path} places cells it does not define: {' '.join(sorted(ghosts)[:5])}")
    return layout


# Each worker is forked after both layouts are read, so it shares them and
# reads nothing again.
layouts = {}


def compare(key):
    store = db.DeepShapeStore()
    store.threads = 1
    regions = {}
    texts = {}
    for side, layout in layouts.items():
        cell = layout.cell(args.top)
        index = layout.find_layer(*key)
        regions[side] = db.Region(cell.begin_shapes_rec(index), store)

        # a region drops texts, so each is also compared as a small box that
        # carries its string
        texts[side] = db.Texts(cell.begin_shapes_rec(index), store).polygons(1, "text")

    difference = regions["base"] ^ regions["new"]
    same = db.PropertyConstraint.SamePropertiesConstraint
    texts_differing = texts["base"].not_(texts["new"], same).count() + texts["new"].not_(texts["base"], same).count()
    dbu = layouts["base"].dbu
    extent = difference.bbox().to_dtype(dbu) if not difference.is_empty() else None
    return key, difference.count(), difference.area() * dbu * dbu, texts_differing, extent


def main():
    started = time.time()
    names = layer_names(args.layers)
    kit_layers = {name.split(".")[0] for name in names.values()}
    metal = [name for name in args.metal.split(",") if name]
    unknown = [name for name in metal if name not in kit_layers]
    if unknown:
        raise CannotCompare(f"--metal names layers that {args.layers} does not: {' '.join(unknown)}")
    purposes = set(args.purposes.split(","))

    layouts["base"] = read(args.base, args.top)
    layouts["new"] = read(args.new, args.top)
    if layouts["base"].dbu != layouts["new"].dbu:
        raise CannotCompare(f"database units differ: {layouts['base'].dbu} and {layouts['new'].dbu} um")

    # every layer of either file, made empty where the other lacks it
    keys = set()
    for layout in layouts.values():
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    keys = sorted(keys)
    if not keys:
        raise CannotCompare("neither file has a layer")
    for layout in layouts.values():
        for key in keys:
            if layout.find_layer(*key) is None:
                layout.layer(*key)
    read_time = time.time() - started

    # Layers run in parallel processes, because the deep processor's own
    # threads gained nothing here (the top's Activ and Metal2 took 23 s with
    # one thread and with eight).
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads, mp_context=context) as pool:
        results = sorted(pool.map(compare, keys))

    rows = []
    unnamed = []
    base_differ = []
    masks = []
    for key, polygons, area, texts_differing, extent in results:
        name = names.get(key)
        layer, _, purpose = (name or "").partition(".")
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
            kind = "unnamed"
        elif layer in metal and purpose in purposes:
            kind = "metal/via"
        else:
            kind = "base"
        differs = polygons or texts_differing
        if differs and kind == "base":
            base_differ.append(name)
        if differs and kind == "metal/via" and layer not in masks:
            masks.append(layer)
        where = f"({extent.left:.2f}, {extent.bottom:.2f})-({extent.right:.2f}, {extent.top:.2f})" if extent else "-"
        rows.append(f"{name or '?':<22} {key[0]:>3}/{key[1]:<3} {polygons:>9} {area:>12.4f} {texts_differing:>7} "
                    f"{kind:<9} {where}")

    lines = [f"{args.new} against {args.base}, top cell {args.top}",
             f"{'layer':<22} {'gds':>7} {'polygons':>9} {'area um2':>12} {'texts':>7} {'class':<9} where (um)"]
    lines += rows
    lines.append(f"{len(keys)} layers compared with {args.threads} processes in {time.time() - started:.1f} s "
                 f"(files read in {read_time:.1f} s)")
    order = ", ".join(sorted(masks, key=metal.index)) if masks else "none"
    faults = []
    if base_differ:
        faults.append(f"base layers differ ({', '.join(base_differ)})")
    if unnamed:
        faults.append(f"layers have no name in the kit ({', '.join(unnamed)})")
    if faults:
        lines.append(f"FAIL {' and '.join(faults)}, metal and via masks to order: {order}")
    elif masks:
        lines.append(f"PASS only metal and via layers differ, masks to order: {order}")
    else:
        lines.append("PASS no layer differs, no mask to order")
    return lines


def finish(lines, status):
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(status)


if __name__ == "__main__":
    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        lines = main()
    except CannotCompare as error:
        finish([f"FAIL could not compare: {error}"], 1)
    except Exception as error:
        finish([f"FAIL the comparison stopped: {type(error).__name__}: {error}"], 1)
    finish(lines, 1 if lines[-1].startswith("FAIL") else 0)
