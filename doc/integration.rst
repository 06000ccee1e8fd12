Jadraque-VALU integration notes
===============================

Jadraque-VALU is delivered to you, the owner of the GPU top, as an ASAP7 hard
macro of 367.632 x 231.12 um. It holds eight copies of the lane tile
``valu_lane``, eight register SRAMs, one uniform SRAM and the top logic. This
guide tells you how to read its views and what the macro needs from the GPU
top. The ports and their behaviour are in the interface guide
(*Jadraque-VALU interface*), and the plan with its floorplan and clocking is
in the specification (*Jadraque-VALU specification*).

Figures in this guide come from the whole sign-off of release 1.1 (see
the run record *Release 1.1*), except in the sections on the 1,200 MHz
grade, whose figures come from its own sign-off (run records *1,200 MHz
grade, closure* and *Release 1.3*), and in the section on release 1.4,
whose figures come from its release run (run record *Release 1.4*). Every figure that rests on the SRAMs' timing or
power is an estimate, because the kit's SRAM views are typical only.

Changes in release 1.1
----------------------

Release 1.1 is a functional ECO on the routed macro of release 1.0.1. The
outline, the pins, the power grid, the tiles and the SRAMs are unchanged, so
your floorplan and power grid need no change. What changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
     - Release 1.1
   * - register map
     - 0x038 gets ERROR
     - 0x038 is ``EX_HOLD``, read-only, cleared by ``CLEAR`` (interface
       guide, section Registers); 0x03C still gets ERROR
   * - scan chain 9
     - 1,341 flops
     - 1,374 flops, the 33 new flops appended among the counters
   * - views
     - release 1.0.1's set
     - every view is written again from the ECO's layout; the port list,
       the abstract's pins and the supply pins are the same
   * - the macro's own sign-off
     - setup 24.6 ps at SS, hold 9.6 ps at FF
     - setup 24.7 ps at SS, hold 7.8 ps at FF

The 1,200 MHz grade
-------------------

Release 1.2 adds a grade of release 1.1 for a ``core_clk`` of 1,200 MHz.
Its function, register map, ports, outline, pins and supply pins are
release 1.1's: the grade's abstract is compared with release 1.1's pin by
pin, so it drops into the same place in your floorplan with no wire moved.
Inside, the placement, the clock trees and the cells differ, and each grade
has its own views.

.. list-table::
   :header-rows: 1

   * - Item
     - 1,066.67 MHz (release 1.1)
     - 1,200 MHz (release 1.2)
   * - ``core_clk`` period
     - 937.5 ps
     - 833 ps
   * - ``op_*`` budget outside the macro
     - 375 ps
     - 334 ps
   * - ``ld_*``, ``ex_*`` budget outside the macro
     - 470 ps
     - 418 ps
   * - ``fab_clk``, ``ahb_*``, shift mode
     - 3.75 ns, 1.69 ns, 5 ns
     - the same
   * - minimum ``core_rst_n`` pulse
     - 24 cycles of ``core_clk`` and 6 of ``fab_clk`` (22.5 ns)
     - 28 cycles of ``core_clk`` and 6 of ``fab_clk`` (22.5 ns)
   * - ``core_clk`` insertion delay at SS
     - 607.2 ps
     - 592.4 ps
   * - power at the sustained workload, TT
     - 109.2 mW
     - 124.10 mW (at most 129 mW)
   * - static drop of the top, VDD and VSS
     - 1.11% and 1.19%
     - 1.37% and 1.37%
   * - threshold voltages
     - RVT and LVT, no SLVT
     - RVT and LVT, no SLVT (tile 5,822 LVT of 15,050 cells, top 11,378 LVT of 31,329 cells)
   * - scan chains 8 to 10
     - 1,341, 1,374 and 1,341 flops
     - 1,352 flops each
   * - the macro's own sign-off, setup at SS and hold at FF
     - 24.7 ps and 7.8 ps
     - 16.0 ps and 5.8 ps
   * - views
     - ``make eco1-handoff``, in ``build/eco1/handoff``
     - ``make g1200-handoff``, in ``build/valu_1200/handoff``

To take the faster grade:

- Swap the views for the grade's set, and time the macro with the grade's
  models and SDC of each mode. The tighter budgets above are the part of
  the cycle that the macro leaves you.
