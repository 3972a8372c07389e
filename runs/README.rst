Runs
====

Each row is a run that decided something. Figures come from the run's own reports.
Slack is setup at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty) and
hold at the fast corner. A dash means that the run did not reach the stage that gives
the figure.

==============  ========  ==========  =========  ========  =====  ========  =====  ==========================
run             level     stage       WNS (ps)   TNS (ns)  hold   overflow  DRC    cell area
==============  ========  ==========  =========  ========  =====  ========  =====  ==========================
schedule        ftk_top   model       \-         \-        \-     \-        \-     \-
place_tile_1    ftk_tile  placed      -646       -586      +15    \-        \-     5,376 um2, 54% of 10,138
place_tile_2    ftk_tile  placed      -196       -11.7     +15    \-        \-     \-
place_tile_3    ftk_tile  placed      -34        -0.10     +15    \-        \-     5,216 um2
place_tile_4    ftk_tile  placed      +62.8      0         +15.2  \-        \-     5,235 um2, 52%
place_tile_5    ftk_tile  placed      +112.6     0         +15.0  \-        \-     5,423 um2, 54%
place_tile_6    ftk_tile  placed      -14.1      -0.13     +15.2  0         \-     5,423 um2, 54%
route_tile_1    ftk_tile  sign-off    +21.6      0         +6.4   0         0      5,863 um2, 58%
route_tile_2    ftk_tile  sign-off    +21.1      0         +5.3   0         0      5,863 um2, 59%
rtl_tile_3      ftk_tile  scan swap   \-         \-        \-     \-        \-     5,235 um2
route_tile_3    ftk_tile  partial     -7.7       -0.008    +2.7   0         \-     5,926 um2, 59%
route_tile_4    ftk_tile  sign-off    +21.1      0         +8.6   0         0      5,887 um2, 59%
place_top_1     ftk_top   placed      -825.9     -1,678    -10.8  0         \-     109,726 um2, 53.5%
place_top_2     ftk_top   placed      -92.2      -23.7     -12.1  0         \-     109,980 um2, 53.6%
place_top_3     ftk_top   placed      -54.0      -3.5      -10.8  0         \-     109,809 um2, 53.7%
cts_top_1       ftk_top   clock tree  -358.6     -35.8     +8.7   \-        \-     110,740 um2, 54%
grt_top_1       ftk_top   global rt.  -346.9     -84.4     -145   0         \-     \-
probe_top_1     ftk_top   sign-off    -287.2     -70.9     -131   0         0      54%
route_top_1     ftk_top   sign-off    -345.7     -73.6     -43.8  0         0      54.1%
route_top_2     ftk_top   global rt.  -62.5      -3.3      +7.8   0         \-     \-
route_top_3     ftk_top   sign-off    -124.6     -12.0     -2.8   0         0      11,048 um2, 54%
cts_top_4       ftk_top   clock tree  -27.1      -0.21     +8.1   \-        \-     \-
grt_base        ftk_top   global rt.  -43.9      -2.50     +7.7   0         \-     \-
grt_m7          ftk_top   global rt.  -12.3      -0.56     +7.4   0         \-     \-
route_top_4     ftk_top   partial     +3.2       0         -7.5   0         \-     11,019 um2
top4_partial    ftk_top   partial     +3.2       0         -7.5   0         \-     11,019 um2
r4_hold         ftk_top   ECO         \-         \-        \-     \-        132    \-
route_top_5     ftk_top   sign-off    -6.3       -0.010    -1.5   0         0      10,924 um2, 54%
eco6            ftk_top   ECO         +10.0      0         +0.4   \-        \-     \-
grt_top_6       ftk_top   global rt.  -19.6      -0.24     +8.3   0         \-     \-
top6a           ftk_top   sign-off    +10.3      0         -1.5   0         0      10,942 um2, 54%
route_top_6     ftk_top   sign-off    +10.5      0         +1.3   0         0      10,943 um2, 54%
route_top_7     ftk_top   global rt.  -72.7      -0.77     +7.9   0         \-     \-
grt_top_7b      ftk_top   global rt.  -28.4      -0.50     +6.9   0         \-     \-
eco_top_7       ftk_top   ECO         +10.2      \-        +2.9   \-        \-     \-
grt_top_7c      ftk_top   global rt.  -73.2      -1.34     +5.7   0         \-     \-
grt_top_7d      ftk_top   global rt.  -20.6      -0.19     +3.5   0         \-     \-
release_tile    ftk_tile  sign-off    +21.1      0         +8.6   0         0      5,887 um2, 59%
release_top     ftk_top   sign-off    +1.9       0         +0.9   0         0      10,942 um2, 54%
route_top_7d    ftk_top   sign-off    -6.7       -0.007    +3.0   0         0      10,954 um2, 54%
eco_top_7e      ftk_top   sign-off    +10.2      0         +8.5   0         0      10,954 um2, 54%
release2_tile   ftk_tile  sign-off    +17.3      0         +8.6   0         0      5,887 um2, 59%
release2_top    ftk_top   sign-off    +4.9       0         +8.6   0         0      10,959 um2, 54%
clock_eco_1     ftk_top   partial     -8.3       -0.029    \-     \-        \-     10,959 um2, 54%
clock_eco_2     ftk_top   sign-off    +3.2       0         +7.5   0         0      10,959 um2, 54%
rel11_tile_1    ftk_tile  sign-off    +22.8      0         +10.0  0         0      5,886 um2, 59%
rel11_tile      ftk_tile  sign-off    +22.8      0         +10.0  0         0      5,886 um2, 59%
rel11_top_cts   ftk_top   clock tree  -24.3      -0.024    +9.3   \-        \-     110,877 um2, 54%
rel11_top_grt   ftk_top   global rt.  -24.6      -0.27     +5.0   0         \-     \-
rel11_top       ftk_top   sign-off    +5.5       0         +3.7   0         0      10,925 um2, 54%
rel11_top_rel   ftk_top   release     +5.5       0         +3.7   0         0      10,925 um2, 54%
==============  ========  ==========  =========  ========  =====  ========  =====  ==========================

