import fnmatch
import os
import sys

import pya

# A level without hardened blocks gives no block GDS or abstract
globals().setdefault("blocks", "")
globals().setdefault("lefs", "")
globals().setdefault("blackboxes", "")


def is_black_box(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in blackboxes.split())


def cell_names(path):
    library = pya.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


# DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder.
options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# CELLS
# Every cell that a GDS file holds is emptied and filled from that file. The
# SRAM macros are streamed empty, as black boxes that the memory's own layout
# replaces at integration, so that no LEF shape stands in for their metal.
drawn = set()
for path in cells.split() + blocks.split():
    drawn |= cell_names(path)
abstract = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in drawn:
        cell.clear()
    elif is_black_box(cell.name):
        cell.clear()
    else:
        abstract.append(cell.name)

for path in cells.split():
    layout.read(path)

# A block's GDS holds kit cells and vias too, the same as those read already.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, overwrite)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not is_black_box(cell.name)]
if empty:
    print(f"ERROR: cells without layout: {', '.join(sorted(empty))}")
    sys.exit(1)

# PINS
# The DEF reader draws the block's pins on the pin datatype alone. They are
# copied to the drawn metal, so that a wire of the level above that ends on
# a pin meets metal.
pin_datatype = options.lefdef_config.pins_datatype
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        metal = layout.layer(info.layer, 0)
        design.shapes(metal).insert(design.shapes(index))

layout.write(out)
black = sorted(cell.name for cell in layout.each_cell() if is_black_box(cell.name))
print(f"wrote {out}: {len(list(layout.each_cell()))} cells, black boxes: {', '.join(black) or 'none'}, "
      f"abstract: {', '.join(sorted(set(abstract))) or 'none'}")
