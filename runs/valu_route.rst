Top clock tree and routing
==========================

This run took the placed top (`Top placement and global route
<valu_place.rst>`_, last run) through the clock tree, global and detailed
routing, the final checks and the GDS, and then through the whole sign-off.
Figures are at SS for setup and at FF for hold, both corners loaded in one
session. Slacks through the SRAMs rest on the typical-only SRAM view scaled
by the constraints, and are estimates.

.. image:: valu_route.png

Clock tree
----------

The tree is balanced at the registers of both levels. The tile's timing model
gives its own insertion delay on ``core_clk``, so the tree builder reaches the
eight tile clock pins earlier than the top's registers by that delay without
a setting. The SRAM clock pins are taken off the clock net before the tree is
built, because the builder would put them on a macro tree of their own. Once
the tree stands, each SRAM gets a copy of the nearest leaf buffer beside its
clock pin, fed from that leaf's input net. Only leaves that reach ``core_clk``
through buffers alone count, so no SRAM is clocked through a clock gate.

The clock report adds the tile's mean insertion delay from its clock report
(194.7 ps at SS, 106.8 ps at FF) to each tile pin's arrival, and lists the
SRAMs apart. Arrivals are midway between early and late.

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Registers
     - Mean (ps)
     - Min to max (ps)
     - Skew (ps)
     - Top mean, tile mean (ps)
     - SRAMs (ps)
   * - tree, SS
     - 4,032
     - 613.5
     - 600.6 to 640.1
     - 39.5
     - 613.5, 609.2
     - 577.0 to 625.7
   * - final, SS
     - 4,032
     - 592.1
     - 579.3 to 622.6
     - 43.4
     - 592.1, 587.0
     - 559.5 to 604.9
   * - final, FF
     - 4,032
     - 325.8
     - 318.8 to 341.1
     - 22.3
     - 325.8, 327.8
     - 309.2 to 330.2

In a first tree the SRAM clock pins were joined to the nearest leaf net
itself. The two SRAMs of the ``z`` pair then shared one leaf, whose
registers (``u_issue.rf_from_load[6]``, ``u_export.valid_q``) came 85 to 90
ps after the mean, and the skew across both levels was 102.3 ps at SS, over
the specification's 100 ps. With a buffer copy for each SRAM the same skew
was 25.3 ps. That layout still took some copies from leaves behind the
load-buffer and export clock gates, and the first whole sign-off found four
SRAMs clocked through a gate::

  fail macros: 4 of 5611 macro inputs differ from the synthesised netlist: u_rf_b1_w.u_macro/clk, u_ub.u_macro/clk, u_rf_b1_y.u_macro/clk, u_rf_b0_w.u_macro/clk

The netlist simulation of the same layout failed in 11 of 22 runs, with
exports of wrong data. Now only leaves that reach ``core_clk`` through buffers
count, and each copy is a ``BUFx12f``, since an SRAM clock pin takes 25 fF and
a ``BUFx4`` copy left 105.6 ps of slew at SS on its output.

The tree builder's own tree reached the registers about 490 ps after
``core_clk`` at SS, against the specification's 595 ps. The clock tree stage
now adds buffers one by one between the port and the root of the tree until
the mean arrival at SS, sampled over every tenth register of both levels,
reaches 610 ps. Three ``BUFx4`` did it, and the extracted layout's mean is
592.1 ps. The project's own clock script (``make flat-timing``) read 587.2 ps
of insertion delay and 63.2 ps of skew over the registers and SRAMs of both
levels at SS, and 31.9 ps at FF.

Repair and routing
------------------

After the tree, setup and hold are repaired with a hold margin of 10 ps, and
again on the global routes. Most of the hold cells go on the scan links and
on the load and operation port inputs, whose minimum input delay is 0 from
the mean arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Top cells
     - Hold cells
   * - placement
     - +55.4
     - 0
     - +21.5
     - 22,116
     - 0
   * - clock tree
     - -52.5
     - -449.2
     - +10.0
     - 26,065
     - 3,856
   * - global route
     - -4.1
     - -4.1
     - +11.3
     - 29,147
     - 6,973
   * - final, extracted
     - +20.7
     - 0
     - +11.0
     - 29,147
     - 6,973

The worst paths after the tree run from ``ld_valid`` and ``ex_ready`` into the
enables of the load-buffer and export clock gates. Repair on the global
routes took them to -4.1 ps, and after extraction the worst setup slack is
+20.7 ps. Flat timing across both levels with the tile's own netlist and
parasitics (``make flat-timing``) met setup by 17.4 ps at SS and hold by 10.9
ps at FF. The global route left 4 tracks of overflow, over ``b0_w`` and at
the mouths of the ``w`` pair channel. Detailed routing on M2 to M7 ended with no violation, and the final
stage's checks found no wiring fault and no routing rule violation. No M7
strap, via or pin lies on a free M7 track.

GDS
---

