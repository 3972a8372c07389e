# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_top after routing](runs/route_ftk_top.png)

The picture is the routed top of release 1.1 on its frozen outline (582.984 x
368.280 um): the tiles in two rows at the north, the band SRAM pairs at the
south-west and the track table at the south-east, with the wires on M6 and M7, which
cross the lower tile row to reach the upper one.

## Status

Release 1.1 is the build of `make signoff` from a clean checkout, started at
commit 675ca6a and taken to 1174df1 on the way (runs/release_1_1.rst, which lists
what each of those commits changed of the flow's inputs). Its tile keeps a third of
its M6 tracks for the top, `scan_en` is timed in shift mode at both levels, and the
dispatcher sends bucket y once row y - 1 is complete. Release 1.1 is not signed
off, because two of the project's own checks fail on it (below).

- The tile's sign-off run ends in SIGNOFF PASS (26 checks), and so does its run
  under the release bars (`--release`, 27 checks).
- The top is routed, with the threshold-voltage ECO and the boundary clock ECO.
  Its sign-off run ends in SIGNOFF PASS (28 checks; setup +5.5 ps at SS, hold
  +3.7 ps at FF), and so does its run under the release bars (29 checks).
- `make handoff` on this build passes, at commit 700ad02 with a clean tree: 16
  views of the tile and 15 of the top, whose GDS files are those that sign-off
  read (Jargeau-FTK integration notes, section Hand-off run of release 1.1).
- The targets table below gives this build's figures.

Of the project's own checks on this build (`make checks`, runs/release_1_1.rst,
section Own checks), two fail and stand open in `signoff/pending`:

- The top's registers at the tile pins against the tiles' port registers
  (`make check-clocks-top`), after the boundary clock ECO: tile 3's up to 33.6 ps
  late and tile 6's up to 31.7 ps early at SS, tile 6's up to 33.6 ps early at FF,
  against 30.
- The rate with 4 contexts per tile (below).

The scan shift through every chain of both levels, the four-state simulation
after reset, the Vt mix, the context-file fence, the fetch latency and the tile's
clock figures pass. Flat timing of both routed levels passes in both modes at both
corners (setup +5.5 ps at SS, hold +3.7 ps at FF, the figures of the top's
sign-off).

The rate with 4 contexts per tile misses: 32.32 cycles per track on the workload
run and a steady frame period of 16,513.5 cycles against 16,384 (32.25 per track),
where 6 and 8 contexts pass (`make check-rate`, record of the own checks, section
Rate at 4 and 8 contexts). It stands open in `signoff/pending`.

Release 1.0 (commit 1b6e784, runs/release_1_0.rst) is replaced by this build.
Both its levels end in SIGNOFF PASS, also under the release bars, but it misses
three requirements that its sign-off did not show: its tile keeps 476 of its 1,464
M6 tracks for the top (32.5 %), `scan_en` was never timed, and the rate with 4 and
8 contexts per tile is 32.44 and 32.06 cycles per track. Its top-to-tile boundary
skew is 76.2 ps at SS against 30.

Figures on paths into the SRAMs and across the tile boundary at the top rest on
typical-only SRAM views and on the tile's timing views, and are estimates.

## Targets and results

Figures come from the release 1.1 build (runs/release_1_1.rst): the tile's sign-off
run (rel11_tile), the top's sign-off run (rel11_top), and `make checks` on that
build. Runs are described in `runs/README.rst`.

