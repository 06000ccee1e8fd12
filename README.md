# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock and, from
release 1.2, also in a 1,200 MHz grade. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top of the 1,200 MHz grade in release 1.4: its spare cells, the 29 used by the ECO and the ECO's nets, which run south from the issue registers to the counters' event registers](runs/valu_1200_eco2_spares.png)

## Release 1.4

Release 1.4 makes `SB_HOLD` and `BANK_HOLD` count as the specification
states when an operation reads a uniform entry whose write a load has
already booked: rule 1 holds it, so the cycle counts under `SB_HOLD`, where
releases 1.1 to 1.3 counted it under `BANK_HOLD`. Issue and data are
unchanged. Both grades take the fix as functional ECO 2 on their routed
tops (specification, section *Functional ECO 2*): one RTL patch and one
bench patch, applied after ECO 1's to copies of the released RTL and bench
(`eco/`), and one patch of 29 gates (`eco/sb_hold_gates.tcl`). The base
grade adds them as new cells to release 1.1's routed top (`make eco2`); the
1,200 MHz grade makes the change in metal alone on 29 spare gates of
release 1.3's routed top, adding, moving and resizing no cell (`make
g1200-eco2`). The outline, pins, supply pins, tiles, SRAMs and scan chains
of both grades are those of the releases they replace. The bench's
`directed` run now checks the counts of a uniform load followed by its
reader, and fails with six count errors on the release 1.3 RTL.

Release 1.4 is signed off: `make signoff RELEASE=1` at commit caf122f, from
a clean checkout placed beside the locked limits with an empty build folder
and HOME, rebuilt the ECOs' starts (release 1.0.1's top, ECO 1 and the
grade's release 1.3 top) byte for byte, made ECO 2 in both grades and gave
SIGNOFF PASS with `--release` for the base tile (28 checks), the base
grade's ECO 2 top (31), the grade's tile with spares (28) and the grade's
ECO 2 top (31), and every own script passed on both ECO layouts, the spare
check with the used spares among them (6,795 s, record *Release 1.4*). The
starts were signed off again by the whole run at commit fab80bd (record
*ECO 2 in both grades*), not in the release run.

Release history: 1.0 (commit 5fa91cb) was the first sign-off; 1.0.1
(commit 09d8335) kept the top's rows off its edges and gave the hand-off
set its shift models and read-back checks; 1.1 (commit a2f80a9) added the
`EX_HOLD` counter as a functional ECO on the routed top of 1.0.1; 1.2
(commit 5f6c099) added the 1,200 MHz grade without spares; 1.3 (commit
1d2104c) laid the grade out again with spare cells. Releases 1.0.1, 1.1 and 1.3 also rebuild from this commit, byte for byte,
as the starts of the ECOs. No ECO script or patch has been retired: ECO 1's
patches and scripts still build the start of ECO 2. Their records are in
`runs/`.

## Targets and results

Figures for both grades are those of release 1.4's release run at commit
caf122f (record *Release 1.4*) on the layouts of ECO 2 (record *ECO 2 in both
grades*), unless the cell names another run. Flat timing of the base grade
reads the router's extraction, and of the 1,200 MHz grade sign-off's. All
are at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless the row
says otherwise.

| Target | Specification | 1,066.67 MHz (release 1.4) | 1,200 MHz (release 1.4) |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS with `--release` (28 checks) | SIGNOFF PASS with `--release` (28 checks) |
| Sign-off, top | SIGNOFF PASS | ECO 2: SIGNOFF PASS with `--release` (31 checks); its starts, release 1.0.1's top and ECO 1, rebuilt byte for byte and passed again in the whole run at fab80bd (30 and 31 checks) | ECO 2: SIGNOFF PASS with `--release` (31 checks); its start, release 1.3's top, rebuilt byte for byte and passed again (31 checks) |
| Drop-in | same outline, pins and pin order as the release it replaces | ECO 2's `[frozen]` against release 1.1's routed top passes: ports, pins, pin order, outline, placement and clock tree kept, 29 cells added, none moved, 51 nets rerouted | ECO 2's `[frozen]` against release 1.3's routed top passes with the same items kept: no cell added, moved or resized, 59 nets rerouted; the abstract matches release 1.1's in outline and all 2,256 pins (`make g1200-eco2-handoff-check`) |
| Locked limits and goals | compared | LOCK PASS; tile die 3,448.8 um2 (at most 3,449), top 84,967.1 um2 (at most 84,968) | LOCK PASS; the same die areas and goals |
| Spare cells | mix and count from the level's logic, about 1 to 2%; every cell within a derived reach | none | tile: 15 clusters, 195 spares (1.5% of 13,232 cells), every cell within 14.6 um (18 um allowed); top: 114 clusters, 798 spares (2.5% of 31,563 logic cells), of which ECO 2 uses 29 gates in 11 clusters; every cell within 19.3 um of a cluster (20 um allowed), channel cells within 39.4 um of a mouth cluster (40 um); the spare check passes with the used spares listed, and fails on each of its broken copies (14 at the tile, 15 at the top) |
| Core clock setup | 937.5 ps, 833 ps | tile +22.1 ps, top +25.1 ps (the `ld_data[745]` input); the ECO's event registers +219.9 ps | tile +12.2 ps, top +3.6 ps (the `ld_data[980]` input); the ECO's event registers +119.6 ps |
| Hold at FF | met | tile +7.4 ps, top +7.8 ps | tile +10.2 ps, top +10.3 ps |
| Flat timing, `func` | setup and hold at SS and FF | setup +12.5 ps at SS, +167.1 ps at FF; hold +25.2 ps at SS, +7.9 ps at FF (budgets from the mean) | setup +16.1 ps at SS, +125.0 ps at FF; hold +27.7 ps at SS, +10.2 ps at FF |
| Flat timing, `shift` | setup and hold at SS and FF | setup +86.0 ps at SS, +527.5 ps at FF | setup +188.8 ps at SS, +521.8 ps at FF; hold as in `func` |
| Broadcast | `bc_in` within the tile's budget at every tile | 520 ps budget; fourth tiles met in flat timing (101.0 ps) | 475 ps budget; `bc_in` into the fourth tiles with 167.1 ps (`u_lane3`) and 173.5 ps (`u_lane7`) of setup in flat timing |
| Skew | 100 ps over the registers of both levels | 43.5 ps at the top's registers; 53.2 ps over registers and SRAM clock pins (release 1.1, the tree unchanged since) | 30.6 ps at the top's registers (sign-off); 34.0 ps over the registers and SRAM clock pins of both levels (flat timing; release 1.3, the tree unchanged since) |
| Insertion delay | mean at the top's registers 595 ps, within 50 ps | 607.2 ps (sign-off goal) | 616.2 ps (sign-off goal and flat timing) |
| Static IR drop | 0.5% tile, 1.5% top, per rail | tile 0.21% and 0.19%, top 1.11% and 1.19% | tile 0.19% and 0.27%, top 1.469% and 1.387% |
| Power at TT on the workload | reported; 1,200 MHz at most 129 mW | 109.18 mW | tile 9.73 mW, top 126.84 mW |
| Global routing overflow before detailed routing | none | none at either level | tile none; top 1 track after repair, left to detailed routing, which ended with no violation |
| Outline, utilization, channels, free M7 tracks, facing pins | frozen outline; 58%; 10 um; every third M7 track free; one track a pair | pass (`make eco2-targets`) | pass (`make g1200-eco2-targets`): 57.73% (58.47% with the spares), 9.936 um, 160 pairs on each of six tile pairs |
| SLVT share | 25% of cells at most | 0% at both levels | 0% at both levels (tile 5,705 LVT of 15,305 cells, top 12,773 of 32,475) |
| Peak and mixed rate | 1.0 operation a cycle; mixed reported | 1.000 and 0.836 | 1.000 and 0.836 at 833 ps |
| Coverage, mutants | 90% of lines and branches; 85% of mutants, 70% in control | tile 100% and 100%, top 99.8% and 99.6%; mutants by the main bench 96.7% (29 of 30) and 95% (19 of 20), 30 of 30 and 20 of 20 with the SRAM access monitor | coverage: tile 100% and 100%, top 99.5% and 99.1%; mutants: tile 100% and 100%, top by the main bench 96.7% and 95%, with the monitor 100% and 100% (the same two survivors) |
| Four-state runs | every bench run from an unknown and a random start | 36 of 36 (`make eco2-bench-four-state`) | 36 of 36 at 833 ps (`make g1200-eco2-bench-four-state`) |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top | 12 chains shift through the routed top (2,028 to 2,032 flops through the tiles, 1,389 in each of chains 8 to 10, 59), spare flops among them |
| Tile latency, dependent read | 12 cycles pin to pin at most; within 20 cycles of acceptance | 8 cycles; A+14 | the same RTL: 8 cycles; A+14 |
| Size | about 241,000 cells planned | tile 13,332 cells at synthesis; both levels 118,469 cells after layout (release 1.1's 118,440 and 29) | tile 13,232 cells at synthesis; both levels 117,841 cells after layout (sign-off's count) |
| Hand-off set | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, tile abstract | 19 files and a manifest naming release 1.4; every check passes and fails on its broken copies | 21 files with the lists of free spares and a manifest naming release 1.4; every check passes and fails on its broken copies, and the drop-in check against release 1.1's abstract passes |

The tile has about 13,300 cells after synthesis in either grade, under half
of its planned 28,000, so the planned size is corrected in the
specification; no logic was added to reach a count.

## What is open

- tool: the sign-off command counts an output budget from its reference
  register's late arrival at capture for setup, and the early one for hold,
  not from the specification's mean arrival, so it reads every output port
  about 40 ps on the optimistic side: `ex_data[166]` at +57.1 ps where the
  mean gives +17.2 ps (release 1.2's layout, record *Flat timing against
  sign-off*). No sign-off item fails on it. Flat timing, which now counts every port budget from the mean, stands in for the output budgets. Tried again with the
  installed sign-off (1.6d): its effective SDC still sets each output
  budget with `-reference_pin` on one register's clock pin, and it reads
  `ex_data[702]` at +67.8 ps on the grade's ECO 2 layout, +68.7 ps on
  release 1.3's.
- The grade's top goes to detailed routing with 1 track of global-route
  overflow after repair (1 after the first route), on a horizontal gcell
  edge just south of `u_rf_b0_w` at the mouth of the east pair channel,
  with `VALU_OVERFLOW_TRACKS` at 8. The overflow at the SRAM pin edges that
  release 1.2 left is gone (M6 keeps no margin over the SRAMs), and three
  trials on the margins left 1 to 137 tracks (record *1,200 MHz grade with
  spare cells*). Detailed routing ended with no violation.
- A fix on the write-data paths inside an SRAM pair channel can't be made
  in metal within the period: the mouth clusters stand up to 39.4 um from
  the channel's cells, which costs up to 187 ps on a fix, and those paths
  keep 50.5 ps in flat timing. A fix on a full adder's sum output needs a spare within 6.6 um. ECO 2 is
  the first fix made on the spares; it drew on 11 clusters along a 90 um
  path and left the event registers +119.6 ps of setup.
- The grade top's sign-off reads +3.6 ps of setup on the load port input
  `ld_data[980]` (+2.7 ps in release 1.3), a budget that both timers launch
  from the reference's late arrival, 41.7 ps on the safe side of the mean.
  Its static drop on VDD is 1.469% against 1.5%, up from 1.37% in release
  1.2, at a clock buffer in the west strip.
- The 1,066.67 MHz grade has no spare cells, so its ECO 2 added 29 cells.
- The grade's broadcast first hop is bounded only in the layout; sign-off
  times the broadcast by the period, and flat timing of `bc_in` at every
  tile stands in (record *1,200 MHz grade, closure*).
- The sign-off caps a bench at 12 runs, so the ECO's run `export_hold`
  takes the place of `random` with seed 3, which no longer runs at
  sign-off. No drawn mutant fell in the new counter or its decode; five
  broken RTL copies, each failing the new run, stand in. A count one edge
  early or late during a `MODE` or `CLEAR` crossing would pass the bench's
  range checks, and the counter's wrap is not reached.
- The base grade's flat timing reads the router's extraction, which gives
  the layouts 7 to 11% more wire capacitance than sign-off's, so it puts the
  ECO's counter carry at +12.5 ps against at least +24.7 ps in sign-off
  (record *Flat timing against sign-off*). The grade's flat timing reads
  sign-off's extraction.
- The SRAM timing and power views are typical only, so every SRAM path and
  the power are estimates. The kit ships no SRAM layout, so the GDS holds
  the SRAMs as empty cells.
- The main bench misses two drawn mutants of ECO 2's RTL, both of which
  change no output: the read enable of `u_rf_b1_z` held on (control), and
  bit 6 of the uniform SRAM's address inverted at its pin, which permutes
  the uniform entries alike for writes and reads. The SRAM access monitor,
  the top sign-off's extra bench, catches both, but a release does not
  count extra benches; the main bench's 96.7% and 95% meet the release
  bars of 85% and 70%.
- The bench's counter model bounds `SB_HOLD` and `BANK_HOLD` from above, so
  random and workload runs cannot see a cycle counted in the wrong one;
  only directed cases check the split, and several hazard cases check
  neither count (design review row R9-2).
- The interface guide's register table describes `SB_HOLD` and `BANK_HOLD`
  more narrowly than the specification's section Counters, which also
  counts the active load's and export's unbooked accesses and the aged
  holds of rule 6 (design review row R9-7).
- The release run signs off the shipped levels (both tiles and the two
  ECO 2 tops). Their starts (release 1.0.1's top, ECO 1 and release 1.3's
  grade top) rebuild byte for byte and were signed off again in the
  whole run at commit fab80bd, not in the release run.
- The timing models give the export port less setup slack than the block's
  own sign-off (up to 16 ps in release 1.0), and the reset and clock-crossing
  bounds are looser in the models by about the clock insertion delay. The
  integration notes say so. Neither difference was measured again since.
- No view describes a capture mode; the integration notes tell the parent
  to time capture with the functional models.
- The GDS read-back takes the expected tile and SRAM placements from the
  build's floorplan report, since the set holds no DEF.

## Using the repository

You need the ASAP7 kit and OpenROAD flow scripts under `/opt/orfs/flow`, the
tools listed in [tools/README.rst](tools/README.rst) (the synthesis,
place-and-route, simulation and equivalence tools the team uses), Verilator 5,
KLayout, Python 3, and the `signoff` command, which is the project's
sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model checks, both benches with mutants and coverage, both ECOs' patches with ECO 2's bench, ECO 1's cone comparison, the tile through placement with floorplan check, equivalence and early sign-off, the routed tile, the top through placement, the scan and reset simulations, the top bench in four states, and the 1,200 MHz grade's configurations through lock and design and its tile through placement with its spare cells, floorplan check, equivalence, early sign-off and spare check |
| `make lane-views` | the tile from RTL to GDS, netlist, LEF and Liberty at SS, TT and FF |
| `make valu-place` | the top through placement |
| `make valu-final` | the top through routing, the hold repair on the extracted wires, and GDS |
| `make handoff` | the hand-off set in `build/handoff`: the top's GDS, LEF, a Liberty model of each mode at SS and FF, netlist, SPEF of each corner and SDC of each mode, the tile's abstract, and a manifest |
| `make handoff-check` | the set used as a parent would: the LEF in a parent with a net on each free M7 track, every shape of both abstracts inside its outline, the Liberty arcs of both modes against flat timing, the SDC loaded on a parent, the GDS streamed in, the netlists linked with their SPEF, each also on a broken copy |
| `make bench-four-state`, `make bench-four-state-check` | every top bench run in four states from an unknown and from random starts, and the broken RTL copies that must fail |
| `make eco1` | the functional ECO of release 1.1 on the routed top of release 1.0.1, into `build/eco1`: the patches applied to copies of the RTL and bench, synthesis, the changed cones, the cones copied into the routed database, placement, routing, repair, fill, final database, GDS and pictures |
| `make eco1-cones-check` | the ECO's cone comparison on the real netlists and on broken copies that must fail |
| `make eco1-handoff`, `make eco1-handoff-check`, `make eco1-targets`, `make eco1-flat-timing`, `make eco1-scan-sim-valu`, `make eco1-xprop-sim`, `make eco1-bench-four-state` | the hand-off set of release 1.1 and the own scripts, on the ECO's layout |
| `make eco2`, `make g1200-eco2` | functional ECO 2 of release 1.4: both ECOs' patches applied to copies of the RTL and bench, the grade's synthesis of the patched RTL, and the gate patch `eco/sb_hold_gates.tcl` laid on the routed top, as new cells on ECO 1's top into `build/eco2`, or in metal alone on the spare cells of the grade's release 1.3 top into `build/valu_1200_eco2` (with its list of used spares); then the final database, GDS and pictures |
| `make eco2-handoff`, `make eco2-handoff-check`, `make eco2-targets`, `make eco2-flat-timing`, `make eco2-scan-sim-valu`, `make eco2-xprop-sim`, `make eco2-bench-four-state`, and the same with `g1200-`; `make g1200-eco2-spares-check` | the hand-off sets of release 1.4 and the own scripts on each grade's ECO 2 layout; the spare check of the grade's ECO with the used spares left out of the free list |
| `make signoff` | both grades from the checkout to GDS and through their sign-offs: the base tile, release 1.0.1's top, ECO 1 and ECO 2 on it, then the 1,200 MHz grade's tile, its release 1.3 top with spare cells and ECO 2 on it; the sign-offs of both tiles and both ECO 2 tops, and every own script on the ECO 2 layouts; each top's sign-off starts only once its grade's tile sign-off has ended, and only if it passed; it runs outside CI, and `make signoff RELEASE=1` signs off every level with the release bars; `make signoff-valu`, `make signoff-eco1` and `make g1200-signoff-valu` sign off the ECOs' starts on their own |
| `make signoff-g1200` | the 1,200 MHz grade's steps of `make signoff`, with only the base builds that the grade reads (the tile's views, release 1.0.1's top, ECO 1 and its abstract); `RELEASE=1` as above |
| `make g1200-TARGET` | any tile or top target for the 1,200 MHz grade, in its own build folders; `make g1200-handoff` (with the lists of the spare cells), `make g1200-handoff-check` (with the drop-in check against release 1.1's abstract), `make g1200-targets`, `make g1200-flat-timing`, `make g1200-scan-sim-valu`, `make g1200-xprop-sim` and `make g1200-bench-four-state` are its hand-off set and own scripts |
| `make g1200-spares-lane`, `make g1200-spares-valu`, `make g1200-spares-check` | the spare cells of the grade's routed tile and top against the placement's record, with the list of spares, and both on broken copies that must fail; `make g1200-valu-image-spares` draws the top's spares |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml`, `signoff run signoff/valu_eco1.toml`, `signoff run signoff/valu_eco2.toml`, `signoff run signoff/valu_lane_1200.toml`, `signoff run signoff/valu_1200.toml`, `signoff run signoff/valu_1200_eco2.toml` | the sign-off of each level, of each ECO against the routed top it starts from, and of the grade's levels |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
