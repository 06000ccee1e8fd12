# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Placed top: tile rows above and below, SRAMs in the spine](runs/valu_place.png)

The design is **not signed off**. The tile gives SIGNOFF PASS. The top is
routed to GDS, and its whole sign-off passes every check but static IR drop,
which is three times over its share and stands in `signoff/pending`.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless
the row says otherwise. Each names the commit and the run record in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | f17027c, Lane tile clock tree, routing and sign-off |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on static IR drop alone; every other check passes | 5924cb1, Top clock tree and routing |
| Core clock setup, tile | 0.9375 ns met | +29.0 ps | f17027c, tile sign-off |
| Core clock setup, top | 0.9375 ns met | +9.2 ps (sign-off, func, SS) | 5924cb1, top sign-off |
| Hold at FF, tile and top | met | tile +8.8 ps, top +10.6 ps | f17027c, 5924cb1 |
| Flat timing across both levels | setup at SS, hold at FF | setup +17.4 ps, hold +10.9 ps | 5924cb1, `make flat-timing` |
| Fabric clock, port budgets, modes | specification values, `func` and `shift` | top sign-off passes slack, sdc, constrained, exceptions and clocks in both modes | 5924cb1, top sign-off |
| Skew across tiles and top | 100 ps | 47.5 ps (top sign-off), 63 ps over both levels (`make flat-timing`) | 5924cb1 |
| Insertion delay | 595 ps | 595.3 ps (top sign-off), 587 ps mean over both levels | 5924cb1 |
| Static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.21%; top 4.02% VDD, 4.63% VSS (**open**) | f17027c, 5924cb1 |
| Tile starting utilization | 58% | 57.4% | 45e723c, Lane tile placement |
| Channels between tiles | 10 um at most | 9.9 um | 5924cb1, `make targets` |
| Every third M7 track free | no wire on it | none on the routed top | 5924cb1, `make targets` |
| Facing tile pins | one track a pair | 160 pairs on each of six tile pairs | 5924cb1, `make targets` |
| SLVT share | 25% of cells at most | 0% on both levels | 5924cb1, `make targets` |
| Outline | about 1.6:1 | 1.59:1 | 5924cb1, Top placement and global route |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | 41573eb, bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | 41573eb, bench run `workload` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | c3f2c0a, tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | 41573eb, bench run `directed` |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top (lengths 56 to 2,016) | 5924cb1, `make scan-sim-valu` |
| Size | about 241,000 cells planned | tile 13,103 cells at synthesis, so the plan is corrected to about 122,000 | c3f2c0a, First synthesis of the tile |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

## What is open

- Static IR drop of the top: 4.02% on VDD and 4.63% on VSS against 1.5%,
  worst over the upper tiles, which are fed through single-track M7 straps.
  Two denser grids moved the placement and cost 46 to 50 ps on the paths
  from `ld_valid` and `ex_ready` into clock-gate enables, so neither was
  kept, and their drop was not measured.
- Those port-to-clock-gate paths are met only by the tree builder's placement
  of cloned gates. The RTL change that removes them is written out in the
  top's routing record; it waits for the next RTL change window, so the RTL
  is not frozen yet and coverage is not yet in CI.
- Global routing of the top ended with 4 tracks of overflow, and detailed
  routing was started with up to 30 allowed; it finished with no violations.
- The top's hand-off views (LEF, Liberty at SS and FF, SPEF and SDC as a make
  target) are not built yet; the tile's are (`make lane-views`).
- One top-bench mutant in the control draw survives: an SRAM read enable
  held on, which changes no output (every read is captured one edge later,
  so an extra read on an idle edge is never used).
- The RTL's assertions can fire before the first reset when a simulation
  starts from random register values, and the float run of the top bench
  gives unknown exports in a four-state simulation of the RTL. Neither is
  seen in the two-state runs that sign-off makes.
- Coverage is measured (lines 99.8%, branches 99.5% at the top) but is not
  yet part of CI; it joins at RTL freeze.

## Using the repository

You need the ASAP7 kit and OpenROAD flow scripts under `/opt/orfs/flow`, the
tools listed in [tools/README.rst](tools/README.rst) (the synthesis,
place-and-route, simulation and equivalence tools the team uses), Verilator 5,
KLayout, Python 3, and the `signoff` command, which is the project's
sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model checks, both benches with mutants, the tile through placement with floorplan check, equivalence and early sign-off, the routed tile, the top through placement, and the scan and reset simulations |
| `make lane-views` | the tile from RTL to GDS, netlist, LEF and Liberty at SS, TT and FF |
| `make valu-place` | the top through placement |
| `make valu-final` | the top through routing to GDS |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml` | the tile's sign-off |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
