Release 1.3
===========

Release 1.3 is the 1,200 MHz grade with spare cells in its tile and its top
(record *1,200 MHz grade with spare cells*). It was signed off by one
``make signoff RELEASE=1`` from a clean checkout of commit 1d2104c placed
beside the locked limits, with an empty build folder and HOME, which rebuilt
releases 1.0.1 and 1.1 of the base grade and the grade with its spares, ran
every sign-off with ``--release`` and every own script. The run took
5,269 s on 15 cores and every step passed.

An earlier run of the same kind at commit c0c4626 was stopped while its
sign-offs ran, after its base tile and grade tile had passed. The figures
committed for the ``record`` check were still release 1.2's, and the grade
top's cell area had moved by 7.4%, outside the check's 2%. The grade's
figures were therefore recorded first (commit 1d2104c), on the working
folder's layouts, which are byte for byte the release run's.

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               23:05:52 23:06:42     50  passed
     signoff-lane             23:06:42 23:20:00    798  passed
     valu-final               23:06:42 23:09:07    145  passed
     valu-image-route         23:09:07 23:09:38     31  passed
     signoff-valu             23:20:08 00:19:10   3542  passed
     eco1                     23:09:38 23:11:06     88  passed
     signoff-eco1             23:20:06 00:23:25   3799  passed
     eco1-handoff             23:11:06 23:11:58     52  passed
     eco1-handoff-check       23:11:58 23:13:02     64  passed
     eco1-targets             23:13:02 23:13:07      5  passed
     eco1-flat-timing         23:13:07 23:13:47     40  passed
     scan-sim                 23:13:47 23:13:55      8  passed
     eco1-scan-sim-valu       23:13:55 23:14:11     16  passed
     eco1-xprop-sim           23:14:11 23:14:19      8  passed
     eco1-bench-four-state    23:14:19 23:14:40     21  passed
     g1200-lane-views         23:14:40 23:15:41     61  passed
     g1200-signoff-lane       23:15:41 23:29:47    846  passed
     g1200-valu-final         23:15:41 23:21:17    336  passed
     g1200-valu-image-route   23:21:17 23:21:42     25  passed
     g1200-signoff-valu       23:29:52 00:32:55   3783  passed
     g1200-handoff            23:21:42 23:23:06     84  passed
     g1200-handoff-check      23:23:06 23:24:44     98  passed
     g1200-targets            23:24:44 23:24:49      5  passed
     g1200-spares-check       23:24:49 23:25:51     62  passed
     g1200-scan-sim           23:25:51 23:26:01     10  passed
     g1200-scan-sim-valu      23:26:01 23:26:22     21  passed
     g1200-xprop-sim          23:26:22 23:26:31      9  passed
     g1200-bench-four-state   23:26:31 23:26:55     24  passed
     g1200-flat-timing        00:32:57 00:33:41     44  passed
   run_steps: 5269 s in all
   run_steps: every step passed
   signoff: with --release exit 0

The verdict lines:

::

   SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS valu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS valu_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_1200: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, with ``--release``
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - base tile
     - SIGNOFF PASS, 28 checks
     - +22.1 ps
     - +7.4 ps
     - 8.31 mW
   * - release 1.0.1 top
     - SIGNOFF PASS, 30 checks
     - +24.6 ps
     - +9.6 ps
     - 109.12 mW
   * - ECO, release 1.1
     - SIGNOFF PASS, 31 checks
     - +24.7 ps
     - +7.8 ps
     - 109.17 mW
   * - grade tile with spares
     - SIGNOFF PASS, 28 checks
     - +12.2 ps
     - +10.2 ps
     - 9.73 mW
   * - grade top with spares
     - SIGNOFF PASS, 31 checks
     - +2.7 ps
     - +10.3 ps
     - 126.83 mW (at most 129 mW)

