# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_top after routing](runs/route_ftk_top.png)

The picture is the routed top that signs off on its frozen outline (eco_top_7e,
582.984 x 368.280 um): the tiles in two rows at the north, the band SRAM pairs at the
south-west and the track table at the south-east, with the wires on M6 and M7, which
cross the lower tile row to reach the upper one.

## Status

Both levels are signed off from one clean build: `make signoff` from a fresh clone
of commit 1b6e784 ends in SIGNOFF PASS for the tile and for the top in its own
sign-off runs (runs/release_1_0.rst, section Run of 1b6e784): top setup +4.9 ps at
SS, hold +8.6 ps at FF, port skew 33.3 ps, data slew 318.9 ps; tile setup +17.3 ps,
hold +8.6 ps. Release 1.0 is not named yet: that run's own checks, hand-off and
`--release` sign-off runs are not recorded. Each level also signed off in runs of
its own, whose figures the targets table gives:

- The tile's sign-off run at commit 0e0e2f7 ends in SIGNOFF PASS on route_tile_4,
  and the release run of 2b18b58 rebuilt it from a clean checkout to the same
  figures, with SIGNOFF PASS under the release bars too.
- The top's whole sign-off run on eco_top_7e at commit 1b6e784 ends in SIGNOFF
  PASS, 29 checks passed and none open: setup +10.2 ps at SS, hold +8.5 ps at FF,
  port skew 33.5 ps at SS, data slew 312.9 ps at SS, 216.4 mW, IR drop 1.05 % and
  1.51 %, DRC, LVS, equivalence, the rtl proof and the mutants clean. eco_top_7e is
  route_top_7d's routed database (flow at c4d4067, with the tile's timing views that
  carry derated, transition-dependent input checks) after the ECO of 0b9c2f0, which
  may take cells from LVT to SLVT (runs/route_ftk_top.rst, section route_top_7).
  A clean checkout builds the top again with that ECO and, on placement, a halfway
  buffer on the lower tile row's longest outputs, which eco_top_7e does not have;
  the run of 1b6e784 above is such a build.

The release run of 2b18b58 (runs/release_1_0.rst) rebuilt the top to another route,
which missed the data slew limit on two feeder pins (332.0 ps against 320 at SS).
The same class of miss on route_top_7d (321.0 ps) is mended on eco_top_7e by an
SLVT output buffer, and at its cause, for a new placement, by the halfway buffer of
0b9c2f0; route_top_7d's setup miss in the table (-6.7 ps, every cell LVT already)
by the SLVT ECO.

One of the project's own checks fails, with its figure and cause in
`signoff/pending`: the skew between the top's registers at the tile pins and the
tiles' port registers, 76.6 ps at SS against 30 on eco_top_7e (FF passes at 28.6
ps). Flat timing across both levels passes on eco_top_7e in both modes and corners
since its port budgets count from the register that sign-off takes (4f934a2).

## Targets and results