- place_tile_1 is the tile's first pass through the flow (RTL 607d1ba). Its worst
  paths ran from the divide unit's context number, decoded into the enables of every
  context entry, to the window masks (24 levels).
- place_tile_2 and place_tile_3 are the runs of the RTL timing work (RTL 01f60b6 and
  561e9ea), in a build folder of their own. The fixes, by path family: entries use
  their own state instead of a decoded context number at pass end; each entry
  compares its own coarse key and peak; sums and references are read a stage early;
  the window mask is written from the one-hot issue select; the unload selects by
  entry state; the blend takes two stages; negative hash lanes compare with a
  negated threshold; Booth digits are decoded ahead of the operand register; and a
  one-hot register drives the load enables. The remaining misses are the reference
  path (-34 ps) and the entry template into ``trk_out_data`` (-15 ps). The last RTL
  change (15294f6), aimed at the reference path, has no placed figure: detailed
  placement failed on it (DPL-0036) with the flow scripts of that moment.
- place_tile_4 is the tile on RTL 15294f6 with the flow of commit 6aab091. The
  detailed placer had packed the context file against the fence's edges and left
  its middle empty, which cost about 115 ps. The fence is now lifted for
  legalization, with a ring of placement blockage that keeps its members in and
  other cells out, and restored for a last pass on the few cells that hop the ring.
  The worst path is now the dot product's first product stage (21 levels), with
  clocks still ideal. SLVT is 13.7% of cells.
- place_tile_5 is main at commit 70cf441 (RTL 15294f6), from a clean clone: the
  global placer's own buffers are no longer kept, since they joined no fence and
  the floorplan check of CI found 638 context-file cells outside the region. Its
  figures are func mode (scan_en held at 0), read with the flow's load script. The
  stage report, which leaves scan_en free at 1.0 GHz, reads -57.5 ps and -2.3 ns
  on paths from scan_en to scan-enable pins; sign-off times those only in shift
  mode, at 10 ns. SLVT is 13.5% of cells.
