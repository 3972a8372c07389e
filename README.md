# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_tile after detailed placement](runs/place_ftk_tile.png)

The picture is one tile after detailed placement (run place_tile_4). The green block
is the context-file fence, with the correlation unit on one side and the soft-argmax
unit on the other.

The design is not signed off. Both levels are described, simulated and checked at
full size; the tile has been placed, and the top has been synthesized but not placed.
Nothing is routed yet.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core_clk, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | tile placed, func mode, ideal clocks: WNS +112.6 ps, TNS 0; top not placed | place_tile_5 in runs/README.rst (main at 70cf441) |
| core_clk, hold at FF | no violation | tile placed: +15.0 ps | same run |
| cfg_clk | 200 MHz | not measured (top not placed) | |
| sustained rate | at most 32 cycles per track | 31.97 at CONTEXTS 6 | bench run test=workload through `signoff --only bench` |
| bench runs | all pass | 12 of 12 | same |
| mutants, top | 26 of 30, 14 of 20 | 23 of 30, 15 of 20 | runs/mutants.rst |
| mutants, tile | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | runs/mutants.rst |
| tile size | 28,000 cells (estimate) | 35,560 logic cells at CONTEXTS 6 | runs/cells.rst |
| SLVT share, each level | at most 28% | tile 13.5%; top not placed | place_tile_5 |
| static IR drop | 0.8% tile, 1.7% top | not measured | |
| fetch latency | at most 7 cycles | 5 cycles by construction (request to first descriptor) | doc/specification.rst, section Fetch pipeline |

Open items stand in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the self-checking top-level testbench and the SRAM and clock-gate models |
| model/ | the bit-exact reference model, the case generator and the cycle-level schedule |
| tests/cases/ | bench stimulus and expected results written by the model |
| flow/ | constraints by level and mode, ORFS configuration and the project's Tcl stages |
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

`make cases` rebuilds the bench cases from the model.
