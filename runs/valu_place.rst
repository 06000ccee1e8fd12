Top placement and global route
==============================

The top is synthesized with the tiles and SRAMs as macros, floorplanned from
the tile's LEF, placed and globally routed. The first run below, at commit
938bc90, used a tile timing model written from the placed tile (ideal
clocks). The later runs took the routed tile's views, stitched the top's own
scan chains, and went on through the clock tree. Each was judged at placement
or at global route from its worst paths, the congestion report and the
picture. Figures are at the slow corner (SS) unless marked FF. Placement
figures use ideal clocks, and figures from the clock tree on are propagated,
with setup at SS and hold at FF in one session. Every SRAM figure rests on the
typical-only SRAM view scaled by the constraints, so slacks through the SRAMs
are estimates.

.. image:: valu_place.png

Floorplan and size
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 367.6 x 231.1 um (1.59:1)
   * - core
     - 2.16 um inside the west and east edges, full height
   * - tile rows
     - upper at y = 179.28 um (R0), lower at y = 0.024 um (MX); columns
       9.9 um apart
   * - SRAM pairs
     - y = 92.88 um, 10.4 um channel inside each pair, pairs 80.8 um apart
   * - top logic at synthesis
     - 14,752 cells, 4,082 registers, 17 macros

All 4,888 tile pin shapes land on top M4 and M5 tracks, and no M7 strap, via
or pin lies on a free M7 track. Both checks failed when the lower row's origin
was moved to 48 nm and when the M7 straps were put off the grid. Keeping the
west-edge pins off the uniform SRAM's height cut the first overflow from
about 1,100 to about 450 tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - WNS at global route (ps)
     - Hold at global route, FF (ps)
     - Overflow (tracks)
     - Top cells
     - Buffers
   * - 938bc90: placed-tile views, kit margins
     - -10.8
     - -32.0 (before the tree)
     - \-
     - 370
     - 37,905
     - 23,151
   * - routed-tile views, chains stitched, crosstalk cures off
     - -43.1
     - \-
     - \-
     - 628 (estimate)
     - 22,721
     - 5,634
   * - ``scan_en`` budget and margins of 15% on M4 to M7, 10% on M6, clock tree
     - +37.8
     - -99.4
     - +10.9
     - 1
     - 29,664
     - \-
   * - pair channels cleared of cells
     - +16.4
     - \-
     - -90.4 (after the tree)
     - 8
     - 28,985 (after the tree)
     - \-
   * - pair channels 12 um wide, pairs 2.16 um apart
     - +49.7
     - \-
     - \-
     - 18
     - 26,291 (after the tree)
     - \-
   * - rows off the pin edges, channel mouths thinned
     - +55.4
     - +2.7
     - +10.4
     - 21
     - 29,901
     - 13,416
   * - SRAM clocks on copies of ungated leaf buffers
     - +55.4
     - +1.4
     - +10.0
     - 14
     - 29,287
     - 12,675
   * - root of the tree lengthened to the insertion delay
     - +55.4
     - -4.1
     - +11.3
     - 4
     - 29,147
     - 12,622

Top cells count every placed cell but macros, taps, fill and decaps. The last
run is the one that ``make valu-final`` builds now. Its clock tree and
routing are in `Top clock tree and routing <valu_route.rst>`_.

Buffers against crosstalk
-------------------------

The starting placement held 23,151 buffers in 37,905 cells, and its worst read
path went through ten ``BUFx3`` stages named ``max_length`` and ``rebuffer``
from ``u_rf_b1_w`` to ``u_lane0``::

  Startpoint: u_rf_b1_w.u_macro    Endpoint: u_lane0    -32.0 slack (VIOLATED)

The placement log showed where they came from (*Log excerpts*, section Top
placement and routing): the design repair alone found 1,530 long wires and
inserted 5,051 buffers in 1,527 nets. The place-and-route tool's repairs cut
nets that run over hardened blocks or into them against switching neighbours,
which no limit of the specification asks for. With that turned off in the
tool's settings, the placement held 5,634 buffers in 22,721 cells, and the
design repair inserted 155 buffers in 150 nets.

Tile views and the tile clock pins
----------------------------------

The views now come from the routed tile. Their setup arcs count the tile's
own tree, so an ``rf_rdata`` setup went from about 215 ps in the placed
tile's model to about 35 ps, and ``res_data`` clock to output from about 160
ps to about 345 ps. The model also states ``min_clock_tree_path`` (165 ps) and
``max_clock_tree_path`` (195 ps) on ``core_clk``, and the timer moves a tile's
clock pin ahead by that before the tree::

  -359.7  577.8   clock network delay (ideal)
  549.8 ^ u_lane4/core_clk (valu_lane)

That line is from a run that also set a latency of -195 ps on the tile pins
in the layout constraints, which counted the tile's tree twice and gave
-245.9 ps on ``scan_en`` into ``u_lane4``. The latency was taken out again,
and the next placement had the register reads into the tiles met.

