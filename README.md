# Jargeau-FTK

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It follows up to 512
keypoints per frame across the dense descriptor maps of four tracking cameras, and
finishes one track every 32 cycles at 1.0 GHz. It is built in ASAP7 as eight identical
hardened tiles (`ftk_tile`) under one top level (`ftk_top`) that holds the band buffer,
the track table and twelve SRAM macros.

![ftk_top after routing](runs/route_ftk_top.png)

The picture is the routed top on its frozen outline (run route_top_6, 582.984 x
368.280 um): the tiles in two rows at the north, the band SRAM pairs at the south-west
and the track table at the south-east, with the wires on M6 and M7, which cross the
lower tile row to reach the upper one.

## Status

The tile is signed off, and the top was signed off once. The tile's sign-off run
at commit 0e0e2f7 ends in SIGNOFF PASS on the routed tile route_tile_4, and the
release run of 2b18b58 rebuilt it from a clean checkout to the same figures, with
SIGNOFF PASS under the release bars too. The top's whole sign-off run on
route_top_6 (RTL dc27c77, flow at commit 03221b6, figures recorded at 7c8a17e)
ends in SIGNOFF PASS, with no open item: setup +10.5 ps at SS, hold +1.3 ps at FF,
port skew 28.9 ps at SS, data slew 306.8 ps at SS, DRC, LVS, equivalence and the
rtl proof clean. route_top_6 was built stage by stage over several commits.

Release 1.0 is not made. Its run, one `make signoff` from a clean checkout of
2b18b58 (runs/release_1_0.rst), rebuilt the top to another route: the top misses
the data slew limit on two feeder pins (332.0 ps against 320 at SS) and is not
signed off, and the make's own sign-off run of the top was killed for lack of
memory while a second run shared the machine.

Two of the project's own checks fail on route_top_6, each with its figure and
cause in `signoff/pending`: the skew between the top's registers and the tiles'
port registers (43.6 ps at SS against 30; FF passes at 25.6 ps; 57.6 ps in the
release run) and flat timing across both levels (setup -28.6 ps at SS into tile 0,
hold -9.9 ps at SS on one scan input link that sign-off passes).

The flow has moved on since route_top_6 and the release run, and the top has not
been closed with it yet: the tile's timing views now carry derated,
transition-dependent input checks (8a2f03d), so that sign-off sees the setup into
tile 0 that only flat timing saw, and global-route repair now repairs setup after
its slew and fanout buffering (750c739). With both, the top reads -20.6 ps after
global route (grt_top_7d, runs/route_ftk_top.rst); it has not been routed and
signed off. A checkout of this commit therefore does not build to route_top_6.

route_top_5, the previous whole run, missed setup by 6.3 ps, hold by 1.5 ps, port
skew by 9.2 ps and slew by 11.6 ps. route_top_6 buffered the lower tile row's
far-reaching outputs, counted the scan chains' end registers as port registers as
sign-off does, and gave the routed ECO steps for misses with no faster or slower
cell left on the path (runs/route_ftk_top.rst).

## Targets and results

Figures name the run that made them; runs are described in `runs/README.rst`. The
top's figures are those of route_top_6's whole sign-off run (the recipe of
`make signoff-top`, flow at commit 03221b6) unless a row says otherwise.

