Release 1.2
===========

Release 1.2 adds the 1,200 MHz grade of release 1.1 (record *1,200 MHz
grade, closure*) and keeps the 1,066.67 MHz grade as released. It was
signed off by two runs, each from a clean clone placed beside the locked
limits, with an empty build folder and an empty HOME.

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
   commit c8c2630, whose launch registers are spread over a grid.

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

Byte for byte
-------------

Both runs rebuilt the base grade with the same files as the working
folder's builds of release 1.0.1 and as the release run of commit 3d89c11
(record *Sign-off order*):

.. list-table::
   :header-rows: 1

   * - File
     - sha256, both runs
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
release 1.1; the two runs here and that of commit 3d89c11 agree on it.
