Jargeau-FTK integration notes
=============================

``ftk_top`` is a hard block for the SoC. It holds eight ``ftk_tile`` instances, the
twelve SRAM macros of the band buffer and the track table, and the top's own logic
on ``core_clk`` (1.0 GHz), with a register port on ``cfg_clk`` (125 to 200 MHz).
Signals use M1 to M7, and M8 and M9 carry only the power mesh, which the SoC feeds
through bumps. The SoC instantiates ``ftk_top`` alone. The tile's views come with it
for flat timing, for the netlist and for layout checks of the merged GDS.

What the block does at its ports is specified in the interface note, and the
derivations of the sizes, clocks, resets and power grid are in the specification.
These notes give what the SoC team needs beyond that, and name the run behind each
figure.

Release 1.1 is the build described in the run record Release 1.1 build
(runs/release_1_1.rst), one ``make signoff`` from a clean checkout. Its tile
passes sign-off, with SIGNOFF PASS in the make's own run (26 checks) and under the
release bars (27 checks). Its top is routed with no detailed-route violation, after
the threshold-voltage ECO and the boundary clock ECO (``make eco-clock-top``), and
its sign-off run ends in SIGNOFF PASS (28 checks; setup +5.5 ps at SS, hold +3.7 ps
at FF, 216.2 mW on the workload at TT). The top's run under the release bars
(``--release``) also ends in SIGNOFF PASS (29 checks). The views delivered are
release 1.1's, from ``make handoff`` on that build (Hand-off run of release 1.1
below).

Two of the project's own checks miss on the release 1.1 build, so release 1.1 is
not signed off; both stand in ``signoff/pending``:

- ``check-clocks-top``: after the boundary clock ECO, the top's registers at the
  tile pins of tile 3 lie up to 33.6 ps after the tile's port registers at SS and
  those of tile 6 up to 31.7 ps before them, and at FF tile 6's up to 33.6 ps
  before them, against 30 (60.5 ps at SS before the ECO).
- ``check-rate`` with 4 contexts per tile: 32.32 cycles per track against 32, and
  a steady frame period of 16,513.5 cycles against 16,384. With 8 contexts it
  passes (31.94 cycles per track, 16,381.0 cycles).

Release 1.0 is the build of one ``make signoff`` from a clean checkout of commit
1b6e784 (runs/release_1_0.rst). Both levels pass sign-off on it, in the make's own
runs and under the release bars, and flat timing of both levels passes. Its top
is on the frozen outline (582.984 x 368.280 um). It predates the boundary clock
ECO, and the top-to-tile boundary skew fails on it (76.2 ps at SS against 30,
28.8 ps at FF). Its tile keeps 476 of the 1,464 M6 tracks for the top (32.5 %)
against one in three, and its sign-off held ``scan_en`` constant, so the paths
from that port were not timed. The tile of the release 1.1 build keeps 493 tracks
(33.7 %), and its sign-off times ``scan_en`` in shift mode.

The pins, mesh, clock arrivals, scan, power and IR drop tables further down are
those of the release 1.1 build, its sign-off runs and its hand-off, unless a row
names another run.

The hand-off views are built from whichever routed databases exist, and their
manifest says which run they come from and what sign-off said of it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/ftk_tile/``
and ``build/handoff/ftk_top/``. ``make signoff`` runs it at its end. Nothing of it
is committed.

==============================  ===================================================================
file                            content
==============================  ===================================================================
``LEVEL.gds``                   final layout. The top's has the tile's GDS merged in. The SRAM cells
                                are empty, since the kit has no layout for them.
``LEVEL.lef``                   abstract, with the pins, the supply pins and the obstructions
``LEVEL.v``                     netlist of the routed database, without fill, tap and decap cells
``LEVEL_CORNER.lib``            timing view at ``slow``, ``typical`` and ``fast``
``LEVEL_CORNER.spef``           parasitics of the routed database, one file for every corner
``LEVEL_MODE_CORNER.sdc``       constraints of mode ``func`` or ``shift`` at each corner, resolved
``ftk_tile_context_file.txt``   the context-file placement report of the tile
``MANIFEST.txt``                size and SHA-256 of every file, the database and its SHA-256, the
                                run, sign-off's verdict on that database, and the commit
