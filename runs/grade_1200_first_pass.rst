1,200 MHz grade, first pass
===========================

The grade's tile and top were taken from synthesis to GDS at 833 ps with
``make g1200-lane-views`` and ``make g1200-valu-image-route``, from the
constraints in ``constraints/grade_1200``. The tile's port budgets in this
pass are the base grade's scaled by 833/937.5 (``rf_rdata`` 427 ps,
``bc_in`` 462, ``bc_out`` 231, ``res_data`` 533, ``core_rst_n`` 355), and
the specification's derived budgets replace them in the next pass. The
top's pins come from release 1.1's routed top, and its floorplan, grid and
tree scripts are the base grade's.

.. image:: valu_1200_first.png

Tile
----

With the base grade's settings at 833 ps, the placed tile reached -4 ps at
SS before the tree and +0.1 ps after it, but global routing left one to
three gcells of M4 overflow at the operand registers behind the register
read pins and in the multipliers' reduction, where repair had added about
100 um2 of larger cells and hold buffers. The placer takes no density under
about 0.62 for this outline (0.60 gave the same placement as 0.62), and
0.62 with an adjustment of 0.2 still left overflow at 8 threads, though it
had routed at 4. A density of 0.62 with an adjustment of 0.15 routed
globally without overflow and in detail without a violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade (release 1.1)
     - Grade, first pass
   * - flow, final stage: setup at SS, hold at FF
     - \-
     - +1.8 ps, +3.8 ps
   * - sign-off: setup ``func`` SS, hold FF
     - +22.1 ps, +7.4 ps
     - +15.6 ps, +8.4 ps
   * - power at TT on the workload
     - 8.31 mW
     - 9.58 mW
   * - static drop
     - 0.21%
     - 0.21%
   * - cell area
     - 2,293 um2
     - 2,332 um2
   * - Vt mix
     - RVT and LVT, no SLVT
     - RVT and LVT, no SLVT

The tile's sign-off gave SIGNOFF PASS (27 checks) and its figures were
recorded (``--record``), so that the top's levels check finds a passing
tile run.

Top, by class
-------------

The first top run with the base grade's settings placed at -16.8 ps, on
the counters' carry chains (``u_counters.events[5]`` to
``export_hold_cycles[31]``, a chain of 20 OR and AND gates behind six
inverters), and after global routing the repair stopped at -55.4 ps there,
with one track of overflow at the pin edge of ``u_rf_b0_w``. The grade's
top settings then let repair run more rounds and pay more area for slack
(tools/valu_layout_1200.tcl), which placed the top at +18.0 ps and routed it
globally with no overflow and -7.7 ps, then +7.9 ps at the final stage.

