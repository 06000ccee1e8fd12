Release 1.4
===========

Release 1.4 is functional ECO 2 in both grades (record *ECO 2 in both
grades*): ``SB_HOLD`` and ``BANK_HOLD`` count a cycle in which D reads a
uniform entry whose write is booked as the specification's rule 1 says. It
was signed off by one ``make signoff RELEASE=1`` from a clean checkout of
commit caf122f placed beside the locked limits, with an empty build folder
and HOME, which rebuilt the starts (release 1.0.1's top, ECO 1 and the
grade's release 1.3 top) byte for byte, made ECO 2 on each grade's start,
signed off both tiles and both ECO 2 tops with ``--release``, and ran every
own script on the ECO 2 layouts. The run took 6,795 s on 15 cores and
every step passed.

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               11:55:45 11:56:37     52  passed
     signoff-lane             11:56:37 12:11:26    889  passed
     valu-final               11:56:37 11:58:55    138  passed
     valu-image-route         11:58:55 11:59:20     25  passed
     eco1                     11:59:20 12:00:57     97  passed
     eco1-handoff             12:00:57 12:02:11     74  passed
     eco2                     12:02:11 12:03:10     59  passed
     signoff-eco2             12:11:30 13:30:12   4722  passed
     eco2-handoff             12:03:10 12:04:28     78  passed
     eco2-handoff-check       12:04:28 12:05:35     67  passed
     eco2-targets             12:05:35 12:05:40      5  passed
     eco2-flat-timing         12:05:40 12:06:21     41  passed
     scan-sim                 12:06:21 12:06:30      9  passed
     eco2-scan-sim-valu       12:06:30 12:06:50     20  passed
     eco2-xprop-sim           12:06:50 12:07:01     11  passed
     eco2-bench-four-state    12:07:01 12:07:29     28  passed
     g1200-lane-views         12:07:29 12:08:30     61  passed
     g1200-signoff-lane       12:08:30 12:25:31   1021  passed
     g1200-valu-final         12:08:30 12:13:58    328  passed
     g1200-valu-image-route   12:13:58 12:14:28     30  passed
     g1200-eco2               12:14:28 12:15:31     63  passed
     g1200-signoff-eco2       12:25:31 13:48:15   4964  passed
     g1200-eco2-handoff       12:15:31 12:16:59     88  passed
     g1200-eco2-handoff-check 12:16:59 12:18:36     97  passed
     g1200-eco2-targets       12:18:36 12:18:44      8  passed
     g1200-eco2-spares-check  12:18:44 12:20:18     94  passed
     g1200-scan-sim           12:20:18 12:20:28     10  passed
     g1200-eco2-scan-sim-valu 12:20:28 12:20:51     23  passed
     g1200-eco2-xprop-sim     12:20:51 12:21:01     10  passed
     g1200-eco2-bench-four-state 12:21:01 12:21:35     34  passed
     g1200-eco2-flat-timing   13:48:16 13:49:00     44  passed
   run_steps: 6795 s in all
   run_steps: every step passed
   signoff: with --release exit 0

The verdict lines:

::

   SIGNOFF PASS valu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS valu_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS valu_1200_eco2: 31 passed; not applicable: antenna, rebuilt, faults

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
   * - base grade's top, ECO 2 (29 cells added on release 1.1's top)
     - SIGNOFF PASS, 31 checks
     - +25.1 ps (``ld_data[745]``)
     - +7.8 ps
     - 109.18 mW
   * - grade tile with spares
     - SIGNOFF PASS, 28 checks
     - +12.2 ps
     - +10.2 ps
     - 9.73 mW
   * - grade top, ECO 2 in metal alone on release 1.3's top
     - SIGNOFF PASS, 31 checks
     - +3.6 ps (``ld_data[980]``)
     - +10.3 ps
     - 126.84 mW (at most 129 mW)