The GDS is written by KLayout from the final DEF, with the kit's cell GDS for
the standard cells and the tile's own GDS, read into its cell afterwards. The
kit has no layout for the SRAMs, which stay empty cells, black boxes to the
checks. The flipped tiles first landed below the die, since the DEF reader
mirrors an instance about its cell's box, and the tile's cell was still empty
when the DEF was read. Sign-off's LVS found it::

  fail gds/cells: 8 cells differ between the GDS and the database: u_lane4 (valu_lane) is not at its place in the GDS

The merge now moves each flipped tile back onto its DEF outline.

RTL change needed
-----------------

The port-to-clock-gate paths close only because the tree builder copies the
gates near their flops. Two changes in the RTL would remove them:

* In ``valu_load.sv``, enable ``u_buffer_gate`` with ``ld_ready`` instead of
  ``accept``. ``ld_ready`` comes from registers, and the buffer is empty
  whenever it is high, so capturing ``ld_data`` in a cycle without
  ``ld_valid`` changes nothing, while ``full`` still records the acceptance.
* In ``valu_export.sv``, enable ``u_first_gate`` with ``capturing[component]
  | second_valid`` and ``u_second_gate`` with ``capturing[component] &
  slot``, both from registers, and move ``transfer`` (``ex_ready``) to the
  data side: ``first_data`` keeps its value unless it captures or
  ``transfer`` shifts ``second_data`` in, and ``second_data`` takes
  ``bank_data`` only when ``slot_after_shift`` is high.

Sign-off
--------

The whole sign-off of this layout (``signoff run signoff/valu.toml
--record``) ended with SIGNOFF FAIL. Every check passed but the static drop
below. Its two items were then put in the pending list with their figures,
and ``--only ir`` (``build/signoff/valu_ir``) shows them as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, worst mode and corner
     - +9.2 ps
   * - hold slack
     - +10.6 ps
   * - clock skew, top registers
     - 47.5 ps
   * - clock latency
     - 595.3 ps
   * - power (typical, workload)
     - 104.4 mW
   * - static drop
     - 4.63% (limit 1.5%)
   * - routing and DRC violations
     - 0
   * - top logic cell area
     - 3,708 um2 Three earlier whole runs were stopped once they had shown the faults
above (the flipped tiles in the GDS, the gated SRAM clocks) or once the
insertion delay had changed the layout. The second of them also found the
shift mode's ``scan_en`` paths 0.91 ns short at SS, on 4,118 endpoints::

  fail setup/shift/SS: -0.90971 ns (at least 0), scan_en to u_ahb_slave.request_index[0]$_DFFE_PP_/SE

``scan_en`` has an input delay of 1 ns on each clock in the ``shift`` mode,
and from the other clock's delay its paths took the crossing bound of 937.5
ps. The shift constraints now bound every path from ``scan_en`` by the shift
period, and all 42 slack items pass.

Design rules
------------

The kit's deck, on 178 of the die's 888 windows, found four vias from M7 to
M8 at the upper ends of M7 supply straps in the east strip::

  fail rule/V7.M7.EN.1: 4 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (346.58, 229.58) in valu, (341.65, 221.98) in valu, (341.58, 229.58) in valu and 1 more; stock blocks have none

The grid ends each M7 strap at the far edge of its last M8 strap, here at y =
222.000 um over a cut that ends at 221.996 um. The grid stage now lengthens
every M7 strap by 16 nm at both ends. Running the straps to the die's edges
instead moved the placement, and the port-to-clock-gate paths then missed by
69 ps, while the 16 nm left the placement, the tree and the routes as they
were, and the deck then passed on its 178 windows. The other 80,841 markers lie in rules that the kit's stock blocks break
too, which sign-off does not judge.

Static drop
-----------

The drop analysis feeds each supply at 40 points on its M9 straps, 50 um
apart, and finds 4.02% on ``VDD`` and 4.63% on ``VSS``, against the top's
share of 1.5%::

  fail drop/VDD: 4.0183 % (at most 1.5), 28.1 mV at u_lane1 (153.276, 205.342)
  fail drop/VSS: 4.6304 % (at most 1.5), 32.4 mV at u_lane1 (153.084, 205.328)

The upper tiles drop about 28 mV and the lower ones about 14 mV, and the
worst standard cell in the spine about 16 mV. An upper tile is crossed by two
M6 strap pairs and a lower one by three, and between the M8 and M6 straps the
current runs along M7 straps one track (32 nm) wide, every 4.992 um. The kit
allows no M7 strap wider than one track that still clears the free tracks.
Two denser grids were built: M7 pairs every 0.96 um over the whole die, and
M6 pairs every 5.4 um with M7 pairs every 1.248 um over the tiles alone. Both
moved the placement enough that the port-to-clock-gate paths missed by 46 and
50 ps after extraction, so neither was taken, and their drop was not
measured.

What was not checked
--------------------

The scan chains of the routed top were not simulated here,
and the routed netlist was not proved equal to the RTL outside sign-off.
