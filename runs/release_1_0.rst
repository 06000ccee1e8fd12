Release 1.0
===========

These runs closed what the first sign-off of both levels (commit 836adf9)
had left open, and released the block. They changed one line of RTL, froze
both outlines in the flow, widened the east SRAM pair's channel, defined the
insertion delay target, added flat timing in the shift mode, the SRAM access
monitor, the four-state bench runs and the hand-off set with its checks, and
ended with one ``make signoff`` from a clean checkout of commit 5fa91cb
beside the locked limits, which took 6,073 s on 15 cores.

.. image:: valu_release.png

The picture is the routed top of the release as ``make valu-image-route``
draws it, scaled to 900 pixels wide.

Locked limits
-------------

The limits now hold the frozen outline as a goal on ``die_area_um2`` (tile at
most 3,449 um2, top at most 84,968 um2) and the tile's cell ceiling at twice
its corrected size (26,200). ``signoff lock`` gave LOCK PASS, and both
sign-offs of the release compared the lock (``lock``: 0 of 2 locked files
missing or changed).

RTL change
----------

In a four-state simulation of the RTL, the top bench's runs ``float``,
``random`` (seed 2) and the seed-1 reset runs exported unknown values. Each
came from a DP3 whose unused fourth term took a component from an SRAM
output register with no defined value: the term's sign was not masked by the
term's use (``rtl/valu_lane_unpack.sv``), so the unknown spread through the
sum. The sign is now masked by the term's use (commit 1ba04ae). In the same
commit each RTL assertion waits until its clock domain has seen a reset, so
runs from a random start state no longer fail before the first reset.

The tile's netlist grew from 13,103 to 13,332 cells. With it, placement at a
density of 0.68 left 11 tracks of overflow near the lane edge, and 0.65, the
least the placer takes for this outline, left none.

Frozen outlines
---------------

The tile takes 66.528 x 51.84 um and the top 367.632 x 231.12 um as stated
figures in the flow. The tile floorplan stops on a starting utilization
outside 57% to 59% (57.66% in the release), and the top floorplan stops if
the tile columns or the SRAM pairs need more width than the die gives. The
floorplan check in CI fails on a tile height of 54.0 um, and ``make
targets`` checks both outlines.

Global routing overflow
-----------------------

The first sign-off allowed two tracks of overflow, in two gcells of the east
SRAM pair's channel. The congestion map placed every overflowing gcell at
the SRAMs' pin edges in that channel. Besides the pin escape of its two
SRAMs (about 520 pins each on the facing edges), the channel holds the export
bank multiplexer of the ``w`` component and is crossed by the export data of
the other three components on its way to the east strip; the channels of the
other three pairs carry neither. The east strip beside the pair had rows
about a sixth full, so the channel was widened into it, inside the frozen
die.

.. list-table::
   :header-rows: 1

   * - East pair channel
     - Overflow after global route and repair
   * - 10.4 um (as before), new tile
     - 5 tracks, vertical, at the SRAM pin edges of the east pair and one more pair
   * - 13 um
     - 1 track at an SRAM's pin edge
   * - 15.1 um (released)
     - 0, before and after repair
   * - 17 um
     - 1 track at an SRAM's pin edge

The stage now stops on any overflow. In the release's global route of the
top, the router's last extra iteration and its final congestion report
showed none; the incremental route after timing repair first left 22 tracks
on the nets around the repaired ones, which its own rerouting passes
cleared, and the stage ended with 0 tracks against a limit of 0. The tile's
global route had none.

Insertion delay
---------------

The specification now states the target: the mean ``core_clk`` arrival from
the block's clock pin at the top's own registers, with propagated clocks on
the extracted wires at SS, within 50 ps of 595 ps (half the skew limit).
That mean is the reference that every port budget counts from and the
insertion delay that the timing models give the parent. The top's sign-off
judges it as a goal on ``clock_latency_ns`` (545 to 645 ps), and ``make
flat-timing`` reports the mean, minimum and maximum over the registers of
both levels at SS and FF (``build/targets/insertion_delay.rpt``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - top registers (4,025), the reference
     - 563.1 / 576.4 / 614.4
     - 317.8 / 327.3 / 342.3
   * - tile registers (16,120)
     - 558.6 / 567.0 / 576.9
     - 314.5 / 322.4 / 330.1
   * - registers of both levels (20,145)
     - 558.6 / 568.9 / 614.4
     - 314.5 / 323.3 / 342.3
   * - SRAM clock pins (9)
     - 594.0 / 609.3 / 633.0
     - 330.6 / 338.6 / 354.2

The sign-off's figure (580.5 ps) is the mean over the top's port registers
with its own timer; flat timing's reference mean is 576.4 ps.

Flat timing in both modes
-------------------------

``make flat-timing`` reads the routed netlists and parasitics of both levels
and times them flat in the ``func`` and the ``shift`` mode at SS and FF.
Port delays count from the mean arrival at the top's own registers, as in
the sign-off. Before, they counted from the mean over the registers of both
levels, and the first sign-off's flat setup slack of 5.3 ps (an export
output path) came from that earlier reference.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +29.3
     - +29.0
   * - func, FF
     - +164.5
     - +11.1
   * - shift, SS
     - +287.1
     - +29.0
   * - shift, FF
     - +618.0
     - +11.1

