Release 1.0.1
=============

Release 1.0.1 closes what the hand-off checks of release 1.0 left out. The
RTL and both outlines are unchanged. The top's rows now stay off its south
and north edges, so every shape of its abstract and GDS lies inside the
outline. The hand-off set gains timing models of the ``shift`` mode, and
``make handoff-check`` reads the GDS, the netlists and both abstracts back
as a parent would. Both levels were signed off with ``--release``, by one
``make signoff RELEASE=1`` from a clean checkout of commit 09d8335 beside
the locked limits, which took 6,611 s on 15 cores.

.. image:: valu_release.png

The picture is the routed top of the release as ``make valu-image-route``
draws it, scaled to 900 pixels wide.

Shapes past the outline
-----------------------

In release 1.0 the tile's abstract and GDS lay inside its outline, but the
top's did not. Its abstract blocked M1 to M6 and the threshold-voltage layers
from 23 nm below the south edge to 23 nm above the north edge, and its GDS
box was (0,-0.023;367.632,231.143). An abstract written with the real
shapes (``write_abstract_lef -bloat_factor 0``) named the shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes past the edges
     - Reach
     - Source
   * - M1, M2
     - 4 each
     - 9 nm
     - half-widths of the rails on the die's edges
   * - M3, M4
     - 26 each
     - 17 and 12 nm
     - enclosures of the via stacks from those rails to the M5 straps
   * - M5
     - 21
     - 23 nm
     - the stacks' M5 enclosures at the rails

The rows of the two side strips (x from 2.16 to 42.012 um and from 342.036
to 365.472 um) started on the die's south edge and ended on its north edge,
because the core spans the die's full height there. A row's rails are
centred on its edges, so the outermost rails and their via stacks stood
half outside, and the cells of those rows brought their own layers out with
them. The abstract writer's blockage for a closed layer is the bounding box
of the layer's shapes, so it carried the overhang into the OBS section; it
added no margin of its own, and no pin shape lay outside. The tile's core is
inset from its outline, which is why its views were clean.

The floorplan now removes the four row pieces that touch the south and
north edges (126.6 um of rows, 34 um2 in strips about a sixth full), so the
outermost rails stand one row inside. The GDS merge stops on any shape past
the die. The rebuilt top's GDS box is exactly (0,0;367.632,231.12), and
global routing ended with no overflow, as before.

The rebuild moved the clock tree. The tree builder now clones the load data
clock gates into 21 gates where it made 14, the mean arrival at the top's
registers rose from 576.4 to 603.8 ps at SS (flat timing), and the worst
setup path became a load input with three hold buffers: ``ld_data[745]``
into ``u_load.data[745]``, met by 24.6 ps against 44.6 ps before. That
moved the recorded setup slack by more than 2% of the period, and 21 more
endpoints are timed and excepted, so the top's record was renewed from a
sign-off of slack, exceptions, constrained, routing, size and power with
``--record`` (commit 09d8335). The trial sign-off of the rebuilt top failed
on that record alone.

Timing models of the shift mode
-------------------------------

``make handoff`` extracts each corner once and writes a model of each mode
at each corner, each in a session with one corner loaded:
``valu_func_SS.lib``, ``valu_shift_SS.lib``, ``valu_func_FF.lib`` and
``valu_shift_FF.lib``. The shift models time ``scan_in``, ``scan_out`` and
``scan_en`` against both clocks at the 5 ns shift period, and the
functional ports as the shift constraints hold them. The integration notes
say which model the parent reads in which of its modes.

``make handoff-check`` compares every boundary arc of the four models with
flat timing of the routed netlists in the same mode and at the same
corner, within 10 ps:

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs (setup, hold, output, through)
     - Worst port arc
     - Clock insertion
     - ``scan_in``, ``scan_out``, ``scan_en``
   * - ``valu_func_SS.lib``
     - 1,129, 1,127, 2,162, 2
     - -3.8 ps (setup of ``ld_data[476]``)
     - -6.0 ps
     - no arcs, as the mode holds ``scan_en`` at 0
   * - ``valu_shift_SS.lib``
     - 1,131, 1,129, 2,162, 2
     - -3.8 ps (setup of ``ld_data[476]``)
     - -6.0 ps
     - 52 arcs, worst +1.0 ps (``scan_out[10]``)
   * - ``valu_func_FF.lib``
     - 1,129, 1,127, 2,162, 2
     - -3.0 ps (setup of ``ld_data[1017]``)
     - -5.2 ps
     - no arcs
   * - ``valu_shift_FF.lib``
     - 1,131, 1,129, 2,162, 2
     - -3.0 ps (setup of ``ld_data[1017]``)
     - -5.2 ps
     - 52 arcs, worst +0.6 ps (``scan_out[3]``)

