# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock, and from
release 1.2 also in a 1,200 MHz grade. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top of release 1.1: tile rows above and below, SRAMs in the spine, the M6 supply pairs across the tiles](runs/valu_eco1.png)

## Release 1.2

Release 1.2 adds a 1,200 MHz grade of release 1.1: the same function,
outline, pins and supply pins, laid out again for a `core_clk` of 833 ps,
so the GPU top can take either grade without moving a wire. The 1,066.67
MHz grade stays as released in 1.1 and still rebuilds byte for byte.
`make g1200-TARGET` runs any tile or top target for the grade in
`build/valu_lane_1200` and `build/valu_1200`, from the constraints in
`constraints/grade_1200`, and `signoff/valu_lane_1200.toml` and
`signoff/valu_1200.toml` sign it off. The specification's section
*1,200 MHz grade* derives its budgets, and the integration notes compare
the grades.

Release 1.2 is signed off: `make signoff RELEASE=1` at commit 5f6c099,
from a clean checkout placed beside the locked limits with an empty build
folder and HOME, rebuilt releases 1.0.1 and 1.1 byte for byte and gave
SIGNOFF PASS with `--release` for the base tile (28 checks), release
1.0.1's top (30), the ECO (31), the grade's tile (28) and the grade's top
(31), and every own script passed on both grades' layouts (6,772 s, record
*Release 1.2*). Two earlier release runs found a static drop of 1.518% on
the grade top, fixed by spreading the broadcast launch registers (commit
c8c2630), and a figure recorded from the layout before that fix.

Earlier releases: 1.1 (commit a2f80a9) added the `EX_HOLD` counter as a
functional ECO on the routed top of 1.0.1 (commit 09d8335), which followed
1.0 (commit 5fa91cb). Their records are in `runs/`.

## Targets and results

Figures for the 1,066.67 MHz grade are those of release 1.1's release run
(commit a2f80a9, record *Release 1.1*), which the release run of 1.2
repeats byte for byte. Figures for the 1,200 MHz grade are from its
sign-offs and own scripts on the closed layouts (commit 91baf0a, record
*1,200 MHz grade, closure*) and the release run at commit 5f6c099 (record
*Release 1.2*), which repeated them. All are at the slow corner (SS,
0.63 V, 100 C) with 5% derates unless the row says otherwise.