- place_tile_6 is ``make place-tile`` of main at a3b4d54, the start of the
  routed runs. Its figures are the stage report's, in the flow's own mode
  (``scan_en`` free, its paths bounded by the shift period), so they are not
  comparable with place_tile_5's func-mode figures. The worst paths run from
  the ``trk_out_ready`` port through 12 levels to ``u_trk/trk_out_data``.
- route_tile_1 took place_tile_6 through the clock tree, routing and fill
  (commit 370f418) and was run through sign-off in full: SIGNOFF FAIL on clocks
  (one register's clock slew, 63.5 ps at TT against 60) and rtl (registers of
  ``u_corr`` and ``u_softargmax`` whose names synthesis changed), with every
  other check passed. Static IR drop 0.27 %, SLVT 12.5 %, insertion 265 ps at
  SS. Its slack figures are sign-off's (func mode, SS and FF).
- route_tile_2 is route_tile_1 with registers moved off the tree's branch
  nets (commit 612c564), run through sign-off in full: SIGNOFF FAIL on rtl
  alone, with clocks now passing (clock slew at most 36 ps at TT). Its slack
  figures are sign-off's. Insertion 268 ps at SS and 159 ps at FF, spread 59 and
  35 ps, static IR drop 0.27 %, SLVT 12.5 %.
- rtl_tile_3 is the tile of RTL 60538d7, whose product and quad registers are
  packed and whose exponent table is a module of its own, synthesized and
  scan-swapped (``2_1_scan.odb``) in a build folder of its own. ``signoff run
  --only rtl``, with a configuration whose files name that database, passes 6
  of 6 items in 146 s, with 13 of 18,285 compare points resting on 20,000
  random cycles (``u_corr.product``). It shows that the names now match. The
  tile has not been laid out again on this RTL, so route_tile_2 is still the
  routed tile of record. The floorplan stage on this netlist gives the same
  outline (cell area 5,234.9 um2, core 109.998 x 91.530 um).
- route_tile_3 is the tile of the frozen RTL (60538d7) taken through every
  stage to GDS with ``make gds-tile`` on 6 threads, in the build folder of
  rtl_tile_3, and checked with ``signoff run --only
  rtl,corners,parasitics,slack,clocks,size,equiv`` against a configuration
  whose files name it. rtl, clocks, equiv, size, corners and parasitics pass.
  Slack fails on one endpoint: setup -7.7 ps at SS from
  ``u_ctx_file/g_entry[1].skipped`` to ``u_trk/trk_out_data[46]``, through two
  fanout strings of the context file, and hold is +2.7 ps at FF. Detailed route
  ended with 0 violations after 6 iterations. The other checks (DRC, LVS, IR,
  gatesim and the rest) were not run on it. The flow now pins the tile to 6
  threads, so ``make signoff`` repeats this run.
- route_tile_4 is route_tile_3 (frozen RTL 60538d7, 6 threads, now the flow's
  pinned count for the tile) with the threshold-voltage ECO stage
  (``flow/scripts/eco_vt.tcl``, 5_5_eco.odb) on its routed database: 50 swaps
  between flavours of one footprint, one for setup (``u_update/_4361_``, AO21 RVT
  to LVT) and 49 for hold (launching scan flops LVT to RVT), so no wire moved.
  The whole ``signoff run signoff/ftk_tile.toml --record`` passes: SIGNOFF PASS,
  26 checks passed; setup +21.1 ps at SS, hold +8.6 ps at FF, DRC 0 judged
  markers, LVS passes, static IR 0.24 %, 11.8 mW, clock slew 31.5 ps, port skew
  17.1 ps, 35,580 synthesized cells, detailed route 0 violations. The first ECO
  extracted in the session that wrote the database; extract_parasitics drops the
  wires' patches, and that run failed DRC, LVS and routing on min-area and
  corner-spacing markers. Extraction now runs in a session of its own
  (``flow/scripts/extract.tcl``). A whole run before the ECO failed only slack
  (-7.7 ps) and the two stale pending rows.