==============================  ===================================================================

=========  ============  =======  ===========
corner     kit corner    supply   temperature
=========  ============  =======  ===========
slow       SS            0.63 V   100 C
typical    TT            0.70 V   25 C
fast       FF            0.77 V   0 C
=========  ============  =======  ===========

The routed databases are named on the command line when they are not this
checkout's own build:

=========================  ===================================  ============================
variable                   meaning                              default
=========================  ===================================  ============================
``HANDOFF_TILE``           the tile's routed build folder       ``build/ftk_tile``
``HANDOFF_TOP``            the top's routed build folder        ``build/ftk_top``
``HANDOFF_TILE_SIGNOFF``   sign-off's output on that tile       ``build/signoff/ftk_tile``
``HANDOFF_TOP_SIGNOFF``    sign-off's output on that top        ``build/signoff/ftk_top``
``HANDOFF_TILE_RUN``       the tile's run name, for the         ``not named``
                           manifest
``HANDOFF_TOP_RUN``        the top's run name, likewise         ``not named``
``HANDOFF_THREADS``        threads of each session              4
=========================  ===================================  ============================

The tile's folder must hold ``final.odb``, ``final.gds``, ``final.spef`` and the
routed views in ``routed/``, and the top's ``final.odb`` and ``final.gds``. The
target fails when a step fails or a view is missing or empty, and the manifest then
lists that view as missing or empty, without a size or hash.
``make check-bad-handoff`` shows this on a copy of the tile's folder.

How the views are made:

- The tile's GDS, abstract and timing views are the flow's own for the routed tile
  (``routed/``), and its SPEF is the final stage's extraction from which those views
  were written. The top's GDS is the flow's final one. The top's wires are
  extracted by ``make handoff`` with the same rules (``flow/scripts/extract.tcl``),
  since the top's flow does not extract.
- The kit has one set of extraction rules, so the three SPEF files of a level are
  the same file. The hand-off carries the flow's extraction rather than sign-off's
  parasitics because it is written from the database whose netlist is handed off,
  with its net names as they stand there. Sign-off's own export turns escaped
  hierarchy separators in names into plain ones (619 net names in the tile and 571
  in the top of release 1.1), so its SPEF would not annotate this netlist. The
  values agree: every net's total capacitance equals that of sign-off's
  ``SS.spef`` (Hand-off run of release 1.1).
- Each timing view is written by ``flow/scripts/abstract.tcl`` in a session with
  one corner loaded, from the SDC without port drivers, because
  ``write_timing_model`` adds a driver's delay to every arc and, with several
  corners loaded, gives every view the slow clock-to-output. The views are written
  in the flow's mode without its ``scan_en`` exception, so they hold the functional
  arcs at 1.0 GHz and plain checks of ``scan_en``, which the top times on the shift
  clock. Arcs count
  from the clock pin. From commit 8a2f03d on, each setup and hold check of the
  tile's input pins is written again as a table over the data pin's transition (5
  to 320 ps) and the clock pin's (5 to 80 ps), with the SDC's 5% derates, since
  ``write_timing_model`` gives one number at zero transition and without derates.
  The top's views keep that one number (20e8e86), since the top's ports carry
  delays with a reference pin, which the sweep cannot replace, and a second clock;
  an SoC that times paths into the top from these views reads its input checks
  without the derates. The run of route_top_6 below predates the tables. Each
  output keeps one clock-to-output arc,
  from its longest path inside the block, which reads hold out of the block
  optimistic.
- The SDC files are read as sign-off reads them, one session for each mode and
  corner: the mode variables set (``SIGNOFF_MODE``, ``SIGNOFF_CORNER``,
  ``SIGNOFF_ROLE``), the routed SPEF read, clocks propagated. They are written back
  by ``write_sdc``, so each port budget stands as a plain ``set_input_delay`` or
  ``set_output_delay`` with ``-reference_pin`` on the register nearest that corner's
  mean clock arrival. Times are in ps and capacitances in fF.
