1,200 MHz grade with spare cells
================================

Release 1.3 lays out the 1,200 MHz grade's tile and top again with spare
cells (specification, section *Spare cells*), and closes both levels with
them. The tile and top of commit cd47bfe are the grade's layouts; later
commits change neither. Every figure is at SS with 5% derates unless the
row says otherwise.

.. image:: valu_1200_spares.png

The picture is the grade's routed top with its spare cells highlighted, as
``make g1200-valu-image-spares`` draws it, scaled to 900 pixels wide. The
clusters stand in the spine's rows above and below the SRAMs, at the ends of
the pair channels, and in the west and east strips.

Tile
----

The tile's 15 clusters went in at their grid points, and none had to move or
be added. Placement read 4.1 ps better with them than without, and the
final stage read setup and hold better too.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - Release 1.2
     - Release 1.3, with spares
   * - cells after placement (taps included)
     - 14,851
     - 15,056
   * - placed, ideal clocks
     - -36.2 ps
     - -32.1 ps
   * - global routing overflow
     - none
     - none
   * - final stage, setup and hold
     - +2.7 ps, -4.8 ps
     - +4.4 ps, +0.4 ps
   * - sign-off, setup at SS and hold at FF
     - +14.6 ps, +8.6 ps
     - +12.2 ps, +10.2 ps
   * - power at TT
     - 9.58 mW
     - 9.73 mW
   * - static drop, VDD and VSS
     - 0.19%, 0.19%
     - 0.19%, 0.27%
   * - spare check
     - \-
     - 210 cells, every cell within 14.6 um of a cluster (18 um allowed)

The first whole sign-off of the tile with spares stopped in every check that
reads the netlist: each tie net had its tie cell's name, which sign-off's
netlist reader refuses (``Cannot add cell `\spare_c00_00_tie1' because a
signal with the same name was already created``). The tie nets are now named
``spare_CLUSTER_low``, and the tile's next whole sign-off passed all 28
checks. Its equivalence with the RTL (``make g1200-equiv``) and its
floorplan check pass with the spare flops in the chains.

Top
---

The top took four rounds, each judged at global routing and in the spare
check, and one whole sign-off of the first round.

.. list-table::
   :header-rows: 1

   * - Round
     - Clusters, cells
     - Overflow after repair
     - Final stage, setup and hold
   * - 1: grid reach 20 um, reach 23 um, clusters from the cells at
       global placement
     - 103, 824
     - 4 tracks at the SRAM pin edges (8 after the first route)
     - +10.0 ps, +10.2 ps
   * - 2: M6 without margin over the SRAMs
     - 103, 824
     - 5 tracks, vertical, at the south mouth of the ``y`` pair channel
     - \-
   * - 3: as 2, with M5 and M7 at 10%
     - 103, 824
     - 1 track
     - \-
   * - 4: reach 20 um from the new derivation, the launch registers moved
       before the spares, points of the rows in bins
     - 114, 912
     - 1 track, horizontal, at (307.8, 91.2) um
     - +10.0 ps, +10.3 ps

Round 4's layouts were signed off in the release run (record *Release
1.3*): SIGNOFF PASS with ``--release`` at both levels, the top with +2.7 ps
of setup on the ``ld_data[980]`` input, +10.3 ps of hold at FF, 126.83 mW
and a static drop of 1.47% on VDD and 1.39% on VSS.

The first round's whole sign-off passed every check that it reached
(``lock`` to ``ir``, 25 checks, static drop 1.30%) and was stopped before
``mutants`` and ``drc`` when the plan changed. The spare check then found
port buffers and repair buffers, which are placed after the spares, up to
31 um from any cluster, and the review of the plan found the reach too
long (rows R8-6 to R8-13 of the design review table). In round 4 the spares
serve every 4 um bin of the rows next to a cell or a port, aim 2 um inside
the reach, and placement stops if a bin is left out of reach.

Overflow at the SRAM pin edges
------------------------------

Release 1.2's top went to detailed routing with 2 tracks of overflow inside
the pin edge of ``u_rf_b0_w``, and round 1 with 4 at the pin edges of
``u_rf_b1_x`` and ``u_rf_b0_y``. Each was a horizontal gcell edge just
inside an SRAM, where M6 is the only horizontal layer, and the nets on it
were the pair's wiring turning west over the SRAM and pass-through wires,
nine on a capacity of eight. M6 kept a 10% margin there for the vias of
standard cells, and over an SRAM no cell stands. These trials followed:

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - After repair
   * - round 1's margins
     - 8 tracks
     - 4 tracks
   * - M6 without margin over the SRAMs, regions ending at the SRAM edges
     - 33 tracks; gcells that an SRAM only partly covers, in a region of
       their own, lost more than the margin
     - \-
   * - the same, with a band of 1.2 um around each SRAM
     - 5 tracks, vertical, ``y`` pair channel's south mouth
     - 5 tracks
   * - the band, with M5 and M7 kept at 15% outside the channels only
     - 137 tracks, on M5 and M7 at the channels' edges
     - 75 tracks
   * - the band, with M5 at 10%
     - 3 tracks
     - 1 track
   * - the band, with M5 and M7 at 10%, round 4's spares
     - 1 track
     - 1 track
   * - the same, with the band's edges on the gcell grid
     - 27 tracks
     - 11 tracks

The band with M5 and M7 at 10% is kept, and 1 track remains after repair on
round 4's layout, on a horizontal gcell edge just south of ``u_rf_b0_w``
where the east pair channel's wiring leaves its mouth. The M6 overflow at
the pin edges, the class that release 1.2 left, is gone. Trials whose
reach an edit slip had set to 18 um placed 123 to 148 clusters, most of
them along the SRAM band's edges, and left 5 to 26 tracks and 4,440 to
5,478 hold buffers at the tree stage, against 3,042 in round 4: clusters
there take the room that the channels' wiring needs on its way out. Detailed routing ended
with no violation.

Export data
-----------

Flat timing read the export data outputs at +0.9 ps and the top's sign-off
at +16.0 ps. The two figures came from different paths: sign-off's +16.0 ps
is the counters' path from ``u_counters.events[2]`` to
``u_counters.exports[31]``, which flat timing read at +15.9 ps. Sign-off reads
``ex_data[166]`` at +57.1 ps. On that path the data arrival is the same on
both sides to 0.2 ps, and the difference is the reference of the output
budget (record *Flat timing against sign-off*, section *Port budgets from
the mean*). From the specification's mean the class has +17.2 ps. Flat
timing now counts every budget from the mean.

Not checked
-----------

No fix was tried on the spares. The reach is derived, not measured on a
changed layout. The channels' write-data paths keep 50.5 ps in flat timing,
less than a fix from a mouth cluster costs, so a fix on them inside a
channel needs base layers.
