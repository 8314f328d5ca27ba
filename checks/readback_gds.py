# lines as checks/readback.tcl prints them, for checks/readback.py to judge;
# expect holds name=count for each block or memory placed in the top cell

import klayout.db as db

print("readback begin")
layout = db.Layout()
layout.read(gds)

# Other top cells are reported, not failed: the merge can leave a small
# orphan behind when two of the kit's SRAM layouts share a cell name.
tops = [cell.name for cell in layout.top_cells()]
if top not in tops:
    print(f"readback fail: {top} is not a top cell ({' '.join(tops)})")
else:
    root = layout.cell(top)
    box = root.dbbox()
    others = [name for name in tops if name != top]
    print(f"readback checked: top {top} {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, "
          f"other top cells: {' '.join(others) if others else 'none'}")

    # cells that the layout placed, at the top and in each block, all drawn
    placed = set(root.each_child_cell())
    for item in expect.split():
        name = item.split("=")[0]
        if layout.has_cell(name):
            placed.update(layout.cell(name).each_child_cell())
    empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
    print(f"readback checked: {len(placed)} cells placed at the top and in blocks, {len(empty)} empty")
    if empty:
        print(f"readback fail: empty cells {' '.join(empty[:10])}")

    counts = {}
    for instance in root.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for item in expect.split():
        name, count = item.split("=")
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        found = counts.get(name, 0)
        shapes = 0
        if index is not None:
            cell = layout.cell(index)
            shapes = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        print(f"readback checked: {name} placed {found} times, drawn on {shapes} layers")
        if found != int(count) or shapes == 0:
            print(f"readback fail: {name} placed {found} times (expected {count}) on {shapes} layers")

print("readback end")
