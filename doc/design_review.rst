Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, and the changed power grid of the top (rows R3) again later.
Rows R4 are faults found in the design after its first sign-off, rows R5
faults in the hand-off set of release 1.0, and rows R6 faults found while
making the functional ECO of release 1.1. Rows R7 are faults in the budgets
of the 1,200 MHz grade: R7-1 to R7-3 found in a review of the grade's plan,
R7-4 to R7-11 in a review of the specification's section on the grade by a
reviewer who had no part in it, and R7-12 to R7-16 while closing the
grade's layouts. Rows R8 are faults in the spare cells of release 1.3:
R8-1 to R8-5 found in a review of the job's plan, R8-6 to R8-13 in a review
of the specification's section *Spare cells* and its scripts by a reviewer
who had no part in them, and R8-14 to R8-18 while laying out the grade with
its spares. Rows R9 are faults found in making functional ECO 2 of release
1.4: R9-1 in the released design, R9-2, R9-3 and R9-7 while writing its test,
R9-4 to R9-6 while laying it out in both grades. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. A cover marked *not yet* has no run behind it so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Write edges booked at acceptance: after a bank-conflict operation
       (``DP4 r1.x, r0, r2``) slips its write by one edge, a later read of
       ``u_rf_b1_x`` meets that write on the single-port SRAM.
     - serious
     - Reads and the write are booked at issue in a slot table for each
       SRAM, and the write edge never moves.
     - bench run ``directed`` (case ``dr1``); RTL assertion that no SRAM is
       read and written at one edge
   * - DR-2
     - ``DP4 r5.x, r5, u3`` waits on its own pending write for ever;
       ``DP3 r0.w, r0, r0`` likewise.
     - serious
     - Sources are checked before the destination is booked.
     - bench run ``directed`` (cases ``dr2a``, ``dr2b``)
   * - DR-3
     - One pending bit cleared by the older of two writers lets a reader see
       the older value; across ports an export sends loaded data that
       earlier operations then overwrite.
     - serious
     - Acceptance order across both ports; a destination with a write in
       flight waits; a write waits for every earlier reader of its
       component.
     - bench run ``directed`` (cases ``dr3_two_writers``, ``dr3_op_load``,
       ``dr3_export_load``)
   * - DR-4
     - A load into the bank that a peak stream reads never finds a free edge;
       an export held behind writes stalls the in-order intake.
     - serious
     - Reads book only the SRAMs that their swizzles select; loads and
       exports book free edges; after eight cycles they hold the operation
       in D.
     - bench run ``workload`` (``mixed_ops_per_cycle``) and ``directed``
       (case ``dr4``: a load and an export during a peak stream finish within
       the bound)
   * - DR-5
     - A uniform load and the next object's DP4 on the same entry race.
     - serious
     - The active load's uniform entry is pending until its write is booked;
       readers read after it.
     - bench run ``directed`` (case ``dr5``)
   * - DR-6
     - The 20-cycle dependent read fails under contention, and a pending bit
       cleared late makes even the uncontended read A+16.
     - serious
     - Each booked write keeps its edge, and a reader reads right after it
       (A+14). The longest contended wait is stated in the specification
       (Latency and rate).
     - bench run ``directed`` (cases ``dr6_uncontended``,
       ``dr6_contended``)
   * - DR-7
     - Registered-only ports lose or repeat an export, and an AHB-Lite slave
       cannot insert wait states or an ERROR response.
     - serious
     - Outputs come from registers; inputs reach their first register
       through the handshake logic.
     - bench run ``directed`` (cases ``dr7_export_toggle``,
       ``dr7_export_random``, AHB-Lite wait and ERROR cases)
   * - DR-8
     - A transfer is taken at the first edge of a reset and lost.
     - serious
     - ``op_ready``, ``ld_ready`` and ``ex_valid`` are gated at once by the
       reset synchronizer's output.
     - bench runs ``reset_core`` and ``reset_both`` (resets at random
       offsets in mid-traffic; no handshake completes in reset)
   * - DR-9
     - A top tree balanced at the tile clock pins gives at least 140 ps of
       skew between top and tile registers.
     - serious
     - The top tree is balanced at the registers of both levels, with each
       tile's insertion delay counted at its clock pin.
     - the skew and insertion-delay script on flat timing of the routed top
       (``make flat-timing``: 63 ps of skew over both levels at SS, run on
       commit 5924cb1) and the top sign-off's clock checks
   * - DR-10
     - Flipped tiles land their pins half a pitch off the top's M4 tracks.
     - serious
     - The lower row's origin plus the tile height is 24 nm above a multiple
       of 48 nm.
     - the floorplan check in CI, which tests every tile pin against the
       top's track grid
   * - DR-11
     - A 10% derate on the typical-only SRAM view is too small at SS.
     - minor
     - The SRAM arcs are scaled by the kit's own ratio (1.45 at SS, 0.75 at
       FF) and marked as estimates.
     - placed timing of the top with the scaled arcs
   * - DR-12
     - About 800 ps of logic a cycle holds only with SLVT flops.
     - minor
     - The budgets are 740 ps inside a level and 600 ps across levels.
     - placed timing of the tile and the top at SS
   * - DR-13
     - About 2,300 wires cross the middle of the spine, two thirds of M6.
     - minor
     - Sparse M6 power straps over the tiles, M4 in the spine's logic rows,
       no detailed routing with overflow.
     - the top's global-route congestion report and picture
   * - DR-14
     - ``scan_en`` held constant in both modes leaves its paths untimed.
     - minor
     - In ``shift`` it is a timed input.
     - timing of the ``shift`` mode (early sign-off of both levels)
   * - DR-15
     - A fabric reset alone lets a transfer complete with OKAY.
     - minor
     - ``fab_rst_n`` is the bus reset that the master shares.
     - bench run ``reset_fab`` (fabric reset alone in mid-traffic)
   * - DR-16
     - A registered ``op_ready`` needs a skid entry.
     - minor
     - Two-entry intake.
     - bench run ``workload`` (``ops_per_cycle`` at 1.0)
   * - DR-17
     - The uniform SRAM was read before the hazard check ended.
     - minor
     - Every read counts from issue (DR-1).
     - bench run ``directed`` (case ``dr5``)
   * - DR-18
     - Spine buses came down to tile pins on M7, which tiles do not have.
     - minor
     - Lane-edge pins are on M5.
     - the floorplan check in CI (tile pin layers)
   * - R2-1
     - The first AHB-Lite access after a fabric reset is taken while the
       slave is still in reset and lost.
     - serious
     - The address-phase register has no reset and takes the access; the
       data phase waits until the slave leaves reset.
     - bench run ``reset_fab`` (case ``first_access``)
   * - R2-2
     - An operation issued on the edge after a bank-conflict operation enters
       the tiles at the same edge.
     - serious
     - No operation issues on the edge after a bank-conflict operation
       (issue rule 5).
     - bench run ``directed`` (case ``conflict_then_uniform``)
   * - R2-3
     - Loads accepted after a waiting operation take every free edge and
       starve it.
     - serious
     - A load dispatches only when every earlier operation has issued, so a
       later load never books an edge ahead of an earlier operation.
     - bench run ``directed`` (case ``load_stream``)
   * - R3-1
     - The longest M5 run inside a tile to a top M6 strap was given as 6.7
       um; each net's strap stands 1.6 um off its pair's centre, so it is
       8.07 um (VDD in ``u_lane4``), and its drop 1.45 times larger.
     - minor
     - The grid was laid out again: a pair crosses each tile at the middle
       of its pins, 0.54 um from each net's strap, and the power section gives
       the longest run (11.4 um) of the new pattern.
     - static drop of the top sign-off (``ir``)
   * - R3-2
     - The M6 budget counted 10 tracks under each strap; beside a wide wire
       the kit's spacing makes it 11 or 12 (404 of 3,611), and over the spine
       1,762 of 1,990 are left, so at least 538 spine wires go on M4 or M2.
     - minor
     - The floorplan section counts the spine's tracks (1,789 of 1,991 free
       with the new pattern), with M4 and M2 for the rest.
     - global route of the top (no overflow allowed)
   * - R3-3
     - The floorplan table gave a die of about 336 x 210 um and a spine of
       about 110 um; the feed points at x = 360.285 um lie outside such a die.
     - minor
     - The table gives the built sizes (367.632 x 231.12 um, spine 127.416
       um).
     - floorplan report of the top
   * - R3-4
     - Every M9 strap, and so every supply pin of the abstract, ran 9 nm past
       the die's north and south edges, and some M5 straps 23 nm.
     - minor
     - The grid stage trims the M5 to M9 straps and the supply pins to the
       die.
     - the LEF check of the hand-off set (``make handoff-check``); the
       blocked layers M1 to M5 still reach 23 nm past the south and north
       edges, which the integration notes state
   * - R3-5
     - The flow let detailed routing start with one track of overflow in the
       spine, against the floorplan section.
     - minor
     - M3 and M4 keep 10% margin, and blockages hold the cells in the SRAM
       pair channels and around the east pair to a share of the rows. The
       east pair's channel is 15.1 um wide, against 10.4 um for the others,
       because its two SRAMs' pins face each other across it and the
       write-data and export-bank multiplexers sit in it.
     - global route stage, which stops on any overflow; 0 tracks before and
       after repair in the release run
   * - R4-1
     - In a four-state simulation, a DP3 whose unused fourth term reads an
       SRAM output register with no defined value exports unknowns (bench
       runs ``float``, ``random`` seed 2, the seed-1 reset runs): the term's
       sign was not masked by the term's use.
     - minor
     - The sign of an unused term is masked by its use, as its magnitude
       already was.
     - ``make bench-four-state``; broken copy ``unmasked_sign`` in
       ``make bench-four-state-check``
   * - R4-2
     - From a random start state, the RTL assertions fired before the first
       reset.
     - minor
     - Each assertion waits until its clock domain has seen a reset.
     - ``make bench-four-state`` (every run from random starts); broken copy
       ``early_checks``
   * - R4-3
     - An SRAM read enable held on changes no output, so no bench run saw
       it.
     - minor
     - No design change: an SRAM access monitor, written from the slot
       rules, checks every SRAM enable against the requests that book it.
     - the extra bench of the top sign-off (``mutants``); broken copy
       ``read_held_on``
   * - R4-4
     - The tile's floorplan derived its height from the synthesized area, so
       a netlist change could add a row and move the top's die.
     - minor
     - Both outlines are stated in the flow; the tile's floorplan stops on a
       starting utilization outside 57% to 59%.
     - floorplan check in CI (``tests/floorplan``) and ``make targets``
       (outline of both levels)
   * - R5-1
     - The rows of the top's two side strips started on the die's south and
       north edges, so their rails, the via stacks to the M5 straps and the
       edge cells reached 23 nm past the outline in the abstract and in the
       GDS, where a parent's abutting shapes would short or break spacing.
     - major
     - The row pieces on those edges are removed, so the outermost rails
       stand one row inside. The GDS merge stops on any shape past the die.
     - ``make handoff-check`` (every shape of both abstracts inside SIZE;
       the GDS box equal to SIZE), each failing on a broken copy; the GDS
       merge stage of ``make valu-final``
   * - R5-2
     - The timing models described the functional mode only, so a parent
       could not time its scan chains into and out of the block, nor
       ``scan_en``.
     - major
     - A model of each mode at each corner, each from a session with one
       corner loaded.
     - ``make handoff-check`` (every arc of the four models against flat
       timing of the same mode and corner; broken shift model and the
       functional model read in shift both fail)
   * - R5-3
     - The GDS and the netlists of the hand-off set were copied and never
       read back, so a renamed cell, a missing tile or a net without
       parasitics would reach the parent unseen.
     - minor
     - The hand-off checks stream the GDS in and link both netlists with
       their SPEF, as a parent would.
     - ``make handoff-check`` (broken copies: renamed top cell, dropped
       tile, SPEF without one net, unknown cell)
   * - R6-1
     - The ECO found the registers that the patch changes by simulating the
       released and the patched synthesis on random values. Synthesis
       restructures about 4,000 cones, and three slave address registers
       whose change needs about 20 input bits at once looked unchanged after
       2^20 patterns, so the first ECO layout read a counter from the wrong
       index.
     - major
     - Every restructured cone that simulation cannot tell apart is proved
       equal as a miter by an SMT solver, and an undecided proof stops the
       ECO.
     - sign-off ``equiv`` of the ECO against the patched synthesis;
       ``make eco1-cones-check`` (broken dumps, a solver stopped after a
       second); the bench on the final netlist in the sign-off's ``ir``
       check, which read 256 from EX_HOLD on the first layout
   * - R6-2
     - The copied cones hung new loads on start nets, and a reset
       synchronizer's output took 16 fF and a 227 ps slope, which cost the
       ``ld_ready`` output path 110 ps.
     - minor
     - A start net that takes more than two new loads, or that repair had
       already buffered, gives its new loads a buffer of their own.
     - sign-off ``slack`` of the ECO
   * - R7-1
     - The broadcast kept the base grade's fixed split of 520 ps in and
       260 ps out. At 833 ps the two and the 28 ps of uncertainty take
       808 ps, which leaves 25 ps for a feed-through that measures 74 ps.
     - major
     - The tile's broadcast budgets are derived as a chain from the delays
       measured at 833 ps (specification, *1,200 MHz grade*).
     - flat timing of the grade, broadcast into ``u_lane3`` and
       ``u_lane7`` (+175.7 and +174.0 ps at SS on the closed layouts);
       grade tile sign-off at the derived budgets (record *1,200 MHz grade,
       closure*)
   * - R7-2
     - The ``rf_rdata`` budget of 480 ps rested on 320 ps of SRAM clock to
       output, where the constraints apply 348 ps at SS, and left out the
       SRAM clock arrival, up to 33 ps after the mean.
     - major
     - Every SRAM figure is taken from the constraints as applied and from
       the SRAM clock arrival that flat timing measures; the grade's
       ``rf_rdata`` budget is 540 ps.
     - flat timing, register reads into the tiles (+38.9 ps at SS on the
       grade's closed layouts, +77.3 ps on release 1.1); grade tile sign-off
       at 540 ps
   * - R7-3
     - A fix of the gap between flat timing and sign-off in the flow's
       extraction or scripts would change the base grade's databases,
       which must rebuild byte for byte.
     - minor
     - The grade's flat timing reads each level's sign-off extraction
       through make variables that only the grade's settings set; the base
       grade keeps the flow's extraction.
     - record *Flat timing against sign-off*; byte-for-byte rebuild of the
       base grade in the release run of release 1.2
   * - R7-4
     - A tile closed to 530 ps in and 195 ps out may take 80 ps in each
       feed-through, so the fourth tile can see 101 + 238 + 3 x 81 = 582 ps
       and the flat path misses by 52 ps. The first layout's own figures
       (530 ps against the 475 ps that the tile takes) already miss by
       55 ps in the lower row and 30 ps in the upper.
     - major
     - The budget is a chain: launch, first hop and three feed-throughs of
       the 80 ps budget within ``bc_in``. With ``bc_in`` at 475 ps and
       ``bc_out`` at 250 ps, the first hop may take at most 131 ps, which
       the top's layout must reach before the tile is closed.
     - flat timing of the grade's closed layouts, ``bc_in`` at every tile
       (fourth tiles by 471.4 ps) and the broadcast into both fourth tiles;
       the first hop alone is bounded only in the layout (R7-14)
   * - R7-5
     - The ``res_data`` budget took the w pair's wire with the w pair's
       30 ps of clock credit, while a bound of 499 ps of wire with the x
       pair's 8 ps gives 563.5 ps.
     - major
     - The budget is the largest over the pairs of each pair's own wire,
       setup and clock credit: 539.2 ps for the w pair and 532.6 ps for the
       x pair, so 540 ps holds.
     - flat timing, results to the SRAMs (+77.2 ps at SS, +47.1 ps of hold
       at FF on the closed layouts); grade tile sign-off at 540 ps
   * - R7-6
     - The SRAM's 10% was applied to its clock to output and not to its
       setup, and the specification did not say which rule holds.
     - minor
     - The rule is stated in Clocking: the corner ratio on every SRAM arc
       and check, and 10% of variation on the SRAM's delays only, as the
       standard cells get 5% on delays only. The constraints already apply
       it.
     - sign-off ``slack`` and ``corners`` of both grades' tops
   * - R7-7
     - Minimum delays of 0 at the tile ports do not cover the SRAM's hold
       on ``res_data`` at FF (37.5 ps, and the SRAM clock up to 25 ps after
       the mean), nor top registers clocked before the mean.
     - minor
     - ``res_data`` gets a minimum output delay of -65 ps, and the inputs
       driven by top registers -10 ps (the earliest top register is 8.3 ps
       before the mean at FF).
     - flat timing hold at FF (+8.1 ps on the closed layouts); grade tile
       sign-off at the new minimums (+8.6 ps of hold at FF)
   * - R7-8
     - The scan budgets between tiles subtracted the channel where it must
       be added: 240 ps out and 560 ps in miss by 10 ps in ``func``, and
       2,200 ps out and 2,700 ps in by 77 ps in ``shift``.
     - minor
     - The output budget is the period less the uncertainty and the input
       budget, plus the channel, rounded up: 250 ps and 2,300 ps.
     - flat timing of both modes (scan links into the tiles); grade tile
       sign-off at the new budgets
   * - R7-9
     - At 833 ps, 24 cycles of ``core_clk`` last 20.0 ns, so the stated
       minimum core reset of 24 cycles and 22.5 ns no longer agree.
     - minor
     - The grade's minimum is 28 cycles of ``core_clk`` (22.5 ns, set by
       six ``fab_clk`` cycles).
     - bench reset runs, which hold the core reset for 22.5 ns
   * - R7-10
     - No bound was stated for the data of the register crossing at
       833 ps, where the request's two ``core_clk`` edges take 1,666 ps.
     - minor
     - The bound of one ``core_clk`` period (833 ps) is stated, in both
       directions and without clock latencies.
     - sign-off ``crossings`` and ``exceptions`` of the grade's top
   * - R7-11
     - Naming SLVT in ``VT_LIST`` would let synthesis map onto it from the
       start, against the rule that SLVT comes only after RVT and LVT
       repair, and nothing capped the count before layout.
     - minor
     - SLVT is never named in ``VT_LIST``; it may enter only in a last
       in-place swap that stops before 25% of a level's cells.
     - ``make g1200-targets`` (0% SLVT at both levels of the closed
       layouts)
   * - R7-12
     - The router takes the budgets' reference register late at launch and
       early at capture, so it read each tile feed-through 36 ps short of
       the 80 ps that the specification gives it, and repaired on the
       difference.
     - major
     - The tile's layout constraints count ``bc_out``'s budget from the
       arrival that starts ``bc_in``'s, the late one for setup at SS and the
       early one for hold at FF; sign-off's reading is unchanged.
     - tile sign-off ``slack`` (feed-through +14.6 ps at SS)
   * - R7-13
     - A minimum input delay of 0 on ``rf_rdata`` put two hold buffers on
       each read path in the tile, and the top then missed setup by 57 ps
       on the register reads.
     - major
     - The minimum is 100 ps, since an SRAM's data can't change sooner than
       137 ps after the mean at FF.
     - top sign-off ``slack``; flat timing hold at FF, register reads
   * - R7-14
     - Each broadcast launch register stood beside one tile row, and the hop
       to the other row ran on INVx1 stages, so ``bc_in`` reached the fourth
       tiles 56 to 64 ps after the tile's 475 ps budget.
     - major
     - The grade's placement moves each launch register midway between its
       two first tiles, and its layout constraints bound the first hop at
       232 ps.
     - flat timing of the grade, ``bc_in`` at every tile (fourth tiles by
       471.4 ps on sign-off's extraction)
   * - R7-15
     - Sign-off picks the budgets' reference register from its own
       extraction, and read a load port path 5 ps worse than the flow's
       final stage.
     - minor
     - The grade's repair on the extracted wires keeps 10 ps of setup
       margin.
     - top sign-off ``slack``
   * - R7-16
     - With every broadcast launch register moved to the same midpoint, the
       156 registers and their drivers were packed into 5 x 14 um, and the
       top's static drop on VDD reached 1.518% against 1.5%.
     - major
     - The registers spread over a grid of 12 columns and 13 rows west of
       the midpoint.
     - top sign-off ``ir`` (1.37% on VDD and VSS)
   * - R8-1
     - A spare flop kept apart from the clock tree, the chains and
       ``scan_en`` is a register that the timing, floorplan and scan checks
       find unclocked or off a chain.
     - serious
     - Each spare flop is joined to its domain's clock port before the tree
       is built and to ``scan_en``, and the stitcher takes it into a chain;
       only its data input is tied.
     - tile and top sign-off of release 1.3 (``clocks``, ``structure``);
       floorplan check; ``make g1200-spares-check``
   * - R8-2
     - Later placement, repair and legalization move, resize or remove
       spares that nothing holds.
     - serious
     - Spares are fixed where they are placed, and the gates and tie cells
       are kept from resizing and removal. Flops stay free for the tree.
     - ``make g1200-spares-lane`` and ``g1200-spares-valu`` (no spare
       missing, moved or resized)
   * - R8-3
     - A reach derived from the wire's own delay came out an order of
       magnitude too long.
     - major
     - The reach counts both wires' load delay and slew at SS.
     - ``flow/spare_reach.py`` on both routed netlists
   * - R8-4
     - Clusters in a pair channel or on an SRAM pin edge take the room that
       the channel's wiring needs.
     - major
     - Clusters keep out of the channels and their mouths and off the pin
       edges, and mouth clusters serve the channel cells.
     - spare check (channel reach); top global route
   * - R8-5
     - A two-input mux spare was planned, and the kit has no such cell.
     - minor
     - ``AO22x1`` with an inverter serves as the mux.
     - placement of both levels, which stops on a missing cell
   * - R8-6
     - Mouth clusters 35 to 39 um from the channel cells cost up to 187 ps
       on a fix, where the write-data paths keep 77 ps (50.5 ps in
       release 1.3).
     - major
     - The specification states that a fix in the middle of a channel
       can't be made in metal within the period; the README lists it.
     - not yet (no trial fix)
   * - R8-7
     - The reach left out the full adders and other cells that the
       netlists use, among them ``FAx1`` whose sum output is far weaker.
     - major
     - The reach takes every cell kind of each routed netlist, and states
       the full adders' reach apart (6.6 um from SN, 16.9 um from CON).
     - ``flow/spare_reach.py`` on both routed netlists
   * - R8-8
     - The reach was measured to the cluster centre, while a cluster's
       spares stand up to 2.1 um from it.
     - minor
     - The reach to the centre is the derived reach less 2.1 um, 18 um at
       the tile and 20 um at the top.
     - spare check (worst 14.6 um and 19.3 um)
   * - R8-9
     - Placement skipped the points it found no room for and went on.
     - minor
     - Placement stops if any point of the rows is out of reach.
     - placement of both levels
   * - R8-10
     - The spares were placed before the grade's placement steps move the
       broadcast launch registers.
     - minor
     - Those steps run first at the top.
     - spare check on the routed top
   * - R8-11
     - The cost named leakage alone, while the spare flops' clock pins
       toggle every cycle.
     - minor
     - The power figures come from the sign-off of the layouts with spares.
     - tile and top sign-off ``power``
   * - R8-12
     - The spare check did not see a spare flop clocked through an inverter,
       and took a TIEHI as a tie cell.
     - minor
     - The check compares the inversions on each spare flop's clock path
       with an ordinary flop's, and takes only TIELO ties.
     - ``make g1200-spares-check`` (broken copies ``clock_inverted`` and
       ``tie_high``)
   * - R8-13
     - The section's placement rule and the hand-off section did not match
       the scripts (the shift of a grid point, the added clusters recorded
       as grid clusters, the set still named release 1.2).
     - minor
     - The text and the record say what the scripts do; added clusters are
       recorded as fill clusters.
     - spare check (cluster counts by kind); hand-off manifest
   * - R8-14
     - A tie net named like its tie cell stopped sign-off's netlist reader.
     - major
     - Tie nets are named ``spare_CLUSTER_low``.
     - tile sign-off of release 1.3
   * - R8-15
     - Port buffers and repair buffers, added after the spares, stood up to
       31 um from any cluster at the top.
     - major
     - The spares serve every bin next to a cell or port and aim 2 um
       inside the reach; port buffers carry no logic and are left out.
     - spare check on the routed top (worst 19.3 um)
   * - R8-16
     - Flat timing counted a spare output with no net as a driver without
       parasitics, and failed.
     - minor
     - A driver pin with no net counts as unloaded.
     - ``make g1200-handoff-check``; flat timing of the grade
   * - R8-17
     - Global routing overflowed at the first gcells inside the SRAMs' pin
       edges, where M6 is the only horizontal layer and kept a 10% margin.
     - major
     - M6 keeps no margin over the SRAMs and 1.2 um around them, and M5
       and M7 keep 10% like M3, M4 and M6.
     - top global route (one track left after repair, see the README)
   * - R8-18
     - Flat timing counted the port budgets from a reference register taken
       early on the capture side, with common-path credit, 16 ps below the
       specification's mean; sign-off takes it late, 40 ps above.
     - major
     - Flat timing counts every port budget from the mean arrival. The
       sign-off side stays open as a ``tool:`` item.
     - flat timing of both grades
   * - R9-1
     - A DP4 reading uniform entry ``u`` is accepted one edge after a load
       of ``u``. Once the load has booked its write at the DP4's read edge,
       only rule 4 saw it, so the held cycle counted under ``BANK_HOLD``
       (``SB_HOLD`` 0, ``BANK_HOLD`` 1) though rule 1 holds the operation.
     - minor
     - A booked uniform write to the entry that D reads joins the
       scoreboard class of the counter events (section Functional ECO 2).
       Issue is unchanged.
     - bench run ``directed`` (cases ``uniform_load_then_operation``,
       ``uniform_load_other_entry``, ``uniform_load_two_edges_ahead``,
       ``uniform_load_late_dispatch``, and the counts of ``dr5``), which
       fails with six count errors on the release 1.3 RTL; sign-off of both
       ECOs
   * - R9-2
     - The bench's counter model bounds ``SB_HOLD`` and ``BANK_HOLD`` from
       above, so random and workload runs cannot see a cycle counted in the
       wrong one; only directed cases check the split, and several hazard
       cases (``dr3_export_load``, ``dr3_op_load``, ``dr4``,
       ``two_loads``, ``load_stream`` and others) check neither count.
     - minor
     - none yet
     - *not yet*
   * - R9-3
     - *Register and uniform loads* said that a load dispatches where "D is
       empty" without saying in which cycle; the counts of the late
       dispatch case depend on it.
     - minor
     - Every condition of the top pipeline is taken in the cycle before its
       edge (section Top pipeline).
     - bench run ``directed`` (case ``uniform_load_late_dispatch``)
   * - R9-4
     - Each gate of the metal-only ECO took the free spare of its cell
       nearest to where it would stand. With one NAND2 and one NOR2 in each
       cluster, the comparison's tree scattered over the west end of the
       top, and ``events[3]`` missed setup by 126 ps at 833 ps.
     - major
     - Spares are chosen in order of depth along the line from the source
       registers to the event registers, may serve as another gate of the
       same function, and move or swap while that shortens the wires.
     - ECO stage of ``make g1200-eco2`` (+98.7 ps on ``events[3]``);
       sign-off ``slack`` of the grade's ECO
   * - R9-5
     - The spare check took every used spare for a gate off its ties with
       a loaded output, so it could not pass on a layout after a metal-only
       ECO.
     - minor
     - The check reads the ECO stage's list of used spares, and leaves them
       out of the tie checks and of the list of free spares.
     - ``make g1200-eco2-spares-check`` (broken copy: a free spare listed as
       used)
   * - R9-6
     - New cells of the base grade's ECO were named like their output nets
       (``eco2_booked``), and sign-off's netlist reader stopped on the
       clash.
     - minor
     - New cells are named ``eco2_gate_NAME``.
     - sign-off ``equiv`` and ``structure`` of the base grade's ECO
   * - R9-7
     - The interface guide's register table calls ``SB_HOLD`` "cycles held
       by the scoreboard" and ``BANK_HOLD`` cycles held by SRAM slots and
       the tile entry, while the specification also counts under
       ``SB_HOLD`` the active load's and export's unbooked accesses, and
       under ``BANK_HOLD`` the holds of rule 6 (an aged load or export).
     - minor
     - none yet; the specification's section Counters holds
     - *not yet*
