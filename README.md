# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top of release 1.1: tile rows above and below, SRAMs in the spine, the M6 supply pairs across the tiles](runs/valu_eco1.png)

## Release 1.1

Release 1.1 is commit a2f80a9. It adds the `EX_HOLD` counter at 0x038,
which counts the `core_clk` cycles in which an export waits on `ex_ready`
while `MODE.COUNT_EN` is set, as a functional ECO on the routed top of
release 1.0.1. The RTL and bench change through the patches in `eco/`, which
make applies to copies in the build folder, so `rtl/` stays as released and
make still rebuilds release 1.0.1. `make eco1` copies the cones of the 107
changed register inputs into the released routed database, removes the 196
gates that then drive nothing, and places, routes and repairs only the new
cells: 597 cells added, none moved or resized, 1,165 nets rerouted. The
tiles, SRAMs, pins, outline and power grid are unchanged.

`make signoff RELEASE=1`, run from a clean checkout of that commit placed
beside the locked limits, rebuilt the tile and release 1.0.1 to GDS, made
the ECO, and gave SIGNOFF PASS with `--release` for the tile, the released
top and the ECO. That run passed because the tile's sign-off happened to
end before the tops' began; a later clean run of the same design, in which
the released top's sign-off started eight minutes before the tile's ended,
failed the top's `levels` and `record` checks. Since commit 3d89c11,
`make signoff` starts each top's sign-off only after the tile's has ended,
and a clean run of that commit gave SIGNOFF PASS with `--release` at every
level (record *Sign-off order*). The ECO's `[frozen]` check against the released routed top
passes with the removed gates and the new flops as its only exceptions, and
every own script passed on the ECO's layout, which is the shipped design.
The run record is *Release 1.1* in `runs/`; release 1.0.1 (commit 09d8335)
and release 1.0 (commit 5fa91cb) keep their records.

## Targets and results

Figures are from the release run at commit a2f80a9 (record *Release 1.1*),
for the tile and for the ECO's top as shipped, at the slow corner (SS, 0.63
V, 100 C) with 5% derates unless the row says otherwise.