Figures name the run that made them; runs are described in `runs/README.rst`. The
top's figures are those of eco_top_7e's whole sign-off run (commit 1b6e784, with
route_tile_4's timing views written by the flow of 8a2f03d) unless a row says
otherwise.

| target | required | measured | run |
|---|---|---|---|
| core_clk setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz | tile: +21.1 ps, TNS 0; top: +10.2 ps, TNS 0 | route_tile_4, eco_top_7e |
| core_clk hold at FF | no violation | tile: +8.6 ps; top: +8.5 ps (+18.0 ps at SS) | route_tile_4, eco_top_7e |
| cfg_clk | 200 MHz | top placed: +2,356 ps, crossings at least +787 ps | place_top_3 |
| sustained rate | at most 32 cycles per track | 31.97 at CONTEXTS 6 | bench run test=workload, eco_top_7e |
| bench runs | all pass, under 40 s together | all pass; 31.6 to 36.9 s in function runs, 43.9 s once under heavy load | fn_final, fn_case6; final_top |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | eco_top_7e; runs/mutants.rst |
| mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | final_tile |
| coverage | 90% of lines and of branches | 99.50% and 99.00% | fn_ready in runs/coverage.rst |
| tile size | at most 1.5 x 56,000 synthesized cells | 35,580 synthesized cells | route_tile_4 |
| top size | at most 114,000 synthesized cells (twice the corrected plan of 57,000) | 68,882 synthesized cells | eco_top_7e |
| die area | tile at most 10,508.1 um2, top at most 214,702 um2 | 10,508.1 um2 and 214,701.3 um2, the frozen outlines | route_tile_4, eco_top_7e |
| SLVT share, each level | at most 28% | tile 13.6%; top 0.1% (the ECO's swaps) | route_tile_4, eco_top_7e (`make check-vt-tile`, `make check-vt-top`) |
| static IR drop | 0.8% tile, 1.7% top | tile 0.24%; top VDD 1.05%, VSS 1.51%, both at the east table SRAMs | route_tile_4, eco_top_7e |
| DRC and LVS | clean | 0 judged markers and LVS passes at both levels | route_tile_4, eco_top_7e |
| clock slew at TT | at most 60 ps | passes at both levels (top: 37.7 ps) | route_tile_4, eco_top_7e |
| port skew at the top (sign-off) | 50 ps | 33.5 ps at SS, 25.0 ps at TT, 20.8 ps at FF | eco_top_7e |
| skew at the top-to-tile boundary | 30 ps | tile port registers within 19.7 ps; top registers at the tile pins up to 76.6 ps after the tile's port registers at SS (fails), 28.6 ps at FF (`make check-clocks-top`); route_top_6 43.6 ps at SS (fails) | route_tile_2; eco_top_7e; route_top_6 |
| data slew (sign-off) | 320 ps | 312.9 ps at SS, 299.1 ps at TT, 291.9 ps at FF; the release run of 2b18b58 332.0 ps at SS on two feeder pins (fails) | eco_top_7e; release run (runs/release_1_0.rst) |
| fetch latency | at most 7 cycles | 5 cycles in every tile | `make check-fetch` in runs/checks.rst |
| context-file fence | at most half the tile | 38.4% of the core, longest read-port net 52.6 um routed | `make check-fence` on route_tile_4 |
| scan chains | every flop on a chain, shift clean | 2 tile chains and 24 top chains shift | `make check-scan-tile`, `make check-scan-top` on route_tile_4, route_top_6 |

Open items, each with its figure, stand in `signoff/pending`. Figures on paths into
the SRAMs and across the tile boundary at the top rest on typical-only SRAM views and
on the tile's abstract, and are estimates.

## Known weaknesses

- The rate sits at 31.97 cycles per track against 32, so any added cycle in the
  issue or dispatch path can break it. The workload run fails above 32.
- The bench runs take 30.2 to 31.7 s on a quiet machine and 43.9 s under heavy
  load, against the 40 s budget.
- Hold-buffer ECOs on the routed top are not in the flow: the router's first three
  iterations cover the whole die for any change (20 minutes each on 8 threads), and
  one such ECO stopped on pins beside the new buffers (DRT-1231, run r4_hold). The
  last hold, setup and slew misses of the top are mended only by swapping threshold
  flavours, of cells and of clock buffers, which moves no wire. The top's hold at
  FF is +8.5 ps after that ECO (eco_top_7e). SLVT cells are barred from the top's
  synthesis and repair, since ABC took 36 % of them there, and only the ECO uses
  them (0.1 % of the top's cells on eco_top_7e).
- Hold inside the tile has 8.6 ps of margin at FF (route_tile_4), short of the
  ECO's 10 ps target. Flat timing across both routed levels (eco_top_7e) passes
  both modes at both corners, with hold +8.5 ps at FF in func mode and +7.4 ps in
  shift mode.
- `write_timing_model` writes the tile's input checks without the derates and at
  zero transition, and gives each output one clock-to-output arc, from its longest
  path inside the tile. The views of route_top_6 and of the release run of
  2b18b58 were written so: sign-off read setup into tile 0 39 ps better than flat
  timing (route_top_6), hold into a tile
  up to 10 ps (FF) and 18 ps (SS) better, and hold out of a tile up to 35 ps
  better (runs/checks.rst). The flow now writes each input check as a table over
  the data and clock transitions, with the derates, which reads within 1.7 ps of
  flat timing on route_top_6's worst pins, and eco_top_7e is signed off with such
  views; the outputs' single arc stays.
- The four-state simulation after reset misses some lost resets: a state register
  whose case default gives a known next state passes without its reset.
- At the top-to-tile boundary of the routed top (eco_top_7e), the top's registers
  at the tile pins are 4.5 to 76.6 ps after the tiles' port registers at SS, and
  within 28.6 ps at FF (`make check-clocks-top`; route_top_6 read 43.6 and 25.6
  ps). One tile's boundary registers spread over 64 ps at SS, wider than the
  check's window of 30 ps either side, and a later tile trunk alone cannot centre
  both corners: on route_top_6 SS needed it 13.6 to 19.5 ps later and FF at most
  4.4 ps later. The same skew costs setup on the dispatcher's paths into tile 0,
  which flat timing and sign-off now read alike (+9.7 ps flat on eco_top_7e).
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
  leaf first. The link from the scan input port `scan_in[18]` to its chain's first
  register was the top's closest hold in sign-off on route_top_6 (+1.3 ps at FF),
  met by an RVT capturing flop that the ECO chose. The flow's extraction read it 4
  to 6 ps better than sign-off, so global route's extra margin on the chain heads
  left it unrepaired.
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
as signed off.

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
runs the sign-off command on each, and then the project's own checks (`make checks`):
the scan shift through every chain, the four-state simulation after reset, the Vt mix,
utilization, insertion delay and boundary skew, the context-file placement report, the
fetch latency, and flat timing across both levels. It takes several hours.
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
