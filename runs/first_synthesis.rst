First synthesis of the tile
===========================

The lane tile was synthesized at the slow corner (SS, RVT and LVT) at three
alignment window widths, from the tile RTL of commit c3f2c0a with only the
``ALIGN_WIDTH`` default changed, to set the width as the specification asks.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_WIDTH``
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack at 0.9375 ns
   * - 60
     - 12,021
     - 1,835
     - 1,768
     - +2 ps
   * - 76
     - 12,523
     - 1,931
     - 1,858
     - +9 ps
   * - 90
     - 13,103
     - 2,015
     - 1,945
     - +16 ps

The slack is the synthesis tool's estimate with its wire model. The tile is
far below the 28,000 cells first planned at every width, so ``ALIGN_WIDTH``
is set to 90, the nearest, and the specification's planned size is corrected
to about 13,100 cells. No logic was added to reach a count. The outline and
the spine were resized from this figure (specification, Floorplan).

Not run here: synthesis of the top, which has its own record.
