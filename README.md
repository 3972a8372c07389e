# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

The design is not signed off. The status table below gives each target against what has
been measured so far, and the run that measured it.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | not yet measured | |
| cfg_clk | 200 MHz | not yet measured | |
| sustained rate | at most 32 cycles per track | not yet measured | |
| SLVT share, each level | at most 28% | not yet measured | |
| static IR drop | 0.8% tile, 1.7% top | not yet measured | |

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
