import os
import sys

import pya

# A level without hardened blocks gives no block GDS or abstract
globals().setdefault("blocks", "")
globals().setdefault("lefs", "")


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
# SRAM macros have no GDS and keep the pins of their LEF, as black boxes.
drawn = set()
for path in cells.split() + blocks.split():
    drawn |= cell_names(path)
abstract = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in drawn:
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

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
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
print(f"wrote {out}: {len(list(layout.each_cell()))} cells, abstract: {', '.join(sorted(set(abstract))) or 'none'}")
