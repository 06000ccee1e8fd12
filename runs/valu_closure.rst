Top supply grid, last RTL changes and closure
=============================================

These runs took the routed top from a sign-off that failed on static drop
alone to one in which every check passes. They changed the RTL of the load
and export buffers, the top's supply grid, the placement, the clock tree's
SRAM hook-up and the routing margins, and added a hold repair on the
extracted wires. Figures are at SS for setup and at FF for hold, from the
layout's own timing with both corners loaded, unless a row names the
sign-off or flat timing.

.. image:: valu_closure.png

The picture is the routed top as ``make valu-image-route`` draws it, scaled
to 900 pixels wide.

Static drop
-----------

The sign-off of the earlier top found 4.02% of static drop on VDD and 4.63%
on VSS, against the top's share of 1.5%. An analysis of the same layout in
the solver that the sign-off uses gave the same figures to within 2%, and
each grid below was then laid on the routed top and solved there. The
current file of that analysis showed where the drop arose.

* The analysis takes a tile's current at the middle of its M5 supply pins,
  which are 0.12 um wide (3.9 ohm/um). In an upper tile the nearest M6 strap
  of each net lay 4.9 to 20 um away, and each pin carried about 0.46 mA
  along that run.
* The M8 and M9 straps (1.6 um, 25 um apart on M9) spread the current from
  each feed point of the 50 um grid.
* Where an M8 strap did not stand over the M6 strap of its net, the current
  ran up to 2 um along a single-track M7 strap (12.5 ohm/um).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - M6 pairs every 21.6 um, M8 1.6 um every 10.8 um, M9 1.6 um every 25 um (earlier sign-off)
     - 4.02
     - 4.63
   * - four M6 pairs per tile at 12.804 um, M8 over M6, M9 2 um every 6.25 um (sign-off of layout 2)
     - 2.14
     - 1.97
   * - one M6 pair at the middle of each tile's pins, pairs every 12.824 um, M8 2 um (analysis)
     - 1.31
     - 1.31
   * - the same with pairs every 14.962 um, clear of the lane edges (sign-off of the final layout)
     - 1.09
     - 1.16

The first grid with pairs every 12.824 um put a pair on the tiles' lane
edges, and detailed routing left 130 shorts between that pair and the wires
to the lane-edge pins. The pitch is now the smallest that divides the
distance between the rows' pin middles and keeps the pairs two pitches from
the middle 2 um clear of the edge. Straps and supply pins are trimmed to the
die, because the M9 pins reached 9 nm past it.

RTL
---

Two changes were made, each for a path that the layout runs showed.

* The enables of the load-buffer and export clock gates came from
  ``ld_valid`` and ``ex_ready``. The load buffer's gates now open on
  ``ld_ready``, a register output, one gate for each component's data and
  one for the descriptor, because a single gate drove a branch across 280 um
  of spine that extraction read 36 ps later than the estimate at FF.
* With ``ex_ready`` on the data side of the first export entry, the path
  into 1,024 flops missed by 15.5 ps after extraction. The two export
  entries now take turns behind a head pointer, so a transfer moves no data,
  and ``ex_ready`` reaches only the pointer, the flags and the tag.

The top bench passed on both (1.000 and 0.836 operations a cycle), with all
30 mutants caught (19 of 20 of the control draw) and coverage of 99.8% of
lines and 99.5% of branches.

RTL freeze
~~~~~~~~~~

No later run called for another RTL change, so the RTL is frozen at commit
bf01968. Coverage stands at 100% of lines and branches in the tile and at
99.8% and 99.5% at the top, and CI now runs sign-off's coverage check on both
levels with the benches and mutants. An RTL change after the freeze names its
reason (a report, a review or a failing test) in its commit.

Placement, clock tree and routing
---------------------------------

* The tree builder's buffers that drive only clock gates had been taken as
  leaves for the SRAM clock copies, and one SRAM was clocked 120 ps early
  (skew 153 ps over both levels at SS). Only buffers that drive register
  clock pins count now; the SRAMs arrive at 606 to 638 ps, the registers at
  589 to 634 ps.
* Global routing overflowed by a track in gcells at the SRAM pin edges, in
  the pair channels and at the east end of the spine. Placement aims at a
  density of 0.40 (the spine's rows are about a tenth full), the pair
  channels and the rows above and below the east pair are held to 50% and
  40% of their rows, and M3 and M4 keep a 10% margin. Two gcells in the east
  pair's channel still keep one track each, which detailed routing clears;
  the stage allows two tracks, and this stays open.
* Hold on the load port paths fell by up to 36 ps between the global-route
  estimate and extraction. A new stage repairs hold on the extracted wires of
  the routed top, with a 5 ps margin, and routes only the changed nets; in
  the final run it added 229 cells and took hold from +3.5 to +11.1 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold, FF (ps)
     - Overflow (tracks)
   * - global route
     - +39.9
     - +10.7
     - 2
   * - routed, extracted, before the hold repair
     - +39.7
     - +3.5
     - \-
   * - final
     - +39.7
     - +11.1
     - \-

Every setting gave the same result at 3, 4 and 8 threads.

Sign-off
--------

The whole sign-off of this layout at commit e34d92f (``signoff run
signoff/valu.toml --record``, ``build/signoff/valu``) passed 28 checks. The
only failure was the pair of pending rows for static drop, under which
nothing failed any more::

  fail pending/drop/VDD: nothing fails under the pending row valu:ir:drop/VDD: remove the row
  pass drop/VDD: 1.0864 % (at most 1.5), 7.6 mV at u_lane5 (153.276, 25.802)
  pass drop/VSS: 1.1649 % (at most 1.5), 8.15 mV at u_lane1 (153.084, 205.328)

The rows were removed at commit 836adf9, which also holds the recorded
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, func, SS
     - +44.9 ps (``u_counters.bank_cycles`` carry)
   * - output setup, func, SS
     - +61.0 ps (``u_export.head`` to ``ex_data[456]``)
   * - hold slack, func, FF
     - +9.8 ps (``ld_data[223]`` to the load buffer)
   * - clock skew, top registers
     - 39.5 ps
   * - clock latency, SS
     - 613.7 ps
   * - static drop
     - 1.09% VDD, 1.16% VSS (limit 1.5%)
   * - power (typical, workload)
     - 107.6 mW
   * - routing and DRC violations
     - 0 (the deck on 178 of 888 windows)
   * - top logic at synthesis
     - 12,900 cells

``make signoff`` then rebuilt both levels from a clean checkout of commit
836adf9 and ran each level's whole sign-off and the own scripts, in 36
minutes. Both layouts came out the same as before, and every recorded figure
matched::

  SIGNOFF PASS valu_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS valu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every step passed

The lock is not applicable in a checkout without the locked limits beside it;
in the working tree ``signoff lock`` gave LOCK PASS.

Flat timing across both levels (``make flat-timing``) met setup by 5.3 ps at
SS (``u_export.head`` to ``ex_data[456]``, whose output delay the flat
analysis counts from the mean over both levels) and hold by 10.9 ps at FF.
The skew over the registers and SRAMs of both levels was 49.5 ps at SS and
29.0 ps at FF, and the mean insertion delay 601.8 ps at SS. The scan shift
simulation of the routed top (``make scan-sim-valu``) and the four-state
reset simulation (``make xprop-sim``) passed, and each failed on its broken
copy as it must.

What was not checked
--------------------

The hand-off views (``make valu-handoff``) were read back once: the
functional constraints load on the routed top with no missing object. They
were not used in a parent design.
