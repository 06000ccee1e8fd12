Release 1.2
===========

Release 1.2 adds the 1,200 MHz grade of release 1.1 (record *1,200 MHz
grade, closure*) and keeps the 1,066.67 MHz grade as released. It was
signed off by the third of three runs, each from a clean clone placed
beside the locked limits, with an empty build folder and an empty HOME.

#. ``make signoff RELEASE=1`` at commit 19bc70c rebuilt and signed off the
   base grade (the tile, release 1.0.1's top and the ECO of release 1.1)
   and the grade's tile, and ran every own script on both grades' layouts.
   Its grade top was that of commit 1c31871, whose static drop on VDD
   (1.518% against 1.5%) the working folder's whole sign-off had found
   while this run was going. The run failed the same item, and its grade
   top sign-off was stopped once that item had failed, to give the second
   run the cores.
#. ``make signoff-g1200 RELEASE=1`` at commit 91baf0a rebuilt the base
   builds that the grade reads and signed off the grade with the top of
   commit c8c2630, whose launch registers are spread over a grid. Its top
   failed ``record`` on one figure recorded from the earlier layout.
#. ``make signoff RELEASE=1`` at commit 5f6c099, with that figure recorded
   from the fixed layout, rebuilt both grades and gave SIGNOFF PASS with
   ``--release`` at all five levels; every own script passed.

First run: both grades at commit 19bc70c
----------------------------------------

The run took 6,486 s. Every step passed but the grade top's sign-off,
and the grade's flat timing, which waits for it, did not start:

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               12:00:47 12:02:06     79  passed
     signoff-lane             12:02:06 12:20:37   1111  passed
     valu-final               12:02:06 12:05:02    176  passed
     valu-image-route         12:05:02 12:05:27     25  passed
     signoff-valu             12:20:38 13:44:05   5007  passed
     eco1                     12:05:27 12:07:34    127  passed
     signoff-eco1             12:20:45 13:48:52   5287  passed
     eco1-handoff             12:07:34 12:08:58     84  passed
     eco1-handoff-check       12:08:58 12:10:36     98  passed
     eco1-targets             12:10:36 12:10:43      7  passed
     eco1-flat-timing         12:10:43 12:11:50     67  passed
     scan-sim                 12:11:50 12:12:03     13  passed
     eco1-scan-sim-valu       12:12:03 12:12:31     28  passed
     eco1-xprop-sim           12:12:31 12:12:44     13  passed
     eco1-bench-four-state    12:12:44 12:13:12     28  passed
     g1200-lane-views         12:13:12 12:14:42     90  passed
     g1200-signoff-lane       12:14:42 12:35:59   1277  passed
     g1200-valu-final         12:14:42 12:26:06    684  passed
     g1200-valu-image-route   12:26:06 12:26:53     47  passed
     g1200-signoff-valu       12:36:04 13:39:35   3811  failed (2)
     g1200-handoff            12:26:53 12:28:35    102  passed
     g1200-handoff-check      12:28:35 12:30:50    135  passed
     g1200-targets            12:30:50 12:30:58      8  passed
     g1200-scan-sim           12:30:58 12:31:10     12  passed
     g1200-scan-sim-valu      12:31:10 12:31:36     26  passed
     g1200-xprop-sim          12:31:36 12:31:52     16  passed
     g1200-bench-four-state   12:31:52 12:32:28     36  passed
     g1200-flat-timing        13:39:41 13:39:41      0  not started

The grade top's sign-off had passed 29 checks when it was stopped, and
failed one:

::

   FAIL  ir           1 of 2 items passed, 2918 s
           fail drop/VDD: 1.5183 % (at most 1.5), 10.6 mV at u_broadcast.bc_uniform[90]$_DFFE_PP_ (28.593, 110.43)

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
   * - grade tile
     - SIGNOFF PASS, 28 checks
     - +14.6 ps
     - +8.6 ps
     - 9.58 mW
   * - grade top of commit 1c31871
     - stopped after ``ir`` failed; the figures are the working folder's
       for the same layout
     - +1.2 ps
     - +11.4 ps
     - 124.74 mW

Second run: the grade at commit 91baf0a
---------------------------------------

The run took 5,677 s. Every step passed but the grade top's sign-off, and
flat timing, which waits for it, did not start:

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               13:14:16 13:15:47     91  passed
     valu-final               13:15:47 13:19:04    197  passed
     eco1                     13:19:04 13:20:51    107  passed
     eco1-handoff             13:20:51 13:21:56     65  passed
     g1200-lane-views         13:21:56 13:23:15     79  passed
     g1200-signoff-lane       13:23:15 13:41:19   1084  passed
     g1200-valu-final         13:23:15 13:31:36    501  passed
     g1200-valu-image-route   13:31:36 13:32:11     35  passed
     g1200-signoff-valu       13:41:21 14:48:46   4045  failed (2)
     g1200-handoff            13:32:11 13:33:39     88  passed
     g1200-handoff-check      13:33:39 13:35:38    119  passed
     g1200-targets            13:35:38 13:35:46      8  passed
     g1200-scan-sim           13:35:46 13:35:59     13  passed
     g1200-scan-sim-valu      13:35:59 13:36:29     30  passed
     g1200-xprop-sim          13:36:29 13:36:44     15  passed
     g1200-bench-four-state   13:36:44 13:37:21     37  passed
     g1200-flat-timing        14:48:52 14:48:52      0  not started

The grade top's sign-off passed 30 checks, DRC, LVS, the static drop and
both modes' timing among them, and failed ``record`` on one figure:

::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 13636, recorded as 13639 (within 0.02)
   SIGNOFF FAIL valu_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The row had been written by a ``--record`` run of the checks whose figures
the spread moved (size, placement, slack, routing, power, ir, electrical),
which left out ``exceptions``; its ``excepted_endpoints`` was still the
earlier layout's. The figure is now recorded from the fixed layout, and no
release run has been made with it. The grade's top is therefore not signed
off with ``--release``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade tile
     - Grade top
   * - verdict, with ``--release``
     - SIGNOFF PASS, 28 checks
     - 30 checks passed, ``record`` failed
   * - setup at SS, hold at FF
     - +14.6 ps, +8.6 ps
     - +16.0 ps, +5.8 ps
   * - power at TT on the workload
     - 9.58 mW
     - 124.10 mW (at most 129 mW)
   * - static drop
     - 0.19%
     - 1.37%
   * - mean clock arrival and skew at the level's registers
     - 217.8 ps, 15.4 ps
     - 592.4 ps, 35.4 ps
   * - DRC and routing violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.1%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 95%
   * - cells of both levels
     - \-
     - 117,776

Both runs built the grade's layouts with the same files as the working
folder: the grade tile's GDS is 821a93b5... in every build, and this run's
grade top GDS (521d77c4...) is the one that the working folder's sign-off
and flat timing read.

Third run: both grades at commit 5f6c099
----------------------------------------

The run took 6,772 s (``make signoff RELEASE=1``, 112 min 51 s of wall
time) and every step passed:

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               15:37:59 15:38:50     51  passed
     signoff-lane             15:38:50 15:53:11    861  passed
     valu-final               15:38:50 15:40:50    120  passed
     valu-image-route         15:40:50 15:41:14     24  passed
     signoff-valu             15:53:14 17:08:53   4539  passed
     eco1                     15:41:14 15:42:41     87  passed
     signoff-eco1             15:53:11 17:16:33   5002  passed
     eco1-handoff             15:42:41 15:43:39     58  passed
     eco1-handoff-check       15:43:39 15:45:09     90  passed
     eco1-targets             15:45:09 15:45:15      6  passed
     eco1-flat-timing         15:45:15 15:46:09     54  passed
     scan-sim                 15:46:09 15:46:19     10  passed
     eco1-scan-sim-valu       15:46:19 15:46:42     23  passed
     eco1-xprop-sim           15:46:42 15:46:52     10  passed
     eco1-bench-four-state    15:46:52 15:47:25     33  passed
     g1200-lane-views         15:47:25 15:48:43     78  passed
     g1200-signoff-lane       15:48:43 16:04:36    953  passed
     g1200-valu-final         15:48:43 15:55:10    387  passed
     g1200-valu-image-route   15:55:10 15:55:39     29  passed
     g1200-signoff-valu       16:04:40 17:29:46   5106  passed
     g1200-handoff            15:55:39 15:56:58     79  passed
     g1200-handoff-check      15:56:58 15:58:33     95  passed
     g1200-targets            15:58:33 15:58:38      5  passed
     g1200-scan-sim           15:58:38 15:58:49     11  passed
     g1200-scan-sim-valu      15:58:49 15:59:10     21  passed
     g1200-xprop-sim          15:59:10 15:59:20     10  passed
     g1200-bench-four-state   15:59:20 15:59:51     31  passed
     g1200-flat-timing        17:29:53 17:30:50     57  passed
   run_steps: 6772 s in all
   run_steps: every step passed

The verdict lines, each sign-off run with ``--release``:

::

   SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS valu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS valu_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_1200: 31 passed; not applicable: antenna, rebuilt, faults

The grade top's checks, in the order the run ended them, and its figures:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  frozen       4 of 4 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 733 s
   PASS  grid         7 of 7 items passed, 827 s
   PASS  crossings    8 of 8 items passed, 1094 s
   PASS  rtl          6 of 6 items passed, 1395 s
   PASS  bench        16 of 16 items passed, 1742 s
   PASS  parasitics   3 of 3 items passed, 1949 s
   PASS  electrical   13 of 13 items passed, 1949 s
   PASS  slack        42 of 42 items passed, 1951 s
   PASS  corners      11 of 11 items passed, 1951 s
   PASS  routing      6 of 6 items passed, 2306 s
   PASS  coverage     3 of 3 items passed, 2376 s
   PASS  power        4 of 4 items passed, 2456 s
   PASS  macros       15 of 15 items passed, 2726 s
   PASS  ir           2 of 2 items passed, 3299 s
   PASS  gatesim      24 of 24 items passed, 3348 s
   PASS  exceptions   3 of 3 items passed, 3790 s
   PASS  clocks       16 of 16 items passed, 3791 s
   PASS  constrained  19 of 19 items passed, 3791 s
   PASS  sdc          21 of 21 items passed, 3794 s
   PASS  mutants      2 of 2 items passed, 4996 s
   PASS  drc          3 of 3 items passed, 5095 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ops_per_cycle=1 bench_mixed_ops_per_cycle=0.836 synth_cells=13214 die_area_um2=84967 core_area_um2=83772 cell_area_um2=4073.2 wire_length_um=1.05e+06 power_mw=124.1 period_ns=0.833 setup_slack_ns=0.015982 hold_slack_ns=0.005817 timed_endpoints=33998 exceptions=18 excepted_endpoints=13636 max_delays_ns=9.583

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
   * - grade tile
     - SIGNOFF PASS, 28 checks
     - +14.6 ps
     - +8.6 ps
     - 9.58 mW
   * - grade top
     - SIGNOFF PASS, 31 checks
     - +16.0 ps
     - +5.8 ps
     - 124.10 mW (at most 129 mW)

The grade's flat timing (``make g1200-flat-timing``, on the sign-off run's
extraction of both levels) gave the same figures as the working folder's
run on the same layouts: in ``func``, setup +0.9 ps at SS
(``u_export.head`` to ``ex_data[166]``) and hold +4.1 ps at SS
(``ld_data[342]``) and +8.1 ps at FF; in ``shift``, setup +201.4 ps at SS
and +521.2 ps at FF. ``bc_in`` into the fourth tiles had 175.7 ps
(``u_lane3``) and 174.0 ps (``u_lane7``) of setup in flat timing at SS, and
the clock check read 56.3 ps of skew over the registers and SRAMs of both
levels. The run's grade tile GDS (821a93b5...) and grade top GDS
(521d77c4...) are those of the second run and of the working folder.

