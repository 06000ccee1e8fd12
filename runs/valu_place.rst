Top placement and global route
==============================

The top was synthesized with the tiles and SRAMs as macros, floorplanned from
the tile's LEF, placed and globally routed at commit 938bc90, with the tile's
timing model written from its placed database (ideal clocks).

Floorplan and size
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 367.6 x 231.1 um (1.59:1)
   * - tile rows
     - upper at y = 179.28 um (R0), lower at y = 0.024 um (MX); columns
       9.9 um apart
   * - SRAM pairs
     - y = 92.88 um, 10.4 um channel inside each pair, pairs 80.8 um apart
   * - top logic at synthesis
     - 14,752 cells, 4,082 registers, 17 macros
   * - after placement
     - 37,905 logic cells (23,151 of them buffers), 6,736 taps, 4,078 tie
       cells on unstitched scan inputs

All 4,888 tile pin shapes land on top M4 and M5 tracks, and no M7 shape lies
on a free M7 track. Both checks failed when the lower row's origin was moved
to 48 nm and when the M7 straps were put off the grid.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
   * - placement
     - -10.8
     - -12.6
     - \-
   * - global route
     - -32.0
     - -48.7
     - 370 (272 horizontal, 98 vertical, all in the spine)

The worst paths at both stages are SRAM reads across three columns into a
tile (``u_rf_b1_w`` to ``u_lane0`` and ``u_lane4``). They rest on the typical
SRAM view scaled to SS, so they are estimates. Next come ``scan_en`` into
the tiles, ``ld_data`` into the load buffer and the export buffer to
``ex_data``. Lines from the spine report::

    layer      spine_nets   spine_tracks  spine_use
    M2                826           3303      25.0%
    M4                741           2654      27.9%
    M6                661           1990      33.2%
    overflow_tracks spine horizontal 272
    overflow_tracks spine vertical 98

About 2,230 nets cross the middle of the spine, close to the 2,300 of the
plan. The overflow sits in the SRAM pair channels, worst in the w and z
pairs. Keeping the west-edge pins off the uniform SRAM's height cut it from
about 1,100 to about 450 tracks.

One trial fenced the load and export buffer registers into the west and east
strips, as the plan places them. Placed WNS fell to -498 ps on paths from the
load buffer to the w pair and overflow rose to 3,461 tracks, because the RTL
moves SRAM data into the export buffer and load data into the SRAMs in one
cycle each. The fences were removed.

Open
----

Detailed routing was not started, since global routing still overflows and
setup is 32 ps short. Repair adds about 21,000 buffers on the long spine
nets, which is being examined next. The top's scan chains are not stitched
yet.