- The top's abstract is the tool's own. It obstructs M1 to M9 over the core and
  gives VDD and VSS as pins on the M9 straps.

Hand-off run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ran on the release 1.1 build at commit 700ad02, with a clean tree,
after its top's sign-off run, and passed in 1,411 s: every view listed with its size
and SHA-256, none missing or empty, 16 views for the tile (128.5 MiB) and 15 for the
top (362.8 MiB), each SPEF counted once. The manifests record sign-off's PASS on both
databases and name no run (``not named``), since ``make signoff`` passes none. The
run shared the machine with the top's sign-off run under the release bars and the
project's own checks, so its step times are longer than those of the earlier runs
below.

============  ========  =============================================
step          time      work
============  ========  =============================================
tile-copy     2 s       GDS, abstract, timing views and SPEF copied
tile-netlist  12 s
tile-sdc      339 s     six sessions
tile-fence    6 s       context-file report
top-copy      1 s       GDS copied
top-spef      102 s     extraction of the routed top
top-views     327 s     three sessions, the abstract in the slow one
top-netlist   17 s
top-sdc       598 s     six sessions
manifest      7 s
total         1,411 s
============  ========  =============================================

Beyond the manifests, the following was checked on this run:

- Both GDS files have the SHA-256 of the GDS that sign-off read at that level
  (``71ee4dd9`` for the tile, ``ffad6231`` for the top), so DRC and LVS were judged
  on exactly these files. The tile's timing views are the files that the top's
  sign-off run read.
- Every net's total capacitance in each level's SPEF equals that of sign-off's
  ``SS.spef`` of the same database, with escaped and plain hierarchy separators
  taken as one: 39.88 pF over 40,019 nets in the tile and 203.92 pF over 73,762
  nets in the top.
- In each of the six SDC files of each level, the ``-reference_pin`` of each
  clock is the register that sign-off's run of that level, mode and corner names
  as its reference (in the top at SS ``u_table/drop_flags[130]`` for ``core_clk``
  and ``u_cfg/u_settings/src_hold[24]`` for ``cfg_clk``).
- The context-file report gives a fence of 38.4% of the core whose 17,196 members
  all lie inside it. The correlation cells line 10.6 um of its 55.0 um south edge
  and the soft-argmax cells 22.1 um of its 70.2 um east edge, and the longest
  read-port net is ``r2_template[40]`` at 52.7 um routed.

Not done on this run: reading the SDC files back into a timing session,
simulating the handed-off netlists, and reading the LEF and GDS with another tool.

Hand-off run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ran on release 1.0's build at commit 20e8e86, with a clean tree,
and passed: every view listed with its size and SHA-256, none missing or empty, 16
views for the tile (129 MiB) and 15 for the top (365 MiB), each SPEF counted once,
in 702 s. The manifests record sign-off's PASS on both databases and name no run
(``not named``), since ``make signoff`` passes none. Both GDS files have the
SHA-256 that the top's sign-off run lists among its inputs (``060168e4`` for the
top, ``7c6fe383`` for the tile). The tile's context-file report gives a fence of
38.4% of the core with its 17,200 members inside, the correlation cells lining
10.6 um of its south edge and the soft-argmax cells 22.1 um of its east edge, and
the longest read-port net ``r2_template[40]`` at 52.6 um routed.

The make's own hand-off at 1b6e784 did not run, and the same target at 89fd057
failed on the top's timing views: the sweep that writes the input checks as tables
stopped on the top's reference-pin port delays, so the top's abstract was missing.
From 20e8e86 the sweep runs on the tile alone, whose views come out unchanged, and
the top's views keep ``write_timing_model``'s scalar input checks.

============  ========  =============================================
step          time      work
============  ========  =============================================
tile-copy     0 s       GDS, abstract, timing views and SPEF copied
tile-netlist  7 s
tile-sdc      157 s     six sessions
tile-fence    2 s       context-file report
top-copy      1 s       GDS copied
top-spef      53 s      extraction of the routed top
top-views     167 s     three sessions, the abstract in the slow one
top-netlist   8 s
top-sdc       305 s     six sessions
manifest      2 s
total         702 s
============  ========  =============================================

