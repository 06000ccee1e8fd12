# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top of release 1.0: tile rows above and below, SRAMs in the spine, the M6 supply pairs across the tiles](runs/valu_release.png)

## Release 1.0

Release 1.0 is commit 5fa91cb. `make signoff`, run from a clean checkout of
that commit placed beside the locked limits, rebuilt both levels to GDS and
gave SIGNOFF PASS for the tile and for the top, with the locked limits and
goals compared (LOCK PASS), the recorded figures matched, and every own
script passed. The run record is *Release 1.0* in `runs/`; the hand-off set
(`make handoff`) and its checks are part of it. What stays open is listed
below.

The RTL is frozen. Its one change after the freeze, masking the sign of an
unused term, came from failing four-state bench runs named in its commit.
CI runs both benches with their mutants and coverage, and the top bench in
four states.

## Targets and results

Figures are from the release run at commit 5fa91cb (record *Release 1.0*),
at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless the row says
otherwise.

| Target | Specification | Result | Where |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (28 checks passed) | tile sign-off |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (30 checks passed) | top sign-off |
| Locked limits and goals | compared | LOCK PASS; tile die 3,448.8 um2 (at most 3,449), top die 84,967.1 um2 (at most 84,968), insertion delay goal met | both sign-offs |
| Core clock setup | 0.9375 ns met | tile +22.1 ps, top +44.6 ps (output ports +60.1 ps) | sign-offs |
| Hold at FF | met | tile +7.4 ps, top +11.1 ps | sign-offs |
| Flat timing across both levels, `func` | setup and hold at SS and FF | setup +29.3 ps at SS and +164.5 ps at FF; hold +29.0 ps at SS and +11.1 ps at FF | `make flat-timing` |
| Flat timing across both levels, `shift` | setup and hold at SS and FF | setup +287.1 ps at SS and +618.0 ps at FF; hold +29.0 ps at SS and +11.1 ps at FF; every lockup latch timed into the next tile or `scan_out` | `make flat-timing` |
| Fabric clock, port budgets, modes | specification values, `func` and `shift` | top sign-off passes slack, sdc, constrained, exceptions and clocks in both modes | top sign-off |
| Skew | 100 ps over the registers of both levels | 49.8 ps at the top's registers (sign-off); 74.4 ps at SS and 39.7 ps at FF over the registers and SRAM clock pins of both levels | top sign-off, `make flat-timing` |
| Insertion delay | mean at the top's registers 595 ps, within 50 ps | 580.5 ps at SS (sign-off goal, 545 to 645 ps); over the registers of both levels 568.9 ps mean (558.6 to 614.4) at SS and 323.3 ps (314.5 to 342.3) at FF; at the top's registers 331.8 ps at FF, reported | top sign-off, `make flat-timing` |
| Static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.21% VDD, 0.19% VSS; top 1.30% VDD, 1.19% VSS | sign-offs |
| Global routing overflow before detailed routing | none | none at either level, before and after repair | global route stage of each level |
| Outline | frozen, about 1.6:1 | tile 66.528 x 51.84 um, top 367.632 x 231.12 um (1.59:1), as stated in the flow | `make targets` |
| Tile starting utilization | 58% | 57.7% (band 57% to 59%) | `make targets` |
| Channels between tiles | 10 um at most | 9.936 um between tile columns | `make targets` |
| Every third M7 track free | no wire on it | none of 1,915 free tracks carries a shape; a net routed on each in a parent with no violation | `make targets`, `make handoff-check` |
| Facing tile pins | one track a pair | 160 pairs on each of six tile pairs | `make targets` |
| SLVT share | 25% of cells at most | 0% on both levels | `make targets` |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | bench run `workload` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | sign-off `coverage` |
| Mutants | 85% of those drawn, 70% in control | tile 30 of 30 and 3 of 3; top 30 of 30 and 20 of 20 with the SRAM access monitor's extra bench (96.7% and 95.0% by the main bench alone) | sign-off `mutants` |
| Four-state runs | every bench run passes from an unknown and from a random start | 36 of 36 runs pass (the 12 runs from an unknown start and from a random start, the six reset runs from two more random starts); three broken RTL copies fail | `make bench-four-state` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | bench run `directed` |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top (lengths 56 to 2,016) | `make scan-sim-valu` |
| Power | reported | 108.9 mW at TT on the run `workload`, of which 94.3 mW in the tiles and the SRAMs (the SRAMs' share an estimate) | top sign-off |
| Hand-off set | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, tile abstract | 17 files and a manifest; the LEF, Liberty (every boundary arc within 10 ps of flat timing, worst 5.6 ps at SS and 6.1 ps on the clock pin) and SDC checks pass | `make handoff`, `make handoff-check` |
| Size | about 241,000 cells planned | tile 13,332 cells at synthesis, so the plan is corrected to about 122,000; both levels hold 118,195 cells after layout | sign-offs (`levels`) |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

## What is open

- No sign-off run with `--release` was made. In such a run extra benches
  do not count, and the main bench alone catches 29 of 30 drawn mutants and 19 of
  20 in control (both above the bars). The two it misses, an SRAM read
  enable held on and the uniform SRAM's row bit 6 inverted, are caught only
  by the SRAM access monitor, which binds probes into the SRAM models and so
  can't be part of the main bench.
- The timing models give the export port up to 16 ps less setup slack at SS
  than the block's own sign-off, which credits the clock path that a port
  path shares with its reference register; the reset and clock-crossing
  bounds are about 560 ps looser in the models than in the sign-off. The
  integration notes say so.
- The abstract's blocked layers M1 to M5 reach up to 23 nm past the south
  and north edges.
- The SRAM timing and power views are typical only, so every SRAM path and
  the power are estimates.
- The timing models describe the `func` mode only; the hand-off checks do
  not read back the GDS or the netlists.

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
| `make handoff` | the hand-off set in `build/handoff`: the top's GDS, LEF, Liberty at SS and FF, netlist, SPEF of each corner and SDC of each mode, the tile's abstract, and a manifest |
| `make handoff-check` | the set used as a parent would: the LEF in a parent with a net on each free M7 track, the Liberty arcs against flat timing, the SDC loaded on a parent, each also on a broken copy |
| `make bench-four-state`, `make bench-four-state-check` | every top bench run in four states from an unknown and from random starts, and the broken RTL copies that must fail |
| `make signoff` | both levels from the checkout to GDS, the sign-off of each level and the own scripts; it runs outside CI |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml` | the sign-off of each level |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