A fast shift model with ``scan_out[3]`` 30 ps late failed (``output_min
scan_out[3] +29.9 ps``), and so did the functional model read in the shift
mode (no ``scan_en`` arcs).

Hand-off set read back
----------------------

``make handoff-check`` now streams the GDS in, links both netlists with
their parasitics and holds both abstracts to their outlines. In the release
run::

  lef: every shape of valu inside its SIZE box: ok
  lef: every shape of valu_lane inside its SIZE box: ok
  gds: valu box (0,0;367.632,231.12), LEF outline (0,0;367.632,231.12)
  gds: valu_lane placed exactly 8 times: ok
  gds: fakeram7_64x256 placed exactly 8 times: ok
  gds: fakeram_256x128 placed exactly 1 time: ok
  gds: every macro at its floorplan location and orientation: ok
  gds: fakeram7_64x256 and fakeram_256x128 have no layout: they are the kit's abstract-only memories, placed as empty cells (black boxes)
  gds: no other cell without layout: ok
  netlist: macros as expected (8 valu_lane, 8 fakeram7_64x256, 1 fakeram_256x128): ok
  netlist: excused, 312 drivers with no parasitics, no load on its net (u_lane3 156, u_lane7 156)
  netlist: every net with a driver and a load has parasitics: ok

The 312 drivers without parasitics are the broadcast outputs of the two
tiles at the east end of each row, which drive nothing; the tile's nine are
unused carry outputs. Each check failed on its broken copy: an abstract
with one pin 23 nm past the north edge, a GDS with its top cell renamed
(``valu_top``) and one with ``u_lane0`` dropped, a SPEF without the net
``op_ready``, and a netlist naming a cell that no library holds. On the
layout of release 1.0 the outline check failed on M1 to M6 and the
threshold-voltage layers 23 nm past both edges, as did the GDS box.

Sign-off
--------

``make signoff RELEASE=1`` from a clean checkout of commit 09d8335 in a
folder beside the locked limits rebuilt both levels to GDS, ran each level's
whole sign-off with ``--release`` and every own script::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 176 s
  PASS  routing      6 of 6 items passed, 417 s
  PASS  ir           2 of 2 items passed, 619 s
  PASS  mutants      2 of 2 items passed, 1070 s
  PASS  drc          3 of 3 items passed, 1146 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 1445 s
  PASS  routing      6 of 6 items passed, 2245 s
  PASS  ir           2 of 2 items passed, 2528 s
  PASS  mutants      2 of 2 items passed, 4329 s
  PASS  drc          3 of 3 items passed, 4814 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS valu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: 6611 s with --release
  signoff: every step passed

The goals and the lock, from each level's report::

  valu_lane die_area_um2: pass 3448.8 (at most 3449)
  valu_lane files: pass 0 of 27 locked files are missing or changed
  valu_lane limits: pass 0 locked limits files of this name are not included
  valu bench_ops_per_cycle: pass 1 (at least 1)
  valu die_area_um2: pass 84967 (at most 84968)
  valu clock_latency_ns/min: pass 0.60701 (at least 0.545)
  valu clock_latency_ns/max: pass 0.60701 (at most 0.645)
  valu files: pass 0 of 27 locked files are missing or changed
  valu limits: pass 0 locked limits files of this name are not included

The lock now holds the RTL as released, 27 files in all.

At a release the extra bench does not count, so the top's mutants were
judged by the main bench alone. Mutant 23 (the uniform SRAM's row bit 6
inverted) was set aside by rule and redrawn, and mutant 109 (the read enable
of ``u_rf_b1_z`` held on) survived: 30 of 30 and 19 of 20 caught.

The tile was rebuilt from the checkout and came out identical to release
1.0: its LEF, GDS, netlist, SPEF and both Liberty views have the same
sha256 as in the release 1.0 manifest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (5fa91cb)
     - Release 1.0.1 (09d8335)
   * - verdicts
     - PASS, PASS; extra bench counted
     - PASS, PASS with ``--release``; main bench alone
   * - tile setup, SS / hold, FF
     - +22.1 / +7.4 ps
     - +22.1 / +7.4 ps
   * - top setup, SS / hold, FF
     - +44.6 / +11.1 ps
     - +24.6 / +9.6 ps
   * - top output setup, SS
     - +60.1 ps
     - +79.0 ps
   * - flat timing, func: setup SS / FF, hold SS / FF
     - +29.3 / +164.5 / +29.0 / +11.1 ps
     - +26.9 / +157.2 / +27.4 / +9.7 ps
   * - flat timing, shift: setup SS / FF, hold SS / FF
     - +287.1 / +618.0 / +29.0 / +11.1 ps
     - +296.9 / +628.1 / +27.4 / +9.7 ps
   * - skew, top registers / both levels with SRAMs (SS)
     - 49.8 / 74.4 ps
     - 43.5 / 53.2 ps
   * - insertion delay, sign-off / flat mean at the top's registers (SS)
     - 580.5 / 576.4 ps
     - 607.0 / 603.8 ps
   * - static drop, tile / top VDD, VSS
     - 0.21% / 1.30%, 1.19%
     - 0.21% / 1.11%, 1.19%
   * - global routing overflow, top
     - 0
     - 0
   * - top abstract and GDS past the outline
     - 23 nm at the south and north edges
     - none
   * - mutants, top (all / control)
     - 100% / 100% with the extra bench
     - 100% / 95% by the main bench alone
   * - four-state bench runs
     - 36 of 36 pass
     - 36 of 36 pass
   * - power (TT, workload)
     - 108.9 mW
     - 109.1 mW
   * - cells of both levels after layout
     - 118,195
     - 118,195
   * - timing models in the hand-off set
     - ``func`` at SS and FF
     - ``func`` and ``shift`` at SS and FF
   * - hand-off checks
     - LEF, Liberty, SDC
     - LEF with outlines, Liberty of both modes, SDC, GDS, netlists