- Run ``core_clk`` at 833 ps. The core reset keeps its 22.5 ns, which is now
  28 cycles.
- Allow for the higher current in your grid. The supply straps and their
  pitch are the same.
- Regenerate your scan patterns from the grade's netlist. The chains keep
  their ports and their clocks, but the top's chains were stitched again by
  location, so their lengths and order differ from release 1.1's.
- Nothing changes in the floorplan, the routing around the macro, the
  register map or the protocol of any port.

Changes in release 1.3
----------------------

Release 1.3 is the 1,200 MHz grade laid out again with spare cells in the
tile and in the top, so that a later logic fix can be made in metal alone.
The function, the register map, the outline, the pins and the supply pins
are those of release 1.2 and 1.1: the grade's abstract is again compared
with release 1.1's pin by pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - abstract, pins, supply pins
     - release 1.1's
     - the same
   * - spare cells
     - none
     - 15 clusters of 13 spares in each tile, 114 clusters of 7 at the top;
       the set lists them in ``valu_lane_spares.lst`` and
       ``valu_spares.lst``
   * - scan chains 0 to 7, 8 to 10, 11
     - 2,012 to 2,016, 1,352, 56 flops
     - 2,028 to 2,032, 1,389, 59 flops, the spare flops among the rest
   * - views
     - release 1.2's set
     - every view written again from the new layouts
   * - power at TT on the workload
     - 124.10 mW
     - 126.83 mW (at most 129 mW)
   * - static drop of the top, VDD and VSS
     - 1.37% and 1.37%
     - 1.47% and 1.39%
   * - ``core_clk`` insertion delay at SS
     - 592.4 ps
     - 616.2 ps
   * - threshold voltages
     - tile 5,822 LVT of 15,050 cells, top 11,378 LVT of 31,329
     - tile 5,705 LVT of 15,305 cells, top 12,773 LVT of 32,475
   * - the macro's own sign-off, setup at SS and hold at FF
     - 16.0 ps and 5.8 ps
     - 2.7 ps and 10.3 ps

What changes for you: swap the views and regenerate your scan patterns from
the new netlist, since every chain holds the spare flops. Allow for the
higher current in your grid, about 2.7 mW more than release 1.2. The
setup slack of the macro's own sign-off is now on the ``ld_data`` inputs,
whose budget both timers count from the reference register's late
arrival, about 42 ps on the safe side. Nothing changes
in the floorplan, the routing around the macro or your power grid.

A later fix on the spares is made on the macro's own routed layout, on its
metal and via layers only. It keeps the outline, the pins and the
abstract, so your floorplan and routing stay as they are, and you take new
timing models and a new netlist and GDS from the block. The spares are
scan flops on the chains and gates whose inputs are tied low, so a fix
that uses a spare flop moves no chain.

Changes in release 1.4
----------------------

Release 1.4 makes ``SB_HOLD`` and ``BANK_HOLD`` count as the interface
guide's register table and the specification's section Counters state
when an operation reads a uniform entry that a load has just written: the
cycles in which it waits for the entry count under ``SB_HOLD``. Releases 1.1
to 1.3 counted them under ``BANK_HOLD``, a few cycles in a thousand on a
workload that loads a uniform entry and reads it soon after. Issue timing,
results and every other counter are unchanged. Both grades take the fix as
a functional ECO on their routed macros (specification, section Functional
ECO 2), so the outline, the pins, the supply pins, the tiles, the SRAMs and
the scan chains are those of the release each replaces.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade, release 1.1
     - Base grade, release 1.4
     - 1,200 MHz grade, release 1.3
     - 1,200 MHz grade, release 1.4
   * - cells
     - \-
     - 29 added, none moved
     - \-
     - none added or moved: 29 spare gates carry the fix in metal alone
   * - free spare cells at the top
     - none
     - none
     - 114 clusters of 7 (``valu_spares.lst``)
     - the same clusters less the 29 used gates (``valu_spares.lst`` lists
       the free ones)
   * - the macro's own sign-off, setup at SS and hold at FF
     - 24.7 ps and 7.8 ps
     - 25.1 ps and 7.8 ps
     - 2.7 ps and 10.3 ps
     - 3.6 ps and 10.3 ps
   * - power at TT on the workload
     - 109.2 mW
     - 109.2 mW
     - 126.83 mW
     - 126.84 mW (at most 129 mW)
   * - views
     - release 1.1's set
     - every view written again from the ECO's layout
     - release 1.3's set
     - every view written again from the ECO's layout