- place_top_1 and place_top_2 are the top's first placements (RTL a3b4d54), and
  place_top_3 the same flow on RTL 1d55816, all on the views of the placed tile, so
  their figures are estimates. Area counts the tiles
  and SRAMs at their outlines. place_top_1 ran the flow as the tile does; its worst
  paths were nets into the tiles left unbuffered, strings of repair buffers on
  wide selects, and the feeder's data registers placed beside the tiles.
  place_top_2 adds a transition limit in the top's constraints, a setup repair
  before legalization and a fence for the feeder. place_top_3's remaining misses
  are input ports and selects whose logic depth needs RTL changes
  (``place_ftk_top.rst``).
- cts_top_1 and grt_top_1 take place_top_3 through the clock tree and global
  routing against the routed tile's views. The hold figure of grt_top_1 is one
  tile's clock leaf, slowed by its global route. Detailed routing did not finish
  its first iteration (``route_ftk_top.rst``).
- The rate (bench workload run) stayed at 31.96 to 31.97 cycles per track through
  these changes.
- route_top_1 is the frozen RTL's top (RTL 60538d7, views of route_tile_4),
  placed, with the tile trunk rebuilt as an H-tree in the channels, routed to 0
  violations in 59 minutes on 12 threads and judged by a whole sign-off run
  (``--record``). Only size, rtl, ir, slack, clocks and electrical stay open; the
  other failing checks failed on pending rows under which nothing failed, and those
  rows were removed (``route_ftk_top.rst``).
- route_top_2 is the top with the input stages, result output registers and select
  copies (RTL 56a601b) and the flow changes of ``route_ftk_top.rst``: array mapping
  in synthesis, a 10.8 um M8/M9 mesh, channel buffers for the upper tile row,
  balanced clock gates, and resistance-aware global routing followed by a fresh
  route after repair. Its figures are those after repair at global route. Four
  earlier attempts stopped before detailed routing, for the reasons recorded there.
- route_top_3 is the first top on the frozen outline (RTL 56a601b, flow at
  b32da84): route_top_2's flow with the fixed outline, scan chains walked again by
  clock leaf after the tree, a branch of its own for late port-register leaves,
  18 ps more hold margin at the tile pins at global route and the threshold-voltage
  ECO on the routed database. Routed to 0 violations in 58 minutes on 12 threads
  and judged by a whole sign-off run (``--record``), which ends in SIGNOFF FAIL
  with slack, ir, clocks and electrical open (``route_ftk_top.rst``).
- cts_top_4 is the top with the dispatcher of RTL 0e0e2f7, taken from synthesis
  through the tree by the flow of route_top_3. It was made when ``make bumps-top``
  found the top older than the new RTL and rebuilt it; it was stopped at global
  route. Its setup misses now start at the tiles' ``trk_out_valid`` and end in the
  writeback's ready registers.
- grt_base and grt_m7 are global routes of cts_top_4's tree, with the flow of
  50ebcbb and with the tile's master typed CORE while the router runs (f6cbcda).
  With the master typed BLOCK the router had no M7 over the tiles, and the nets to
  the upper tile row went round the lower tiles on M2 to M5. grt_old_nodt and
  grt_old_dbg repeat grt_base without keeping the crossing nets out of repair: the
  router stops there (GRT-0183) on a net that repair had added below the lower row
  (``route_ftk_top.rst``).
- route_top_4 is the top of RTL dc27c77, whose write-back no longer reads the
  tiles' live valid, with the flow of f6cbcda, from synthesis, routed by the
  routing stage of f0c5593. Its tree stage met setup (+4.4 ps, TNS 0); global
  route read -13.9 ps after repair. Its figures are those of top4_partial, a
  sign-off run of the timing, clock, electrical, power and IR checks only (not a
  whole run): setup passes after the ECO, and hold at FF (-7.5 ps), port skew
  (83.4 ps) and slew (360.1 ps on 7 pins) fail, all traced to one overloaded clock
  leaf and to long single-load wires (``route_ftk_top.rst``).