Scan chains
-----------

After the first global placement the top's 4,082 scan flops are sorted by
clock. The ``core_clk`` flops are dealt into three bands of equal count from
south to north, chains 8 to 10 by the height of their ``scan_in`` pins, and
the 56 ``fab_clk`` flops form chain 11. Each band is walked west to east, up
one column and down the next. A synchronizer's second stage always follows its
own first stage, so no first stage feeds another flop and no chain ends on
one. The swap no longer ties the scan inputs, so the 4,078 tie cells of the
starting point are gone, and the stitch removes the ties behind
``scan_out[11:8]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire at the stitch (um)
   * - 8
     - ``core_clk``
     - 1,340
     - 5,341
   * - 9
     - ``core_clk``
     - 1,341
     - 3,284
   * - 10
     - ``core_clk``
     - 1,341
     - 3,567
   * - 11
     - ``fab_clk``
     - 56
     - 566

``scan_en`` into the tiles then led the placed paths at -43.1 ps. The layout
constraints time ``scan_en`` at the functional period to get it buffered and
hold-repaired, but its only timed mode is ``shift``, at 5 ns with 1 ns in, so
its layout input delay is now 0 rather than 187.5 ps.

Congestion over the spine
-------------------------

With the crosstalk buffers gone the estimate at placement overflowed by 628
tracks, all in the spine, at the register SRAM pin edges and around the
``w`` and ``z`` pairs. Over an SRAM, M6 is the only horizontal layer, and every
read, load and result bit of a pair that runs west crosses the western SRAM of
the pair on it. The middle of the spine carried 945 nets on M6 (47% of its
tracks), 671 on M4 and 555 on M2.

The margins were then set by layer (``flow/valu/routing_layers.tcl``). M2 and
M3, where the standard cells have their pins, keep the kit's 25%. M4, M5 and
M7 carry long buses with few vias and keep 15%, and M6 keeps 10%. On the same
placement the overflow went from 628 to 25 tracks at 15% on M4 to M7, 12 with
150 rounds of the router, and 1 with 10% on M6.

Two changes of the pairs made it worse. Clearing the pair channels of cells
moved the write-data multiplexers above and below the SRAMs, left 8 tracks and
broke hold at FF by 90 ps after the tree. A 12 um channel with the pairs 2.16
um apart left 18 tracks.

The first detailed route of the 1-track run ended with 441 violations, all at
the west and east edges: 220 end-of-line keep-outs and 75 shorts on M4 at the
east edge, and shorts such as ``ld_data[50]`` against ``VSS`` on M6 at x = 0.
The pins had been placed before the grid, some on the M6 straps, and the
rails and port cells ran up to the edge under more than a thousand pins on
each side. The core now stops 2.16 um short of both edges, so straps, rails
and cells keep off the pins. Blockages 10 um deep at the top and bottom mouths
of each pair channel hold the cells there to a quarter of the rows during
global placement. That run left 21 tracks of overflow after repair, at the
``b0_w`` pin edge and over ``b0_w``, and the detailed route then closed with no
violation in its last round.

The global router does not reach zero overflow here, so the global route stage
accepts up to 30 tracks (``VALU_OVERFLOW_TRACKS``), and the detailed router's
own check and the final DRC decide. This misses the plan's rule of no
overflow before detailed routing, and is listed as open.

Fences for the load and export buffers
--------------------------------------

One trial at 938bc90 fenced the load and export buffer registers into the
west and east strips, as the plan places them. Placed WNS fell to -498 ps on
paths from the load buffer to the ``w`` pair and overflow rose to 3,461
tracks, because the RTL moves SRAM data into the export buffer and load data
into the SRAMs in one cycle each. The fences were removed.

Clock gates fed from ports
--------------------------

After the tree the worst paths ran from ``ld_valid`` and ``ex_ready`` into the
enables of the load-buffer and export clock gates::

  Startpoint: ld_valid (input port clocked by core_clk)
  Endpoint: u_load.u_buffer_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
  -103.4   slack (VIOLATED)

Each gate drives over a thousand flops, so the tree reaches it about 260 ps
before those flops, and the enable has the port's 470 ps budget, an AND and
the wire from the west edge to do in the rest. The tree builder now copies the
gates, a setting of the layout tool's own, and made 23 copies in the last run,
each nearer its flops. In the last run these paths stood at -45.5 ps after the
tree, and repair on the global routes met them, to -4.1 ps (TNS -4.1 ps) at
the last global route and +20.7 ps of worst setup slack after extraction. The
margin rests on where the gate copies fall. The RTL change that removes the
path is in the route record.

What was not checked
--------------------

The flow's own M7 check covers straps, vias and pins. The project's target
checks (``make targets``) also found no signal wire or via on a free M7 track
in the final layout. The placement was not proved equal to the RTL here,
and the scan chains were not simulated.