| Target | Specification | Result | Where |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS with `--release` (28 checks passed) | tile sign-off |
| Sign-off, top | SIGNOFF PASS | ECO: SIGNOFF PASS with `--release` (31 checks passed); release 1.0.1 rebuilt in the same run: SIGNOFF PASS with `--release` (30 checks passed) | ECO and top sign-offs |
| ECO against the released routed top | ports, pins, pin order, outline, placement and clock tree kept | `[frozen]` passes; 597 cells added (at most 700), 0 moved (at most 0), 1,165 nets rerouted (at most 1,500), 196 removed, 0 resized | ECO sign-off |
| Locked limits and goals | compared | LOCK PASS; tile die 3,448.8 um2 (at most 3,449), top die 84,967.1 um2 (at most 84,968), insertion delay goal met | all three sign-offs |
| Core clock setup | 0.9375 ns met | tile +22.1 ps, top +24.7 ps (output ports +78.8 ps) | sign-offs |
| Hold at FF | met | tile +7.4 ps, top +7.8 ps | sign-offs |
| Flat timing across both levels, `func` | setup and hold at SS and FF | setup +12.5 ps at SS (the new counter) and +157.1 ps at FF; hold +25.2 ps at SS and +7.9 ps at FF | `make eco1-flat-timing` |
| Flat timing across both levels, `shift` | setup and hold at SS and FF | setup +86.0 ps at SS and +527.5 ps at FF; hold +25.2 ps at SS and +7.9 ps at FF; every lockup latch timed into the next tile or `scan_out` | `make eco1-flat-timing` |
| Fabric clock, port budgets, modes | specification values, `func` and `shift` | the ECO sign-off passes slack, sdc, constrained, exceptions and clocks in both modes | ECO sign-off |
| Skew | 100 ps over the registers of both levels | 43.5 ps at the top's registers (sign-off); 53.2 ps at SS over the registers and SRAM clock pins of both levels | ECO sign-off, `make eco1-flat-timing` |
| Insertion delay | mean at the top's registers 595 ps, within 50 ps | 607.2 ps at SS (sign-off goal, 545 to 645 ps); over the registers of both levels 599.9 ps mean (589.1 to 634.3) at SS; at the top's registers 603.9 ps at SS and 336.3 ps at FF in flat timing, reported | ECO sign-off, `make eco1-flat-timing`, `make eco1-handoff-check` |
| Static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.21% VDD, 0.19% VSS; top 1.11% VDD, 1.19% VSS | sign-offs |
| Global routing overflow before detailed routing | none | none at either level, before and after repair | global route stage of each level |
| Outline | frozen, about 1.6:1 | tile 66.528 x 51.84 um, top 367.632 x 231.12 um (1.59:1), as stated in the flow; every shape of both levels' abstracts and GDS inside it | `make eco1-targets`, `make eco1-handoff-check` |
| Tile starting utilization | 58% | 57.7% (band 57% to 59%) | `make eco1-targets` |
| Channels between tiles | 10 um at most | 9.936 um between tile columns | `make eco1-targets` |
| Every third M7 track free | no wire on it | none of 1,915 free tracks carries a shape; a net routed on each in a parent with no violation | `make eco1-targets`, `make eco1-handoff-check` |
| Facing tile pins | one track a pair | 160 pairs on each of six tile pairs | `make eco1-targets` |
| SLVT share | 25% of cells at most | 0% on both levels | `make eco1-targets` |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | bench run `workload` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top with the patched RTL and bench 99.8% and 99.6% | sign-off `coverage` |
| Mutants | 85% of those drawn, 70% in control | tile 30 of 30 and 3 of 3; top with the patched RTL and bench 30 of 30 and 19 of 20 by the main bench alone, as a release counts them (one drawn mutant set aside by rule and redrawn) | sign-off `mutants` |
| Four-state runs | every bench run passes from an unknown and from a random start | 36 of 36 runs of the patched bench on the patched RTL pass (the 12 runs from an unknown start and from a random start, the six reset runs from two more random starts); the three broken RTL copies of `make bench-four-state-check` fail in CI | `make eco1-bench-four-state` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | bench run `directed` |
| Scan | chains stitched tile to tile | 12 chains shift through the ECO's routed top (lengths 56 to 2,016; chain 9 holds 1,374 flops with the new counter) | `make eco1-scan-sim-valu` |
| Power | reported | 109.2 mW at TT on the run `workload`, of which 94.3 mW in the tiles and the SRAMs (the SRAMs' share an estimate) | ECO sign-off |
| Hand-off set | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, tile abstract | 19 files and a manifest of release 1.1, from the ECO's layout, with a timing model of each mode (`func`, `shift`) at SS and FF; the LEF, Liberty, SDC, GDS and netlist checks pass, each also failing on a broken copy | `make eco1-handoff`, `make eco1-handoff-check` |
| Size | about 241,000 cells planned | tile 13,332 cells at synthesis, so the plan is corrected to about 122,000; both levels hold 118,440 cells after layout | sign-offs (`levels`) |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

The ECO's worst flat path at SS is the new counter's carry from its event
flop (+12.5 ps), where the sign-off, which extracts the wires itself, puts
the counter above +24.7 ps. Its hold at FF fell from 9.6 to 7.8 ps on a scan
link between two counters whose clock leaf took new flops. The record
*Release 1.1* compares the two releases figure by figure.

## What is open

- The sign-off caps a bench at 12 runs, so the ECO's run `export_hold`
  takes the place of `random` with seed 3, which no longer runs at
  sign-off. No drawn mutant fell in the new counter or its decode; five
  broken RTL copies, each failing the new run, stand in. A count one edge
  early or late during a `MODE` or `CLEAR` crossing would pass the bench's
  range checks, and the counter's wrap is not reached.
- The flat timing of the ECO and the sign-off differ by about 12 ps on the
  new counter's carry path (+12.5 against at least +24.7 ps). The cause is
  the router's extraction, which gives the layouts 7 to 11% more wire
  capacitance than sign-off's (record *Flat timing against sign-off*). The
  base grade's flat timing keeps it, on the safe side.
- tool: on a tile's output budgets, sign-off's timer takes the reference
  register's clock at its late value where the router takes it early, so
  sign-off reads the tile's feed-throughs 35.5 ps better. Sign-off passes
  there, so no pending row can stand; flat timing, which times the
  broadcast register to register through four tiles, stands in.
- The 1,200 MHz grade is not signed off. Its first pass and what is open in
  it are in the section below.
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
  integration notes say so. Neither difference was measured again on
  releases 1.0.1 and 1.1.
- No view describes a capture mode; the integration notes tell the parent
  to time capture with the functional models.
- The GDS read-back takes the expected tile and SRAM placements from the
  build's floorplan report, since the set holds no DEF.

## 1,200 MHz grade (in progress)

A second grade runs `core_clk` at 833 ps with release 1.1's function,
outline and pins, reached by implementation alone. `make g1200-TARGET` runs
any tile or top target for it in `build/valu_lane_1200` and
`build/valu_1200`, from the constraints in `constraints/grade_1200`, and
`signoff/valu_lane_1200.toml` and `signoff/valu_1200.toml` sign it off. The
specification's section *1,200 MHz grade* derives its budgets, and design
review rows R7 list the faults found in them. The first pass (record
*1,200 MHz grade, first pass*, layouts of commit 2556088) stands as follows:

| Target | Specification | First pass |
|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks), setup +15.6 ps, hold +8.4 ps, 9.58 mW, with first-pass budgets scaled from the base grade |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, without `--release`) after its figures were recorded: setup +17.8 ps, hold +10.0 ps, 124.58 mW (at most 129), drop 1.37%, `[frozen]` against release 1.1 passes |
| Top, flow's final stage | setup and hold met | setup +7.9 ps, hold +10.2 ps, no overflow, no routing violation |
| Flat timing across both levels | setup and hold at SS and FF, both modes | passes on sign-off's extraction: setup +12.5 ps at SS, hold +8.4 ps at FF, `shift` +129.2 ps; broadcast into the fourth tiles +77.4 ps; on the router's extraction the export data outputs miss by 21.1 ps |
| Layout targets | outline, utilization, channels, SLVT, free M7 tracks, facing pins | `make g1200-targets` passes; 0% SLVT at both levels |

The first pass rests on tile budgets scaled from the base grade. Open in
the grade: the tile closed to the derived budgets (a trial reached -37 ps
on the feed-throughs and -25.5 ps of hold), then the top built again on it;
the broadcast's first hop, which takes up to 238 ps where the derived chain
allows 131 ps; global routing overflow at SRAM pin edges, which came and
went by one to three tracks across the trials; the hand-off set, scan,
four-state runs, `make signoff` with both grades and the grade's release.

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
| `make signoff` | both levels from the checkout to GDS, the ECO on the rebuilt top, the sign-off of the tile, the top and the ECO (the ECO with the release bars) and the own scripts on the ECO's layout; each top's sign-off starts only once the tile's has ended, and only if it passed; it runs outside CI, and `make signoff RELEASE=1` signs off the tile and the top with the release bars too |
| `make g1200-TARGET` | any tile or top target for the 1,200 MHz grade, in its own build folders |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml`, `signoff run signoff/valu_eco1.toml` | the sign-off of each level, and of the ECO against the released routed top |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
