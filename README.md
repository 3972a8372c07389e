# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_tile after routing](runs/route_ftk_tile.png)

The picture is one routed tile of the frozen RTL (run route_tile_4). The green block is the context-file
fence, and the horizontal cyan stripes are M6.

The design is not signed off. The RTL is frozen (section RTL freeze below). The tile
of the frozen RTL is signed off: its whole sign-off run (route_tile_4, after a
threshold-voltage ECO on the routed database) ends in SIGNOFF PASS. The top has its
clock tree and global route on the frozen RTL, but no routed database, GDS or sign-off
run of that RTL yet, and it misses setup by about 180 to 350 ps. `signoff/pending`
lists every open item with its figure.

## Targets and results

Figures name the run that made them; runs are described in `runs/README.rst`.

| target | required | measured | run |
|---|---|---|---|
| core_clk setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz | tile routed: +21.1 ps, TNS 0; top: -346.9 ps on global-route parasitics, not routed | route_tile_4 (sign-off), grt_top_1 |
| core_clk hold at FF | no violation | tile routed: +8.6 ps; top: -145.2 ps at global route, one tile's clock leaf | route_tile_4, grt_top_1 |
| cfg_clk | 200 MHz | top placed: +2,356 ps, crossings at least +787 ps | place_top_3 |
| sustained rate | at most 32 cycles per track | 31.97 at CONTEXTS 6 | bench run test=workload |
| bench runs | all pass, under 40 s together | 12 of 12 pass; 36.9 s of run time | bench of 299a9ab (`build/signoff/bench`) |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | stages_top |
| mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | stages_tile |
| coverage | 90% of lines and of branches | 99.50% and 98.86% | stages_top in runs/coverage.rst |
| tile size | at most 1.5 x 56,000 synthesized cells | 35,580 synthesized cells, passes | route_tile_4 |
| top size | at most 1.5 x 30,000 synthesized cells | 61,967 synthesized cells, fails | place_top_3 |
| SLVT share, each level | at most 28% | tile 12.5%; top 0% | route_tile_1; cts_top_1 (`make check-vt-top`) |
| static IR drop | 0.8% tile, 1.7% top | tile 0.24%; top not measured | route_tile_4 |
| DRC and LVS | clean | tile: 0 judged markers, LVS passes; top not routed | route_tile_4 |
| skew at the top-to-tile boundary | 30 ps | tile port registers within 19.7 ps; top 36 to 49 ps after its tree (147 ps as the own check counts it) | route_tile_2; cts_top_1 |
| fetch latency | at most 7 cycles | 5 cycles in every tile | `make check-fetch` in runs/checks.rst |
| context-file fence | at most half the tile | 38.4% of the core, longest read-port net 57.3 um | `make check-fence` on route_tile_2 |

Open items, each with its figure, stand in `signoff/pending`. Figures on paths into
the SRAMs and across the tile boundary at the top rest on typical-only SRAM views and
on the tile's abstract, and are estimates.

## Known weaknesses

- The rate sits at 31.97 cycles per track against 32, so any added cycle in the
  issue or dispatch path can break it. The workload run fails above 32.
- The twelve bench runs take 36.9 s at 299a9ab and up to 44 s under heavy load,
  against the 40 s budget. The frozen RTL took 30.2 s on a quiet machine.
- Hold inside the tile has 8.6 ps of margin at FF (route_tile_4), above the 4 to 6 ps
  by which flat timing can read worse than the block alone, but short of the ECO's
  10 ps target. Flat timing has not run.
- The four-state simulation after reset misses some lost resets: a state register
  whose case default gives a known next state passes without its reset.
- `check-clocks-top` counts each tile's clock pin among the top's boundary
  registers, so it reads a wider window (147 ps) than the top's own figure (36 to
  49 ps). Both miss the 30 ps target.
- The top's placement flow puts the feeder's repair buffers into its fence, which
  leaves the tile-to-feeder request nets with slews of 453 to 843 ps after the tree.
- The top's tile trunk has no non-default rule and is routed with the signals, so
  one clock leaf slowed to 229 ps at FF in global routing.

## RTL freeze

The RTL is frozen as of commit 60538d7. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. The last changes before the
freeze came from reports: the top's placement (list-head lookup, per-set bucket
index, per-tile data rotation, reset copies) and the tile's sign-off run (register
names that synthesis changed). The top's input stages, result output registers and
select copies came after the freeze from its global-route timing (specification,
section RTL freeze). The frozen outlines and their derivation stand in the
specification, section Floorplan.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the self-checking top-level testbench and the SRAM and clock-gate models |
| model/ | the bit-exact reference model, the case generator and the cycle-level schedule |
| tests/cases/ | bench stimulus and expected results written by the model, and bad inputs of the own checks |
| tests/unit/ | developer tests of single units, outside CI |
| flow/ | constraints by level and mode, ORFS configuration and the project's Tcl stages |
| scripts/ | the project's own checks and the floorplan check |
| signoff/ | sign-off configuration of each level, the locked limits and the open items |
| doc/ | specification, interface, design review |
| runs/ | the runs table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's EDA tools: Verilator, Icarus Verilog, Yosys, OpenROAD,
OpenSTA, KLayout, OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts
as signed off.

## Test

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the
top and the same without coverage on the tile, takes the tile through global
placement with the flow's own checks and the floorplan check, and runs the early
constraint checks on the placed tile and on the top's synthesized netlist. It takes
about 30 minutes on 15 cores.

`make cases` rebuilds the bench cases from the model. `make coverage`,
`make mutants-top` and `make mutants-tile` run single function checks.

## Sign-off

    make signoff

rebuilds every level from a clean checkout to GDS (the tile, its views, then the top),
runs the sign-off command on each, and then the project's own checks (`make checks`):
the scan shift through every chain, the four-state simulation after reset, the Vt mix,
utilization, insertion delay and boundary skew, the context-file placement report, the
fetch latency, and flat timing across both levels. It takes several hours.
`make checks-bad` runs each own check once on a faulty input and fails unless every
check fails. `runs/checks.rst` records what each check measured.