- r4_hold is a hold ECO with 85 buffers on route_top_4's routed database, stopped
  by the router (DRT-1231) in its third whole-die iteration with 132 violations
  left. It is not in the flow.
- route_top_5 is route_top_4's placement with each SRAM behind a clock buffer of
  its own (c049e86) and global routing that repairs slew with a 25 % margin
  (34ee0f9), routed and judged by a whole sign-off run (``--record``), which ends
  in SIGNOFF FAIL with setup (-6.3 ps on 3 endpoints), hold (-1.5 ps on one),
  port skew (59.2 ps) and slew (331.6 ps on 3 pins) open, and the levels check
  failed on the tile report's date; it passes alone after the tile's new sign-off
  run (top5_levels). Global route read -25.2 ps after repair.
- eco6 is the ECO stage with its useful-skew step (191bda9) run again on
  route_top_5's routed database, on the flow's extraction: three leaf buffers of the
  feeder's capture clocks to RVT took setup from -6.3 to +10.0 ps. It is not a
  sign-off run.
- grt_top_6 is route_top_6's global route (below).
- route_top_6 is route_top_5's global placement with buffers at the lower tile
  row's far-reaching outputs (b0f660d), port registers that count the scan chains'
  ends and a late band gate moved up the tree (191bda9, 3beedea), 15 ps more hold
  margin on the chain heads at global route (e9140b0), and the ECO of 03221b6.
  top6a is the whole sign-off run after its first ECO (c95a364): setup and port
  skew passed, and hold (-2.0 ps at SS, -1.5 ps at FF on the ``scan_in[18]`` link)
  and slew (342.6 ps on four write-back pins) failed. The ECO then gave the chain
  head a slower flop and the write-back's buffer a faster one, and the whole
  sign-off run ends in SIGNOFF PASS (``route_ftk_top.rst``).
- release_tile and release_top are the release run of 2b18b58, one ``make
  signoff`` from a clean checkout (``release_1_0.rst``). The tile repeats
  route_tile_4 and passes, also with the release bars. The top fails sign-off on
  slew (332.0 ps on two feeder pins); its figures are those of its ``--release``
  run, as the make's own sign-off run was killed for lack of memory.
- route_top_7, grt_top_7b and eco_top_7 judge the tile's views with derated,
  transition-dependent input checks (8a2f03d): the whole top flow from its scan
  stage (stopped after global route, not routed), route_top_6's placement to global
  route, and the ECO stage on route_top_6's routed database (flow's extraction, not
  a sign-off run). grt_top_7c is route_top_7's placement with a trial branch for
  late boundary-register leaves, not kept in the flow. grt_top_7d is route_top_7's
  tree through the global-route stage with the setup repair after
  ``repair_design`` that the stage now has. Details in
  ``route_ftk_top.rst``, section route_top_7.
- route_top_7d is grt_top_7d routed and run through sign-off with the new views:
  one setup miss in the table (-6.7 ps, every cell LVT already) and one slew
  miss on a feeder pin (321.0 ps). eco_top_7e is the ECO of 0b9c2f0, which may
  take cells to SLVT, on route_top_7d's routed database, then the final stage
  and a whole sign-off run: every check passes but ``electrical``, which failed
  only on the stale pending row for the slew miss and passes alone once the row
  is removed (1b6e784). A second whole sign-off run of eco_top_7e at 1b6e784
  ends in SIGNOFF PASS. Both in ``route_ftk_top.rst``, section route_top_7.
- release2_tile and release2_top are the run of ``make signoff`` from a clean
  checkout of 1b6e784, release 1.0: both levels end in SIGNOFF PASS in the make's
  own sign-off runs and under the release bars, the own checks pass but the
  boundary skew (76.2 ps at SS), and the hand-off views are complete
  (``release_1_0.rst``, section Run of 1b6e784).
