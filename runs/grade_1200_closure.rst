1,200 MHz grade, closure
========================

The second pass closes the grade's tile to the specification's derived
budgets (section *1,200 MHz grade*), builds the top again on that tile, and
fixes the broadcast's first hop at the top. The tile of commit 6d74200 and
the top of commit c8c2630 are the grade's layouts; later commits change
neither. Every figure is at SS
with 5% derates unless the row says otherwise.

.. image:: valu_1200_closure.png

The picture is the grade's routed top as ``make g1200-valu-image-route``
draws it, scaled to 900 pixels wide. The launch registers now stand in the
west strip halfway between the rows, where the strip's vertical wires
gather at mid-height.

Tile at the derived budgets
---------------------------

The constraints in ``constraints/grade_1200`` now carry the derived budgets:
``rf_rdata`` 540 ps, ``bc_in`` 475 ps, ``bc_out`` 250 ps, ``res_data``
540 ps and ``core_rst_n`` 300 ps, with minimum delays of -10 ps on the
inputs that top registers drive and -65 ps on ``res_data``, and the scan
budgets of both modes. The trial of the first pass had stopped at -37.1 ps
on the feed-throughs and -25.5 ps of hold. Two causes were found.

**The reference register.** Every budget counts from one reference
register's clock. On a feed-through from ``bc_in`` to ``bc_out`` the
router takes that clock late at launch and early at capture, and sign-off
takes one arrival for both. On the first-pass tile with the derived
budgets, the router read ``bc_in_uniform[33]`` to ``bc_out_uniform[33]`` at
-42.2 ps, with the reference at 226.42 ps at launch and 190.24 ps at
capture. Sign-off reads the closed tile's worst feed-through with one
arrival:

::

   router, first-pass tile   launch 226.42   capture 833 + 190.24   -28   -250   slack -42.20
   sign-off, closed tile     launch 236.90   capture 833 + 236.90   -28   -250   slack +14.56

The specification's budget for a feed-through is 80 ps from pin to pin, so
sign-off's reading is the budget's. The tile's layout constraints (only
those) now count ``bc_out``'s budget from the reference's late arrival at
the slow corner for setup and its early arrival at the fast corner for
hold, taken again after every parasitics estimate. Placement, before the
tree, still sees ideal clocks.

**The read data's minimum.** With a minimum input delay of 0 on
``rf_rdata``, the tile's hold repair put two buffers on each read path
(``hold2080`` and ``hold1936`` on ``rf_rdata[75]``, 72.6 ps at SS). The
top built on that tile missed setup by 57.1 ps on the register reads
after the tree (``u_rf_b0_w`` ``rd_out[22]`` into ``u_lane0``). An SRAM's
data can't change sooner than 137 ps after the mean at FF (its clock at most
10 ps early, 163 ps of clock to output less 10%), so the minimum is now
100 ps, and the specification says so.

.. list-table::
   :header-rows: 1

   * - Tile
     - Trial at the derived budgets
     - Closed (commit 6d74200)
   * - placed, ideal clocks
     - -36.2 ps
     - -36.2 ps (feed-through, ideal clocks)
   * - after the tree, setup and hold
     - -37.1 ps, -25.5 ps
     - +0.1 ps, +1.4 ps
   * - after global route repair
     - overflow
     - +2.3 ps, -3.1 ps, no overflow
   * - final stage, setup and hold
     - \-
     - +2.7 ps, -4.8 ps (``res_data`` against -65 ps, the reference
       taken late for hold)
   * - sign-off, setup at SS and hold at FF
     - \-
     - +14.6 ps (feed-through ``bc_in_uniform[24]``), +8.6 ps
   * - power at TT, cell area, cells
     - \-
     - 9.58 mW, 2,335.5 um2, 13,232 after synthesis
   * - Vt mix
     - \-
     - 5,822 LVT and 9,228 RVT cells, no SLVT

The tile's whole sign-off gave SIGNOFF PASS (28 checks) and its figures
were recorded again.

Top on the new tile
-------------------