What changes for you: if your software or tests read ``SB_HOLD`` and
``BANK_HOLD``, expect the cycles above to move from one to the other. Swap
the views of your grade, and regenerate your scan patterns from the new
netlist, since the logic ahead of two counter registers changed; the chains,
their lengths and their order are the same. Nothing changes in the
floorplan, the routing around the macro or your power grid.

Views
-----

``make eco2-handoff`` builds the set of release 1.4 from ECO 2's layout into
``build/eco2/handoff``, and ``make g1200-eco2-handoff`` the 1,200 MHz
grade's into ``build/valu_1200_eco2/handoff``. ``make eco1-handoff`` and
``make handoff`` still build the sets of releases 1.1 and 1.0.1. None is kept
in the repository. The matching ``-check`` targets run the checks below on
each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``valu.gds``
     - layout of the macro, with the tile merged in and the SRAMs as empty
       cells
   * - ``valu.lef``
     - abstract: pins, supply pins on M9, obstructions
   * - ``valu_func_SS.lib``, ``valu_func_FF.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
   * - ``valu_shift_SS.lib``, ``valu_shift_FF.lib``
     - timing models of the scan shift mode at SS and FF
   * - ``valu.v``
     - routed netlist of the top, with the tiles and SRAMs as instances
   * - ``valu_SS.spef``, ``valu_FF.spef``
     - parasitics of the top at each corner
   * - ``valu_func_SS.sdc`` and the other three
     - constraints of each mode (``func``, ``shift``) at each corner
   * - ``valu_lane.lef``, ``valu_lane.gds``, ``valu_lane.v``,
       ``valu_lane.spef``, ``valu_lane_SS.lib``, ``valu_lane_FF.lib``
     - the tile abstract, for flat timing and for reading ``valu.v``
   * - ``manifest.txt``
     - the sha256 of every file, the commit it was built from and any change
       in the working tree

Check the set with ``grep -v '^#' manifest.txt | sha256sum -c``.

Each timing model was written in a session with one corner loaded, so the FF
models carry fast clock-to-output delays. Read one corner per session. The
models already carry the block's 5% OCV derates and the scaling of the SRAM
arcs, so leave the macro out of your own derates.

Read the model and the SDC of the mode that you are timing.

.. list-table::
   :header-rows: 1

   * - Your mode
     - Model
     - Constraints
   * - functional
     - ``valu_func_SS.lib``, ``valu_func_FF.lib``
     - ``valu_func_SS.sdc``, ``valu_func_FF.sdc``
   * - scan shift, up to 200 MHz
     - ``valu_shift_SS.lib``, ``valu_shift_FF.lib``
     - ``valu_shift_SS.sdc``, ``valu_shift_FF.sdc``

The functional constraints hold ``scan_en`` at 0, so the functional models
have no arcs on it, and you must hold it at 0 in your functional mode too.
The shift models time ``scan_in``, ``scan_out`` and ``scan_en`` against both
clocks at the 5 ns shift period, and every other port at the budgets that
the shift constraints give it.

The macro has no model or constraints of a capture mode, and its own
sign-off times none. In capture ``scan_en`` is low, as in functional mode,
so time the capture paths with the functional models. The arcs from
``scan_en`` are in the shift models. The macro's sign-off checks them only
against the 5 ns shift period, so if ``scan_en`` falls less than 5 ns ahead
of your capture edge, time those arcs against your own interval.

``make handoff-check`` compares every boundary arc of the four models with
flat timing of the routed netlists and parasitics in the same mode and at
the same corner. Each arc must agree within 10 ps, about 1% of the
``core_clk`` period and a third of its setup uncertainty. The largest
differences in the release run of release 1.1 (see the run record *Release
1.1*) were these, the same as in release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Model
     - Insertion delay of ``core_clk``
     - Port arcs
     - Of which ``scan_in``, ``scan_out``, ``scan_en``
   * - ``valu_func_SS.lib``
     - 6.0 ps
     - 3.8 ps (setup of ``ld_data[476]``)
     - 1.0 ps
   * - ``valu_shift_SS.lib``
     - 6.0 ps
     - 3.8 ps (setup of ``ld_data[476]``)
     - 1.0 ps
   * - ``valu_func_FF.lib``
     - 5.2 ps
     - 3.0 ps (setup of ``ld_data[1017]``)
     - 0.6 ps
   * - ``valu_shift_FF.lib``
     - 5.2 ps
     - 3.0 ps (setup of ``ld_data[1017]``)
     - 0.6 ps

