Lane tile clock tree, routing and sign-off
==========================================

The placed lane tile was taken through the clock tree, global and detailed
routing, fill, the final database and GDS, and the views for the top, with
``make lane-views`` from a clean build folder, in 30 seconds on 8 threads.
The whole sign-off run of ``signoff/valu_lane.toml`` then gave SIGNOFF PASS,
with 27 checks passed and the rest not applicable. From the clock tree on,
each stage loads the slow (SS) and the fast (FF) corner, so setup is repaired
at SS and hold at FF with a margin of 10 ps.

.. image:: valu_lane_route.png

Results
-------

The flow's own figures come from its extraction with the platform's rules.
Sign-off extracts the layout again and times each mode and corner in a
session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - setup WNS at SS (ps)
     - +7.1
     - +29.0
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +2.0
     - +8.8
   * - global routing overflow
     - 0
     - \-
   * - routing rule violations
     - 0
     - 0, and 0 judged DRC markers
   * - cell area, taps left out (um2)
     - 2,267.7
     - 2,267.7
   * - utilization of the core
     - 67.4%
     - 67.4%
   * - cells, fill left out
     - 15,359 (569 taps, 163 clock buffers, 554 hold buffers)
     - 14,790 placed, taps left out
   * - Vt mix
     - 12,426 RVT, 2,933 LVT, no SLVT
     - \-
   * - power, static drop
     - \-
     - 8.16 mW, 0.21% on VDD

The worst setup path at sign-off runs from ``bc_in_b_sel[1]`` into the
operand register, so its slack rests on the 520 ps broadcast input budget.
The worst hold paths are the register read data into the operand hold
register::

  setup/func/SS   0.029027 ns (at least 0), bc_in_b_sel[1] to u_operand_select.b_operand[41]$_DFF_P_/D
  hold/func/FF    0.008841 ns (at least 0), rf_rdata[107] to u_operand_select.hold[107]$_DFF_P_/D

Clock tree
----------

The tree has 163 buffers (``BUFx12f`` at the root and trunks, ``BUFx6f`` and
``BUFx12f`` at the leaves) over 2,019 sinks, which are the 2,015 scan flops
and the four lockup latches. The latches hang on ``core_clk`` ahead of the
clock gates. The ten clock gates are ICGs, upsized by the repair to
``ICGx8DC`` and ``ICGx6p67DC`` in LVT. The tree is at most seven levels deep,
because the gated registers sit two levels below their gate.

The insertion delay from ``core_clk`` to the rising-edge registers is written
to ``build/valu_lane/reports/clock_insertion.rpt`` and copied into
``build/valu_lane/views``. Each arrival is taken midway between its early and
late value, as the port budgets take it. The figures of the final stage are
these.

.. list-table::
   :header-rows: 1

   * - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - SS
     - 191.3
     - 194.7
     - 200.7
     - 9.4
   * - FF
     - 101.5
     - 106.8
     - 110.3
     - 8.8

Sign-off gave a mean arrival of 193.3 ps at SS and 106.2 ps at FF, a clock
skew of 13.7 ps, port registers at most 10.4 ps from the mean (the limit is
46.9 ps), and a clock slew of at most 23.1 ps at TT (limit 60 ps). The timing
model at SS gives a clock tree path of 165 ps (min) to 195 ps (max) for a
sharp rising clock at the tile pin, and more for a slower edge. The top
balances its tree to the registers of both levels, so it must reach each
tile clock pin about 195 ps (SS) earlier than its own registers.

Routing
-------

Signal and clock nets route on M2 to M5, the clock on M4 and M5. Global
routing began with overflow on 435 gcell edges and ended with none after five
extra rounds, and the incremental route after repair also ended with none.
Detailed routing took the violations from 1,470 to 0 in five iterations. Fill
and decap cells were placed before detailed routing. The kit's LEF states no
antenna rules, so the antenna check found nothing and sign-off marks it not
applicable. The GDS is merged by KLayout from the final DEF and the kit's cell
GDS. The platform's layer map puts pins on datatype 251, which is what
sign-off reads, so no pin shapes had to be copied to another datatype. The
tools' own log lines for these stages are in ``tools/log_excerpts.rst``.

Sign-off runs
-------------

The first whole run passed every check but one::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for valu_lane: run once with --record, and commit it

The cause was the missing row, not the layout. A second whole run with
``--record`` wrote the twelve main figures to ``runs/signoff.csv`` and gave
SIGNOFF PASS. A third whole run, without ``--record``, compared the figures
with that file and gave SIGNOFF PASS with 27 checks passed. There are no
pending rows for the tile.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clock
     - Clock tree
     - Global route
     - Final stage
     - Sign-off
   * - setup WNS at SS (ps)
     - +16.8
     - +14.3
     - +0.4
     - +7.1
     - +29.0
   * - hold WNS at FF (ps)
     - \-
     - +7.2
     - +4.3
     - +2.0
     - +8.8
   * - cell area, taps left out (um2)
     - 2,199.6
     - 2,250.2
     - 2,267.7
     - 2,267.7
     - 2,267.7
   * - utilization of the core
     - 65.4%
     - 66.9%
     - 67.4%
     - 67.4%
     - 67.4%

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - overflow stop of the global route stage
     - ``ROUTING_ADJUSTMENT=0.85``
     - the stage stopped on its congestion report. Before that check was
       added, the same run ended with exit 0 and overflow on 30,699 gcell
       edges, so the router alone does not stop on overflow
   * - cells without layout in the GDS merge
     - only the RVT cell GDS given
     - ``69 cells have no layout``, exit 1. KLayout had first ended with
       exit 0 on the script's own error, which is now given as a status
   * - top cell of the GDS
     - design name ``valu``
     - ``the top cell is valu_lane, not valu``, exit 1
   * - wiring check of the final stage
     - a copy of the routed tile with the wire of ``scan_in[1]`` removed
     - one fault, an open on ``scan_in[1]``
   * - arrivals in the insertion delay report
     - the arrival pattern changed to another clock name
     - ``clock arrivals found at 0 of 2015 registers at slow``

Not checked
-----------

Flat timing of the tile inside the top was not run, because the top has not
been built on these views yet. The hold slack of 8.8 ps at FF is the tile's
own, and flat timing across the hierarchy may read a few ps less. No scan
shift simulation has been run, and the chains' parity must still be taken
from the final netlist. The timing models were not compared with the layout,
which sign-off does not judge. The kit has one set of RC rules, so the SS, TT
and FF views rest on one extraction. No metal fill was added, because the
platform gives no fill rules, and the DRC deck ran on 36 of the die's 42
windows.