Worst setup slack of each class at SS, in the top's own timing with the
tiles as their models (the flow's extraction at the final stage), and in
flat timing across both levels on the same extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Final stage
     - Flat timing
     - Worst path (final stage)
   * - register reads into the tiles
     - +40.3
     - +30.9
     - +30.8
     - ``u_rf_b0_w`` ``rd_out[7]`` to ``u_lane0/rf_rdata[103]``
   * - broadcast into the tiles
     - +103.2
     - +74.4
     - +74.1 (into ``u_lane7``), +99.5 (into ``u_lane3``)
     - ``bc_a_sel[0]`` to ``u_lane7/bc_in_a_sel[0]``
   * - tile results to the SRAM writes
     - +60.6
     - +36.8
     - +37.1
     - ``u_lane0/res_data[29]`` to ``u_rf_b0_w`` ``wd_in[29]``
   * - load port in
     - +53.0
     - +14.5
     - \-
     - ``ld_data[945]`` to ``u_load.data[945]``
   * - export port in
     - +19.8
     - +60.4
     - \-
     - ``ex_ready`` to ``u_counters.events[2]``
   * - export port out
     - +23.6
     - +7.9
     - -21.1
     - ``u_export.head`` to ``ex_data[1008]``
   * - operation port in, out
     - +100.8, +112.0
     - +61.2, +125.8
     - \-
     - ``op_valid`` to ``u_intake.ops_before_load[0]``
   * - resets into the tiles
     - \-
     - \-
     - +299.4
     - ``lane_reset_n`` to ``u_lane3/valid[6]``
   * - scan links in ``shift``
     - \-
     - \-
     - +118.8 (setup at SS), +8.8 (hold at FF)
     - \-

Flat timing in ``func`` gave hold +23.1 ps at SS and +8.8 ps at FF, setup
+125.5 ps at FF, and in ``shift`` setup +118.8 ps at SS. Its only failing
class is the export data output, with 1,272.5 ps of TNS over most of the
1,024 bits. The mean clock arrival at the top's registers is 582.5 ps at SS
(573.6 to 602.7 ps over the port registers).

Export data outputs
-------------------

The path is the same in the flow and in flat timing up to the port:
``u_export.head`` launches at 639.7 ps (late on derate, 598.1 ps without),
its select tree to 1,024 multiplexers takes 136 ps, and the multiplexer,
the output buffer and two hold buffers take 139 ps, of which the hold
buffers take 70.5 ps at SS. The two timings differ by 29 ps on the capture
side, in the register that the output budget counts from: the flow's
session takes an export entry register that shares most of ``head``'s
clock path, with 53.2 ps of reconvergence credit, and flat timing takes a
load register on the west side, with 29.1 ps.

The hold buffers stand on the output's shared segment because the entry
registers that feed the other multiplexer input are clocked on the early
side at FF (309 to 331 ps, against a reference taken late), so an entry's
path to the port needs about 64 ps at FF with the 10 ps hold margin.

Tried on this pass, each judged at global route:

* Keeping hold buffers off the port nets and the output buffers' inputs
  (``set_dont_touch``), so that hold is repaired on the entry side: the
  export outputs fell to -8.3 ps after the tree, since setup repair could
  no longer buffer those nets either, and global routing left a track of
  overflow at the east pair. Dropped.
* A cell density of 35% in the SRAM pair channels, against the east pair's
  overflow: the overflow moved to the pin edge of ``u_rf_b1_x`` (2 tracks)
  and the register reads fell to -25.8 ps. Dropped.
* An east pair channel of 20 um: the floorplan stops, since it leaves less
  than 8 um of east strip.
* Routing every net again after repair: 6 tracks of overflow in place of
  one. Dropped.

Broadcast first hop
-------------------

The specification's chain allows the broadcast launch register and the
first hop 232 ps (101 ps and 131 ps). In the first pass each launch
register stands beside one row's first tile, ``bc_a_sel[0]`` at (39.8,
13.8) um by ``u_lane4`` and ``bc_opcode[0]`` at (45.4, 170.9) um by
``u_lane0``, so the hop to the other row runs about 120 um. Two tries, each
from placement with the grade's other settings:

* A layout bound of 232 ps from the launch registers to the first tiles'
  ``bc_in`` pins (``set_max_delay -ignore_clock_latency`` in the flow's
  constraints only): repair reached -72 ps at placement and -70 ps after
  the tree, since the registers stayed where they were.
* The same bound with the 156 launch registers fenced to the channel east
  of the uniform SRAM (x 22.0 to 31.4 um, y 95 to 135 um), halfway between
  the rows: placement reached -27.8 ps on the bound with 6 ends left, but
  the export data outputs fell to -58.6 ps after the tree and -70.3 ps
  after global routing, with a track of overflow. Neither was kept.

One more try on the export class, from the tree stage: ``head`` taken off
its leaf buffer onto the leaf's input net after the tree was built. After
the tree's repair the export data outputs were no longer among the worst
paths, but ``ex_ready`` into ``u_export.second_valid`` stood at -20.2 ps and
the register reads at -29.2 ps, and global routing left 3 tracks of
overflow at the pin edges of ``u_rf_b1_y`` and ``u_rf_b1_x``. Not kept.

Across these runs the overflow after repair at global route came and went
by one to three tracks at SRAM pin edges (the east pair, ``u_rf_b1_x``,
``u_rf_b1_y``), in gcells that the SRAM partly covers, so small changes
upstream decide it. A cause-level fix there (room for the pin access wires
along each SRAM's pin edge) comes before further timing work.

The tile at the derived budgets
-------------------------------

The specification's derived tile budgets (``rf_rdata`` 540 ps,
``bc_in`` 475 ps with a minimum of -10 ps, ``bc_out`` 250 ps, ``res_data``
540 ps with a minimum of -65 ps, ``core_rst_n`` 300 ps, and the scan
budgets) were tried on the tile in a scratch folder, with the constraints
left as committed. The tile placed at -36.2 ps; after the tree it stood at
-37.1 ps on the ``bc_in`` to ``bc_out`` feed-throughs, which the router
reads 35.5 ps worse than sign-off (record *Flat timing against sign-off*),
and at -25.5 ps of hold from ``bc_in_b_swizzle[5]`` and the other modifier
inputs to their first registers, under the new -10 ps minimum. Global
routing then left overflow. Closing the tile to these budgets is the next
pass's first step, and the top is built again on the new tile.