| Target | Specification | 1,066.67 MHz (release 1.1) | 1,200 MHz (release 1.2) |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS with `--release` (28 checks) | SIGNOFF PASS with `--release` (28 checks), release run at 5f6c099 |
| Sign-off, top | SIGNOFF PASS | ECO: SIGNOFF PASS with `--release` (31 checks); release 1.0.1 rebuilt: SIGNOFF PASS with `--release` (30 checks), both in the release run at 5f6c099 | SIGNOFF PASS with `--release` (31 checks), release run at 5f6c099 |
| Drop-in | same outline, pins and pin order as the release it replaces | ECO's `[frozen]` against release 1.0.1's routed top passes (597 cells added, none moved) | `[frozen]` against release 1.1's routed top passes (ports, pins, pin order, outline); the abstract matches release 1.1's in outline and all 2,256 pins (`make g1200-handoff-check`) |
| Locked limits and goals | compared | LOCK PASS; tile die 3,448.8 um2 (at most 3,449), top 84,967.1 um2 (at most 84,968) | LOCK PASS; the same die areas and goals |
| Core clock setup | 937.5 ps, 833 ps | tile +22.1 ps, top +24.7 ps | tile +14.6 ps, top +16.0 ps |
| Hold at FF | met | tile +7.4 ps, top +7.8 ps | tile +8.6 ps, top +5.8 ps |
| Flat timing, `func` | setup and hold at SS and FF | setup +12.5 ps at SS, +157.1 ps at FF; hold +25.2 ps at SS, +7.9 ps at FF | setup +0.9 ps at SS (the export data outputs), +126.0 ps at FF; hold +4.1 ps at SS, +8.1 ps at FF |
| Flat timing, `shift` | setup and hold at SS and FF | setup +86.0 ps at SS, +527.5 ps at FF | setup +201.4 ps at SS, +521.2 ps at FF; hold as in `func` |
| Broadcast | `bc_in` within the tile's budget at every tile | 520 ps budget; fourth tiles met in flat timing | 475 ps budget; `bc_in` at 286.1, 471.4, 259.7 and 436.2 ps after the mean at `u_lane0`, `u_lane3`, `u_lane4`, `u_lane7` (flat timing, sign-off's extraction) |
| Skew | 100 ps over the registers of both levels | 43.5 ps at the top's registers; 53.2 ps over registers and SRAM clock pins | 35.4 ps at the top's registers (sign-off); 45.2 ps over the registers of both levels, 56.3 ps with the SRAM clock pins (flat timing) |
| Insertion delay | mean at the top's registers 595 ps, within 50 ps | 607.2 ps (sign-off goal) | 592.4 ps (sign-off goal); 592.6 ps in flat timing |
| Static IR drop | 0.5% tile, 1.5% top, per rail | tile 0.21% and 0.19%, top 1.11% and 1.19% | tile 0.19% and 0.19%, top 1.37% and 1.37% |
| Power at TT on the workload | reported; 1,200 MHz at most 129 mW | 109.2 mW | tile 9.58 mW, top 124.10 mW |
| Global routing overflow before detailed routing | none | none at either level | tile none; top 3 tracks after the first route and 2 after repair, horizontal, in gcells just inside the pin edge of `u_rf_b0_w`, left to detailed routing, which ended with no violation |
| Outline, utilization, channels, free M7 tracks, facing pins | frozen outline; 58%; 10 um; every third M7 track free; one track a pair | pass (`make eco1-targets`) | pass (`make g1200-targets`): 57.73%, 9.936 um, 160 pairs on each of six tile pairs |
| SLVT share | 25% of cells at most | 0% at both levels | 0% at both levels (tile 5,822 LVT of 15,050 cells, top 11,378 of 31,329) |
| Peak and mixed rate | 1.0 operation a cycle; mixed reported | 1.000 and 0.836 | 1.000 and 0.836 at 833 ps |
| Coverage, mutants | 90% of lines and branches; 85% of mutants, 70% in control | tile 100% and 100%, top 99.8% and 99.6%; 30 of 30 and 19 of 20 | coverage: tile 100% and 100%, top 99.5% and 99.1%; mutants: tile 100% and 100%, top 100% and 95% in control (the same surviving control mutant) |
| Four-state runs | every bench run from an unknown and a random start | 36 of 36 | 36 of 36 at 833 ps (`make g1200-bench-four-state`) |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top | 12 chains shift through the routed top (2,012 to 2,016 flops through the tiles, 1,352 in each of chains 8 to 10, 56) |
| Tile latency, dependent read | 12 cycles pin to pin at most; within 20 cycles of acceptance | 8 cycles; A+14 | the same RTL: 8 cycles; A+14 |
| Size | about 241,000 cells planned | tile 13,332 cells at synthesis; both levels 118,440 cells after layout | tile 13,232 cells at synthesis; both levels 117,776 cells after layout |
| Hand-off set | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, tile abstract | 19 files and a manifest; every check passes and fails on its broken copies | the same for release 1.2, plus the drop-in check against release 1.1's abstract |

The tile has about 13,300 cells after synthesis in either grade, under half
of its planned 28,000, so the planned size is corrected in the
specification; no logic was added to reach a count.

## What is open

- The 1,200 MHz grade's flat timing has +0.9 ps of setup on the export
  data outputs, where the top's sign-off reads +16.0 ps, and +4.1 ps of
  hold at SS (+8.1 ps at FF).
- The grade's broadcast first hop is bounded only in the layout; sign-off
  times the broadcast by the period, and flat timing of `bc_in` at every
  tile stands in (record *1,200 MHz grade, closure*).
