Release 1.1
===========

Release 1.1 adds the ``EX_HOLD`` counter at 0x038, which counts the
``core_clk`` cycles in which ``ex_valid`` is high and ``ex_ready`` is low
while ``MODE.COUNT_EN`` is set. It is made as a functional ECO on the routed
top of release 1.0.1: the RTL and bench change through the patches in
``eco/``, which make applies to copies in ``build/eco1``, and ``make eco1``
carries the change into the released database. The released RTL, scripts
and layout are unchanged, so ``make valu-final`` still rebuilds release
1.0.1. The tile is not touched.

.. image:: valu_eco1_cells.png

The picture is the ECO's routed top with its wires hidden and the 597 added
cells highlighted, as ``make eco1-image`` draws it, scaled to 900 pixels
wide.

The ECO
-------

``make eco1`` runs these stages, each in ``build/eco1``:

#. The patched RTL is synthesized with the released script and settings.
#. Both synthesized netlists are written out as cells and pins. Synthesis
   restructures far more than the patch changes (4,149 register, macro and
   port inputs have a cone of a different structure), so the changed
   registers are found by function. Both netlists are simulated on the same
   2^20 random values of their registers, macros and ports, which told 104
   inputs apart. Every other restructured cone (4,045) is proved as a miter
   by an SMT solver, which found three more. A cone is taken as unchanged
   only on an unsat answer.
#. The 107 changed inputs are the new counter and its event register (33
   flops), the 32 ``u_counters.response`` registers, and ``held_error``,
   ``hresp_q``, ``state[0]``, ``state[2]``, ``request_write`` and
   ``request_index[3:0]`` of the slave. Their cones in the patched netlist (536 gates) are copied
   into the released routed database, where register, macro and port names
   match and gate and net names don't. A start net that takes more than two
   new loads, or that repair had already buffered, gets one buffer for its
   new loads (27 buffers). The 196 gates of the old cones that then drive
   nothing are removed.
#. The new cells start at the mean place of what they connect to, are
   spread by the placer and legalized with every start cell locked. The new
   flops are scan flops, take their clock from the nearest leaf of the tree
   that clocks the other counters and their scan enable from the same
   flop's, and are appended to core chain 9 between two counter flops.
#. The changed nets are routed incrementally, then extracted. Setup and hold
   are repaired with every start cell kept from resizing, and the new
   buffers are routed and the rows filled again.
#. The released final stage writes the database, DEF, netlist and SPEF, and
   the released GDS merge the GDS.

Where the new cells went
------------------------

The counters, the response registers and the AHB-Lite ports are in the
south-west corner, and the copied cones stayed there. The 32 counter flops
stand at x = 16 to 23 um and y = 27 to 38 um among the other counters' flops,
and the copied gates have their mean at (19.6, 30.6) um. The response
multiplexer is rebuilt in the same place, so the register read path keeps
its length. Only the event register's input comes from far away:
``ex_ready`` enters on the east edge, where its input buffer stands at
(364.4, 133.7) um. The copied inverter of ``ex_ready`` sits at (274.0, 80.9)
um with a buffer that repair added for its slope (``load_slew26815``), the
AND of ``COUNT_EN``, ``ex_valid`` and the inverted ``ex_ready`` at (131.7,
72.2) um, and the event flop (``u_counters.events[5]``) at (55.2, 54.1) um.
The long wire is so split between the ``ex_ready`` input path, which has the
port's 470 ps budget, and a full cycle from the event flop to the counter.

What the ECO changed
--------------------

The ECO's own sign-off compares the final layout with the released routed
top (``[frozen]`` with ``start`` the released DEF, keeping ports, pins, pin
order, outline, placement and the clock tree). The removed gates and the new
flops are listed under ``except``; ``flow/eco/frozen_except.py`` writes that
list from the ECO's cell report. From the release run::

  frozen ports pass 0 changes
  frozen pins pass 0 changes
  frozen pin_order pass 0 changes
  frozen outline pass 0 changes
  frozen placement pass 0 changes
  frozen clock_tree pass 0 changes
  frozen listed pass 0 frozen.except names that match no change
  note: placement: frozen.except allows 196 changes
  note: clock_tree: frozen.except allows 33 changes
  goals cells_added pass 597 (at most 700)
  goals cells_moved pass 0 (at most 0)
  goals nets_rerouted pass 1165 (at most 1500)