Fixes chosen for the next pass
------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - export data outputs
     - ``head`` launches late and the entries early, so hold buffers stand
       on ``head``'s path
     - ``head`` sits alone on ``clkbuf_leaf_90`` (BUFx6f, 40.4 ps) behind
       a net with a 57 ps slope; taken one level up the tree it launches
       about 40 ps sooner, which the ``ex_ready`` path into ``head``
       (+60.4 ps at the final stage) can give, if flat timing at SS and FF
       agrees. The entry registers' early clocks at FF, which call for
       the hold buffers, are balanced with the rest of the export leaves
   * - broadcast, tile budgets
     - the first hop from the launch register to the first tile takes 153
       to 238 ps through small inverters with slews of 100 to 150 ps, so
       ``bc_in`` reaches the fourth tile at up to 530 ps, where the tile
       takes at most 475 ps (specification, *1,200 MHz grade*)
     - the launch registers fenced halfway between the rows, as tried,
       with the export class fixed first so that repair has the room for
       both; then ``bc_in`` and ``bc_out`` measured again and applied to
       the tile
   * - register reads, tile budget
     - the first pass gave ``rf_rdata`` 427 ps, against 534 ps measured
     - the derived 540 ps applied to the tile, which has 12 ps for it
   * - tile feed-throughs and broadcast hold, at the derived budgets
     - the router reads the feed-through 35.5 ps worse than sign-off,
       since it takes the output budget's reference register early, and
       the -10 ps minimum on ``bc_in`` needs hold buffers on nets that the
       feed-throughs share
     - in the tile's layout constraints only, the feed-through bounded
       directly at its 80 ps budget, from pin to pin and with no
       reference register, so that repair does not chase the difference
       and puts the hold buffers on the register branches; sign-off keeps
       the port budgets as they are
   * - tile results, resets, scan
     - met with room
     - the derived budgets applied (``res_data`` 540 ps, ``core_rst_n``
       300 ps, ``scan_in`` and ``scan_out`` 560 and 240 ps in ``func``)

Sign-off and flat timing on sign-off's extraction
-------------------------------------------------

The whole sign-off of ``signoff/valu_1200.toml`` on this layout passed 30
checks and failed only ``record``, which has no rows for a configuration
that has never been recorded:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for valu_1200: run once with --record, and commit it
   figures: ... power_mw=124.58 period_ns=0.833 setup_slack_ns=0.017801 hold_slack_ns=0.009978 ...
   SIGNOFF FAIL valu_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Grade top, first pass
   * - setup ``func`` at SS, hold at FF
     - met
     - +17.8 ps, +10.0 ps
   * - setup ``shift`` at SS
     - met
     - +135.0 ps
   * - ``[frozen]`` against release 1.1's routed top
     - ports, pins, pin order, outline kept
     - passes
   * - ``levels``, the tile's run
     - a passing tile run on the same GDS
     - passes
   * - power at TT on the workload
     - at most 129 mW
     - 124.58 mW
   * - static drop
     - 1.5% of the supply
     - 1.37%
   * - mean clock arrival at the top's registers
     - 545 to 645 ps
     - 588.2 ps
   * - skew at the top's registers
     - 100 ps
     - 31.5 ps
   * - routing rule violations
     - none
     - 0
   * - cells of both levels
     - \-
     - 119,242

The grade's flat timing, which reads each level's sign-off extraction
(``make g1200-flat-timing``), passed in both modes at SS and FF: setup
+12.5 ps at SS in ``func``, hold +11.1 ps at SS and +8.4 ps at FF,
``shift`` setup +129.2 ps. By class at SS, the broadcast into ``u_lane7``
had +77.4 ps and into ``u_lane3`` +108.3 ps, the register reads +25.3 ps,
the results into the SRAMs +53.9 ps and the reset into the tiles +326.4 ps.
The export data outputs, -21.1 ps on the router's extraction, pass on
sign-off's. ``make g1200-targets`` passed (outline, utilization, channels,
0% SLVT at both levels, free M7 tracks, facing pins).

Once its figures were recorded (bench, size, placement, slack, exceptions,
constrained, routing, power, frozen and goals with ``--record``), a second
whole sign-off of the same layout gave SIGNOFF PASS with 31 checks passed,
without ``--release``.

This pass rests on the first-pass tile budgets, not the derived ones, so
it is not the grade's sign-off. Not run on this pass: the hand-off set, the
scan shift and the four-state runs on the grade's layout.