The grade top's checks, in the order the run ended them, and its figures:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  frozen       4 of 4 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 379 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  crossings    8 of 8 items passed, 539 s
   PASS  grid         7 of 7 items passed, 542 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  electrical   13 of 13 items passed, 605 s
   PASS  corners      11 of 11 items passed, 606 s
   PASS  slack        42 of 42 items passed, 606 s
   PASS  power        4 of 4 items passed, 1423 s
   PASS  coverage     3 of 3 items passed, 1769 s
   PASS  macros       15 of 15 items passed, 1799 s
   PASS  ir           2 of 2 items passed, 1920 s
   PASS  routing      6 of 6 items passed, 2043 s
   PASS  bench        16 of 16 items passed, 2044 s
   PASS  clocks       16 of 16 items passed, 2331 s
   PASS  exceptions   3 of 3 items passed, 2331 s
   PASS  constrained  19 of 19 items passed, 2332 s
   PASS  sdc          21 of 21 items passed, 2334 s
   PASS  gatesim      24 of 24 items passed, 2427 s
   PASS  mutants      2 of 2 items passed, 3558 s
   PASS  drc          3 of 3 items passed, 3774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ops_per_cycle=1 bench_mixed_ops_per_cycle=0.836 synth_cells=13279 die_area_um2=84967 core_area_um2=83772 cell_area_um2=4375.4 wire_length_um=1.0553e+06 power_mw=126.83 period_ns=0.833 setup_slack_ns=0.002686 hold_slack_ns=0.010313 timed_endpoints=34319 exceptions=18 excepted_endpoints=13957 max_delays_ns=9.583

Byte for byte
-------------

The base grade's layouts are those of the release runs of 1.1 and 1.2: the
tile's DEF (03b623da...) and GDS (2ec58208...), release 1.0.1's top DEF
(7a51a600...) and GDS (f2fe2f62...), and the ECO's DEF (710d49a7...) and
GDS (766a15ab...). The grade's tile GDS (8f300a4a...) and top GDS
(f59965f4...) are the working folder's, on which the figures were recorded.
The hand-off set's manifest names release 1.3 and commit 1d2104c with a
clean working tree, and it lists the spares of the tile
(``valu_lane_spares.lst``, f2104d5b...) and of the top (``valu_spares.lst``,
815b5117...).

Own scripts
-----------

Every own script passed on both grades' layouts. On the grade:

* ``make g1200-spares-check``: the tile's 210 spares and the top's 912 as
  recorded, every tile cell within 14.6 um of a cluster (18 um allowed),
  every top cell but the port buffers within 19.3 um (20 um allowed) and
  every channel cell within 39.4 um of a mouth cluster (40 um allowed), and
  each of the 14 broken copies of each level failed as it must.
* Flat timing on sign-off's extraction, with the port budgets counted from
  the mean: in ``func``, setup +16.1 ps at SS and +125.0 ps at FF, hold
  +27.7 ps at SS and +10.2 ps at FF; in ``shift``, setup +188.8 ps at SS and
  +521.8 ps at FF. ``bc_in`` into the fourth tiles had 167.3 ps
  (``u_lane3``) and 173.7 ps (``u_lane7``) of setup at SS, the register
  reads 37.9 ps and the results into the SRAMs 50.5 ps. The clock check read
  34.0 ps of skew over the registers and SRAMs of both levels and 616.2 ps
  of insertion delay at the port reference. Of the 2,245 drivers without
  parasitics none has a load: the spare gates' outputs, which have no net,
  and those that release 1.2's run listed.
* Scan: the 12 chains shift through the routed top, 2,028 to 2,032 flops
  through the tiles, 1,389 in each of chains 8 to 10 and 59 in chain 11.
* The hand-off set of 21 files and the manifest, its checks and their
  broken copies, and the drop-in check against release 1.1's abstract;
  the targets, the reset simulation, the four-state runs (36 of 36).

On the base grade, the ECO's flat timing now counts the port budgets from
the mean and reads, in ``func``, setup +12.5 ps at SS and +167.1 ps at FF
(+157.1 ps from the reference register in release 1.1), hold +25.2 ps at SS
and +7.9 ps at FF, and in ``shift`` setup +86.0 ps at SS and +527.5 ps at
FF.

The grade top's static drop on VDD is 1.468% against 1.5%, at a clock
buffer in the west strip (``clkbuf_0__07829_``), up from 1.37% in release
1.2, and its power 126.83 mW against 129 mW.

Not checked
-----------

The grade's figures of coverage, mutants and bench come from the same RTL
and bench as release 1.2's. No metal-only fix was made on the spares.