Not done on this run: the comparisons listed for the earlier run below, and
reading the SDC files back.

Hand-off run of route_tile_4 and route_top_6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_TILE_RUN=route_tile_4 HANDOFF_TOP_RUN=route_top_6
HANDOFF_THREADS=4`` ran in full at commit 4a51427, with a clean tree, on the tile of
route_tile_4 and the top of route_top_6 with their sign-off output. Every view is
listed with its size and SHA-256, none missing or empty: 16 views for the tile
(127.8 MiB) and 15 for the top (363.8 MiB), each SPEF counted once. The manifests
record sign-off's PASS on both databases.

============  ========  =============================================
step          time      work
============  ========  =============================================
tile-copy     0 s       GDS, abstract, timing views and SPEF copied
tile-netlist  6 s
tile-sdc      153 s     six sessions
tile-fence    2 s       context-file report
top-copy      1 s       GDS copied
top-spef      55 s      extraction of the routed top
top-views     214 s     three sessions, the abstract in the slow one
top-netlist   15 s
top-sdc       279 s     six sessions
manifest      2 s
total         727 s
============  ========  =============================================

Beyond the manifests, the following was checked on this run:

- Both GDS files have the SHA-256 of the GDS that sign-off read at that level
  (``75180064`` for the tile, ``437a5b34`` for the top), so DRC and LVS were judged
  on exactly these files, and they pass at both levels.
- Every file of the tile's hand-off equals byte for byte that of the earlier
  hand-off of route_tile_4 with route_top_5 (at 5e62773), and its six SDC files,
  timing views, abstract and netlist equal those of the hand-off at 15e288e. There
  the func SDC at SS, read back into a session with the kit's views alone, gave
  +21.15 ps of setup and +20.32 ps of hold, sign-off's own figures.
- The net-by-net comparison of the SPEF with sign-off's ``SS.spef`` was made on
  route_top_5's hand-off (203.77 pF over 73,735 nets, all equal) and not repeated
  on route_top_6.
- The context-file report of route_tile_4 gives a fence of 38.4% of the core whose
  17,200 members all lie inside it. The correlation cells line 10.6 um of its
  55.0 um south edge and the soft-argmax cells 22.1 um of its 70.2 um east edge,
  and the longest read-port net is ``r2_template[40]`` at 52.6 um routed.

The earlier hand-off of route_top_5 (at 5e62773, 602 s) gave the same view count,
with sign-off's FAIL on that top recorded in its manifest.

Not done on this run: reading the top's SDC back, comparing each reference register
with sign-off's (on route_top_1 the func ones were equal at both levels and every
corner), comparing the top's timing views with flat timing, simulating the
handed-off netlists, and reading the LEF and GDS with another tool.

Outline and pins
----------------

The outlines were frozen at RTL freeze (specification, section Floorplan):

=====  ===================  =====================================  ============
level  die (um)             core (um)                              die (um2)
=====  ===================  =====================================  ============
top    582.984 x 368.280    5.4, 5.4 to 577.584, 362.880           214,701.3
tile   112.158 x 93.690     1.08, 1.08 to 111.078, 92.610          10,508.1
=====  ===================  =====================================  ============

The tile and the top of the release 1.1 build have exactly these outlines,
and their LEF files give them in the ``SIZE`` line. Note that earlier tops were laid
out from derived outlines (route_top_1 at 584.172 x 369.090 um, route_top_2 at
584.280 x 369.360 um), so the SoC floorplan must take the size from the ``SIZE``
line of the LEF it is given.

===============================================  =====  =====  ==========================================
pins                                             edge   layer  place (release 1.1, pin centres)
===============================================  =====  =====  ==========================================
``desc_*``                                       west   M4     y 47.8 to 91.3 um
``seed_*``, ``res_*``                            east   M4     y 43.9 to 71.5 um
register port                                    south  M5     x 432.0 to 447.8 um, but the nine unread
                                                               ``cfg_wdata`` bits (7, 13 to 15, 19 to 23)
                                                               at x 0.7 to 1.5 um
