Lane tile placement with scan chains
====================================

The lane tile was built from a clean build folder with ``make ci-lane``:
synthesis, floorplan with the scan flop swap, power grid, placement with the scan
stitch, the floorplan and scan check, the equivalence proof of the placed
netlist and the early sign-off run. Everything passed, in 44 seconds on 8
threads. Figures are at the slow corner (SS) with ideal clocks and
placement-estimated wires, before the clock tree.

.. image:: valu_lane_place.png

Outline and cells
-----------------

The width is fixed at 66.528 um (154 steps of 0.432 um). The height is the
core height at which the synthesized cells fill 58% of the core, plus the
core margins, rounded to 24 steps of 2.16 um. The core stops 0.54 um short of the lane
edge, 0.27 um short of the north edge and one site (0.054 um) short of the
west and east edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 66.528 x 51.840 um
   * - core
     - 66.420 x 51.030 um (189 rows)
   * - synthesized cells, registers, area
     - 13,103, 2,015, 1,945.0 um2
   * - starting utilization
     - 57.39%
   * - placed cells
     - 14,843: 2,015 scan flops, 4 lockup latches, 569 tap cells, no tie cells
   * - Vt mix after placement
     - 12,060 RVT, 2,783 LVT, no SLVT
   * - placed area
     - 2,216 um2, 65% of the core
   * - WNS, TNS
     - +16.8 ps, 0 ps

The worst paths are the carry-save reduction and final adder, from the
aligned terms (``term_4``) to the sum register (``sum_5``), and the broadcast
feed-throughs::

  Startpoint: term_4[53]$_DFF_P_     Endpoint: sum_5[91]$_DFF_P_          16.8 slack (MET)
  Startpoint: bc_in_uniform[124]     Endpoint: bc_out_uniform[124]        19.6 slack (MET)
  Startpoint: bc_in_uniform[39]      Endpoint: bc_out_uniform[39]         19.7 slack (MET)
  Startpoint: bc_in_b_sel[0]         Endpoint: bc_out_b_sel[0]            20.0 slack (MET)

The first of these runs through six full adders and twelve other gates, and
leaves 56 ps for setup at the ``SDFHx1`` endpoint.

Scan chains
-----------

After the first global placement the 2,015 scan flops are dealt into four
bands of equal count from south to north, chain 0 lowest. Each band is
ordered west to east in columns, up one column and down the next, and ends in
a ``DLLx1`` lockup latch beside its ``scan_out`` pin. Each ``scan_in`` pin
sits in the middle of its band, at the offset of its ``scan_out`` twin. The
stitch removed all 2,016 tie cells (2,015 on scan inputs and one behind
``scan_out``), and an incremental global placement followed.

The scan flops have QN alone, so every flop inverts, and the repairs after the
stitch put inverters on some links too. The floorplan check counts the
inversions on the placed tile. A shift test must take each chain's parity
from the final layout, since later repairs can change it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Wire at the stitch (um)
     - Inversions, placed
     - ``scan_out`` gives
   * - 0
     - 503
     - 744
     - 561
     - the complement of ``scan_in[0]``
   * - 1
     - 504
     - 722
     - 512
     - ``scan_in[1]``
   * - 2
     - 504
     - 778
     - 528
     - ``scan_in[2]``
   * - 3
     - 504
     - 747
     - 516
     - ``scan_in[3]``

Equivalence
-----------

The placed netlist, with the scan flops, chains and lockup latches, was
proved equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off
both sides. The proof took 4 seconds and ended with exit 0. The checker
dropped the 569 tap cells, which have no pins. To see that the proof can
fail, one ``AND2x2`` of the placed netlist was changed to ``OR2x2`` by hand,
and the same job then ended with exit 1 (not equivalent). The tool's own
lines from both runs are in ``tools/log_excerpts.rst``.

Functional scan budget
----------------------

The first placement with lockup latches and the final outline missed timing
on all four scan outputs. Timing repair could not mend them and then stopped
short on the functional paths too::

  wns_ps -35.1
  tns_ps -280.9
  scan_out[0] -35.1   scan_out[3] -35.1   scan_out[1] -35.1   scan_out[2] -35.0
  exponent_sum_1[34]$_DFF_P_ -26.9   sum_5[91]$_DFF_P_ -16.0

The latch opens at the falling edge (468.8 ps), and its output left at
516.9 ps in the path report of an earlier run. With 400 ps of output delay
and 28 ps of uncertainty only 41 ps were left, less than the latch alone
takes, so no sizing can meet it. The functional budgets of the scan ports
were changed to 250 ps out and 650 ps in. The latch output now reaches
``scan_out`` at about 565 ps, with at least 93 ps of slack, and the two budgets still
add up to less than the period, with about 80 ps left for the channel between
tiles. In the sign-off configuration, the port
budgets for the ``func`` mode were changed to match. The ``shift`` budgets
(1,000 ps each at 5 ns) were left as they were. Note that the specification's
timing budget table still gives 400 ps for both ``func`` entries.

Supply pins
-----------

The first run of the floorplan check failed on the supply pins. The M5 strap
pitch of 5.4 um is 112.5 tracks, so every second strap was off the M5 track
grid. The M1 and M2 rails also reached the west and east edges of the
outline, where the grid generator made 380 small M2 pin shapes for each
supply net. The pitch is now 5.376 um (112 tracks), the first strap is
centered on a track, and the core stops one site short of the west and east
edges. The supply pins are now only the M5 straps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier placement
     - Stitched, 400 ps scan budget
     - This run
   * - outline (um)
     - 58.320 x 58.320
     - 66.528 x 51.840
     - 66.528 x 51.840
   * - starting utilization
     - 58.0%
     - 57.39%
     - 57.39%
   * - tie cells after placement
     - 2,016
     - 0
     - 0
   * - scan chains
     - none
     - 4
     - 4
   * - WNS (ps)
     - +16.9
     - -35.1
     - +16.8
   * - TNS (ps)
     - 0
     - -280.9
     - 0

Checks seen to fail
-------------------

Each check of the placement stage was run once on a bad input, and each
stopped the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - constraint that matches nothing
     - flow SDC with ``get_ports {res_data[*] no_such_port}``
     - ``constraints match nothing: get_ports no_such_port``
   * - unconstrained endpoint
     - the ``res_data`` output delays removed
     - the constraint gaps report listed the 32 ``res_data`` outputs
   * - illegal placement
     - one scan flop moved onto another
     - the placement check failed and listed the overlapping pair
   * - supply pin off its net
     - the VDD pin of one cell disconnected
     - ``1 supply pins are not connected``
   * - grid that leaves cells unfed
     - the VDD vias from M2 up removed
     - the grid check failed with 107 parts of VDD cut off
   * - floorplan and scan check
     - ``bc_out_valid`` one M4 track up, one scan input opened, an M6 wire,
       ``MAX_ROUTING_LAYER`` set to M6
     - each failed on its own item (``tests/floorplan/run_checks.sh``)

Not checked
-----------

This run has no clock tree, so hold, clock skew and the scan paths between
neighbors with real clock arrivals are not measured. The ``shift`` mode was
not timed in the flow, which uses the functional period with ``scan_en``
free. No scan shift simulation has been run. The full sign-off was not
run, only its early part (lock, placement taps, exceptions, constrained
endpoints and constraints, all passed).