Flat timing printed, and did not judge, that 105 drivers had no
parasitics. After the run, flat timing was given a check that every net
with a load has parasitics, which fails on a tile SPEF with one clock leaf
net left out (``make targets-check``), and ``make g1200-flat-timing`` and
``make eco1-flat-timing`` were run again with it on this run's build
folder: both pass with the same slacks. The grade's 105 drivers are the
unused carry outputs of eight adder cells in each tile (64) and 41 input
ports that the function does not read (``ahb_hwdata[31:1]``,
``ahb_htrans[0]`` and the reserved ``op_data[16:8]``); the ECO's 72 have no load either.

Byte for byte
-------------

All three runs rebuilt the base grade with the same files as the working
folder's builds of release 1.0.1 and as the release run of commit 3d89c11
(record *Sign-off order*):

.. list-table::
   :header-rows: 1

   * - File
     - sha256, all three runs
   * - tile GDS (``valu_lane.gds``)
     - 2ec582084626...
   * - tile views: SS, TT and FF Liberty, abstract
     - 5a227232841d..., 68f42d2ea410..., 2584f804b96a..., 926080bfb587...
   * - tile DEF
     - 03b623da2d0a...
   * - release 1.0.1 top DEF and GDS
     - 7a51a60044f3..., f2fe2f62f45d...
   * - ECO (release 1.1) DEF and GDS
     - 710d49a735b3..., 766a15abf709...

The tile's and release 1.0.1's GDS equal the hashes in release 1.0.1's
manifest. No record keeps the ECO's GDS hash from the release run of
release 1.1; the three runs here and that of commit 3d89c11 agree on it.