``core_clk``                                     south  M5     x 291.5 um, the middle of the edge
``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``       south  M5     x 427.8, 338.4 and 428.1 um
``scan_en``, ``scan_in``, ``scan_out``           south  M5     x 28.8 to 549.3 um
===============================================  =====  =====  ==========================================

The pin placer keeps the east and west pins in the lowest 30% of the edge, beside
the SRAMs, so the pins of a later run lie on the same edges and layers but not at
the same points. The LEF of the run is the reference.

The tile has every pin on its south edge on M5, with ``core_clk`` in the middle.
Inside the top, the top keeps one M6 track in three over each tile as 17
horizontal bands of 29 tracks between the tile's M6 strap pairs, 493 of its 1,464
tracks, for its buses (specification, section M6 over the tiles). That concerns
only the top's own routing.

Power grid and bumps
--------------------

The tile's grid runs from its M1 rails through M5 and M6 straps, and the top joins
its M6 straps from M7. The top's grid is as follows (``flow/scripts/pdn_top.tcl``):

=====  ============  ========  ============================================
layer  width (um)    pitch     use
=====  ============  ========  ============================================
M5     0.12          5.4 um    the top's own cells
M6     0.288         5.4 um    the top's own cells
M7     0.544         10.8 um   over everything, joins the tiles' M6 straps
M8     1.6           10.8 um   mesh, 1.0 um between straps
M9     1.6           10.8 um   mesh and supply pins, 1.0 um between straps
=====  ============  ========  ============================================

The bumps of each rail sit on a 43.2 um grid and the two rails' grids are offset
by half a pitch, so three straps of a rail in four carry no bump (specification,
section Power). Each bump feeds the nearest M9 strap of its rail at three points
across a 16 um pad. ``make bumps-top`` writes these points from the routed top's
M9 straps into ``signoff/ftk_top.bumps.toml``, and sign-off's IR drop is fed there. The SoC's
bump map must match that grid, or the IR figures below do not hold.

The release 1.1 build's top has this grid. Its LEF gives 53 M9 straps of each
rail, 10.8 um apart, as its VDD and VSS pins. The bump grid of
``signoff/ftk_top.bumps.toml`` lies on those straps. route_top_1 had the earlier
mesh, with M8 and M9 straps every 21.6 um.

Clocks
------

========  ==============  =============  ==================================================
clock     func            shift          note
========  ==============  =============  ==================================================
core_clk  1.0 GHz         10 ns          everything except the register file
cfg_clk   125 to 200 MHz  10 ns          the register file and the cfg sides of the crossings
========  ==============  =============  ==================================================

The clocks are asynchronous, and every crossing is a held word behind a four-phase
handshake with two-flop synchronizers (specification, section Clocks). Sign-off
times them with 30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and
nets, and 10% on the SRAMs.

Each port budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The SoC must therefore clock the registers that face
``ftk_top`` about as late as the top's own registers, or budget the difference.

==================================================  ============  ============  ============
release 1.1                                         SS            TT            FF
==================================================  ============  ============  ============
``core_clk``, mean at the registers (sign-off)      523.6 ps      390.5 ps      315.6 ps
``cfg_clk``, mean at the registers (sign-off)       76.2 ps       57.1 ps       47.2 ps
``core_clk``, first and last register (views)       355, 621 ps   271, 464 ps   223, 376 ps
==================================================  ============  ============  ============

The means are the clock arrival figures of the top's sign-off run (rel11_top),
which are the same in both modes. The first and last register are the minimum and
maximum clock tree paths of the ``core_clk`` pin (rising) in the hand-off's timing
views. A SoC register clocked with no such delay fails hold at the ports.
``ftk_top_slow.lib`` of release 1.1, for example, asks ``desc_data[127]`` to be
held 313 ps after a rising ``core_clk`` at the pin. The tile's insertion,
sign-off's mean over its port registers, is 261.2 ps at SS and 154.5 ps at FF
(rel11_tile), and the top matches its tile trunk to it.

