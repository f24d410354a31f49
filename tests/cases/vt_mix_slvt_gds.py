#!/usr/bin/env python3
import sys

import klayout.db

layout = klayout.db.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
top = layout.create_cell("vt_mix_slvt")

# The cells of vt_mix_slvt.v, one each, less those named after the output file
names = ["INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_L"]
for x, name in enumerate(name for name in names if name not in sys.argv[2:]):
    cell = layout.create_cell(name)
    cell.shapes(metal).insert(klayout.db.Box(0, 0, 378, 270))
    top.insert(klayout.db.CellInstArray(cell.cell_index(), klayout.db.Trans(x * 540, 0)))

layout.write(sys.argv[1])