| target | required | measured | run |
|---|---|---|---|
| core_clk setup at SS (0.63 V, 100 C, 5% OCV, 30 ps uncertainty) | 1.0 GHz | tile: +21.1 ps, TNS 0; top: +10.5 ps, TNS 0 | route_tile_4, route_top_6 |
| core_clk hold at FF | no violation | tile: +8.6 ps; top: +1.3 ps (+6.2 ps at SS) | route_tile_4, route_top_6 |
| cfg_clk | 200 MHz | top placed: +2,356 ps, crossings at least +787 ps | place_top_3 |
| sustained rate | at most 32 cycles per track | 31.97 at CONTEXTS 6 | bench run test=workload, route_top_6 |
| bench runs | all pass, under 40 s together | all pass; 31.6 to 36.9 s in function runs, 43.9 s once under heavy load | fn_final, fn_case6; final_top |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | route_top_6; runs/mutants.rst |
| mutants, tile | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | final_tile |
| coverage | 90% of lines and of branches | 99.50% and 99.00% | fn_ready in runs/coverage.rst |
| tile size | at most 1.5 x 56,000 synthesized cells | 35,580 synthesized cells | route_tile_4 |
| top size | at most 114,000 synthesized cells (twice the corrected plan of 57,000) | 68,882 synthesized cells | route_top_6 |
| die area | tile at most 10,508.1 um2, top at most 214,702 um2 | 10,508.1 um2 and 214,701.9 um2, the frozen outlines | route_tile_4, route_top_6 |
| SLVT share, each level | at most 28% | tile 13.6%; top 0% | route_tile_4, route_top_6 (`make check-vt-tile`, `make check-vt-top`) |
| static IR drop | 0.8% tile, 1.7% top | tile 0.24%; top VDD 1.05%, VSS 1.51%, both at the east table SRAMs | route_tile_4, route_top_6 |
| DRC and LVS | clean | 0 judged markers and LVS passes at both levels | route_tile_4, route_top_6 |
| clock slew at TT | at most 60 ps | passes at both levels (top: 38.0 ps) | route_tile_4, route_top_6 |
| port skew at the top (sign-off) | 50 ps | 28.9 ps at SS, 22.1 ps at TT, 18.9 ps at FF | route_top_6 |
| skew at the top-to-tile boundary | 30 ps | tile port registers within 19.7 ps; top registers at the tile pins up to 43.6 ps after the tile's port registers at SS (fails), 25.6 ps at FF (`make check-clocks-top`); the release run 57.6 ps after at SS and 36.2 ps before at FF (fails) | route_tile_2; route_top_6; release run |
| data slew (sign-off) | 320 ps | 306.8 ps at SS, 287.3 ps at TT, 278.6 ps at FF; the release run 332.0 ps at SS on two feeder pins (fails) | route_top_6; release run (runs/release_1_0.rst) |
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
  FF is +1.3 ps after that ECO (route_top_6).
- Hold inside the tile has 8.6 ps of margin at FF (route_tile_4), short of the
  ECO's 10 ps target. Flat timing across both routed levels (route_top_6) passes
  hold at FF in both modes. At SS it reads hold -9.9 ps in func mode and -11.0 ps in
  shift mode on the link from `scan_in[18]` to its chain's first register, which
  sign-off passes at +6.2 ps, since the flat check's port budget counts from another
  register than sign-off's.
- `write_timing_model` writes the tile's input checks without the derates and at
  zero transition, and gives each output one clock-to-output arc, from its longest
  path inside the tile. The views of release 1.0 are written so: sign-off reads
  setup into tile 0 39 ps better than flat timing (route_top_6), hold into a tile
  up to 10 ps (FF) and 18 ps (SS) better, and hold out of a tile up to 35 ps
  better (runs/checks.rst). Since then the flow writes each input check again as a
  table over the data and clock transitions, with the derates, which reads within
  1.7 ps of flat timing on route_top_6's worst pins; the outputs' single arc stays.
- The four-state simulation after reset misses some lost resets: a state register
  whose case default gives a known next state passes without its reset.
- At the top-to-tile boundary of the routed top (route_top_6), the top's registers
  at the tile pins are up to 43.6 ps after the tiles' port registers at SS, the
  feeder's request and data registers and the write-back's beat registers being
  late, and within 25.6 ps at FF (`make check-clocks-top`; route_top_5 read 70.0
  and 38.0 ps). The top's tree is matched to the tile's insertion from the flow's
  extraction (261.3 ps at SS) rather than sign-off's (280.4 ps). A later tile trunk
  alone cannot centre both corners: SS needs it 13.6 to 19.5 ps later and FF at
  most 4.4 ps later, about 0.6 of the SS figure.
- Flat timing reads setup 39 ps worse than sign-off (route_top_6, -28.6 ps against
  +10.5 ps), on a path from the dispatcher into tile 0's load registers, which the
  tile's timing view reads better.
- OpenROAD's global router takes a hardened block's whole area as blocked on every
  layer, so the top's global routing types the tile's master CORE while it runs, to
  let the nets to the upper tile row cross the lower tiles on M7. Detailed routing
  reads the tile's abstract as it is. The change removed the router's stop
  (GRT-0183) on the nets across the lower row. Repair may then place a buffer over
  a tile, which legalization moves into a channel with a 120 um window. route_top_4
  to route_top_6 are routed this way.
- The dispatcher sends a load's three beats without looking at the tile's live
  ready, and the write-back takes an unload's three beats without looking at the
  tile's live valid. Both rest on the tile's handshake rules (a ready that falls
  only after a load's last beat, and beats offered in consecutive cycles); three
  RTL assertions check them in simulation, and no formal proof covers them.
- The top's scan chains are walked again after the tree by clock leaf, latest
  leaf first. The link from the scan input port `scan_in[18]` to its chain's first
  register is the top's closest hold in sign-off (+1.3 ps at FF, route_top_6), met
  by an RVT capturing flop that the ECO chose. The flow's extraction read it 4 to 6
  ps better than sign-off, so global route's extra margin on the chain heads left
  it unrepaired.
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