Resets and bring-up
-------------------

Both resets are active low and asynchronous to their clocks, and each is
synchronized inside. Their minimum lengths are derived in the specification
(section Resets), and the effect of each at the ports is in the interface note
(section Resets).

==============  =====================================  ==============================================
reset           minimum asserted length                after its release
==============  =====================================  ==============================================
``core_rst_n``  5 ``core_clk`` cycles (5 ns)           ``desc_ready`` and ``seed_ready`` rise 260 to
                                                       300 ``core_clk`` cycles later, after the track
                                                       table has been swept
``cfg_rst_n``   4 ``cfg_clk`` cycles (20 to 32 ns)     ``cfg_ack`` answers once the synchronized reset
                                                       has ended, 3 to 4 ``cfg_clk`` cycles later
==============  =====================================  ==============================================

The lengths count clock edges, so the clocks must run while a reset is asserted.
The block comes up in this order:

1. Start ``core_clk`` and ``cfg_clk``, with ``scan_en`` low.
2. Assert both resets for at least their minimum lengths. They may overlap in any
   order.
3. Release both resets. The cfg side sends the SETTINGS word to the core after
   either release.
4. Write SETTINGS if the reset value does not serve. A frame whose ``desc_sof`` is
   accepted more than 10 ``cfg_clk`` plus 16 ``core_clk`` cycles after the write's
   ``cfg_ack`` (66 ns at 200 MHz) uses the new value.
5. Wait for ``seed_ready`` and ``desc_ready``, then send the START commands of the
   first tracks.
6. Send frames. Descriptor beats before the first ``desc_sof`` are accepted and
   dropped.

Ports
-----

Every budget below is the share of the period outside the block, on both the
``-max`` side and with a ``-min`` of 0, counted from the mean clock arrival above
(``flow/ftk_top.sdc``). Sign-off holds the SDC to the limits of the specification
and to the entries of ``signoff/ftk_top.toml``.

==================================================  ========  =================  =================
ports                                               clock     func, in and out   shift, in and out
==================================================  ========  =================  =================
``desc_*``                                          core_clk  400 ps             400 ps
``seed_*``                                          core_clk  450 ps             450 ps
``res_*``                                           core_clk  500 ps             500 ps
register port                                       cfg_clk   2,250 ps           2,250 ps
``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``  core_clk  300 ps             3,000 ps
``scan_in[23]``, ``scan_out[23]``                   cfg_clk   1,500 ps           3,000 ps
``core_rst_n``, ``cfg_rst_n``                       none      1,000 ps, no hold  1,000 ps, no hold
==================================================  ========  =================  =================

The register port is ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
``cfg_ack`` and ``cfg_rdata``. The resets' figure is the bound from the port to the
synchronizer's first stage.

- Every input but the clocks is driven by ``BUFx4_ASAP7_75t_R``, the clocks by
  ``BUFx8_ASAP7_75t_R``, and every output drives 5 fF. The SDC limits every
  transition in the block to 320 ps.
- ``scan_en`` is held at 0 in func mode. In shift mode it is free, so its paths to
  the scan flops, the clock gates and the tiles are timed, setup and hold, on the
  10 ns shift clock with the 3,000 ps budget at both corners.

The boundary registers are those of the current RTL (post-freeze changes,
specification section RTL freeze):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ports
     - first or last stage at the block's edge
   * - ``desc_data``, ``desc_sof``, ``desc_camera``
     - the band writer's input stage register, with no logic ahead
   * - ``desc_valid``
     - with ``desc_ready`` into the input stage's valid register, and through a few
       gates into the ready register
   * - ``seed_data``, ``seed_last``
     - the seed decoder's input stage register
   * - ``seed_valid``
     - with ``seed_ready`` into the stage's valid register and the ready register
   * - ``desc_ready``, ``seed_ready``, ``res_valid``, ``cfg_ack``, ``cfg_rdata``
     - registers
   * - ``res_data``
     - a select between two output registers that are read in turn
   * - ``res_ready``
     - at most three gates to the output registers' fill flags
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - the register file's decode, into registers on ``cfg_clk``
   * - ``core_rst_n``, ``cfg_rst_n``
     - the first stage of a two-flop synchronizer

