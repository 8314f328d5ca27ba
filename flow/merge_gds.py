import os
import sys
import pya


def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = map
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.top_cell()
if top_cell.name != top:
    fail("top cell is %s, not %s" % (top_cell.name, top))

# cell and memory layouts replace the abstracts that the LEF gave; cells
# that are empty in the kit's own files (the SRAMs' bit-cell frames) stay so
copied = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.is_empty():
            copied.add(source.name)
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top_cell.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        copied.add(source.name)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name not in copied and cell.cell_index() != top_cell.cell_index()]
if missing:
    fail("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))

# A cell of both memories' files (a delay dummy) is replaced twice, and the
# children of its first copy are left behind as cells of their own.
orphans = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for index in orphans:
    print("dropped orphan cell %s" % layout.cell_name(index), flush=True)
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    fail("more than one top cell: %s" % ", ".join(cell.name for cell in layout.top_cells()))

layout.write(out)
print("wrote %s with %d cells" % (out, layout.cells()), flush=True)