- clock_eco_1 and clock_eco_2 are the boundary clock ECO (``make eco-clock-top``)
  on release 1.0's top, then the final stage and sign-off. The first version also
  sped up two of the feeder's data gates and missed setup at SS (-8.3 ps); the run
  was stopped after its slack check, with hold passing. With floors on setup and
  hold, clock_eco_2 ends in SIGNOFF PASS, and ``check-clocks-top`` passes on it at
  both corners (28.7 and 28.2 ps), as does flat timing (``route_ftk_top.rst``,
  section clock_eco).
- rel11_tile_1, rel11_tile and the rel11_top runs are the release 1.1 build, a
  ``make signoff`` from a clean checkout with the tile's wider M6 bands,
  ``scan_en`` timed in shift mode and the one-row dispatch lead. The tile's first
  sign-off run failed ``electrical`` on six pins up to 325.9 ps against 320. The
  tile's ECO now has a slew target, and rel11_tile, the same routed tile after it,
  ends in SIGNOFF PASS. rel11_top_cts is that build's top at its clock-tree stage,
  rel11_top_grt at the end of its global-route stage, and rel11_top its sign-off
  run after detailed route, the threshold-voltage ECO and the boundary clock ECO,
  which ends in SIGNOFF PASS (``release_1_1.rst``). rel11_top_rel is the run of
  sign-off under the release bars (``--release``) on the same top, which ends in
  SIGNOFF PASS with 29 checks.

Records
-------

- ``schedule.rst``: the rate schedule, which found that the planned feeder rotation
  and dispatch rule miss the rate (44 cycles per track) and gave the rules that the
  design now uses (31.8 to 32.3).
- ``cells.rst``: cell counts by class at the first synthesis and placement of the
  tile, and the choice of ``CONTEXTS``.
- ``mutants.rst``: mutant figures at both levels and the survivors that are open.
- CI time: the chains of ``make ci`` timed one after another and side by side
  (ci_serial, ci_parallel), and each level's function checks alone.
- ``place_ftk_tile.rst`` and ``place_ftk_tile.png``: the tile's placement record
  (place_tile_4, with stage figures, Vt mix, M6 bands, chains and global route).
- ``route_ftk_tile.rst`` and ``route_ftk_tile.png``: the tile's clock tree,
  routing and sign-off (route_tile_1 and route_tile_2), with the two tree attempts
  that failed on the way. The picture is rel11_tile.
- ``dispatch_ready.rst``: the dispatcher's loads sent without the tiles' live ready,
  against route_top_3's tree-stage paths (synth_ready, fn_ready).
- ``writeback_ready.rst``: the write-back's unloads taken without the tiles' live
  valid, against cts_top_4's tree-stage paths (fn_wb).
- ``signoff.csv``: the main figures of the last whole sign-off run of each
  level, written by ``signoff run --record``.
- ``release_1_1.rst``: the release 1.1 build: both levels' flows and sign-off
  runs (SIGNOFF PASS, also under the release bars), the make's own checks, of
  which two fail so that the release is not signed off, and the hand-off.
- ``release_1_0.rst``: the runs of ``make signoff`` from a clean checkout: 1b6e784
  (both levels pass sign-off) and 2b18b58 (with stage times, verdicts, the own
  checks and the hand-off, against route_top_6).
- ``place_ftk_top.rst`` and ``place_ftk_top.png``: the top's placement record
  (place_top_1 to place_top_3, with the fetch path and the proposed RTL changes).
- ``route_ftk_top.rst`` and ``route_ftk_top.png``: the top's clock tree, boundary
  skew and global route (cts_top_1, grt_top_1), the routed probe of the RTL before
  the freeze (probe_top_1), and the routed run of the frozen RTL taken through
  sign-off (route_top_1), with its failing path classes, and the second pass
  (route_top_2). The picture is release 1.1's routed top (rel11_top), with the
  wires on M6 and M7.