The release 1.1 build is made from this RTL, so its views have these boundary
registers. route_top_1 was the frozen RTL, without the input stages or the result
output registers.

Scan
----

Every flop is a scan flop (``SDFHx*``), and the clock gates open while ``scan_en``
is high. The chains are stitched by location within each clock domain
(``flow/scripts/stitch.tcl``), and the stitch stage writes their lengths to
``reports/3_1_stitch.txt`` of each level.

========  ========  ===================================  ============  ==============
chains    clock     place                                flops each    inverting
========  ========  ===================================  ============  ==============
0 to 15   core_clk  tile ``i``: chains ``2i``, ``2i+1``  3,041, 3,040  ``2i`` only
16 to 21  core_clk  top                                  1,626         no
22        core_clk  top                                  1,620         no
23        cfg_clk   register file and crossings          133           yes
========  ========  ===================================  ============  ==============

The lengths are those of the release 1.1 build, 60,157 flops in all. Each stage
gives QN, so a chain with an odd number of flops returns the inverse of what was
shifted in. The top's chains are ordered again by clock leaf after the clock
tree, with the same lengths (``reports/4_1_scan_order.txt``).

To load the chains:

- Run both clocks at 10 ns and hold both resets high, so that the synchronizers'
  first stages capture a known value.
- Raise ``scan_en`` and shift 3,041 cycles, the longest chain. Chain 23 shifts on
  ``cfg_clk``, and the others on ``core_clk``.
- Lower ``scan_en`` for the capture cycles, then raise it to unload.

``make check-scan-top`` shifts a random pattern through every chain of the routed
netlists in simulation (``scripts/scan_shift.sh``) and compares length and polarity
with the stitch records. It passes on the release 1.1 build, every chain with the
length and polarity of the table. In the top's sign-off run of that build
(rel11_top), shift mode reads +731.0 ps of setup at SS, on a crossing's bounded
path, and the same hold as func mode at every corner: +14.0 ps at SS and +3.7 ps
at FF, the latter on a scan link between two registers of a band buffer
(``u_band/g_buffer[1]``, ``position_data[20]`` of position 7 into the scan input
of ``position_data[5]`` of position 5). The paths from ``scan_en`` have +5,561.0 ps
of setup at SS against its 3,000 ps budget. No test patterns are delivered.

Power and IR drop
-----------------

Sign-off counts power at TT with the activity of the bench's workload run, which
keeps the block at full load. Figures resting on the SRAMs' typical-only views, on
the stated SRAM power or on the tile's own run rather than its copies in the top
are estimates.

======================================================  ========  ==========================
item                                                    power     run
======================================================  ========  ==========================
``ftk_top`` in all                                      216.2 mW  release 1.1 build, estimate
the top's own cells                                     38.1 mW   release 1.1 build
eight tiles, each with its own run's 11.76 mW           94.1 mW   rel11_tile, estimate
twelve SRAMs by their views                             39.0 mW   release 1.1 build, estimate
twelve SRAMs by the stated 4.0 and 2.5 mW per macro     45.0 mW   plan figure
======================================================  ========  ==========================

Sign-off's total is the sum of the four rows below it, so the SRAMs count twice, by
their views and by the stated power. Taking them by the stated power alone gives
177.2 mW on the release 1.1 build. The row of the views includes the cells of the
SRAM wrappers (0.2 mW). The rows of the release 1.1 build are summed from its top's
sign-off run (rel11_top) by instance.

Static IR drop is shared between the levels, since their drops add: 0.8% inside a
tile and 1.7% at the top, within the 2.5% of each rail (specification, section
Power).

=================  ==============  ==============
run                VDD             VSS
=================  ==============  ==============
rel11_tile         0.23%           0.22%
release 1.1 build  1.10%           1.51%
=================  ==============  ==============