Manifest of the hand-off set
----------------------------

The manifest that ``make handoff`` wrote in the release run::

  # Jadraque-VALU hand-off set
  # commit 09d83358f3ead6cbb1bba4852ce292c484200ef0
  # working tree clean
  # top database build/valu/8_final.odb, sha256 d566cab9f97ceefb9ba0cce9cfb454edcac1c18ec8abb31402f4e8ef3a005e90
  # tile views build/valu_lane/views
  # check the files with: grep -v '^#' manifest.txt | sha256sum -c
  f2fe2f62f45d476e0558c9a92cbb2ec86c57384a9fa3ba77195db6f92cf39da6  valu.gds
  7a90ded4c5a4a9303ef91588464a681d30aba67b9f4ba3fb848807352ded3264  valu.lef
  241ecfe68eb1a760389f5d1fcfb294cbb5835d8cde723e2f5e0c68bcb7c3b9b8  valu.v
  5ab4b42a353dffe1403db47578807933063c30ef150274f8fd71c55375578c5e  valu_SS.spef
  61a69cca3b1b670c4b8aeb448c46ccc38bc8db67c48721bc8a61c399d9877b36  valu_func_SS.lib
  266bcc2fa15f56c90eac6893a4e657cea2e650b66f666e4f0a30f9d5bc9d8581  valu_func_SS.sdc
  02bef7e1d63af436521b76aa865df1aef3717cf05a6d122175713136b9c495e9  valu_shift_SS.lib
  69c26d7759c4a7da6d02c8d762230f3713362ea1f0117b5ba0affc601f802fa5  valu_shift_SS.sdc
  0bcdda327b5c85615a00506a4d454f621acc9a188a443f17b0d8b4ba68e860fe  valu_FF.spef
  79163c182e56fed276001f93eb67b12704246c3cc5a1ff2bd5b500bdcccd916a  valu_func_FF.lib
  4731e2184c726d518ac46f78e88267f090de4c7101a60eaa57ed64ea2ac3f84c  valu_func_FF.sdc
  3dc97033724c5357ea400c80128a569ace382398210cd26fe3b0ac1ab627d69d  valu_shift_FF.lib
  c88994477757ee2741e16dd221afca594e486e333887107f1d7eb90f20e18500  valu_shift_FF.sdc
  2ec582084626d94bab8149786e6c9566b6d22e168b7b67d0b379d7f14a8a3fe9  valu_lane.gds
  926080bfb587475b48650cc859d1303146207c375fc83cc972f4a1508f3fb1db  valu_lane.lef
  06d0cf14baf297ea2672ec0ce990401d3af2099ad35eca1ed1a320f62f4b3fc8  valu_lane.v
  b1c141ed901adf55043b2b94fdcc5b440af40d970cb7fd14225cd265107fb999  valu_lane.spef
  5a227232841dd3e39616f65d9fa9ae1b200e8911daf8d1333d0f0163c4a49fa9  valu_lane_SS.lib
  2584f804b96a03a81e7ea0c968a2316f8cb383fd33229036c11c32cdfe527778  valu_lane_FF.lib

What was not checked
--------------------

- The SRAM views are typical only, so SRAM paths and the power are
  estimates. The GDS holds no layout of the SRAMs, because the kit ships
  none, so the read-back check accepts their two masters as empty cells.
- The GDS read-back takes the expected placements from the floorplan report
  of the build, since the set holds no DEF.
- No model or constraints describe a capture mode.
- Release 1.0 found that the models give the export port up to 16 ps less
  setup slack than the block's own sign-off, and the reset and crossing
  bounds about 560 ps looser. Those differences were not measured again on
  this layout.
