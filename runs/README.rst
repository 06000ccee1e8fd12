Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty. WNS
and TNS are setup slack, hold is the worst hold slack, and overflow is global
routing overflow. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - c3f2c0a
     - tile
     - synthesis
     - +16 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 1,945
     - First synthesis of the tile
   * - tile route, first whole sign-off (FAIL on record alone)
     - f17027c
     - tile
     - GDS and views, sign-off
     - +29.0
     - 0
     - +8.8
     - 0
     - 0
     - 2,268
     - Lane tile clock tree, routing and sign-off
   * - tile route, whole sign-off after the record (PASS)
     - f17027c
     - tile
     - GDS and views, sign-off
     - +29.0
     - 0
     - +8.8
     - 0
     - 0
     - 2,268
     - Lane tile clock tree, routing and sign-off
   * - top placement and global route
     - 938bc90
     - top
     - global route
     - -32.0
     - -48.7
     - \-
     - 370
     - \-
     - 4,634 (top logic)
     - Top placement and global route
   * - top on the routed tile's views, chains stitched, crosstalk cures off
     - 5924cb1
     - top
     - placement, global route estimate
     - -43.1
     - -53.5
     - \-
     - 628
     - \-
     - \-
     - Top placement and global route
   * - top, rows off the pin edges, channel mouths thinned
     - 5924cb1
     - top
     - GDS
     - +22.4
     - 0
     - +7.3
     - 21
     - 0
     - 3,779 (top logic)
     - Top placement and global route
   * - top, SRAM clocks on ungated leaves, root lengthened, whole sign-off (FAIL on static drop)
     - 5924cb1
     - top
     - GDS, sign-off
     - +9.2 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 4
     - 0
     - 3,708 (top logic)
     - Top clock tree and routing
   * - top, load and export buffers changed, grid from the tile pins, hold repaired on the extracted wires, whole sign-off (FAIL on two stale pending rows alone)
     - e34d92f
     - top
     - GDS, sign-off
     - +44.9 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 2
     - 0
     - 3,741 (top logic)
     - Top supply grid, last RTL changes and closure
   * - ``make signoff`` from a clean checkout: tile and top rebuilt, whole sign-off of each (PASS, PASS), own scripts
     - 836adf9
     - tile and top
     - GDS, sign-off
     - tile +29.0, top +44.9 (sign-off)
     - 0
     - tile +8.8, top +9.8 (sign-off)
     - tile 0, top 2
     - 0
     - tile 2,268, top 3,741 (top logic)
     - Top supply grid, last RTL changes and closure
   * - top on the masked-sign tile, east pair channel at 10.4, 13, 15.1 and 17 um
     - b2879cc
     - top
     - global route and repair
     - \-
     - \-
     - \-
     - 5, 1, 0, 1 tracks
     - \-
     - \-
     - Release 1.0
   * - ``make signoff`` from a clean checkout beside the locked limits: release 1.0 (PASS, PASS, lock and goals compared), hand-off set and its checks, flat timing in both modes, four-state runs
     - 5fa91cb
     - tile and top
     - GDS, sign-off, hand-off set
     - tile +22.1, top +44.6 (sign-off)
     - 0
     - tile +7.4, top +11.1 (sign-off)
     - tile 0, top 0
     - 0
     - tile 2,293, top 3,862 (top logic)
     - Release 1.0
   * - top with the edge rows removed, whole sign-off with ``--release`` on the working tree (FAIL on record alone: setup and excepted endpoints moved)
     - 87953d8
     - top
     - GDS, sign-off
     - +24.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 3,880 (top logic)
     - Release 1.0.1
   * - ``make signoff RELEASE=1`` from a clean checkout beside the locked limits: release 1.0.1 (PASS, PASS with ``--release``), shift models, hand-off set read back
     - 09d8335
     - tile and top
     - GDS, sign-off, hand-off set
     - tile +22.1, top +24.6 (sign-off)
     - 0
     - tile +7.4, top +9.6 (sign-off)
     - tile 0, top 0
     - 0
     - tile 2,293, top 3,880 (top logic)
     - Release 1.0.1
   * - first ECO layout, sign-off without the bench on the working tree (FAIL: ``equiv`` and ``rtl`` on three slave address registers, and the workload read EX_HOLD as 256 in ``ir``; stopped before ``drc``)
     - 5032ce6
     - ECO of the top
     - ECO, sign-off
     - +13.3 (flow)
     - 0
     - +6.7 (flow)
     - \-
     - \-
     - \-
     - Release 1.1
   * - ECO with the cones proved, ``equiv`` and ``frozen``, then the recorded figures (bench, size, placement, slack, exceptions, constrained, routing, power, frozen) with ``--record``
     - 6b31e29
     - ECO of the top
     - ECO, sign-off in part
     - +24.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - \-
     - \-
     - 3,918 (top logic)
     - Release 1.1
   * - ``make signoff RELEASE=1`` from a clean checkout beside the locked limits: release 1.0.1 rebuilt and the ECO made on it, tile, top and ECO (PASS, PASS, PASS, all with ``--release``), own scripts and hand-off set on the ECO's layout
     - a2f80a9
     - tile, top and ECO
     - GDS, sign-off, hand-off set
     - tile +22.1, top +24.6, ECO +24.7 (sign-off)
     - 0
     - tile +7.4, top +9.6, ECO +7.8 (sign-off)
     - tile 0, top 0
     - 0
     - tile 2,293, top 3,880, ECO 3,918 (top logic)
     - Release 1.1
   * - ``make signoff RELEASE=1`` from a clean checkout of the release 1.1 design beside the locked limits (FAIL: the released top's ``levels`` and ``record``, its sign-off having started before the tile's ended; tile and ECO PASS)
     - 9786f30
     - tile, top and ECO
     - GDS, sign-off
     - tile +22.1, ECO +24.7 (sign-off)
     - \-
     - tile +7.4, ECO +7.8 (sign-off)
     - \-
     - \-
     - \-
     - Sign-off order
   * - ``make signoff RELEASE=1`` with each top's sign-off after the tile's, from a clean checkout beside the locked limits (PASS, PASS, PASS, all with ``--release``; every own script)
     - 3d89c11
     - tile, top and ECO
     - GDS, sign-off, hand-off set
     - tile +22.1, top +24.6, ECO +24.7 (sign-off)
     - 0
     - tile +7.4, top +9.6, ECO +7.8 (sign-off)
     - tile 0, top 0
     - 0
     - tile 2,293, top 3,880, ECO 3,918 (top logic)
     - Sign-off order
   * - 1,200 MHz grade tile, first pass at 833 ps with scaled budgets, whole sign-off with ``--record`` (PASS)
     - fed1ebc
     - grade tile
     - GDS and views, sign-off
     - +15.6 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 2,332
     - 1,200 MHz grade, first pass
   * - 1,200 MHz grade top, first pass at 833 ps on the first-pass tile, with the grade's repair settings; whole sign-off (FAIL on ``record`` alone, no rows yet)
     - 2556088
     - grade top
     - GDS, sign-off
     - +17.8 (sign-off), +7.9 (flow)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 4,206 (top logic)
     - 1,200 MHz grade, first pass
   * - 1,200 MHz grade top, first pass, whole sign-off after its figures were recorded (PASS, without ``--release``)
     - 2556088
     - grade top
     - GDS, sign-off
     - +17.8 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 4,206 (top logic)
     - 1,200 MHz grade, first pass
   * - 1,200 MHz grade tile at the derived budgets, whole sign-off (PASS)
     - 6d74200
     - grade tile
     - GDS and views, sign-off
     - +14.6 (sign-off), +2.7 (flow)
     - 0
     - +8.6 (sign-off), -4.8 (flow)
     - 0
     - 0
     - 2,336
     - 1,200 MHz grade, closure
   * - 1,200 MHz grade top on the closed tile, before the first-hop fix (flow only)
     - 6d74200
     - grade top
     - GDS
     - +5.0 (flow)
     - 0
     - +11.3 (flow)
     - 2 tracks before repair's reroute, then left to detailed routing
     - 0
     - \-
     - 1,200 MHz grade, closure
   * - 1,200 MHz grade top with the launch registers between the rows and the first-hop bound; whole sign-off (FAIL: setup -1.1 ps, one slew)
     - 70d72fa
     - grade top
     - GDS, sign-off
     - -1.1 (sign-off), +3.8 (flow)
     - -1.5
     - +11.4 (sign-off)
     - 1 track, left to detailed routing
     - 0
     - \-
     - 1,200 MHz grade, closure
   * - 1,200 MHz grade top with setup, slew and load repair on the extracted wires; figures recorded, whole sign-off
     - 1c31871
     - grade top
     - GDS, sign-off
     - +1.2 (sign-off), +4.4 (flow), +1.0 (flat)
     - 0
     - +11.4 (sign-off), +10.8 (flat, FF)
     - 1 track, left to detailed routing
     - 0
     - 3,989 (top logic)
     - 1,200 MHz grade, closure
   * - 1,200 MHz grade top with the launch registers spread over a grid; figure checks with ``--record``
     - c8c2630
     - grade top
     - GDS, sign-off (figures)
     - +16.0 (sign-off), +6.4 (flow), +0.9 (flat)
     - 0
     - +5.8 (sign-off), +8.1 (flat, FF)
     - 3 tracks (2 after repair), left to detailed routing
     - 0
     - 4,073 (top logic)
     - 1,200 MHz grade, closure
   * - release run ``make signoff RELEASE=1`` (base grade and grade tile PASS; grade top of 1c31871 failed ``ir`` and was stopped)
     - 19bc70c
     - all
     - GDS, sign-off with ``--release``
     - base tile +22.1, 1.0.1 top +24.6, ECO +24.7, grade tile +14.6
     - 0
     - +7.4, +9.6, +7.8, +8.6
     - \-
     - 0
     - \-
     - Release 1.2
   * - release run ``make signoff-g1200 RELEASE=1`` (grade tile PASS; grade top 30 checks passed, ``record`` failed on a stale row)
     - 91baf0a
     - grade
     - GDS, sign-off with ``--release``
     - tile +14.6, top +16.0
     - 0
     - tile +8.6, top +5.8
     - 3 tracks (2 after repair) at the top, left to detailed routing
     - 0
     - 2,336 and 4,073
     - Release 1.2
   * - release run ``make signoff RELEASE=1`` (SIGNOFF PASS at all five levels; every own script passed)
     - 5f6c099
     - all
     - GDS, sign-off with ``--release``
     - base tile +22.1, 1.0.1 top +24.6, ECO +24.7, grade tile +14.6, grade top +16.0 (flat +0.9)
     - 0
     - +7.4, +9.6, +7.8, +8.6, +5.8 (flat +4.1 at SS, +8.1 at FF)
     - 3 tracks (2 after repair) at the grade top, left to detailed routing
     - 0
     - grade 2,336 and 4,073
     - Release 1.2
   * - 1,200 MHz grade tile with spare cells, whole sign-off (FAIL: every check that reads the netlist, on tie nets named like their tie cells)
     - working tree before cd47bfe
     - tile
     - GDS, sign-off
     - \-
     - \-
     - \-
     - none
     - \-
     - \-
     - 1,200 MHz grade with spare cells
   * - 1,200 MHz grade tile with spare cells and tie nets renamed, whole sign-off (PASS, 28 checks)
     - layout of cd47bfe
     - tile
     - GDS, sign-off
     - +12.2
     - 0
     - +10.2
     - none
     - 0
     - 2,371
     - 1,200 MHz grade with spare cells
   * - 1,200 MHz grade top, spares of round 1 (103 clusters), whole sign-off stopped before ``mutants`` and ``drc`` (25 checks passed)
     - working tree before cd47bfe
     - top
     - GDS, sign-off
     - \-
     - 0
     - \-
     - 4 tracks after repair, left to detailed routing
     - \-
     - \-
     - 1,200 MHz grade with spare cells
   * - 1,200 MHz grade top, trials of the routing margins and spare settings (global route and flow only)
     - working tree before cd47bfe
     - top
     - global route, final stage
     - +2.3 to +10.0 (flow)
     - 0
     - \-
     - 1 to 137 tracks, see the record
     - \-
     - \-
     - 1,200 MHz grade with spare cells
   * - 1,200 MHz grade, both levels with spares (round 4), figure checks with ``--record``
     - cd47bfe
     - grade
     - GDS, sign-off of some checks
     - tile +12.2, top +2.7 (``ld_data[980]``)
     - 0
     - tile +10.2, top +10.3
     - 1 track after repair at the top, left to detailed routing
     - \-
     - 2,371 and 4,375
     - 1,200 MHz grade with spare cells
   * - release run ``make signoff RELEASE=1`` (SIGNOFF PASS at all five levels, the grade with spare cells; every own script passed)
     - 1d2104c
     - all
     - GDS, sign-off with ``--release``
     - base tile +22.1, 1.0.1 top +24.6, ECO +24.7, grade tile +12.2, grade top +2.7 (flat +16.1)
     - 0
     - +7.4, +9.6, +7.8, +10.2, +10.3 (flat +27.7 at SS, +10.2 at FF)
     - 1 track after repair at the grade top, left to detailed routing
     - 0
     - grade 2,371 and 4,375
     - Release 1.3
   * - whole sign-off of release 1.3's steps on a new machine (every earlier layout rebuilt byte for byte; SIGNOFF PASS at all five levels)
     - fab80bd
     - all
     - GDS, sign-off
     - base tile +22.1, 1.0.1 top +24.6, ECO 1 +24.7, grade tile +12.2, grade top +2.7
     - 0
     - +7.4, +9.6, +7.8, +10.2, +10.3
     - 1 track after repair at the grade top, left to detailed routing
     - 0
     - grade 2,371 and 4,375
     - ECO 2 in both grades
   * - ECO 2, base grade: 29 new cells on ECO 1's routed top
     - afecb24
     - top
     - ECO stage
     - +12.6 (event registers +193.1)
     - 0
     - +7.9
     - \-
     - 0
     - \-
     - ECO 2 in both grades
   * - ECO 2, 1,200 MHz grade in metal alone, trial 1: nearest spare to each gate's estimate
     - working tree before afecb24
     - top
     - ECO stage
     - -126.0 (``events[3]``)
     - \-
     - +10.3
     - \-
     - 0
     - \-
     - ECO 2 in both grades
   * - ECO 2, 1,200 MHz grade, trials 2 and 3: spares by depth along the line, with and without other forms of a gate
     - working tree before afecb24
     - top
     - ECO stage
     - +5.7 and -8.2 (``events[3]``)
     - \-
     - +10.3
     - \-
     - 0
     - \-
     - ECO 2 in both grades
   * - ECO 2, 1,200 MHz grade, trial 4: then moves and swaps that shorten the wires (the layout)
     - afecb24
     - top
     - ECO stage
     - +10.1 (event registers +98.7)
     - 0
     - +10.3
     - \-
     - 0
     - \-
     - ECO 2 in both grades
   * - ECO 2 of both grades, whole sign-offs with ``--record`` (SIGNOFF PASS, 30 checks each)
     - 6d50743
     - top
     - GDS, sign-off
     - base +25.1 (``ld_data[745]``), grade +3.6 (``ld_data[980]``)
     - 0
     - +7.8, +10.3
     - \-
     - 0
     - 3,921 and 4,375
     - ECO 2 in both grades
   * - release run ``make signoff RELEASE=1`` (SIGNOFF PASS at both tiles and both ECO 2 tops; every own script passed)
     - caf122f
     - all
     - GDS, sign-off with ``--release``
     - base tile +22.1, base ECO 2 +25.1, grade tile +12.2, grade ECO 2 +3.6 (flat +16.1)
     - 0
     - +7.4, +7.8, +10.2, +10.3 (flat +27.7 at SS, +10.2 at FF)
     - 1 track after repair at the grade's start top, left to detailed routing
     - 0
     - 3,921 and 4,375
     - Release 1.4