The top built on the closed tile met setup by 0.2 ps after the tree, with
the SRAM clocks 9.5 to 29.7 ps after the mean. After repair at global route,
one track of overflow stood on M3 in a pair channel at (151.6, 98.6) um and
one on M6 over the east pair at (307.8, 91.2) um. Margins of 5% on M3 and M6
moved it to other gcells at the SRAM edges (six tracks, on M4, M6 and M7).
Those gcells are partly covered by an SRAM, so the grade's top lets up to
eight tracks go to detailed routing, whose stage fails on any violation.
The top then routed with no violation: +5.0 ps setup and +11.3 ps hold at
the final stage.

Broadcast first hop
-------------------

Flat timing of that top at SS (the router's extraction, so on the slow
side) put ``bc_in`` at the first tiles 359 and 361 ps after the mean and at
the fourth tiles 531 and 539 ps after it, over the tile's 475 ps. Each
launch register drives the first tile of both rows, 127 um apart, and
stood beside one row. The hop to the other row ran through INVx1 stages
with slopes of 100 to 127 ps, since the broadcast as a whole had slack:

::

   u_broadcast.bc_opcode[0]/CLK   683.0  (the register's own clock, 43 ps late)
   QN                              787.9
   _20436_ INVx2                   835.9
   rebuffer18503 INVx1             911.8   slope 100.4
   rebuffer18504 INVx1             996.7   slope 126.8
   u_lane0/bc_in_opcode[0]        ~1000

Tries, in order:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - first pass: a 232 ps bound from the launch registers to the first
       tiles' pins in the layout constraints
     - -72 ps placed, -70 ps after the tree: the registers stayed by one row
   * - first pass: the same bound, the registers fenced east of the uniform
       SRAM
     - -27.8 ps placed on the bound; export outputs -70.3 ps after global
       route, overflow
   * - each register, with its QN inverter, moved midway between its two
       pins after global placement, no bound
     - no gain after the tree (first tiles at 1,018 to 1,029 ps against
       1,022 to 1,031 ps): repair left the INVx1 stages
   * - the move and the bound together (commit 70d72fa, kept, then
       spread over a grid as below)
     - hop of 103 ps from an upsized LVT launch register at placement;
       after the tree -34.7 ps on the counters' carry chain, -16.9 ps after
       global route repair, +3.8 ps setup and +11.8 ps hold at the final
       stage, 0 routing violations

With that fix, flat timing at SS on the router's extraction put ``bc_in``
at the first tiles 286 ps (upper row) and 259 ps (lower row) after the
mean, and at the fourth tiles 448 ps in both rows, under the tile's 475 ps.
The bound ends at the tile pins, where the tile models add the setup of
their inner paths, so it is somewhat tighter than the hop. At placement the
hop from the register's clock pin to the first tile took 160 ps; it was not
measured alone after routing.

Repair on the extracted wires
-----------------------------

The first sign-off of the top of commit 70d72fa failed two items. Setup at
SS missed by 1.1 ps on ``ld_valid`` into ``u_intake.ops_before_load[0]``
(2 of 13,841 endpoints), through two hold buffers, where the flow's final
stage read more than +3.8 ps: each picks the budgets' reference register
from its own extraction. The slew limit failed at ``hold46842/A`` (325 ps
against 320 ps), a hold buffer that the repair on the extracted wires had
put far from its NAND2 driver (378 ps in the router's view).

::

   fail setup/func/SS: -0.001066 ns (at least 0), ld_valid to u_intake.ops_before_load[0]$_DFFE_PP_/D; 2 of 13841 endpoints miss
   fail slew/func/SS: 1 pins over; worst hold46842/A 0.325 ns (at most 0.32)

The grade's repair on the extracted wires (commit 1c31871) now also repairs
setup with a 10 ps margin, and then slew and load. That stage went from
+3.8 ps of setup and -2.8 ps of hold to +4.5 ps and +11.8 ps with 681 cells
added, and detailed routing ended with no violation. The router's own check
then found no slew or load violation.

Static drop at the launch registers
-----------------------------------

The whole sign-off of commit 1c31871 passed every check it reached but the
static drop, which missed on VDD by 0.018 points:

::

   FAIL  ir           1 of 2 items passed, 4261 s
           fail drop/VDD: 1.5183 % (at most 1.5), 10.6 mV at u_broadcast.bc_uniform[90]$_DFFE_PP_ (28.593, 110.43)

All 156 launch registers, moved to the same midpoint, had been legalized
into 5 x 14 um (x 23.2 to 28.0 um, y 108.3 to 122.3 um) with their upsized
drivers and clock leaves, and they switch on every operation. The grade's
placement now spreads them over a grid of 12 columns and 13 rows west of
the midpoint (commit c8c2630). After legalization they cover x 23.2 to
36.1 um and y 90.5 to 134.5 um, eight times the area. That top placed at
-6.5 ps on the bound, stood at -26.5 ps after the tree and -17.8 ps after
global route repair, went from -10.2 ps to +6.0 ps in the repair on the
extracted wires, and ended at +6.4 ps of setup and +10.5 ps of hold with no
routing violation, after 2 tracks of overflow left by repair (3 after the
first route) had gone to detailed routing: two horizontal gcell edges just
inside the pin edge of ``u_rf_b0_w`` (x 307.2 to 308.4 um), where M6 is the
only horizontal layer over the SRAM, used by the east pair channel's
write-data and read wiring. ``bc_in`` reaches the fourth tiles 467.6 ps after the
mean on the router's extraction, under the tile's 475 ps.

The ``--record`` run of that top's figure checks passed the drop with
1.37% on VDD and on VSS, and setup and hold with +16.0 ps and +5.8 ps.

Sign-off and flat timing
------------------------

Figures of the closed layouts: the top's from its ``--record`` run of the
figure checks and from flat timing across both levels on the sign-off runs'
extraction (``make g1200-flat-timing``), the tile's from its whole sign-off.
The release runs below repeat them from clean checkouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Closed
   * - top sign-off, setup at SS and hold at FF
     - +17.8 ps, +10.0 ps
     - +16.0 ps, +5.8 ps
   * - top power at TT on the workload (at most 129 mW)
     - 124.58 mW
     - 124.10 mW
   * - top static drop, VDD and VSS (at most 1.5%)
     - 1.37%
     - 1.37% and 1.37%
   * - top cell area, cells after synthesis
     - 4,206.0 um2, 13,768
     - 4,073.2 um2, 13,214
   * - flat timing ``func``: setup at SS, hold at SS and FF
     - +12.5 ps, +11.1 ps, +8.4 ps
     - +0.9 ps, +4.1 ps, +8.1 ps
   * - flat timing ``shift``: setup at SS and FF
     - +129.2 ps, \-
     - +201.4 ps, +521.2 ps
   * - clock arrival at the registers of both levels (SS)
     - \-
     - mean 590.4 ps (572.5 to 617.7 ps), top's registers 592.6 ps; SRAM
       clock pins 605.9 to 628.8 ps

Flat timing by class, setup at SS and hold at FF, on sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - broadcast into the fourth tiles
     - +175.7 ps (``u_lane3``), +174.0 ps (``u_lane7``)
     - +161.7 ps
     - ``u_broadcast.bc_b_sel[1]`` to ``u_lane3`` ``b_operand[78]``
   * - register reads into the tiles
     - +38.9 ps
     - +140.5 ps
     - ``u_rf_b0_w`` ``rd_out[1]`` to ``u_lane0`` ``a_operand[97]``
   * - tile results to the SRAM writes
     - +77.2 ps
     - +47.1 ps
     - ``u_lane6`` ``res_data[31]`` to ``u_rf_b0_y`` ``wd_in[223]``
   * - export data out
     - +0.9 ps
     - +42.5 ps
     - ``u_export.head`` to ``ex_data[166]``
   * - load port in
     - +15.2 ps
     - +8.1 ps
     - ``ld_data[882]`` to ``u_load.data[882]``
   * - export port in
     - +22.3 ps
     - +37.9 ps
     - ``ex_ready`` to ``u_export.ex_tag[4]``
   * - operation port in, out
     - +56.9 ps, +93.6 ps
     - +19.7 ps, +65.7 ps
     - ``op_data[55]`` to ``u_intake.head[55]``
   * - resets into the tiles
     - +240.1 ps
     - +76.9 ps
     - ``lane_reset_n`` to ``u_lane3`` ``valid[6]``

The worst path over the block is the export data output, ``u_export.head``
to ``ex_data[166]``, at +0.9 ps; sign-off, which takes its budgets'
reference over the tile models' registers too, reads the top at +16.0 ps.
``bc_in`` reaches the tiles 286.1 ps (``u_lane0``), 471.4 ps (``u_lane3``),
259.7 ps (``u_lane4``) and 436.2 ps (``u_lane7``) after the mean, under the
tile's 475 ps at each.

The release run of commit 91baf0a (record *Release 1.2*) repeated the
top's whole sign-off with ``--release`` on the same GDS: 30 checks passed,
DRC (0 violations), LVS, the static drop (1.37%), clocks (592.4 ps mean
arrival, 35.4 ps of skew at the top's registers), coverage and mutants
among them, and ``record`` failed on ``excepted_endpoints`` (13,636 against
13,639), which had been recorded from the earlier layout. With that row
recorded from this layout (commit 5f6c099), the release run
``make signoff RELEASE=1`` gave SIGNOFF PASS with ``--release`` (31 checks)
on the same GDS, and its flat timing repeated the figures above.

Own scripts on the grade's layouts
----------------------------------

Each ran in the working folder on the closed layouts, and each is a step of
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make g1200-targets``
     - passes: outline, tile starting utilization 57.73%, channels of
       9.936 um, no SLVT (tile 5,822 LVT and 9,228 RVT cells, top 11,378
       LVT and 19,951 RVT), every free M7 track open, 160 facing pin pairs
       on each of six tile pairs
   * - ``make g1200-flat-timing``
     - passes in both modes at SS and FF (above)
   * - ``make g1200-scan-sim``, ``make g1200-scan-sim-valu``
     - the tile's 4 chains (503 and 504 flops) and the top's 12 (2,012 to
       2,016 flops through the tile rows, 1,352 in each of chains 8 to 10,
       56 on ``fab_clk``) shift end to end; each broken copy fails. The
       trace first stopped at a CKINVDCx20 that repair had put on chain 10,
       and now follows clock inverters (commit 18b813e).
   * - ``make g1200-xprop-sim``
     - the routed tile and the synthesized top leave reset with no unknown
       on any flop; both reset-cut copies fail
   * - ``make g1200-bench-four-state``
     - 36 of 36 runs pass at the grade's 0.833 ns; the bench reads the
       design file's period, so the grade's runs are its own
   * - ``make g1200-handoff``, ``make g1200-handoff-check``
     - 19 files and a manifest naming release 1.2. Every check passes, each
       also failing on its broken copies, and the grade's abstract matches
       release 1.1's in outline and all 2,256 pins, the supply pins
       included. The Liberty check first failed by 0.9 ps: it read the
       models' minimum ``core_clk`` insertion delay 10.9 ps under flat
       timing, since flat timing took only flops and the models also count
       the scan lockup latches, whose clock comes 11 ps earlier. With the
       latches counted (commit 2ed4cc8) the two agree within 1 ps on both
       grades.

Not checked
-----------

* The first hop alone is not bounded by sign-off, which times the
  broadcast by the period; the layout bound ends at the tile pins and so
  counts the tile models' setup of the inner paths too. Flat timing of the
  whole broadcast and of ``bc_in`` at every tile stands for it.
* Flat timing's setup margin is thin: +0.9 ps on the export data outputs
  (``u_export.head`` to ``ex_data``), against +16.0 ps in the top's
  sign-off, which counts the port budgets from a reference taken over the
  tile models' registers too. The export path was not worked on further.
* The tile's final stage still reads -4.8 ps of hold on ``res_data``
  against its -65 ps minimum, where sign-off, which takes the reference
  once, reads +8.6 ps. Only sign-off's figure was acted on.
* ``make g1200-bench-four-state-check`` (the broken RTL copies) was not run
  for the grade; the RTL and bench are release 1.1's, whose copies fail in
  CI.