The script also times the paths through the tiles' lockup latches into the
next tile and into ``scan_out`` in both modes, and met setup and hold on
each that it reports.

SRAM accesses and mutants
-------------------------

The surviving control mutant of the first sign-off held the read enable of
``u_rf_b1_z`` on. An SRAM access monitor (``tb/valu_sram_monitor.sv``),
written from the slot rules, now checks every SRAM enable, write enable and
row against the requests that book them. Its probes are bound into the SRAM
models, which the main bench may not reach, so it runs as the top
sign-off's extra bench. With it all 30 drawn mutants and all 20 in control
were caught; mutant 109 (the read enable) and mutant 23 (the uniform SRAM's
row bit 6 inverted) were caught only by it, in the run ``reset_both``
(seed 2). The main bench alone catches 96.7% and 95.0%, which is what a run
with ``--release`` would count.

A new bench run ``reset_sweep`` asserts each reset alone and both together
at exactly their minimum length in every core cycle of an OPS read and of a
MODE write across the clock crossing, and in every cycle of a register load.

Four-state runs
---------------

``make bench-four-state`` runs every top bench run in four states from an
unknown start and from random starts of the block's state (three for the
reset runs): 36 runs, all passing, in 33 s. ``make
bench-four-state-check`` also plants three faults in copies of the RTL, and
each failed as it must: the unmasked sign (unknown exports in ``float``), the
read enable held on (the monitor's unbooked read of ``u_rf_b1_z``), and
assertions armed before the first reset (a single-port assertion in
``reset_core`` from a random start).

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff``, and ``make
handoff-check`` uses it as a parent would. Each check also ran on a broken
view and failed as it must.

- LEF: the block placed in a small parent, every signal pin on the parent's
  tracks, every supply pin on M9, and a net routed on each of the 1,915 free
  M7 tracks from edge to edge with no violation. The broken abstract (a
  closed track, a pin off its track, VDD on M8) failed on all four items.
- Liberty: every boundary arc of both models against flat timing of the
  routed netlists, within the 10 ps that the integration notes state.
  Worst differences: 5.6 ps at SS (setup of ``ld_data[721]``) and 6.1 ps on
  the clock pin's insertion delay; 3.9 ps and 5.2 ps at FF. A model with
  ``ex_valid`` 30 ps late failed.
- SDC: each mode's constraints at each corner load on a parent with no
  missing object and carry no derate; constraints that name the block's own
  objects failed.

Sign-off
--------

``make signoff`` from a clean checkout of commit 5fa91cb in a folder beside
the locked limits rebuilt both levels to GDS, ran each level's whole
sign-off and every own script::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  routing      6 of 6 items passed, 174 s
  PASS  slack        30 of 30 items passed, 253 s
  PASS  ir           2 of 2 items passed, 522 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  drc          3 of 3 items passed, 795 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 557 s
  PASS  routing      6 of 6 items passed, 2780 s
  PASS  ir           2 of 2 items passed, 3126 s
  PASS  mutants      2 of 2 items passed, 4538 s
  PASS  drc          3 of 3 items passed, 4861 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS valu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: 6073 s
  signoff: every step passed

The goals and the lock, from each level's report::

  valu_lane die_area_um2: pass 3448.8 (at most 3449)
  valu_lane files: pass 0 of 2 locked files are missing or changed
  valu_lane limits: pass 0 locked limits files of this name are not included
  valu bench_ops_per_cycle: pass 1 (at least 1)
  valu die_area_um2: pass 84967 (at most 84968)
  valu clock_latency_ns/min: pass 0.58054 (at least 0.545)
  valu clock_latency_ns/max: pass 0.58054 (at most 0.645)
  valu files: pass 0 of 2 locked files are missing or changed
  valu limits: pass 0 locked limits files of this name are not included

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (836adf9)
     - Release (5fa91cb)
   * - verdicts
     - PASS, PASS; lock not compared
     - PASS, PASS; lock and goals compared
   * - tile setup, SS / hold, FF
     - +29.0 / +8.8 ps
     - +22.1 / +7.4 ps
   * - top setup, SS / hold, FF
     - +44.9 / +9.8 ps
     - +44.6 / +11.1 ps
   * - top output setup, SS
     - +61.0 ps
     - +60.1 ps
   * - flat timing, func: setup SS / hold FF
     - +5.3 / +10.9 ps (reference over both levels)
     - +29.3 / +11.1 ps
   * - flat timing, shift
     - not run
     - setup +287.1 (SS), hold +11.1 ps (FF)
   * - skew, top registers / both levels with SRAMs
     - 39.5 / 49.5 ps
     - 49.8 / 74.4 ps
   * - insertion delay (sign-off)
     - 613.7 ps, no target defined
     - 580.5 ps, goal 545 to 645 ps
   * - static drop, tile / top
     - 0.21% / 1.09% VDD, 1.16% VSS
     - 0.21% / 1.30% VDD, 1.19% VSS
   * - global routing overflow, top
     - 2 tracks
     - 0
   * - mutants, top (all / control)
     - 100% / 95%, one survivor
     - 100% / 100%
   * - four-state bench runs
     - 4 runs export unknowns
     - 36 of 36 pass
   * - power (TT, workload)
     - 107.6 mW
     - 108.9 mW
   * - cells: tile at synthesis / top at synthesis / both levels after layout
     - 13,103 / 12,900 / 116,430
     - 13,332 / 12,833 / 118,195
   * - tile starting utilization
     - 57.4%, outline derived
     - 57.66%, outline frozen

Manifest of the hand-off set
----------------------------

The manifest that ``make handoff`` wrote in the release run::

  # Jadraque-VALU hand-off set
  # commit 5fa91cbcf19ad25a3bff01b28e99afd17adc7de4
  # working tree clean
  # top database build/valu/8_final.odb, sha256 e3af9b49871beba535667a924e1e0bed852946d19c4291312c4fada27b33d681
  # tile views build/valu_lane/views
  # check the files with: grep -v '^#' manifest.txt | sha256sum -c
  b5d463bafd5e8ff952387acf677c3cd31cf915ea46bedc56310afe8ee8305798  valu.gds
  9ff49236400358809f6897a7e612ce9a01eaff452d0fc4dce39ec9ebc247ee2a  valu.lef
  d229e90eec7d67d09e11cccc4320afb68f0b2cadac56bc230ff03721ad570cf4  valu.v
  95a1016e5780eda62efc5aec90d7fd479586c6c920f2cf9e48c30d448c5db32d  valu_SS.lib
  0b8bbd0f59fed5ef9822bc66c7d1574c7b8aab083cd0c87863cd1c9f340baf08  valu_SS.spef
  bc7ea67b2c105efe360d9631125e631983093d27dfc392cd56e465340c7f5677  valu_func_SS.sdc
  18c254c591377de26129ac3a6bf89c458293ecacf03f96daafb98a8fcb9b51db  valu_shift_SS.sdc
  8cff14aaffd39e6b193b38e3fee41c8389388d747c30e7872112d09e08769fd3  valu_FF.lib
  8e85bfe25b76829302399e730f305afef0017bc79c945d6dcd352d8f365f739e  valu_FF.spef
  08ef6474969b436a2bab5f82d4ba23c8e558b0cdccbce80b20c609f87ab409ef  valu_func_FF.sdc
  30473b6c9be3a54ecc8db87c6448b6daa2302cc91561d70703da1ad69a709d8f  valu_shift_FF.sdc
  2ec582084626d94bab8149786e6c9566b6d22e168b7b67d0b379d7f14a8a3fe9  valu_lane.gds
  926080bfb587475b48650cc859d1303146207c375fc83cc972f4a1508f3fb1db  valu_lane.lef
  06d0cf14baf297ea2672ec0ce990401d3af2099ad35eca1ed1a320f62f4b3fc8  valu_lane.v
  b1c141ed901adf55043b2b94fdcc5b440af40d970cb7fd14225cd265107fb999  valu_lane.spef
  5a227232841dd3e39616f65d9fa9ae1b200e8911daf8d1333d0f0163c4a49fa9  valu_lane_SS.lib
  2584f804b96a03a81e7ea0c968a2316f8cb383fd33229036c11c32cdfe527778  valu_lane_FF.lib

What was not checked
--------------------

- The GDS and the netlists of the hand-off set are copied from the
  signed-off databases and not read back by the hand-off checks.
- The timing models describe the ``func`` mode only.
- The SRAM views are typical only, so SRAM paths and the power are
  estimates.
- A run with ``--release`` was not made; it would count the main bench's
  mutants alone (29 of 30, 19 of 20).