To time the macro flat, read ``valu.v`` with ``valu_lane.v``, the top's SPEF
of your corner, and ``valu_lane.spef`` with ``read_spef -path`` for each of
``u_lane0`` to ``u_lane7``. Use the block's own constraints for it (in the
repository, ``constraints/valu_func.sdc`` and ``constraints/valu_shift.sdc``),
because only they hold the SRAM scaling.

The SDC files carry the clocks, their uncertainty, the port delays referred
to the clock port, the input drivers and output loads, ``scan_en`` held at 0
in ``func``, and the bounds of the reset and clock-crossing paths. They leave
out the OCV derates and the SRAM scaling, which are in the models already and
would otherwise derate your whole design. Each file loads on a parent with
no missing object.

The SPEF of both corners comes from the kit's single set of extraction rules.

``make handoff-check`` also reads the layout, the netlists and the
abstracts back as your flow would. Every shape of ``valu.lef`` and
``valu_lane.lef``, on any layer, must lie inside the abstract's SIZE box.
``valu.gds`` must hold exactly one top cell, ``valu``, whose box equals that
outline, and the tiles and SRAMs must stand where the floorplan placed them,
in the same orientation. The set holds no DEF, so the check takes the
placements from the floorplan report of the build and says so. Each netlist
must link with the set's tile abstract and models, the kit's cells and the
SRAM views with no missing cell, pin or port, and each SPEF must give
parasitics to every net that has a load. The 312 broadcast outputs of
``u_lane3`` and ``u_lane7`` and nine carry outputs inside the tile drive
nothing and have none, and the check lists them. Every check also runs on a broken copy of its view, on which it
must fail.

Placement and routing
---------------------

Put the macro's origin on a multiple of 0.192 um in x and in y, so that its
pins land on your tracks and its free M7 tracks on yours.

- The operation, load and AHB-Lite ports, the clocks, the resets, ``scan_en``
  and ``scan_in`` are on the west edge. The export port and ``scan_out`` are
  on the east edge. Every signal pin lies on the kit's M4, M5 or M6 tracks.
- The macro routes signals on M1 to M7. Every third M7 track, at x = 0.144 +
  0.192k um from the macro's origin (1,915 tracks), carries no shape of the
  macro over its whole height. The abstract blocks M1 to M6 whole, and gives
  M7 and M8 as the real shapes, so you can route the texture-return buses on
  those tracks. ``make handoff-check`` routes one net on each free track from
  edge to edge with no violation.
- Every shape of the abstract and of the GDS lies inside the outline, on
  every layer. Your shapes need only the layers' spacing from the edges.

Power
-----

The supply pins are the macro's M9 straps, 2 um wide, a VDD and a VSS strap
every 6.25 um (VDD centred at x = 10.285 + 6.25k um, VSS at x = 7.16 + 6.25k
um), over the full height. The drop analysis of the release fed them at
points on a 50 um grid, as a bump grid would, so your grid must reach the
straps at least that densely.

.. list-table::
   :header-rows: 1

   * - Item
     - Share of the limit
     - Release
   * - static drop inside the tile
     - 0.5% of the supply
     - 0.21%
   * - static drop of the top, VDD and VSS
     - 1.5% of the supply
     - 1.11% and 1.19%
   * - power at the sustained workload, typical corner
     - reported
     - 109.2 mW, of which 94.3 mW are the SRAM estimates (3 mW for each
       register SRAM, 2 mW for the uniform SRAM) and the tiles

The two levels' drops add, so the macro takes up to 2% of the supply from
its M9 pins down to its cells. Your own grid's drop comes on top.

Clocks
------

