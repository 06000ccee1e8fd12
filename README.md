# Jadraque-VALU

Jadraque-VALU is the FP32 dot-product ALU and register file of a GPU shader
core, built as an ASAP7 hard macro for a 1,066.67 MHz core clock. Eight lanes
execute DP4, DP3 or DPH on vec4 registers with swizzle, negate and absolute
value, and one source can come from a uniform buffer shared by all lanes.
The block has two levels: the lane tile `valu_lane`, hardened once and placed
eight times, and the top `valu` with eight register SRAMs, one uniform SRAM
and the issue, load, export and AHB-Lite logic.

![Placed top: tile rows above and below, SRAMs in the spine](runs/valu_place.png)

The design is **not signed off**. The tile gives SIGNOFF PASS; the top is
placed and globally routed, with global routing still overflowing in the
spine.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless
the row says otherwise. Each names the commit and the run record in `runs/`.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | f17027c, Lane tile clock tree, routing and sign-off |
| Sign-off, top | SIGNOFF PASS | not run: the top is not routed | 938bc90, Top placement and global route |
| Core clock setup, tile | 0.9375 ns met | +29.0 ps (sign-off) | f17027c, as above |
| Hold, tile, FF | met | +8.8 ps (sign-off) | f17027c, as above |
| Core clock setup, top | 0.9375 ns met | -10.8 ps placed, -32.0 ps at global route | 938bc90, Top placement and global route |
| Fabric clock, top | 3.75 ns met | not measured apart yet | 938bc90, as above |
| Uncertainty, port budgets, modes | specification values, `func` and `shift` | early sign-off of both levels passes sdc, constrained, exceptions | 938bc90, CI |
| Global-route overflow, top | 0 before detailed routing | 370 tracks, all in the spine | 938bc90, as above |
| Skew, insertion delay | 100 ps, 595 ps across levels | tile tree 195 ps deep, 13.7 ps skew; top tree not built | f17027c, tile record |
| Tile starting utilization | 58% | 57.4% | 45e723c, Lane tile placement |
| Channels between tiles | 10 um at most | 9.9 um | 938bc90, top record |
| Outline | about 1.6:1 | 367.6 x 231.1 um, 1.59:1 | 938bc90, top record |
| SLVT share | 25% of cells at most | 0% (tile and top) | f17027c, 938bc90 |
| Static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile 0.21%; top not run | f17027c, tile record |
| Peak rate | 1.0 operation a cycle | 1.000 (`FIGURE ops_per_cycle`) | 65337f3, bench run `workload` |
| Mixed rate with loads and exports | reported | 0.836 | 65337f3, bench run `workload` |
| Tile latency | 12 cycles pin to pin at most | 8 cycles, written 1 cycle later | c3f2c0a, tile bench runs |
| Dependent read | within 20 cycles of the producer's acceptance | 14 cycles (A+14) | 65337f3, bench run `directed` |
| Size | about 241,000 cells planned | tile 13,103 cells at synthesis, so the plan is corrected to about 122,000 | c3f2c0a, First synthesis of the tile |

The tile came out at less than half of its planned 28,000 cells at every
alignment width, so `ALIGN_WIDTH` is 90, the nearest, and the planned size is
corrected in the specification. No logic was added to reach a count.

## What is open

- The top: global-route overflow in the SRAM pair channels, setup 32 ps short
  at global route on SRAM reads across three columns, about 21,000 repair
  buffers on the spine buses, unstitched top scan chains, and no clock tree,
  routing, GDS or sign-off yet.
- Flat timing across both levels, and the skew and insertion-delay script,
  need the routed top.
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
| `make valu-place` | the top through placement; `make valu-route-estimate` adds global routing |
| `signoff run signoff/valu_lane.toml` | the tile's sign-off |

Documents: the specification (`doc/plan.rst`), the interface guide
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and
the integration notes (`doc/integration.rst`). The runs and their records
are in `runs/`.