No cell was resized, and the only clock tree change is the 33 new sinks,
which joined six leaves (1 to 12 each). The released top rebuilt by the same
run has the same DEF and GDS as release 1.0.1, byte for byte, and so do the
tile's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup at SS, ``func`` (sign-off)
     - +24.6 ps, ``ld_data[745]``
     - +24.7 ps, the same path
   * - output setup at SS (sign-off)
     - +79.0 ps
     - +78.8 ps
   * - hold at FF (sign-off)
     - +9.6 ps, a scan link between two counters
     - +7.8 ps, the same link
   * - setup at SS, ``shift`` (sign-off)
     - +310.0 ps
     - +105.2 ps, ``request_index[3]`` into ``response[20]``
   * - flat setup at SS, ``func`` and ``shift``
     - +26.9 ps and +296.9 ps
     - +12.5 ps (``events[5]`` into ``export_hold_cycles[30]``) and +86.0 ps
   * - flat hold at SS and FF
     - +27.4 ps and +9.7 ps
     - +25.2 ps and +7.9 ps
   * - flat setup at FF, ``func`` and ``shift``
     - +157.2 ps and +628.1 ps
     - +157.1 ps and +527.5 ps
   * - insertion delay (sign-off goal) and skew at the top's registers
     - 607.0 ps, 43.5 ps
     - 607.2 ps, 43.5 ps
   * - static drop, VDD and VSS
     - 1.11% and 1.19%
     - 1.11% and 1.19%
   * - power at TT, workload
     - 109.1 mW
     - 109.2 mW
   * - top logic at synthesis, cell area after layout
     - 12,833 cells, 3,880 um2
     - 13,078 cells, 3,918 um2
   * - timed and excepted endpoints
     - 33,812 and 13,388
     - 33,977 and 13,615
   * - scan chain 9
     - 1,341 flops
     - 1,374 flops

The new counter's carry chain from the event flop is the worst flat path at
SS (+12.5 ps), and the flow's own extraction gives the same figure. The
sign-off, which extracts the wires itself, puts every path of the counter
above +24.7 ps. That difference was not examined further. The shift-mode
setup fell because the copied response multiplexer is slower than the
released one, which had been repaired for the functional bound on the same
crossing; it is met with 105 ps to spare.

Sign-off
--------

``make signoff RELEASE=1`` from a clean checkout of commit a2f80a9 in a
folder beside the locked limits rebuilt the tile and release 1.0.1 to GDS,
made the ECO on the rebuilt top, signed off all three with ``--release`` (the
tile and the released top in the background beside the ECO), and ran every
own script on the ECO's layout. It took 6,411 s on 15 cores. The ECO's
sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 1334 s
  PASS  rtl          6 of 6 items passed, 1903 s
  PASS  slack        42 of 42 items passed, 2138 s
  PASS  ir           2 of 2 items passed, 2701 s
  PASS  mutants      2 of 2 items passed, 5222 s
  PASS  drc          3 of 3 items passed, 5610 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS valu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS valu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: 6411 s with --release
  signoff: every step passed

The ECO's figures had been recorded before the run, from a sign-off with
``--record`` of the same layout built in the working tree, and committed as
a2f80a9, because a configuration with no recorded figures fails ``record``.

Own scripts on the ECO's layout, in the same run:

- ``make eco1-handoff``: 19 files and a manifest naming release 1.1 and
  commit a2f80a9. The abstract's 2,256 pins are those of release 1.0.1; it
  differs only by obstruction rectangles of the new wires. The model arcs
  agree with flat timing as in release 1.0.1 (worst 6.0 ps on the clock
  insertion at SS, 3.8 ps on port arcs, 1.0 ps on scan ports).
- ``make eco1-handoff-check``: every check passed, and every broken copy
  failed.
- ``make eco1-targets``: outline, channels (9.936 um), SLVT share (0%), free
  M7 tracks and facing pins pass. The ECO has no placed stage, so the
  channel and facing-pin checks read its routed layout.
- ``make eco1-flat-timing``: figures in the table above; skew 53.2 ps over
  the registers and SRAM clock pins of both levels, insertion 603.9 ps at
  the port reference.
- ``make eco1-scan-sim-valu``: all 12 chains shift (chain 9 now 1,374
  flops), and both broken copies fail.
- ``make eco1-xprop-sim`` and ``make eco1-bench-four-state``: pass, 36 of 36
  four-state runs with the patched RTL and bench.

Bench
-----

The bench patch counts ``EX_HOLD`` from the bench's own view of the export
port and checks every read of 0x038. The run ``export_hold`` holds exports
for 0 to 620 edges, clears the counters and drops ``COUNT_EN`` in the middle
of holds, resets the core during one, and checks that 0x038 reads with OKAY
while a write to it and any access to 0x03C get ERROR. Five broken RTL copies
(the released RTL, ``ex_valid & ex_ready`` counted, no clear, counting with
``COUNT_EN`` clear, a write to 0x038 answered OKAY) each failed it. At the
release the main bench caught 30 of 30 drawn mutants and 19 of 20 control
mutants, as in release 1.0.1: mutant 23 was set aside by rule and redrawn,
and 109 survives.

What was not checked
--------------------

- The sign-off caps a bench at 12 runs, so ``export_hold`` takes the place
  of ``random`` with seed 3, which no longer runs at sign-off.
- No drawn mutant fell in the new counter or its decode, so those are
  covered only by the broken copies above.
- Reads taken while a ``MODE`` write or a ``CLEAR`` crosses to the core are
  range checks, as for the other counters, so a count one edge early or late
  would pass. The 32-bit wrap of ``EX_HOLD`` is not reached.
- The hold repair of the ECO runs with a margin of -0.1 ps so that it does
  not pad the start paths, and the ECO's hold at FF is 7.8 ps against 9.6 ps
  before.
- The models' looseness against the block's own sign-off on the export port
  (16 ps in release 1.0) and on the reset and crossing bounds was not
  measured again.
