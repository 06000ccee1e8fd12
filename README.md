# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top of release 1.0.1: tile rows above and below, SRAMs in the spine, the M6 supply pairs across the tiles](runs/valu_release.png)

## Release 1.0.1

Release 1.0.1 is commit 09d8335. `make signoff RELEASE=1`, run from a clean
checkout of that commit placed beside the locked limits, rebuilt both levels
to GDS and gave SIGNOFF PASS with `--release` for the tile and for the top,
with the locked limits and goals compared (LOCK PASS), the recorded figures
matched, and every own script passed. At a release the extra bench does not
count and no item may stand open. The run record is *Release 1.0.1* in
`runs/`, and release 1.0 (commit 5fa91cb) keeps its record *Release 1.0*.

Release 1.0.1 changes no RTL and no outline. The top's rows now stay off its
south and north edges, so every shape of its abstract and GDS lies inside
the outline. The hand-off set gains timing models of the `shift` mode, and
`make handoff-check` reads the GDS, the netlists and both abstracts back as
a parent would. Each release is signed off with `make signoff RELEASE=1`
from a clean checkout beside the locked limits.

## Targets and results

Figures are from the release run at commit 09d8335 (record *Release
1.0.1*), at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless the
row says otherwise.

| Target | Specification | Result | Where |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS with `--release` (28 checks passed) | tile sign-off |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS with `--release` (30 checks passed) | top sign-off |
| Locked limits and goals | compared | LOCK PASS; tile die 3,448.8 um2 (at most 3,449), top die 84,967.1 um2 (at most 84,968), insertion delay goal met | both sign-offs |
| Core clock setup | 0.9375 ns met | tile +22.1 ps, top +24.6 ps (output ports +79.0 ps) | sign-offs |
| Hold at FF | met | tile +7.4 ps, top +9.6 ps | sign-offs |
| Flat timing across both levels, `func` | setup and hold at SS and FF | setup +26.9 ps at SS and +157.2 ps at FF; hold +27.4 ps at SS and +9.7 ps at FF | `make flat-timing` |
| Flat timing across both levels, `shift` | setup and hold at SS and FF | setup +296.9 ps at SS and +628.1 ps at FF; hold +27.4 ps at SS and +9.7 ps at FF; every lockup latch timed into the next tile or `scan_out` | `make flat-timing` |
| Fabric clock, port budgets, modes | specification values, `func` and `shift` | top sign-off passes slack, sdc, constrained, exceptions and clocks in both modes | top sign-off |
| Skew | 100 ps over the registers of both levels | 43.5 ps at the top's registers (sign-off); 53.2 ps at SS and 30.5 ps at FF over the registers and SRAM clock pins of both levels | top sign-off, `make flat-timing` |
| Insertion delay | mean at the top's registers 595 ps, within 50 ps | 607.0 ps at SS (sign-off goal, 545 to 645 ps); over the registers of both levels 599.8 ps mean (589.1 to 634.3) at SS and 334.1 ps (323.6 to 345.9) at FF; at the top's registers 336.1 ps at FF, reported | top sign-off, `make flat-timing` |
| Static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.21% VDD, 0.19% VSS; top 1.11% VDD, 1.19% VSS | sign-offs |
| Global routing overflow before detailed routing | none | none at either level, before and after repair | global route stage of each level |
| Outline | frozen, about 1.6:1 | tile 66.528 x 51.84 um, top 367.632 x 231.12 um (1.59:1), as stated in the flow; every shape of both levels' abstracts and GDS inside it | `make targets`, `make handoff-check` |
| Tile starting utilization | 58% | 57.7% (band 57% to 59%) | `make targets` |
| Channels between tiles | 10 um at most | 9.936 um between tile columns | `make targets` |
| Every third M7 track free | no wire on it | none of 1,915 free tracks carries a shape; a net routed on each in a parent with no violation | `make targets`, `make handoff-check` |
| Facing tile pins | one track a pair | 160 pairs on each of six tile pairs | `make targets` |
| SLVT share | 25% of cells at most | 0% on both levels | `make targets` |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | bench run `workload` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | sign-off `coverage` |
| Mutants | 85% of those drawn, 70% in control | tile 30 of 30 and 3 of 3; top 30 of 30 and 19 of 20 by the main bench alone, as a release counts them (one drawn mutant set aside by rule and redrawn) | sign-off `mutants` |
| Four-state runs | every bench run passes from an unknown and from a random start | 36 of 36 runs pass (the 12 runs from an unknown start and from a random start, the six reset runs from two more random starts); the three broken RTL copies of `make bench-four-state-check` fail in CI | `make bench-four-state` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | bench run `directed` |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top (lengths 56 to 2,016) | `make scan-sim-valu` |
| Power | reported | 109.1 mW at TT on the run `workload`, of which 94.3 mW in the tiles and the SRAMs (the SRAMs' share an estimate) | top sign-off |
| Hand-off set | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, tile abstract | 19 files and a manifest, with a timing model of each mode (`func`, `shift`) at SS and FF; the LEF, Liberty, SDC, GDS and netlist checks pass, each also failing on a broken copy | `make handoff`, `make handoff-check` |
| Size | about 241,000 cells planned | tile 13,332 cells at synthesis, so the plan is corrected to about 122,000; both levels hold 118,195 cells after layout | sign-offs (`levels`) |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

The rebuild that kept the rows off the edges also moved the top's clock
tree. The top's setup slack fell from 44.6 ps in release 1.0 to 24.6 ps (a
load data input with three hold buffers), and the insertion delay rose from
580.5 to 607.0 ps; both still meet the specification. The record *Release
1.0.1* gives the cause.

## What is open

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
  release 1.0.1.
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
| `make ci` | the test command of CI (`.ci/run` calls it): model checks, both benches with mutants and coverage, the tile through placement with floorplan check, equivalence and early sign-off, the routed tile, the top through placement, the scan and reset simulations, and the top bench in four states |
| `make lane-views` | the tile from RTL to GDS, netlist, LEF and Liberty at SS, TT and FF |
| `make valu-place` | the top through placement |
| `make valu-final` | the top through routing, the hold repair on the extracted wires, and GDS |
| `make handoff` | the hand-off set in `build/handoff`: the top's GDS, LEF, a Liberty model of each mode at SS and FF, netlist, SPEF of each corner and SDC of each mode, the tile's abstract, and a manifest |
| `make handoff-check` | the set used as a parent would: the LEF in a parent with a net on each free M7 track, every shape of both abstracts inside its outline, the Liberty arcs of both modes against flat timing, the SDC loaded on a parent, the GDS streamed in, the netlists linked with their SPEF, each also on a broken copy |
| `make bench-four-state`, `make bench-four-state-check` | every top bench run in four states from an unknown and from random starts, and the broken RTL copies that must fail |
| `make signoff` | both levels from the checkout to GDS, the sign-off of each level and the own scripts; it runs outside CI, and `make signoff RELEASE=1` signs off with the release bars |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml` | the sign-off of each level |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