The top's figures are estimates, since the SRAM power in them is the stated and
typical-view power. The worst points of the release 1.1 build lie among the east
table SRAMs, VSS at ``g_table[1].u_template`` (10.6 mV) and VDD at (505.5, 48.3)
um, just west of ``g_table[1].u_state`` (7.7 mV). route_top_5 read 1.05% and
1.51% with its worst points at the same SRAMs, VSS 22 um east of the last bumped
VSS strap. Earlier tops show why the mesh and the
bumps are as described above. route_top_1 with the 21.6 um mesh read 1.41% and
1.85% (VSS failing), and 0.98% and 1.33% with the 10.8 um mesh. route_top_3 on the
frozen outline failed VDD at 1.79% with the bump grid at the core corner, and read
1.07% and 1.51% with it centred on the core (ir_top3).

Open items
----------

``signoff/pending`` lists every open item with its current figure. In short:

- ``check-clocks-top``: the top-to-tile boundary skew misses. On the release 1.1
  build, after the boundary clock ECO, tile 3's are up to 33.6 ps late at SS and
  tile 6's up to 31.7 ps early at SS and 33.6 ps early at FF, against 30 (60.5 ps
  at SS before the ECO). The feeder's data registers stay late, because their
  clock gates cannot move earlier without losing setup on the band SRAM read
  paths, and the ECO's later tile trunk, shared by all tiles, leaves tile 6, whose
  pin is the latest, early.
  Release 1.0, which predates the ECO, misses by more (76.2 ps at SS, 28.8 ps at
  FF).
- ``rate-contexts``: with 4 contexts per tile the workload run gives 32.32 cycles
  per track against 32, and a steady frame period of 16,513.5 cycles against
  16,384, on the RTL of the release 1.1 build. With 6 and 8 contexts both pass.
- ``bench-time`` and ``reset-x``: the bench's run time under load (up to 51 s in
  the top's run of release 1.1 under the release bars, against 40 s) and a gap in
  the four-state check after reset. Neither changes the views.

Sign-off has no open item on release 1.0 or on either level of the release 1.1
build, and both levels of release 1.1 also end in SIGNOFF PASS under the release
bars.

Known weaknesses of the hand-off
--------------------------------

- The top's closest margins in release 1.1 are setup at SS (+5.5 ps, the
  feeder's rotation register into a data register for tile 3,
  ``u_feeder/g_data[3]``), hold at FF (+3.7 ps, the band buffer's scan link under
  Scan) and data slew at SS (302.8 ps against 320, at an input of a write-back
  cell). Flat timing of both levels passes on it, with the same worst setup and
  hold figures.
- The views keep the boundary skew miss of ``check-clocks-top`` (Open items): the
  top's registers at some tile pins are clocked up to 33.6 ps away from the tile's
  port registers, against 30. Sign-off's timing, which includes those paths,
  passes.
- The tiles hold 6 contexts each. The rate is met with 6 and 8 contexts and missed
  with 4 (Open items), so a variant with fewer contexts does not keep the rate.
- The top's timing views give each input one setup and one hold number, at zero
  transition and without the SDC's derates (the tile's views carry tables).
- The top's timing views time the tiles by the tile's views and the SRAMs by their
  typical views, so every arc through a tile or an SRAM is an estimate. Flat timing
  of both levels (``make check-flat``) is the check across the boundary.
- The SDC's reference registers are chosen in the hand-off's own timing session,
  while sign-off times the clock gates' clock arcs from its own copy of the kit's
  sequential views, so the two can pick different registers; on route_top_1 the
  shift mode's differed by 10 ps at the top. On the release 1.1 build the six SDC
  files of each level name sign-off's reference register for each clock (Hand-off
  run of release 1.1).
- The abstract of the top obstructs M9 over the whole block, the supply pins
  included. A router that will not reach a pin under an obstruction needs the M9
  obstruction taken off.
- The GDS holds the SRAMs as empty cells, because the kit has no layout for them.
  The SoC must merge the memories' own layouts before DRC and LVS of the chip.
- The timing views carry no power. The power figures above stand in for them.
