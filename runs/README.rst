Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty. WNS
and TNS are setup slack, hold is the worst hold slack, and overflow is global
routing overflow. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - c3f2c0a
     - tile
     - synthesis
     - +16 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 1,945
     - First synthesis of the tile
   * - tile route, first whole sign-off (FAIL on record alone)
     - f17027c
     - tile
     - GDS and views, sign-off
     - +29.0
     - 0
     - +8.8
     - 0
     - 0
     - 2,268
     - Lane tile clock tree, routing and sign-off
   * - tile route, whole sign-off after the record (PASS)
     - f17027c
     - tile
     - GDS and views, sign-off
     - +29.0
     - 0
     - +8.8
     - 0
     - 0
     - 2,268
     - Lane tile clock tree, routing and sign-off
   * - top placement and global route
     - 938bc90
     - top
     - global route
     - -32.0
     - -48.7
     - \-
     - 370
     - \-
     - 4,634 (top logic)
     - Top placement and global route
   * - top on the routed tile's views, chains stitched, crosstalk cures off
     - 5924cb1
     - top
     - placement, global route estimate
     - -43.1
     - -53.5
     - \-
     - 628
     - \-
     - \-
     - Top placement and global route
   * - top, rows off the pin edges, channel mouths thinned
     - 5924cb1
     - top
     - GDS
     - +22.4
     - 0
     - +7.3
     - 21
     - 0
     - 3,779 (top logic)
     - Top placement and global route
   * - top, SRAM clocks on ungated leaves, root lengthened, whole sign-off (FAIL on static drop)
     - 5924cb1
     - top
     - GDS, sign-off
     - +9.2 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 4
     - 0
     - 3,708 (top logic)
     - Top clock tree and routing
