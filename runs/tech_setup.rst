Technology set-up without SLVT
==============================

``make tech`` copies the RVT and LVT views of the installed ASAP7 platform
into ``build/tech``: the technology and cell LEF, the Liberty of the five
cell groups at SS, TT and FF, the cell GDS, the three SRAM macros, the RC and
track scripts, the layout technology, ``dont_use.txt`` and ``tech.tcl``, 47
files in all. The set-up itself fails if any file that it wrote names an
SLVT or SRAM-Vt cell. We checked both that its output holds no such cell and
that it stops on a kit that lacks a view it needs.

No SLVT cell in the output
--------------------------

Every output file was scanned for a cell name with the SLVT or SRAM-Vt
suffix, in ``build/tech`` and in a set-up written by the changed
script into a folder of its own. Both hold the same 47 files, byte for byte
but for their own paths in ``tech.tcl`` and ``klayout/asap7.lyt``::

    grep -r -a -l -E '_ASAP7_75t_(SL|SRAM)([^A-Za-z0-9]|$)' build/tech

No file matched (exit 1) in either folder. The same pattern finds 636 lines
in the kit's SLVT cell LEF and 212 in its SLVT cell GDS, so it does see the
names in text and in GDS. ``grep -r -a -l -i slvt`` finds only the layer
definitions ``SLVTN`` and ``SLVTP`` in ``tech.lef`` and the layer name
``SLVT drawing`` in ``asap7.lyp``. Read with KLayout, neither cell GDS has a
shape on layer 97/0, the SLVT implant, while ``cells_lvt.gds`` draws 98/0,
the LVT one.

A kit that lacks a view
-----------------------

We took out each of the 45 kit files that the set-up reads, one at a time,
from a copy of the platform made of symbolic links
(``cp -rs $FLOW_HOME/platforms/asap7``), and ran the set-up on each copy
before and after the change.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - A cell LEF, Liberty or GDS missing (35 files)
     - exit 1, ``expected one match for ... found 0``, no ``tech.tcl``
     - the same
   * - A macro view, the RC or track script or a layout technology file
       missing (10 files)
     - exit 1 with a Python traceback (``FileNotFoundError``), no
       ``tech.tcl``
     - exit 1, ``the kit lacks <file>``, no ``tech.tcl``
   * - The RVT cell LEF replaced by the SLVT one
     - exit 1, ``SLVT or SRAM cell named in .../cells_rvt.lef``, but
       ``tech.tcl`` written
     - exit 1, the same message, no ``tech.tcl``

The set-up therefore stopped on every missing view already. The fault was in
the last case. ``tech.tcl`` was written before the scan, and make takes that
file as the finished set-up, so a second ``make`` would have gone on to
synthesis with SLVT cells in ``cells_rvt.lef``. The scan now runs before
``tech.tcl`` is written. A layout technology file without the
``<base-path>`` or ``<lef-files>`` entries that the set-up rewrites now
stops it too, where it used to pass the kit's own LEF paths through.

``make test-tech`` runs three cases on such copies, made at run time under
``build/tests/tech``: the SS LVT sequential Liberty taken out, the RVT cell
LEF pointed at the SLVT one, and the layout technology without its
``<lef-files>`` lines (the files and the edit are in ``tests/cases/tech/``).
Each must stop the set-up with its message and leave no ``tech.tcl``. It
takes about 4 s.

Because the set-up's content stamp covers the script, the next ``make`` in a
build folder reruns the set-up and every step that reads it, although the
output is the same.