The grade's ECO 2 top's checks, in the order the run ended them, and its
figures:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  crossings    8 of 8 items passed, 324 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 1233 s
   PASS  parasitics   3 of 3 items passed, 1320 s
   PASS  electrical   13 of 13 items passed, 1321 s
   PASS  slack        42 of 42 items passed, 1322 s
   PASS  corners      11 of 11 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1703 s
   PASS  coverage     3 of 3 items passed, 1874 s
   PASS  bench        16 of 16 items passed, 2147 s
   PASS  macros       15 of 15 items passed, 2149 s
   PASS  power        4 of 4 items passed, 2177 s
   PASS  ir           2 of 2 items passed, 2632 s
   PASS  gatesim      24 of 24 items passed, 2847 s
   PASS  exceptions   3 of 3 items passed, 2933 s
   PASS  clocks       16 of 16 items passed, 2934 s
   PASS  constrained  19 of 19 items passed, 2934 s
   PASS  sdc          21 of 21 items passed, 2939 s
   PASS  mutants      2 of 2 items passed, 4489 s
   PASS  drc          3 of 3 items passed, 4956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ops_per_cycle=1 bench_mixed_ops_per_cycle=0.836 synth_cells=13947 die_area_um2=84967 core_area_um2=83772 cell_area_um2=4375.4 wire_length_um=1.0564e+06 power_mw=126.84 period_ns=0.833 setup_slack_ns=0.003569 hold_slack_ns=0.010313 timed_endpoints=34319 exceptions=18 excepted_endpoints=13957 max_delays_ns=9.583

Byte for byte
-------------

Every layout of the run equals the working folder's on which the figures
were recorded (commit caf122f): the base tile's DEF (03b623da...) and GDS
(2ec58208...), release 1.0.1's top DEF (7a51a600...) and GDS (f2fe2f62...),
ECO 1's DEF (710d49a7...) and GDS (766a15ab...), the grade's tile GDS
(8f300a4a...) and release 1.3 top GDS (f59965f4...), the same checksums as
the release runs of 1.1, 1.2 and 1.3; and ECO 2's DEF and GDS in the base
grade (22886f0c..., 9ae983fb...) and in the grade (581e795b...,
63006e44...). The starts' own sign-offs are not in this run: the
whole run on release 1.3's steps at commit fab80bd, on the same machine, gave
SIGNOFF PASS for release 1.0.1's top (30 checks), ECO 1 (31) and the
grade's release 1.3 top (31) on the same checksums (record *ECO 2 in both
grades*). The hand-off sets' manifests name release 1.4 and commit caf122f
with a clean working tree.

Own scripts
-----------

Every own script passed on both grades' ECO 2 layouts. On the grade:

* ``make g1200-eco2-spares-check``: the tile's 210 spares as recorded, every
  tile cell within 14.6 um of a cluster (18 um allowed); at the top, the 29
  spares that ECO 2 used are gates of the record that drive the patch, the
  list holds the 883 others, every cell but the port buffers lies within
  19.3 um of a cluster (20 um allowed) and every channel cell within 39.4 um
  of a mouth cluster (40 um allowed); the tile's 14 broken copies and the
  top's 15, the new one listing a free spare as used, each failed as it
  must.
* Flat timing on sign-off's extraction, with the port budgets counted from
  the mean: in ``func``, setup +16.1 ps at SS and +125.0 ps at FF, hold
  +27.7 ps at SS and +10.2 ps at FF; in ``shift``, setup +188.8 ps at SS.
  ``bc_in`` into the fourth tiles had 167.1 ps (``u_lane3``) and 173.5 ps
  (``u_lane7``) of setup at SS, the register reads 37.9 ps and the results
  into the SRAMs 50.5 ps. The clock check read 34.0 ps of skew over the
  registers and SRAMs of both levels and 616.2 ps of insertion delay at the
  port reference.
* The hand-off set of 21 files (``valu_spares.lst`` now lists the free
  spares) and its manifest naming release 1.4, commit caf122f and a clean
  tree; its checks and their broken copies, and the drop-in check against
  release 1.1's abstract; the targets, the scan shift through the routed
  top, the reset simulation and the four-state runs (36 of 36).

On the base grade, the hand-off set of 19 files and its checks, the
targets, scan shift, reset simulation and the four-state runs (36 of 36)
passed, and flat timing on the router's extraction read, in ``func``, setup
+12.5 ps at SS and +167.1 ps at FF and hold +25.2 ps at SS and +7.9 ps at
FF, as in release 1.1.

Not checked
-----------

The release run does not sign off the ECOs' starts again (see above). The
bench checks the split of ``SB_HOLD`` and ``BANK_HOLD`` only in directed
cases (design review row R9-2), and the main bench misses two drawn mutants
that change no output, which the SRAM access monitor catches.
