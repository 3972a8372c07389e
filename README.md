# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_top after routing](runs/route_ftk_top.png)

The picture is the routed top of release 1.0 on its frozen outline (582.984 x
368.280 um): the tiles in two rows at the north, the band SRAM pairs at the
south-west and the track table at the south-east, with the wires on M6 and M7, which
cross the lower tile row to reach the upper one.

## Status

Release 1.0 is the build of `make signoff` from a fresh clone of commit 1b6e784
(runs/release_1_0.rst, section Run of 1b6e784). Both levels are signed off on it:

- The make's own sign-off runs end in SIGNOFF PASS for the tile (26 checks) and
  for the top (28 checks).
- The runs under the release bars (`signoff run ... --release`) on the same
  databases end in SIGNOFF PASS for the tile (27 checks) and for the top (29 checks).
- `make handoff` builds every view of both levels from that build (at commit
  20e8e86, after a fix that lets the top's timing views be written).
- The targets table below gives that build's figures. The top draws 216.3 mW on
  the workload at TT, 177.8 mW of it in the SRAMs; the tile 11.77 mW.

One of the project's own checks fails on the release and stands open in
`signoff/pending`: the skew between the top's registers at the tile pins and the
tiles' port registers (`make check-clocks-top`) is 76.2 ps at SS against 30, and
28.8 ps at FF. Every other own check passes on the release build, flat timing of
both levels included. The own checks and the hand-off views were run on that build
from later commits whose changes to the release's files are a check script and a
view script (runs/release_1_0.rst); no flow stage that made the databases changed.

Release 1.0 misses three requirements that its sign-off and checks did not show:

- Its tile keeps 476 of its 1,464 M6 tracks for the top (32.5 %), against one in
  three, and the floorplan check's bar was then 0.32.
- Sign-off held `scan_en` constant in both modes, so its paths to the scan flops,
  clock gates and tiles were never timed.
- The workload rate with 4 and with 8 contexts per tile, which the requirements
  accept, is 32.44 and 32.06 cycles per track against 32 (`make check-rate`).

The current RTL and flow mend the first two and the rate at 8: the tile keeps 493
tracks (33.7 %) and the check's bar is one third, shift mode times `scan_en` with
its port budget at both corners and both levels, and the dispatcher sends bucket y
once row y - 1 is complete (31.87 and 31.94 cycles per track at 6 and 8). The rate
at 4 contexts stays missed at 32.32 and stands open in `signoff/pending` (Own checks
record, section Rate at 4 and 8 contexts).

These changes go through the layout in the release 1.1 build (runs/release_1_1.rst),
a `make signoff` from a clean checkout. Its tile is routed and signed off: SIGNOFF
PASS with 26 checks (setup +22.8 ps at SS, hold +10.0 ps at FF) and with 27 under
the release bars, after a slew ECO that the first sign-off run called for, and the
tile's own checks pass but for the rate at 4 contexts. The top's flow had reached
the end of global routing when this was written, with no overflow, setup -24.6 ps
and hold +5.0 ps, close to the -20.6 ps that an earlier top of the same flow read
there (grt_top_7d). Its sign-off, the checks that read it and the hand-off of that
build are still to come, so release 1.0 remains the signed-off release.

A boundary clock ECO, a scripted stage that swaps clock cells between threshold
flavours on the routed top, takes release 1.0's database to 28.7 ps at SS and 28.2
ps at FF, and that database signs off with flat timing passing (clock_eco_2 in
runs/route_ftk_top.rst, section clock_eco). `make signoff` now runs the stage, but
no clean build with it has been made yet, so release 1.0 keeps the miss.

Figures on paths into the SRAMs and across the tile boundary at the top rest on
typical-only SRAM views and on the tile's timing views, and are estimates.

## Targets and results

Figures come from release 1.0's build (commit 1b6e784): the make's sign-off runs
of each level, and `make checks` on its databases (runs/release_1_0.rst), unless a
row names another run; runs are described in `runs/README.rst`. The release 1.1
build's figures are of its tile, the only level signed off on it so far
(runs/release_1_1.rst).

| target | required | measured | run |
|---|---|---|---|
| core_clk setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz | tile: +17.3 ps; top: +4.9 ps (+42.8 at TT, +56.4 at FF); TNS 0 at both; release 1.1 build, tile: +22.8 ps | release 1.0; release 1.1 build |
| core_clk hold | no violation | tile: +8.6 ps at FF; top: +8.6 ps at FF, +25.5 ps at SS; release 1.1 build, tile: +10.0 ps at FF | release 1.0; release 1.1 build |
| cfg_clk | 200 MHz | top: +2,322.7 ps at SS; the crossings' bounded paths at least +711.5 ps | release 1.0 |
| sustained rate | at most 32 cycles per track | 31.97 at CONTEXTS 6 (32.44 at 4 and 32.06 at 8 fail); RTL of d7e3e86: 31.87 at 6, 31.94 at 8, 32.32 at 4 (fails); steady frame period against 16,384 cycles at 0b4a610: 16,311.5 (31.86 per track) at 6, 16,381.0 (31.99) at 8, 16,513.5 (32.25) at 4 (fails) | bench run test=workload, release 1.0; `make check-rate` at d7e3e86; `make check-rate CHECK_RATE_CONTEXTS="4 6 8"` at 0b4a610 |
| bench runs | all pass, under 40 s together | all pass at both levels, 28.5 s (top) and 27.4 s (tile); 43.9 s once under heavy load | release 1.0; final_top |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | release 1.0; runs/mutants.rst |
| mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | release 1.0 |
| coverage | 90% of lines and of branches | top 99.50% and 99.00%; tile 100% and 100% | release 1.0 |
| tile size | at most 1.5 x 56,000 synthesized cells | 35,580 synthesized cells (33,056 without buffers and ties) | release 1.0 |
| top size | at most 114,000 synthesized cells (twice the corrected plan of 57,000) | 68,882 synthesized cells (56,899 without buffers and ties) | release 1.0 |
| die area | tile at most 10,508.1 um2, top at most 214,702 um2 | 10,508.1 um2 and 214,701.3 um2, the frozen outlines | release 1.0 |
| SLVT share, each level | at most 28% | tile 13.6%; top 28 of 72,787 cells (the ECO's swaps) | release 1.0 (`make check-vt-tile`, `make check-vt-top`) |
| static IR drop | 0.8% tile, 1.7% top | tile 0.24% (VDD), 0.22% (VSS); top VDD 1.05%, VSS 1.51%, both at the east table SRAMs | release 1.0 |
| DRC and LVS | clean | 0 judged markers and LVS passes at both levels | release 1.0 |
| clock slew at TT | at most 60 ps | tile 31.5 ps; top 39.9 ps; release 1.1 build, tile: 26.3 ps | release 1.0; release 1.1 build |
| port skew (sign-off) | 50 ps | tile 17.1 ps at SS; top 33.3 ps at SS, 26.0 ps at TT, 22.0 ps at FF; release 1.1 build, tile: 15.7 ps at SS in func mode, 31.0 ps in shift mode over all 6,081 registers that scan_en reaches (limit 500 ps at the 10 ns shift period) | release 1.0; release 1.1 build |
| skew at the top-to-tile boundary | 30 ps | tile port registers within 21.8 ps at SS and 18.4 ps at FF; top registers at the tile pins up to 76.2 ps after the tile's port registers at SS (fails), 28.8 ps at FF (`make check-clocks-top`); after the boundary clock ECO on the same database 28.7 ps at SS and 28.2 ps at FF | release 1.0; clock_eco_2 |
| data slew (sign-off) | 320 ps | 318.9 ps at SS, 297.9 ps at TT, 296.3 ps at FF | release 1.0 |
| fetch latency | at most 7 cycles | 5 cycles in every tile | release 1.0 (`make check-fetch`) |
| M6 tracks kept over each tile for the top | one in three (488 of 1,464) | release 1.0: 476 (32.5 %, fails); release 1.1 build: 493 (33.7 %) | release 1.0; release 1.1 build (`make check-floorplan-tile`) |
| scan_en paths in shift mode | timed, setup and hold, at SS and FF | release 1.0: not timed (held at 1); release 1.1 build, tile: setup +5,736.7 ps at SS against its 3,500 ps budget | release 1.1 build (tile sign-off) |
| context-file fence | at most half the tile | 38.4% of the core, longest read-port net 52.6 um routed | release 1.0 (`make check-fence`) |
| scan chains | every flop on a chain, shift clean | 2 tile chains and 24 top chains (60,157 flops) shift | release 1.0 (`make check-scan-tile`, `make check-scan-top`) |
| flat timing of both levels | no violation | func: setup +4.9 ps and hold +24.8 ps at SS, setup +56.4 ps and hold +8.6 ps at FF; shift: hold +24.9 ps at SS, +8.6 ps at FF | release 1.0 (`make check-flat`) |

Open items, each with its figure and cause, stand in `signoff/pending`.

## Known weaknesses

- The rate sits at 31.87 cycles per track against 32 with 6 contexts per tile and
  31.94 with 8 (RTL of d7e3e86), so any added cycle in the issue or dispatch path
  can break it. The workload run fails above 32. With 4 contexts the rate is
  missed (32.32).
- The bench runs take 27.4 to 31.7 s on a quiet machine (28.5 s at the top in
  release 1.0's sign-off run) and 43.9 s under heavy load, against the 40 s budget.
- Hold-buffer ECOs on the routed top are not in the flow: the router's first three
  iterations cover the whole die for any change (20 minutes each on 8 threads), and
  one such ECO stopped on pins beside the new buffers (DRT-1231, run r4_hold). The
  last hold, setup and slew misses of the top are mended only by swapping threshold
  flavours, of cells and of clock buffers, which moves no wire. The top's hold at
  FF is +8.6 ps after that ECO (release 1.0). SLVT cells are barred from the top's
  synthesis and repair, since ABC took 36 % of them there, and only the ECO uses
  them (28 of the top's 72,787 cells in release 1.0).
- Hold inside the tile has 8.6 ps of margin at FF (release 1.0), short of the
  ECO's 10 ps target. Flat timing across both routed levels of release 1.0 passes
  both modes at both corners, with hold +8.6 ps at FF in both modes.
- `write_timing_model` writes the tile's input checks without the derates and at
  zero transition, and gives each output one clock-to-output arc, from its longest
  path inside the tile. The views of route_top_6 and of the release run of
  2b18b58 were written so: sign-off read setup into tile 0 39 ps better than flat
  timing (route_top_6), hold into a tile
  up to 10 ps (FF) and 18 ps (SS) better, and hold out of a tile up to 35 ps
  better (runs/checks.rst). The flow now writes each input check as a table over
  the data and clock transitions, with the derates, which reads within 1.7 ps of
  flat timing on route_top_6's worst pins, and release 1.0's top is signed off with
  such views; the outputs' single arc stays. The top's own hand-off views keep the
  tool's scalar input checks, since the sweep cannot replace its ports'
  reference-pin delays.
- The four-state simulation after reset misses some lost resets: a state register
  whose case default gives a known next state passes without its reset.
- At the top-to-tile boundary of release 1.0's top, the top's registers at the
  tile pins are up to 76.2 ps after the tiles' port registers at SS, and within
  28.8 ps at FF (`make check-clocks-top`). One tile's boundary registers spread
  over 66 ps at SS, wider than the check's window of 30 ps either side: the
  write-back's beat registers, behind clock gates, are the latest. The trunk to
  the tile pins is mostly wire, whose delay changes little between the corners,
  while the top's leaves are mostly cells, so a later tile trunk alone cannot
  centre both corners. The boundary clock ECO meets the check on release 1.0's
  database with 1.3 ps to spare at SS and 1.8 ps at FF (clock_eco_2), at the cost
  of 1.7 ps of setup at SS (+3.2 ps) and 1.1 ps of hold at FF (+7.5 ps).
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