| target | required | measured | run |
|---|---|---|---|
| core_clk setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz | tile: +22.8 ps (+236.8 at TT, +325.0 at FF); top: +5.5 ps (+76.1 at TT, +114.4 at FF) | rel11_tile; rel11_top |
| core_clk hold | no violation | tile: +10.0 ps at FF, +17.1 ps at SS; top: +3.7 ps at FF, +14.0 ps at SS | rel11_tile; rel11_top |
| cfg_clk | 200 MHz | top: +2,319.2 ps at SS | rel11_top |
| sustained rate | at most 32 cycles per track | workload run: 31.87 at CONTEXTS 6, 31.94 at 8, 32.32 at 4 (fails); steady frame period against 16,384 cycles: 16,311.5 at 6, 16,381.0 at 8, 16,513.5 at 4 (fails) | sign-off bench, rel11_top; `make check-rate` on the release 1.1 build and at 0b4a610 |
| bench runs | all pass, under 40 s together | all pass at both levels; 43 s (tile), 49 s (top) and 51 s (top, under the release bars) under load, over the budget (`signoff/pending`) | rel11_tile; rel11_top; rel11_top_rel |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | rel11_top; runs/mutants.rst |
| mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | rel11_tile |
| coverage | 90% of lines and of branches | top 99.50% and 98.86%; tile 100% and 100% | rel11_top; rel11_tile |
| tile size | at most 1.5 x 56,000 synthesized cells | 35,580 synthesized cells (33,056 without buffers and ties) | rel11_tile |
| top size | at most 114,000 synthesized cells (twice the corrected plan of 57,000) | 68,854 synthesized cells (56,877 without buffers and ties) | rel11_top |
| die area | tile at most 10,508.1 um2, top at most 214,702 um2 | 10,508.1 um2 and 214,701.3 um2, the frozen outlines | rel11_tile; rel11_top |
| SLVT share, each level | at most 28% | tile 13.6% of 40,338 cells; top 0.1% (87 of 72,417 cells, the ECOs' swaps) | `make check-vt-tile`, `make check-vt-top` on release 1.1 |
| power on the workload at TT | \- | top 216.2 mW, 177.8 mW of it in the SRAMs (estimate); tile 11.76 mW | rel11_top; rel11_tile |
| static IR drop | 0.8% tile, 1.7% top | tile 0.23% (VDD), 0.22% (VSS); top VDD 1.10%, VSS 1.51%, VSS worst at the east table SRAM | rel11_tile; rel11_top |
| DRC and LVS | clean | 0 judged markers and LVS passes at both levels (the top's DRC on all 437 windows) | rel11_tile; rel11_top |
| clock slew at TT | at most 60 ps | tile 26.3 ps; top 55.4 ps | rel11_tile; rel11_top |
| port skew (sign-off) | 50 ps | tile 15.7 ps at SS in func mode, 31.0 ps in shift mode over all 6,081 registers that `scan_en` reaches (limit 500 ps at the 10 ns shift period); top 25.0 ps at SS in func mode, 92.1 ps in shift mode over 11,376 registers (limit 500 ps) | rel11_tile; rel11_top |
| skew at the top-to-tile boundary | 30 ps | tile port registers within 10.8 ps of their mean at SS (264.4 to 285.9 ps) and 10.3 ps at FF; top registers at the tile pins within 30 ps but in tiles 3 and 6: 33.6 ps late (tile 3) and 31.7 ps early (tile 6) at SS, 33.6 ps early (tile 6) at FF, after the boundary clock ECO (fails) | `make check-clocks-tile`, `make check-clocks-top` on release 1.1 |
| data slew (sign-off) | 320 ps | tile 291.0 ps at SS; top 302.8 ps at SS | rel11_tile; rel11_top |
| fetch latency | at most 7 cycles | 5 cycles in every tile | `make check-fetch` on release 1.1 |
| M6 tracks kept over each tile for the top | one in three (488 of 1,464) | 493 (33.7 %), 17 bands of 29 tracks | release 1.1 (`make check-floorplan-tile` on its placement) |
| scan_en paths in shift mode | timed, setup and hold, at SS and FF | tile: setup +5,736.7 ps at SS against its 3,500 ps budget; top: setup +5,561.0 ps at SS against 3,000 ps, from `scan_en` into the register file on cfg_clk, and +5,616.6 ps into tile 6 on core_clk; hold as in func mode at both levels | rel11_tile; rel11_top |
| context-file fence | at most half the tile | 38.4% of the core, longest read-port net 52.7 um routed | `make check-fence` on release 1.1 |
| scan chains | every flop on a chain, shift clean | 2 tile chains shift; 24 top chains (60,157 flops) shift with the stitched lengths and polarity | `make check-scan-tile`, `make check-scan-top` on release 1.1 |
| flat timing of both levels | no violation | func: setup +5.5 ps and hold +14.0 ps at SS, setup +114.4 ps and hold +3.7 ps at FF; shift: setup +731.0 ps and hold +14.0 ps at SS, setup +867.8 ps and hold +3.7 ps at FF | `make check-flat` on release 1.1 |

Open items, each with its figure and cause, stand in `signoff/pending`.

## Known weaknesses

- The rate sits at 31.87 cycles per track against 32 with 6 contexts per tile and
  31.94 with 8, so any added cycle in the issue or dispatch path can break it. The
  steady frame period is measured on only two periods of the four-frame workload,
  and the period from frame 2 to frame 3 is over 16,384 cycles at 4, 6 and 8
  contexts (16,516, 16,395 and 16,477), so a longer workload could read over the
  limit at 6 and 8 too. With 4 contexts the rate is missed (32.32, steady 32.25).
- The bench runs take 27.4 to 31.7 s on a quiet machine (28.5 s at the top in
  release 1.0's sign-off run) and 43 to 51 s under load (release 1.1), against the
  40 s budget.
- Hold-buffer ECOs on the routed top are not in the flow: the router's first three
  iterations cover the whole die for any change (20 minutes each on 8 threads), and
  one such ECO stopped on pins beside the new buffers (DRT-1231, run r4_hold). The
  last hold, setup and slew misses of the top are mended only by swapping threshold
  flavours, of cells and of clock buffers, which moves no wire. The top's hold at
  FF is +3.7 ps after those ECOs (rel11_top), on a scan link inside the band
  buffer (`position_data[20]` of one position register into the scan input of
  another) for which the ECO had no slower flavour left. SLVT cells are barred from
  the top's synthesis and repair, since ABC took 36 % of them there, and only the
  ECOs use them (87 of the top's 72,417 cells in release 1.1).
- Hold inside the tile has 10.0 ps of margin at FF (rel11_tile). Flat timing
  across both routed levels of release 1.1 reads the same worst setup and hold as
  the top's sign-off in both modes at both corners.
- `write_timing_model` writes the tile's input checks without the derates and at
  zero transition, and gives each output one clock-to-output arc, from its longest
  path inside the tile. The views of route_top_6 and of the release run of
  2b18b58 were written so: sign-off read setup into tile 0 39 ps better than flat
  timing (route_top_6), hold into a tile
  up to 10 ps (FF) and 18 ps (SS) better, and hold out of a tile up to 35 ps
  better (runs/checks.rst). The flow now writes each input check as a table over
  the data and clock transitions, with the derates, which reads within 1.7 ps of
  flat timing on route_top_6's worst pins, and release 1.0's top passes sign-off
  with such views; the outputs' single arc stays. The top's own hand-off views
  keep the tool's scalar input checks, since the sweep cannot replace its ports'
  reference-pin delays.
- The four-state simulation after reset misses some lost resets: a state register
  whose case default gives a known next state passes without its reset.
- At the top-to-tile boundary, the top's registers at the tile pins of release
  1.1 were up to 60.5 ps after the tiles' port registers at SS before the boundary
  clock ECO and 33.6 ps after it, by the ECO's own measure, against 30. The trunk
  to the tile pins is mostly wire, whose delay changes little between the corners,
  while the top's leaves are mostly cells, so a later tile trunk alone cannot
  centre both corners. The registers left late are the feeder's data registers for
  tiles 1, 3 and 6. Clocking them earlier costs setup on the band SRAMs' read paths
  into them, the top's closest, so the ECO undid those swaps.
  `make check-clocks-top` then reads tile 3's feeder registers 33.6 ps late and
  tile 6's write-back registers 31.7 ps early at SS, and tile 6's dispatcher
  registers 33.6 ps early at FF, since the ECO moves the trunk of every tile
  together. Release 1.0's database passed with the ECO (clock_eco_2, 28.7 ps).
- OpenROAD's global router takes a hardened block's whole area as blocked on every
  layer, so the top's global routing types the tile's master CORE while it runs, to
  let the nets to the upper tile row cross the lower tiles on M7. Detailed routing
  reads the tile's abstract as it is. The change removed the router's stop
  (GRT-0183) on the nets across the lower row. Repair may then place a buffer over
  a tile, which legalization moves into a channel with a 120 um window. route_top_4
  to route_top_7d are routed this way.
- The dispatcher sends a load's three beats without looking at the tile's live
  ready, and the write-back takes an unload's three beats without looking at the
  tile's live valid. Both rest on the tile's handshake rules (a ready that falls
  only after a load's last beat, and beats offered in consecutive cycles); three
  RTL assertions check them in simulation, and no formal proof covers them.
- The top's scan chains are walked again after the tree by clock leaf, latest
  leaf first. Their links are the top's closest hold paths: on route_top_6 the link
  from the scan input port `scan_in[18]` to its chain's first register (+1.3 ps at
  FF), and on release 1.1 a link inside the band buffer (+3.7 ps at FF). The flow's
  extraction read the first 4 to 6 ps better than sign-off, so global route's extra
  margin on the chain heads left it unrepaired.
- Two mutants of the tile RTL survive at the top (11 and 91 in the mutant check's
  notes, runs/mutants.rst): a lost reset whose stale value is reloaded before any
  read, and a generation field that the top never reads. The ports cannot show
  either.

## RTL freeze

The RTL is frozen as of commit 60538d7. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. The last changes before the
freeze came from reports: the top's placement (list-head lookup, per-set bucket
index, per-tile data rotation, reset copies) and the tile's sign-off run (register
names that synthesis changed). The top's input stages, result output registers and
select copies came after the freeze from its global-route timing, and the
dispatcher's loads sent without the tiles' live ready from route_top_3's clock-tree
stage (specification, section RTL freeze). The frozen outlines and their derivation stand in the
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
as passing sign-off, and the design is signed off only when that verdict holds at every
level and the project's own checks (`make checks`) pass.

## Test

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the
top and the same without coverage on the tile, takes the tile through global
placement with the flow's own checks and the floorplan check, and runs the early
constraint checks on the placed tile and on the top's synthesized netlist. These four
chains share no files and run side by side, with the top's function run on 10 cores
(`CI_JOBS_TOP`) and the tile's on 4 (`CI_JOBS_TILE`). A failing chain does not stop
the others, and the target fails at the end.

From a clean clone, `bash .ci/run` took 11.1 minutes (run ci_parallel at 43c5656),
against 25.6 minutes with the chains one after another (ci_serial at b3fb9a7). Both
were measured beside other jobs, which used 3.0 and 6.3 cores on average. The top's
mutant check sets the time. Its last 3.8 minutes are a serial analysis of one
set-aside mutant and the run of its replacement, which more cores do not shorten.
The step times are in the CI time record in `runs/`.

`make cases` rebuilds the bench cases from the model. `make coverage`,
`make mutants-top` and `make mutants-tile` run single function checks.

## Sign-off

    make signoff

rebuilds every level from a clean checkout to GDS (the tile, its views, then the top),
runs the sign-off command on the tile, runs the top's boundary clock ECO (`make
eco-clock-top`, which swaps clock cells between threshold flavours on sign-off's
parasitics of the routed top, from `make parasitics-top`), and then runs the sign-off
command on the top beside the project's own checks (`make checks`), which read the
same parasitics:
the scan shift through every chain, the four-state simulation after reset, the Vt mix,
utilization, insertion delay and boundary skew, the context-file placement report, the
fetch latency, the workload rate with 4 and with 8 contexts per tile, and flat timing
across both levels. It takes several hours.
`make checks-bad` runs each own check once on a faulty input and fails unless every
check fails. `runs/checks.rst` records what each check measured.

## Hand-off views

    make handoff

writes what chip integration takes, for `ftk_tile` and `ftk_top`, into
`build/handoff/LEVEL/`: the GDS (the top's with the tile merged in), the LEF
abstract, the netlist, Liberty and SPEF at the slow, typical and fast corners, the
SDC of each mode (`func`, `shift`) at each corner, the tile's context-file placement
report, and a manifest with each file's size and SHA-256, the commit and the run. It
packs the routed databases of this build, or others named on the command line
(`HANDOFF_TILE`, `HANDOFF_TOP` and their sign-off folders), and fails when a view is
missing or empty. `make signoff` runs it last. The Jargeau-FTK integration notes in
`doc/` describe the views and what the SoC team needs beyond the interface.
