Sign-off order
==============

A top's sign-off reads the sign-off run of the tile that it instantiates:
its ``levels`` check needs a passing tile run on the same GDS and RTL, and
its power counts each tile with that run's power. ``make signoff`` started
the tile's sign-off and the released top's in the background, each as soon
as its layout was built, so nothing made the top wait for the tile.

The failing run
---------------

A clean ``make signoff RELEASE=1`` of commit 9786f30 beside the locked
limits, in an empty build folder, ran 3,074 s and failed. The tile's
sign-off gave SIGNOFF PASS (28 checks) and the ECO's SIGNOFF PASS (31),
but the released top's failed two checks:

::

   levels: valu_lane: no run of its own has judged this GDS
   record: power_mw: 42.616, recorded as 109.12

The top's sign-off had started at 01:52:14 and the tile's ended at
02:00:07, so the top found no tile run and counted the tiles with their
Liberty power alone. The ECO's sign-off, which started after the tile's
had ended, passed, and ``make signoff-valu SIGNOFF_FLAGS=--release`` on the
same build after the tile's run gave SIGNOFF PASS (30) with 8.313 mW for
each tile. The release run of release 1.1 had passed because its tile's
run happened to end first.

Fix
---

The steps of ``make signoff`` now run through ``flow/run_steps.sh``. A step
written ``STEP@A`` starts only once step ``A`` has ended, and only if ``A``
passed; a step marked ``+`` runs in the background. Both tops' sign-offs
wait for the tile's, and still run side by side, and the builds still
overlap the sign-offs. If the tile's sign-off fails, neither top's starts,
and ``make signoff`` names all three and fails. The runner prints the start,
end and result of every step.

The clean run
-------------

``make signoff RELEASE=1`` of commit 3d89c11 from a clean checkout beside
the locked limits, in an empty build folder, with its own empty home, ran
6,849 s and passed every step:

::

   run_steps: step, start and end (UTC), seconds, result
     lane-views               04:06:17 04:07:40     83  passed
     signoff-lane             04:07:40 04:28:15   1235  passed
     valu-final               04:07:40 04:11:18    218  passed
     valu-image-route         04:11:18 04:11:55     37  passed
     signoff-valu             04:28:16 05:47:29   4753  passed
     eco1                     04:11:56 04:14:29    153  passed
     signoff-eco1             04:28:19 05:54:29   5170  passed
     eco1-handoff             05:54:29 05:55:53     84  passed
     eco1-handoff-check       05:55:53 05:57:47    114  passed
     eco1-targets             05:57:47 05:57:53      6  passed
     eco1-flat-timing         05:57:53 05:58:51     58  passed
     scan-sim                 05:58:51 05:59:09     18  passed
     eco1-scan-sim-valu       05:59:09 05:59:38     29  passed
     eco1-xprop-sim           05:59:38 05:59:48     10  passed
     eco1-bench-four-state    05:59:48 06:00:26     38  passed
   run_steps: every step passed

The released top's sign-off started one second after the tile's ended, and
the ECO's four seconds after; both had been built and waiting since 04:11
and 04:14.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, with ``--release``
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - tile
     - SIGNOFF PASS, 28 checks
     - +22.1 ps
     - +7.4 ps
     - 8.31 mW
   * - release 1.0.1 top
     - SIGNOFF PASS, 30 checks (``levels`` and ``record`` among them)
     - +24.6 ps
     - +9.6 ps
     - 109.12 mW
   * - ECO, release 1.1
     - SIGNOFF PASS, 31 checks
     - +24.7 ps
     - +7.8 ps
     - 109.17 mW

Every own script passed on the ECO's layout: the hand-off set and its
checks, the layout targets, flat timing in both modes at SS and FF, the
scan shift through the tile and through all 12 chains of the top (each also
failing on a broken chain, as it must), the reset simulation from unknown
values, and the patched bench in four states.

Step times before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - 9786f30 (failed)
     - 3d89c11
   * - released top's sign-off starts
     - 01:52:14, before the tile's ended
     - 04:28:16, 1 s after the tile's ended
   * - tile's sign-off ends
     - 02:00:07
     - 04:28:15
   * - whole run
     - 3,074 s, FAIL
     - 6,849 s, PASS

The rebuilt release 1.0.1 GDS (sha256 f2fe2f62...) and the tile's GDS
(2ec58208...) equal those in the manifest of release 1.0.1 (record
*Release 1.0.1*). The ECO's GDS of this run (766a15ab...) was not compared
with that of the release run of release 1.1, whose hash no record keeps.