- The grade's top went to detailed routing with 2 tracks of global-route
  overflow left after repair (3 after the first route): two horizontal
  gcell edges just inside the pin edge of `u_rf_b0_w`, where M6 is the only
  horizontal layer over the SRAM, used by the east pair channel's
  write-data and read wiring. Detailed routing ended with no violation.
- The grade tile's own final stage reads -4.8 ps of hold on `res_data`
  against its -65 ps minimum, where sign-off, which takes the budgets'
  reference once, reads +8.6 ps.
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
- The main bench misses one drawn control mutant, the read enable of
  `u_rf_b1_z` held on, which changes no output. The SRAM access monitor,
  the top sign-off's extra bench, catches it, but a release does not count
  extra benches.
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
| `make ci` | the test command of CI (`.ci/run` calls it): model checks, both benches with mutants and coverage, the ECO's patches with its bench and its cone comparison, the tile through placement with floorplan check, equivalence and early sign-off, the routed tile, the top through placement, the scan and reset simulations, the top bench in four states, and the 1,200 MHz grade's configurations through lock and design and its tile through placement with floorplan check, equivalence and early sign-off |
| `make lane-views` | the tile from RTL to GDS, netlist, LEF and Liberty at SS, TT and FF |
| `make valu-place` | the top through placement |
| `make valu-final` | the top through routing, the hold repair on the extracted wires, and GDS |
| `make handoff` | the hand-off set in `build/handoff`: the top's GDS, LEF, a Liberty model of each mode at SS and FF, netlist, SPEF of each corner and SDC of each mode, the tile's abstract, and a manifest |
| `make handoff-check` | the set used as a parent would: the LEF in a parent with a net on each free M7 track, every shape of both abstracts inside its outline, the Liberty arcs of both modes against flat timing, the SDC loaded on a parent, the GDS streamed in, the netlists linked with their SPEF, each also on a broken copy |
| `make bench-four-state`, `make bench-four-state-check` | every top bench run in four states from an unknown and from random starts, and the broken RTL copies that must fail |
| `make eco1` | the functional ECO of release 1.1 on the routed top of release 1.0.1, into `build/eco1`: the patches applied to copies of the RTL and bench, synthesis, the changed cones, the cones copied into the routed database, placement, routing, repair, fill, final database, GDS and pictures |
| `make eco1-cones-check` | the ECO's cone comparison on the real netlists and on broken copies that must fail |
| `make eco1-handoff`, `make eco1-handoff-check`, `make eco1-targets`, `make eco1-flat-timing`, `make eco1-scan-sim-valu`, `make eco1-xprop-sim`, `make eco1-bench-four-state` | the hand-off set of release 1.1 and the own scripts, on the ECO's layout |
| `make signoff` | both grades from the checkout to GDS and through their sign-offs: the base tile, release 1.0.1's top and the ECO on it, then the 1,200 MHz grade's tile and top, with every own script on the ECO's and the grade's layouts; each top's sign-off starts only once its grade's tile sign-off has ended, and only if it passed; it runs outside CI, and `make signoff RELEASE=1` signs off every level with the release bars |
| `make signoff-g1200` | the 1,200 MHz grade's steps of `make signoff`, with only the base builds that the grade reads (the tile's views, release 1.0.1's top, the ECO and its abstract); `RELEASE=1` as above |
| `make g1200-TARGET` | any tile or top target for the 1,200 MHz grade, in its own build folders; `make g1200-handoff`, `make g1200-handoff-check` (with the drop-in check against release 1.1's abstract), `make g1200-targets`, `make g1200-flat-timing`, `make g1200-scan-sim-valu`, `make g1200-xprop-sim` and `make g1200-bench-four-state` are its hand-off set and own scripts |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml`, `signoff run signoff/valu_eco1.toml`, `signoff run signoff/valu_lane_1200.toml`, `signoff run signoff/valu_1200.toml` | the sign-off of each level, of the ECO against the released routed top, and of the grade's levels |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
