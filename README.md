# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Routed top: tile rows above and below, SRAMs in the spine, the M6 supply pairs across the tiles](runs/valu_closure.png)

The design is signed off at commit 836adf9: `make signoff`, run from a clean
checkout, rebuilt both levels to GDS and gave SIGNOFF PASS for the tile and
for the top, and every own script passed. The locked limits were compared
in the working tree (`signoff lock`: LOCK PASS). What is still open is
listed below.

The RTL is frozen at commit bf01968. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
CI runs both benches with their mutants and coverage.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless
the row says otherwise. Each names the commit and the run record in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (26 checks passed) | 836adf9, `make signoff`; Lane tile clock tree, routing and sign-off |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (29 checks passed) | 836adf9, `make signoff`; Top supply grid, last RTL changes and closure |
| Core clock setup, tile | 0.9375 ns met | +29.0 ps | f17027c, Lane tile clock tree, routing and sign-off |
| Core clock setup, top | 0.9375 ns met | +44.9 ps (sign-off, func, SS); ports +61.0 ps | e34d92f, Top supply grid, last RTL changes and closure |
| Hold at FF, tile and top | met | tile +8.8 ps, top +9.8 ps | f17027c, e34d92f |
| Flat timing across both levels | setup at SS, hold at FF | setup +5.3 ps, hold +10.9 ps | e34d92f, `make flat-timing` |
| Fabric clock, port budgets, modes | specification values, `func` and `shift` | top sign-off passes slack, sdc, constrained, exceptions and clocks in both modes | e34d92f, top sign-off |
| Skew across tiles and top | 100 ps | 39.5 ps (top sign-off), 49.5 ps over both levels (`make flat-timing`) | e34d92f |
| Insertion delay | 595 ps | 613.7 ps (top sign-off), 601.8 ps mean over both levels | e34d92f |
| Static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.21%; top 1.09% VDD, 1.16% VSS | f17027c, e34d92f |
| Global routing overflow before detailed routing | none | top: 2 tracks in two gcells (**open**); tile: none | e34d92f, f17027c |
| Tile starting utilization | 58% | 57.4% | 45e723c, Lane tile placement |
| Channels between tiles | 10 um at most | 9.9 um | e34d92f, `make targets` |
| Every third M7 track free | no wire on it | none on the routed top | e34d92f, `make targets` |
| Facing tile pins | one track a pair | 160 pairs on each of six tile pairs | e34d92f, `make targets` |
| SLVT share | 25% of cells at most | 0% on both levels | e34d92f, `make targets` |
| Outline | about 1.6:1 | 367.6 x 231.1 um, 1.59:1 | e34d92f, top sign-off |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | bf01968, bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | bf01968, bench run `workload` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.8% and 99.5% | bf01968, sign-off `coverage` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | c3f2c0a, tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | 41573eb, bench run `directed` |
| Scan | chains stitched tile to tile | 12 chains shift through the routed top (lengths 56 to 2,016) | e34d92f, `make scan-sim-valu` |
| Size | about 241,000 cells planned | tile 13,103 cells at synthesis, so the plan is corrected to about 122,000; both levels hold 116,430 cells after layout | c3f2c0a, e34d92f |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

## What is open

- Global routing of the top ends with one track of overflow in each of two
  gcells of the east SRAM pair's channel, and the stage allows two tracks;
  the specification asks for none. Detailed routing then leaves no
  violation. Placement blockages and routing margins took it down from 10
  tracks, and further changes only moved it between gcells.
- One top-bench mutant in the control draw survives: an SRAM read enable
  held on, which changes no output (every read is captured one edge later,
  so an extra read on an idle edge is never used).
- The RTL's assertions can fire before the first reset when a simulation
  starts from random register values; the two-state runs that sign-off makes
  do not show it.
- In a four-state simulation of the RTL, the top bench's runs `float`,
  `random` (seed 2) and the seed-1 reset runs export unknown values. Each
  comes from a DP3 whose unused fourth term takes a component from an SRAM
  output register that holds no defined value: the term's sign
  (`rtl/valu_lane_unpack.sv`, line 55) is not masked by the term's use, so
  the simulator spreads the unknown through the sum, where hardware gives
  zero for either sign. With the SRAM models in two states every run
  passes, and so does every sign-off run. It stays as it is, because the RTL
  is frozen and the hardware result is right.
- The top's hand-off views (`make valu-handoff`) were read back on the
  routed top but not used in a parent design, and their constraints carry
  the slow corner's SRAM derates.

## Using the repository

You need the ASAP7 kit and OpenROAD flow scripts under `/opt/orfs/flow`, the
tools listed in [tools/README.rst](tools/README.rst) (the synthesis,
place-and-route, simulation and equivalence tools the team uses), Verilator 5,
KLayout, Python 3, and the `signoff` command, which is the project's
sign-off and judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls it): model checks, both benches with mutants and coverage, the tile through placement with floorplan check, equivalence and early sign-off, the routed tile, the top through placement, and the scan and reset simulations |
| `make lane-views` | the tile from RTL to GDS, netlist, LEF and Liberty at SS, TT and FF |
| `make valu-place` | the top through placement |
| `make valu-final` | the top through routing, the hold repair on the extracted wires, and GDS |
| `make valu-handoff` | the top's hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the constraints of each mode |
| `make signoff` | both levels from the checkout to GDS, the sign-off of each level and the own scripts; it runs outside CI |
| `make targets`, `make flat-timing` | the own scripts for the targets that sign-off does not measure, and flat timing across both levels |
| `signoff run signoff/valu_lane.toml`, `signoff run signoff/valu.toml` | the sign-off of each level |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