``core_clk`` (1,066.67 MHz) and ``fab_clk`` (266.67 MHz) are asynchronous.
The macro's own tree builds from each clock pin. Balance your tree against
the mean arrival at the macro's top-level registers, which is the reference
that every port budget counts from and the insertion delay that the models
give at the clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, SS
     - Insertion delay, FF
     - Skew inside the macro
   * - ``core_clk``
     - 607.2 ps (target 595 ps, within 50 ps)
     - 336.3 ps
     - 43.5 ps at the top's registers; 53.2 ps over the registers and SRAM
       clock pins of both levels
   * - ``fab_clk``
     - 65.7 ps
     - 34.6 ps
     - under 2 ps

The tiles' registers arrive about 5 ps before the top's, and the SRAM
clock pins up to 38 ps after, all within the specification's 100 ps of skew.

Port budgets
------------

Every port delay counts from the mean clock arrival above. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF in the macro's own
sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro, in and out
   * - ``op_*``
     - ``core_clk``
     - 375 ps
   * - ``ld_*``, ``ex_*``
     - ``core_clk``
     - 470 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 1.69 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both, in ``shift``
     - 1.0 ns at 200 MHz

The macro's sign-off meets these with setup slack of 24.7 ps at SS and hold
slack of 7.8 ps at FF. Note that it credits each port path with the clock
path that it shares with the reference register inside the macro. Your
timing of the models can't give that credit. On the export port of
release 1.0 the models with their SDC showed up to 16 ps less setup slack at
SS than the macro's own sign-off did; this was not measured again on releases
1.0.1 and 1.1. Time those paths flat if your margin is smaller.

The reset and clock-crossing bounds in the SDC are ``set_max_delay
-ignore_clock_latency`` paths. A timing model's arcs include the clock
latency, so in your timing these bounds are looser than in the macro's own
sign-off, where they are met, by about the clock insertion delay (560 ps in
release 1.0).

Resets
------

Each clock domain has an active-low reset, ``core_rst_n`` for ``core_clk``
and ``fab_rst_n`` for ``fab_clk``. Each is asserted asynchronously and
released inside the macro through its own two-stage synchronizer, so you can
release them in either order and at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 24 cycles of ``core_clk`` and 6 of ``fab_clk`` (22.5 ns)
   * - ``fab_rst_n``
     - 4 cycles of ``fab_clk``

``fab_rst_n`` must be the bus reset of the AHB-Lite master, released
synchronously to ``fab_clk``. While ``core_rst_n`` is low, ``op_ready``,
``ld_ready`` and ``ex_valid`` are low, and ``op_ready`` and ``ld_ready`` rise
within three ``core_clk`` cycles of the release. What each reset clears is in
the specification (section Resets).

Scan
----

The macro has 12 scan chains, entered on ``scan_in`` at the west edge and
left on ``scan_out`` at the east edge. ``scan_en`` is 0 in functional use,
and shift runs at up to 200 MHz on both clock ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Path
   * - 0 to 3
     - ``core_clk``
     - 2,012 to 2,016
     - the upper tile row, west to east
   * - 4 to 7
     - ``core_clk``
     - 2,012 to 2,016
     - the lower tile row, west to east
   * - 8 and 10
     - ``core_clk``
     - 1,341 each
     - the top's ``core_clk`` flops
   * - 9
     - ``core_clk``
     - 1,374
     - the top's ``core_clk`` flops, with the 33 flops of ``EX_HOLD`` from
       release 1.1
   * - 11
     - ``fab_clk``
     - 56
     - the top's ``fab_clk`` flops

No chain changes clock. Each tile chain ends on a lockup latch that is open
while the clock is low, so the next tile, or ``scan_out``, takes its bit half
a cycle later. ``scan_en`` reaches the scan flops and clock gates of both
domains. It may arrive up to 1.0 ns after a shift clock edge of either
clock, as its budget above states, and every path from it is bounded by the
5 ns shift period. The scan flops of ASAP7 have only an inverted output, so each
chain inverts along its length.

What the views leave out
------------------------

- The SRAM timing and power views are typical only. Their arcs are scaled by
  1.45 at SS and 0.75 at FF with 10% derates, and every figure resting on
  them (SRAM paths, the macro's power) is an estimate.
- No view describes a capture mode (see Views).
- The GDS holds no layout of the SRAMs, because the kit ships none. They are
  empty cells (``fakeram7_64x256`` and ``fakeram_256x128``), which your DRC
  and LVS must treat as black boxes or fill from your own SRAM views.
