Clock tree and routing of ftk_top
=================================

The top of run place_top_3 (RTL 1d55816) was taken through its clock tree
(``make cts-top``), routing (``make route-top``) and GDS (``make gds-top``) on 4 to 6
threads, against the views of the routed tile (its abstract, Liberty at three
corners and GDS, with 265.0 ps of insertion at SS and 156.8 ps at FF). Figures on
tile and SRAM paths are estimates, since they rest on an abstract and on
typical-only SRAM views.

Clock tree
----------

The register tree is the tree builder's, on ``core_clk`` with the twelve SRAM and
eight tile clock pins taken off. The tiles get a trunk of placed buffers: one
beside the port at the middle of the south edge, one south of the array's middle,
one in each of the two outer column channels at the height of the lower row's
middle, and a leaf under each tile's clock pin. Each SRAM then joins the nearest
tree net that no clock gate precedes.

The trunk reaches the tile pins at 310 ps (SS, placement parasitics), and the
register tree's mean latency was 480 ps, so four BUFx4 cells at its root bring
it to the trunk plus the tile's insertion::

    clock: registers 480.1 ps, tile pins 311.6 ps + insertion 265.0 ps = 576.6 ps
    ...
    clock: registers 580.7 ps, tile pins 310.3 ps + insertion 265.0 ps = 575.3 ps
    clock: 4 delay buffers

=============================  ==============================================
item (after the tree, 4_4)     value
=============================  ==============================================
core_clk registers             11,052, insertion 583.3 ps at SS (558.4 to
                               670.1), 360.8 ps at FF (342.9 to 402.4)
cfg_clk registers              133, insertion 71.4 ps at SS, 1.0 ps spread
setup at SS                    -358.6 ps, TNS -35.8 ns
hold at FF                     +8.7 ps
=============================  ==============================================

Boundary skew
~~~~~~~~~~~~~

The skew at the top-to-tile boundary is the spread of one window per tile: the
top's 518 registers that talk to the tile, and the tile's own 416 port registers
at its pin arrival plus its inner latency (the tile's clock figures, 269.1 to
288.8 ps at SS, 157.6 to 174.6 ps at FF). Measured after the tree with placement
parasitics:

======  =============  ===============  ===============  ==========
corner  tile pins      tile registers   top registers    skew
======  =============  ===============  ===============  ==========
SS      325.0 - 328.2  594.1 - 617.0    597.6 - 636.3    36.3 - 40.5
FF      241.4 - 244.3  399.0 - 418.9    366.8 - 398.3    44.3 - 49.3
======  =============  ===============  ===============  ==========

Both miss the 30 ps target. At SS the top's own boundary registers spread over
39 ps, more than the target by themselves. At FF the trunk's wires, which scale
less than the cells, put the tiles' registers 20 to 30 ps after the top's: a
match at SS does not hold at FF.

These figures come from a session of our own that applies the formula of
``scripts/check_clocks.tcl`` with the tiles and SRAMs left out of the top's
registers. The check itself, run on the same database with the tile's figures,
reads 288.8 ps at SS and 174.6 ps at FF, because it counts each tile, a clocked
macro, among the top's registers at its own boundary, so that the window always
reaches from the tile's pin arrival to its inner registers.

The check has since left the tiles and SRAMs out and no longer reads a window. It
holds each top register at a tile's pins to that tile's port registers, and on the
routed route_top_1 reads up to 95.6 ps at SS and 65.2 ps at FF (runs/checks.rst,
section Boundary skew).

Routing
-------

Global routing on M2 to M7 (clock on M4 to M7) has no overflow:

=====  =========
layer  usage
=====  =========
M2     16.6 %
M3     13.6 %
M4     16.0 %
M5     7.5 %
M6     12.0 %
M7     1.0 %
total  11.5 %
=====  =========

Total wire length 1,336,657 um over 70,843 nets. On global-route parasitics the
stage reads:

==============  ==========  ==========  ==========
point (5_1)     setup WNS   setup TNS   hold WNS
==============  ==========  ==========  ==========
before repair   -420.7 ps   -104.0 ns   -3.3 ps
after repair    -346.9 ps   -84.4 ns    -145.2 ps
==============  ==========  ==========  ==========

Repair buffered 154 nets for slew and added 442 hold buffers. The stage's first
version also repaired setup on these parasitics, but its first pass had not
finished after five minutes on 1,573 endpoints, so setup is repaired after the
tree only.

The hold figure after repair is one tile's clock. The leaf under tile 5 takes
228.9 ps at FF on the global route, against about 70 ps for the other leaves, so
143 of tile 5's input paths miss hold by up to 145 ps::

    102.2  182.7 ^ clock_trunk_west/Y (BUFx16f_ASAP7_75t_L)
    228.9  411.7 ^ clock_leaf_5/Y (BUFx12f_ASAP7_75t_L)
      2.1  413.8 ^ g_tile[5].u_tile/core_clk (ftk_tile)

Before global routing the same leaf was as fast as the others (tile 5's pin at
326.9 ps at SS, within 3 ps of the rest). The trunk's nets leave a 10.5 um
column channel between two tiles, where M1 to M5 are blocked on both sides, so
their routes depend on the M6 bands and M7. The trunk nets should get a
non-default rule and be routed ahead of the signals. We have not done so yet.

Detailed routing
----------------

Detailed routing (stage ``route_top``, 5 threads) on the global route above took
46 minutes for its first iteration, which ended with 28,299 violations::

    Completing 100% with 20777 violations.
    [INFO DRT-0199]   Number of violations = 28299.
    [INFO DRT-0195] Start 1st optimization iteration.

It was stopped there. There is therefore no routed database, no
``build/ftk_top/final.odb``, no routed GDS, no routed picture and no sign-off
run of the top.

What was checked short of routing:

- ``make gds-top``'s merge step (``do-gds``), run on a DEF written from the tree
  database in a scratch folder, merges the tile's GDS into the top with no orphan
  cell. The SRAMs have no layout in the kit and stay empty
  (``GDS_ALLOW_EMPTY=fakeram_.*``).
- ``signoff run --early`` on the tree database with the routed tile's views passes
  lock, placement (taps), exceptions, constrained and sdc (run
  ``early_top_cts``).
- The bump feed points (``signoff/ftk_top.bumps.toml``, 338 on VDD and 312 on
  VSS) are written from the same M9 straps that the routed top keeps. The static
  IR drop against its 1.7 % share was not measured.

Routed top of the RTL before the freeze (probe_top_1)
------------------------------------------------------

The grt_top_1 database (RTL 1d55816, routed views of route_tile_2) was taken on
through ``flow/scripts/route_top.tcl`` on 7 threads, then ``final_top.tcl`` and the
GDS merge, in a build folder of its own, and judged by a whole ``signoff run`` of a
copy of ``signoff/ftk_top.toml`` whose files name that build (4 threads). It shows
every class of violation of the routed top; it is not the frozen RTL's top.

- Detailed route: 28,299 violations after the first iteration, 4,503 after the
  second, 137, 11, then 0; about 85 minutes, 25 GB at peak. Fill and antenna check
  clean (the kit has no antenna rules).
- Sign-off: SIGNOFF FAIL. Passed: lock, design, bench, coverage, mutants, sdc,
  constrained, exceptions, goals. Placement, macros, grid, routing, power, drc
  (0 judged markers; 233,422 markers in 20 rules that stock blocks break too),
  lvs, corners, parasitics, equiv and gatesim failed only on their pending rows,
  which say that there is no routed top. rtl compares this old netlist against the
  frozen RTL and differs, as expected. record had no row for the top.
- Open on it: setup -287.2 ps at SS (1,163 endpoints; worst
  ``u_writeback/tile[1]`` to ``u_writeback/g_beat[2].beat_reg[61]``), hold
  -131.1 ps at FF (334 endpoints, into tile 5's window data), clock slew up to
  548.5 ps at ``clock_leaf_5/A``, port skew 92.9 ps against 50 ps, static IR drop
  2.53 % on VDD and 1.88 % on VSS against 1.7 %, worst at the east table SRAM
  ``g_table[1].u_template/u_macro``, 50,989 cells against 45,000, nine unread
  ``cfg_wdata`` bits with no allow entry, and 71 clock-domain crossings with no
  crossing entry. Power 119.3 mW; wire 1.22 m; drc alone took 2 hours.
- Tile 5's clock: the global router took the trunk's branch from
  ``clock_trunk_west`` to ``clock_leaf_5`` round tile 5 through the channel between
  tiles 5 and 6 (M2 and M3 pieces included), instead of along the row below it, so
  the leaf's input is slow and tile 5's clock late; that is both the slew miss and
  the hold misses into tile 5. Routing the trunk nets on M6 and M7 over the tiles
  (a clock layer range or a non-default rule set before global route) is the fix
  proposed; it has not been run.

Routed top of the frozen RTL (route_top_1)
------------------------------------------

The frozen RTL's top (RTL 60538d7, views of route_tile_4) was taken from its
placement (3_5_dpl, -178.3 ps) through a new tile trunk, global and detailed
routing, fill, GDS and a whole ``signoff run signoff/ftk_top.toml --record`` (12
threads), with ``make`` in ``build/``.

Tile trunk
~~~~~~~~~~

probe_top_1 showed that one branch net from an outer column buffer to the leaves
of both tile rows lets the router go round a tile. The trunk is now an H-tree
(``flow/scripts/cts_top.tcl``): the port buffer, one buffer in the middle column
channel halfway between the rows, one at each row's pin line in that channel, one
in each outer column channel on each pin line, and the leaves. Every branch runs
along a pin line or up a channel, and none has to cross a tile. Global routing
now takes each trunk net the short way, mostly on M4 to M6; one stretch of the
upper row's net (108 um) is on M2.

::

    clock: registers 487.4 ps, tile pins 309.8 ps + insertion 261.3 ps = 571.1 ps
    ...
    clock: registers 562.8 ps, tile pins 309.0 ps + insertion 261.3 ps = 570.3 ps
    clock: 3 delay buffers

Stages
~~~~~~

=============================  ==========  ==========  ==========
point                          setup WNS   setup TNS   hold WNS
=============================  ==========  ==========  ==========
after the tree (4_4_cts)       -389.5 ps   -58.7 ns    +9.7 ps
global route, before repair    -533.1 ps   -138.9 ns   -21.3 ps
global route, after repair     -424.2 ps   -120.4 ns   -9.6 ps
=============================  ==========  ==========  ==========

Global routing has no overflow (usage M2 16.2 %, M3 13.6 %, M4 15.1 %, M5 8.0 %,
M6 13.3 %, M7 0.7 %; 1,348,425 um over 75,111 nets). Repair buffered 215 nets for
slew (358 buffers) and added 538 hold buffers. Detailed routing on 12 threads
converged in 59 minutes, 25.5 GB at peak::

    [INFO DRT-0199]   Number of violations = 31219.
    [INFO DRT-0199]   Number of violations = 5368.
    [INFO DRT-0199]   Number of violations = 4129.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Wire 1,221,927 um (M2 265,457, M3 319,021, M4 300,062, M5 144,755, M6 180,378,
M7 12,252), 882,429 vias. The antenna check and fill are clean.

Failing path classes
~~~~~~~~~~~~~~~~~~~~

Endpoints below zero on the global route (placement-estimated parasitics), by
unit of start and end:

==========  ==========  ==================================
endpoints   worst (ps)  from, to
==========  ==========  ==================================
14          -395.3      ``desc_sof``, ``u_band``
78          -353.7      ``desc_valid``, ``u_band``
174         -323.0      ``u_writeback``, ``u_writeback``
9           -206.6      tiles, ``u_writeback``
77          -180.3      tiles, ``u_dispatch``
113         -150.2      ``seed_valid``, ``u_seed``
106         -134.8      ``u_band``, band SRAMs
13          -114.9      ``u_dispatch``, tiles
59          -89.6       ``res_ready``, ``u_results``
==========  ==========  ==================================

- The band's clock-gate enables are decoded from ``desc_valid`` and ``desc_sof`` in
  11 to 13 levels. After 400 ps of input budget, a gate's enable has about 120 ps
  left, because its clock arrives 130 ps before the registers that it gates and its
  setup time at SS is 74 ps. Only an input register stage in the band mends this.
- ``u_writeback/tile`` and ``u_band/write_select`` each drive wide multiplexers
  across their unit through chains of long-wire buffers (five of 70 to 95 ps on the
  worst writeback path). Copies of these select registers, one per slice, are the
  fix.
- ``seed_valid`` and ``res_ready`` reach registers through deep logic after their
  450 ps and 500 ps budgets.

Sign-off
~~~~~~~~

``signoff run signoff/ftk_top.toml -j 12 --out build/signoff/ftk_top --record``
took 61 minutes (drc 46 minutes on 437 windows, rtl 55 minutes). The verdict was
SIGNOFF FAIL, and every check that failed did so only on a pending row under which
nothing failed any more: gatesim, equiv, structure, crossings, placement, macros,
grid, routing, power, drc, lvs, corners, parasitics and levels. Those rows were
removed. The configuration now lists the nine unread ``cfg_wdata`` bits and the
crossings (the two reset synchronizers, the handshake synchronizers, and the held
settings and status words as qualified data), and both checks pass.

============================  ==============================  ==============
item                          route_top_1                     limit
============================  ==============================  ==============
setup at SS                   -345.7 ps, 774 endpoints        0
hold at SS / FF               -70.0 / -43.8 ps                0
port skew at SS, core_clk     96.0 ps                         50 ps
clock slew at TT              197.1 ps (one reset copy)       60 ps
data slew at SS               511.7 ps, 59 pins               320 ps
static IR drop                VDD passes, VSS 1.85 %          1.7 %
logic cells                   56,205                          45,000
DRC                           0 judged (236,058 stock)        0
LVS, routing, antennas        pass, 0 router violations       \-
bench                         16 of 16, 31.7 s                40 s
coverage (lines, branches)    99.49 %, 98.84 %                90 %
mutants                       93.3 %, control 90.0 %          85 %, 70 %
power                         217.9 mW (178.3 mW in macros)   \-
============================  ==============================  ==============

- Hold at SS fails on ``desc_data`` into the band's gated input registers
  (``u_band/g_buffer[*].g_position[*].position_data``), which are clocked later
  than the mean of the port registers that the input budget counts from. The same
  registers widen the port skew together with the reset copies
  (``u_reset/g_tile_copy[*]``).
- The data slew misses are the feeder's window nets to the upper tile row. A
  repair buffer below the lower row drives about 100 um over a lower-row tile,
  where no buffer can be placed (``wire39779`` to ``g_tile[1].u_tile/win_data[46]``).
- The bump feed now has a VDD column at x = 573.0 um, which the earlier feed file,
  written from the pre-freeze database, lacked, so VDD passes. VSS has none east of
  x = 549.4 um, and the worst drop is at the east table SRAM at x = 571.7 um.
- rtl leaves 1,409 registers' next states unproved, around registers that
  synthesis re-encoded or renamed (``u_band.buffer_state``,
  ``u_feeder.g_data[*].data_rotation``). equiv, which compares the final netlist
  with the synthesized one, passes.
- Power is 217.9 mW, of which 178.3 mW is in the macros (each tile at the 11.82 mW
  of its own run, and the SRAMs). probe_top_1 read 119.3 mW with 83.4 mW in the
  macros. We have not traced the difference.
- Mutant survivors 11, 21, 91 and 99 were listed in the check's notes. The bench
  now catches 21 and 99 (the end of ``both_resets``, runs/mutants.rst); 11 and 91
  cannot be seen at the top's ports.

Open
----

- Setup: an input register stage in the band, copies of the writeback and band
  select registers, shallow paths after ``seed_valid`` and ``res_ready``, and the
  tile-boundary paths (classes above). These are RTL changes, each with its reason
  in this record.
- Hold and port skew at the band's gated input registers, and the reset copies'
  clock.
- Buffers in the channels for the feeder's nets to the upper tile row.
- A VSS bump column at the east edge, or a VSS strap under the east SRAMs.
- rtl proof around re-encoded registers; top size.

route_top_2
-----------

The next pass (route_top_2) takes the top's RTL with input stages on the
descriptor and seed ports, two result output registers and copies of the
writeback and band select registers (RTL 56a601b, with the reasons in the failing
path classes above), and these flow changes:

- Synthesis maps the top's unpacked arrays to flip-flops as they are read
  (``flow/scripts/synth_memories.tcl``). The memory passes had merged the ports of
  ``pipe_row``, ``pipe_addr``, ``buffer_wait`` and ``rotation_used`` and widened
  their words, so the flip-flops lost the names by which the rtl check pairs them.
  On a synthesized netlist of the same RTL the check then proved every output,
  register and macro input (36 logic cells fewer).
- The M8 and M9 mesh repeats every 10.8 um instead of 21.6 um, with 1.0 um between
  straps. In route_top_1 7.6 of the 13.0 mV of VSS drop at the east table SRAM
  was sideways current on M8 to the nearest bumped strap. With the new mesh on
  route_top_1's database, ``signoff --only ir`` read VSS 1.33 % and VDD 0.98 %, and
  the deck's M8.S.8 and M9.S.8 markers (17 and 27) were gone.
- Each net between the upper tile row and the units below the lower row gets a
  buffer right below the lower row at the pin's x, and each such output also one
  right below its pin (``flow/scripts/tile_buffers.tcl``, 592 nets). The net
  between them crosses the lower tile straight.
- Registers in the channels between the tile rows (the three upper-row reset
  copies) move below the lower row before the tree.
- The delay buffers that match the register tree to the trunk go in front of the
  clock gates' tree too, each clock gate gets delay buffers until its registers'
  mean is within half a buffer of the target, and each SRAM takes the nearest
  ungated net at least 40 ps ahead of the target.
- Global routing assigns layers by resistance to the worst tenth of the nets. On
  route_top_1's tree this took setup before repair from -533.1 to -273.6 ps, and
  M7's use from 0.7 to 2.9 %.

Attempts that stopped
~~~~~~~~~~~~~~~~~~~~~

Four attempts stopped before detailed routing, each on a cause that a later change
removed:

- With only the registers' root delayed to match the trunk, the band's gated
  registers were clocked 200 ps early at SS, and repair after the tree ran out of
  hold buffers (RSZ-0060).
- With the band SRAMs on the nearest leaf, which was 130 ps late at FF, repair put
  in 15,073 hold buffers and legalization failed (DPL-0036).
- Repair at global route stopped twice in the router on a net that it had added
  (GRT-0183, heap underflow), the second time with the resistance-aware assignment
  off for repair. The nets that cross the lower tile row between channel buffers
  are now left out of repair, and the next attempt passed. We have not found which
  net the router stopped on.
- Routed incrementally after repair, setup fell from -60.7 to -472.3 ps (TNS -34.7
  ns) on long nets of the writeback's tile multiplexer. The same repair followed by
  a fresh global route of every net read -62.5 ps, and the flow now does that.

Stages
~~~~~~

=============================  ==========  ==========  ==========
point                          setup WNS   setup TNS   hold WNS
=============================  ==========  ==========  ==========
placement (3_5_dpl)            -151.2 ps   -23.0 ns    -11.8 ps
after the tree (4_4_cts)       -143.2 ps   -9.5 ns     +6.0 ps
global route, before repair    -60.7 ps    -3.2 ns     -23.0 ps
global route, after repair     -62.5 ps    -3.3 ns     +7.8 ps
=============================  ==========  ==========  ==========

The tree took three delay buffers to match the trunk (registers 551.8 ps against
tile pins 291.7 ps plus 261.3 ps of insertion at SS) and 13 in front of the 27
clock gates. Repair after the tree added 7,473 hold buffers and 75 buffers for slew.
Global routing has no overflow (M2 15.8 %, M3 13.0 %, M4 14.6 %, M5 7.5 %, M6
15.3 %, M7 2.8 %; 1,376,492 um). Repair there added 127 buffers on 67 nets for slew
and 514 hold buffers. The global route and its repair ran on two threads, which the
flow now pins for that stage.

Detailed routing started on 12 threads from this global route. Its first iteration
left 36,526 violations after about 30 minutes (route_top_1: 31,219), with a CI run
beside it, and it had not finished when the session ended. The database is not
routed, and route_top_2 has no sign-off run yet.

At placement two pins of the feeder still miss the slew limit (432.3 ps at
``u_feeder/wire45548``), on nets that the channel buffers do not cover.

- The register tree is uneven under the band SRAMs. One leaf at the west edge was
  fed through 250 um of clock wire from a tree buffer at x = 277 um, and its
  registers (the band's descriptor input stage among them) are clocked up to
  130 ps after the mean at FF. The 7,473 hold buffers after the tree mostly mend
  that skew. It is not fixed.
- The worst paths after global routing end in the writeback's beat registers and
  the feeder's tile data registers, from the tiles' outputs.
- Sign-off counts each SRAM's Liberty power and adds the specification's figure
  (4 mW or 2.5 mW, ``[power] macro_mw``) on top, so the SRAMs draw 6.8 to 7.7 mW
  each in the IR analysis, against the 4 and 2.5 mW that the specification
  names. With sign-off's count the new mesh reads 1.33 % on route_top_1's
  database, and with the specification's figures alone even the old mesh read
  1.39 %. The tiles count
  11.8 mW each, the figure of the tile's own run. probe_top_1 had counted no power
  for the tiles, which explains its 119.3 mW against route_top_1's 217.9 mW.

route_top_3
-----------

route_top_3 is the first top on the frozen outline (die 582.984 x 368.280 um,
214,701.9 um2), with the RTL of route_top_2 and these flow changes on top of
route_top_2's:

- The floorplan takes the frozen die and core from the flow settings instead of
  deriving them from the netlist, which had drifted to 584.280 x 369.360 um. The
  starting utilization is 53.3 %.
- Scan chains are walked again after the tree (stage ``4_1_order``,
  ``flow/scripts/scan_order.tcl``). On route_top_2's tree, 2,096 of the 3,132
  endpoints under the hold margin at FF were scan inputs, each fed by a bare QN
  net from a neighbour on another clock leaf (worst -116.6 ps in the band). The
  register skew under the band SRAMs was therefore not the main source of the
  7,473 hold buffers there, as that record supposed. Each chain keeps its flops,
  head, tail and length and takes its leaves from the latest clock to the earliest
  in steps of 15 ps at FF, so that no link is clocked more than one step later at
  its capture than at its launch.
- Leaves that clock a port register more than 20 ps after the registers' mean at
  SS are gathered into regions, and each region gets its own branch: a tap buffer
  beside an early tree net, a wire to a region buffer among the leaves, and the
  leaves' own buffers behind it (stage ``4_1_ports``,
  ``flow/scripts/port_clocks.tcl``). The tap's net is chosen again until the
  region lands within 10 ps of the mean.
- Registers moved out of the channels step east to a free spot. In the first tree
  of this run reset copy 0 landed on reset copy 5, and the tree builder dropped
  copy 5 as a sink, so it was left unclocked. The tree stage now fails on any
  register without a clock.
- Repair at global route gives the tiles' clock pins 18 ps more hold uncertainty
  (``FTK_TILE_HOLD_VIEW_MARGIN``), for what the tile's timing view reads better
  than its netlist (runs/checks.rst, flat timing against sign-off).
- The routed database gets the threshold-voltage ECO of the tile as stage
  ``5_3_eco``. The ECO now takes the worst path over both clocks, since
  ``find_timing_paths`` gave cfg_clk's path first and the stage had stopped on it.

Tree and ports
~~~~~~~~~~~~~~

::

    clock: registers 552.5 ps, tile pins 291.3 ps + insertion 261.3 ps = 552.6 ps
    clock: 3 delay buffers
    clock: 14 delay buffers in front of 27 clock gates
    port clocks: mean 561.1 ps at SS, 390 port registers, 151 late on 26 leaves
    port clocks: region 0, 15 leaves at 28.2 64.3 um, tap on delaynet_28_core_clk (400.5 ps, 169.8 um away): 547.9 ps
    port clocks: region 1, 11 leaves at 555.8 62.3 um, tap on clknet_3_5_1_core_clk_regs (456.9 ps, 66.0 um away): 551.5 ps
    port clocks: slow mean 559.4 ps, port registers -13.8 to +16.2 ps from it
    port clocks: fast mean 337.3 ps, port registers -8.6 to +18.3 ps from it
    leaf changes 6506 before, 1630 after; 37 link buffers removed

Region 0 is the band's input stage in the pin channel of the western SRAM pair,
region 1 the result and seed registers beside the east table SRAMs. The port
registers here are those that the stage finds by tracing logic from the ports; the
figures are on placement parasitics.

Repair after the tree added 4,113 hold buffers on 1,708 endpoints (route_top_2:
7,473 on 3,133) and 278 buffers for slew and setup. At global route it added 130
buffers on 71 nets for slew and 122 hold buffers (route_top_2: 514).

Stages
~~~~~~

=============================  ==========  ==========  ==========
point                          setup WNS   setup TNS   hold WNS
=============================  ==========  ==========  ==========
placement (3_5_dpl)            -203.0 ps   -40.8 ns    -9.0 ps
after the tree (4_4_cts)       -189.6 ps   -12.2 ns    +8.5 ps
global route, before repair    -50.9 ps    -3.8 ns     -11.2 ps
global route, after repair     -65.2 ps    -4.0 ns     +9.1 ps
=============================  ==========  ==========  ==========

Global routing has no overflow (M2 15.8 %, M3 12.9 %, M4 15.2 %, M5 7.5 %, M6
15.6 %, M7 2.8 %; 1,381,515 um) and took about 35 minutes on two threads.

After the tree, 77 of the 78 endpoints below zero run from a tile's
``trk_in_ready`` into ``u_dispatch`` (worst -189.6 ps, from tile 0 in the upper
row). The tile's view gives ``trk_in_ready`` 581 ps after the tile's clock pin,
and in the dispatcher ``beat_taken = |(trk_in_valid & trk_in_ready)`` steers the
beat counter, the state, every tile's ``trk_in_valid`` and the beat data through
14 levels, so the far tiles' live ready has no room to cross the die. The fix is
in the RTL and is not part of this run.

Detailed routing on 12 threads converged in 58 minutes, 26.2 GB at peak::

    [INFO DRT-0199]   Number of violations = 37798.
    [INFO DRT-0199]   Number of violations = 6419.
    [INFO DRT-0199]   Number of violations = 5013.
    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Wire 1,251,885 um (M2 258,239, M7 39,800), 918,738 vias.

ECO
~~~

On the extracted routed top the ECO read setup -144.5 ps and hold -28.0 ps. Ten
RVT to LVT swaps took setup to -124.6 ps, where every path of the worst 50
endpoints (the tiles' ``trk_in_ready`` into ``u_dispatch``) had no faster flavour
left. In the first run of the stage every hold swap was undone, because setup was
below its 10 ps target before the swap already. With the rule changed to undo only a
swap that makes setup worse below its target, one swap (the band's write-select
register that launches the scan link into ``position_data[63]``, to RVT) took hold
to -2.8 ps, and that link had no slower flavour left::

    before: setup -144.5 ps, hold -28.0 ps
    hold: no slower flavour left on the path to u_band/g_buffer[1].g_position[4].position_data[63]$_DFF_P_/SI (-2.8 ps)
    after 11 swaps: setup -124.6 ps, hold -2.8 ps

Sign-off
~~~~~~~~

``make signoff-top`` (``signoff run signoff/ftk_top.toml -j 12 --record``) on the
final database and GDS ends in SIGNOFF FAIL: 23 checks pass, rtl and levels fail,
and ir, slack, clocks and electrical are open on their pending rows.

- Passed: lock, size, design, bench (16 of 16), structure, crossings, placement,
  equiv, coverage, grid, gatesim (24 of 24), macros, parasitics, corners, power
  (217.5 mW), exceptions, constrained, sdc, mutants (29 of 30, 19 of 20), lvs,
  routing, drc (0 judged markers) and goals (die area 214,701.9 um2).
- rtl failed only on its pending row: the netlist with the array mapping proved
  every output, register and macro input (41 compare points on random cycles), and
  the row is removed.
- levels failed because the tile's sign-off report predated the top's RTL changes
  since route_tile_4. The tile's sign-off was run again at 0e0e2f7 (SIGNOFF PASS,
  the same figures as route_tile_4), and ``signoff run --only levels`` then passes.
- slack: setup -124.6 ps at SS on 314 endpoints (TNS -12.0 ns), from
  ``g_tile[0].u_tile/trk_in_ready`` to ``u_dispatch/trk_in_data[10]``; hold -2.8 ps
  at FF on one scan link in the band. Hold at SS, which was -70.0 ps on 1,289
  endpoints in route_top_1, passes.
- clocks: port skew 64.0 ps at SS (route_top_1: 96.0 ps), 2 of 345 port registers
  over, both gated band registers (``position_data[1]`` at 596.3 ps against a mean
  of 532.3 ps). Clock slew at TT, 197.1 ps at a reset copy in route_top_1, passes.
- electrical: slew up to 493.7 ps against 320 ps on 169 pins at SS
  (``u_writeback/_3586_/A2``, ``g_tile[3].u_tile/trk_out_ready``, ``tile_drop_*``
  inputs). These are the nets between the upper tile row and the units below, which
  repair at global route leaves alone since GRT-0183.
- ir: VDD 1.79 % at ``g_table[1].u_template`` (571.7, 48.8 um); VSS passes. The
  bump grid was anchored at the core's corner, and on the frozen outline the east
  VDD column (577.8 um) fell 0.2 um outside the core, so the nearest VDD bump was
  37 um away. The bump script now centres the two rails' grids on the core.

A tree of the next RTL (cts_top_4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the dispatcher's change (RTL 0e0e2f7) was merged, ``make bumps-top`` found
the top's database older than the RTL and rebuilt the top from synthesis. It was
stopped at global route, after the tree, and route_top_3's routed database,
which lies past that point, was left as it was. The tree stage of the new RTL
reads -27.1 ps and -0.21 ns at SS (route_top_3: -189.6 ps and -12.2 ns) and +8.1 ps
of hold, with 4,512 hold buffers. Its worst paths now run from the tiles'
``trk_out_valid`` into the writeback's ``trk_out_ready`` registers (17 levels)::

    -27.1    17  g_tile[0].u_tile/trk_out_valid -> u_writeback/trk_out_ready[4]$_SDFFE_PN0P_/D
    -26.8    17  g_tile[0].u_tile/trk_out_valid -> u_writeback/trk_out_ready[7]$_SDFFE_PN0P_/D

Open after route_top_3
~~~~~~~~~~~~~~~~~~~~~~

- A routed top of RTL 0e0e2f7, then the writeback's ready path from the tiles'
  ``trk_out_valid``.
- The nets between the upper tile row and the units below: the cause of GRT-0183
  is still not found, so repair at global route still leaves them alone, and they
  carry the slew misses. This OpenROAD has no per-net layer range, so moving them
  to M7 needs a rule of another kind.
- The two gated band registers over the port-skew limit, which the port branch
  does not move since only ungated leaves are re-fed.
- The remaining hold miss on a scan link, which the ECO cannot mend by a flavour
  swap.
- The VDD drop with the centred bump grid, confirmed only by ``--only ir`` on this
  database so far (run ir_top3: VDD 1.07 % at ``g_table[1].u_state``, VSS 1.51 % at
  ``g_table[1].u_template``, with 378 and 312 feed points).

route_top_4
-----------

route_top_4 is the top of RTL dc27c77 (the dispatcher's and the writeback's tile
handshakes no longer steer the beat logic, runs/dispatch_ready.rst and
runs/writeback_ready.rst) on the frozen outline, built from synthesis with the flow
of f6cbcda. The one flow change against route_top_3 is in global routing.

The router and the tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The slew misses of route_top_3 sat on nets between the upper tile row and the
units below the lower row. Their routed wires went round the lower tiles through
the 10.5 um channels between them, on M2 to M5 (``tile_rise_38636626``: 240 um
routed for a 108 um drop, M2 55 um, M3 70 um, M5 57 um, M6 55 um, M7 2 um), though
the tile's abstract obstructs only M1 to M6 and M7 is free over it. A global route
of 40 such nets alone, with M3 and M5 blocked, still took every one of them through
the channels on M7. The router's resource table gave the cause: with the tile's
master typed BLOCK, M7 had 3,823,428 resources, the die less the tiles' area, and
with the master typed CORE 5,247,552, and the 40 nets then went straight over the
tiles on M7 alone. The router takes a block's whole area as blocked on every layer,
whatever its obstructions.

Global routing therefore types the tile's master CORE while the router and the
repairs run, and BLOCK again before cells are legalized and before the database is
written (``flow/scripts/grt_top.tcl``). Detailed routing reads the abstract as it
is. With this, the nets that cross the lower tile row no longer need to be kept out
of repair by name. On the tree of cts_top_4 (RTL 0e0e2f7) the router stopped again
in repair without that exclusion and the old model, and passed with the new one
(grt_m7). The net on which it stopped is one that repair had just made: a
``BUFx16f`` buffer (``wire50495``) placed at 519.6, 158.8 um, below lower tile 7,
driving ``g_tile[3].u_tile/win_data[88]`` on the upper tile's south edge, with only
tile 7's area between the two pins (run grt_old_dbg; the places are the
instances' origins)::

    [ERROR GRT-0183] Net net50486: heap underflow during 3D maze routing.
    net50486 pin g_tile\[3\].u_tile/win_data[88] ftk_tile FIRM at 418.2 267.8
    net50486 pin wire50495/Y BUFx16f_ASAP7_75t_R PLACED at 519.6 158.8

==============================  ===========  ==================
cts_top_4's tree                grt_base     grt_m7
==============================  ===========  ==================
tile master while routing       BLOCK        CORE
crossing nets in repair         kept out     repaired
setup before repair             -52.7 ps     -11.5 ps
setup after repair, TNS         -43.9 ps,    -12.3 ps,
                                -2.50 ns     -0.56 ns
hold after repair               +7.7 ps      +7.4 ps
M7 use                          2.9 %        6.0 %
==============================  ===========  ==================

Tree and ports
~~~~~~~~~~~~~~

::

    clock: registers 550.3 ps, tile pins 291.8 ps + insertion 261.3 ps = 553.1 ps
    clock: 3 delay buffers
    clock: 2 delay buffers in front of 27 clock gates
    port clocks: mean 556.4 ps at SS, 390 port registers, 128 late on 14 leaves
    port clocks: slow mean 555.3 ps, port registers -31.0 to +12.6 ps from it
    port clocks: fast mean 335.4 ps, port registers -20.8 to +11.6 ps from it
    leaf changes 6483 before, 1611 after; 41 link buffers removed

Repair after the tree added 4,364 hold buffers on 1,659 endpoints and 172 buffers
for slew and setup. At global route it added 99 buffers on 51 nets for slew and 65
hold buffers.

Stages
~~~~~~

=============================  ==========  ==========  ==========
point                          setup WNS   setup TNS   hold WNS
=============================  ==========  ==========  ==========
placement (3_5_dpl)            -36.0 ps    -1.7 ns     -11.6 ps
after the tree (4_4_cts)       +4.4 ps     0.0 ns      +9.3 ps
global route, before repair    -12.0 ps    -0.19 ns    -11.2 ps
global route, after repair     -13.9 ps    -0.22 ns    +8.6 ps
=============================  ==========  ==========  ==========

Global routing has no overflow (M2 16.2 %, M3 11.1 %, M4 13.8 %, M5 4.7 %, M6
11.1 %, M7 6.0 %; 1,312,090 um).

Detailed routing on 12 threads converged in 73 minutes, 27.5 GB at peak::

    [INFO DRT-0199]   Number of violations = 37801.
    [INFO DRT-0199]   Number of violations = 6288.
    [INFO DRT-0199]   Number of violations = 5033.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.

Wire 1,186,052 um (route_top_3: 1,251,885 um), with 120,684 um on M7 (39,800 um)
and 266,213 um on M2 (258,239 um), and 914,113 vias. The session then crashed
(signal 11) inside the router, as it wrote its results back to the database::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)
    5# drt::TritonRoute::endFR()

The routed wires were lost. A second detailed route from the same global route
converged the same way in 60 minutes and crashed at the same point. The global
routing stage had computed the pins' access points (``pin_access``) with the tile's
master typed CORE, and the database keeps them. Four short sessions on route_top_4's
tree showed the cause, each pair a ``pin_access`` and then a second one in a fresh
session with the master typed BLOCK, as detailed routing has it (runs ap_bug and
ap_fix):

==========================================  ================================
first session                               second ``pin_access``
==========================================  ================================
master typed CORE, then ``pin_access``      signal 11 in
                                            ``dbITerm::setAccessPoint``
``pin_access``, then typed CORE and BLOCK   passes
==========================================  ================================

Computed before the type change, the access points changed global routing itself:
the first route of route_top_4's tree took 43 rounds against overflow and had not
cleared it when it was stopped, where with the points made under CORE it took one.
Global routing therefore keeps its order, and the routing stage clears the tile's
access points (the master's pin access and each tile pin's preferred points) before
detailed routing. On route_top_4's global route (the database that crashed the
router) a ``pin_access`` after that clearing passes (run ap_clear). Detailed routing
of route_top_4 was started again from the same global route with this stage.

Port skew of route_top_3, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two port registers over the limit in route_top_3 were the band's gated
position registers. An OpenSTA session on its final database with its extraction
shows their clock at SS::

    405.8 ^ delaybuf_28_core_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
    fanout 6, 62.6 fF, slew 114.1 ps:
    430.9 ^ clkbuf_leaf_4_core_clk/Y (BUFx8_ASAP7_75t_L)
    484.0 ^ u_band/g_buffer[0].g_position[4].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

The leaf in front of four band clock gates also clocked two band SRAMs
(``g_band[4]``, ``g_band[5]``), which the tree stage hangs on the nearest net
arriving at least 40 ps before the target. Such nets mostly feed clock gates, so
the SRAMs' pins and 60 um wires slowed the gates, and the registers behind them,
after the gates had been matched to the target. At the tree stage, on placement
parasitics, the same registers lay within +14.6 ps of the mean.

Giving each SRAM a buffer of its own beside the chosen net's driver was tried on
route_top_4's placement (tree stage only, tree_sram). It left the SRAMs late: none
of the twelve landed 40 ps before the target, six lay between 0.2 ps before and
27.9 ps after it, and the earliest 37.9 ps before it. That would move the misses to
hold at the SRAMs' inputs. It is not in
the flow.

Detailed route, ECO and partial sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third detailed route, from the same global route with the access points
cleared (f0c5593), converged to 0 violations in 64 minutes on 12 threads (27.0 GB
at peak) and wrote its results: 1,185,954 um of wire. The clearing is what let the
router write them. The threshold-voltage ECO then took setup at SS from -66.1 to
+3.2 ps with 90 swaps; hold stayed at -8.2 ps, on a scan link whose launching flop
has no slower flavour.

Sign-off ran on route_top_4 with ``--only lock,placement,routing,parasitics,corners,
slack,clocks,electrical,power,ir,goals`` (run top4_partial). It is not a whole run:
DRC, LVS, equivalence, the rtl proof, the benches and the levels check were left out.

=================================  ======================================  ========
check                              figure                                  verdict
=================================  ======================================  ========
setup, func, SS                    +3.2 ps                                 pass
hold, func, FF                     -7.5 ps, 52 of 26,486 endpoints,        fail
                                   TNS -0.093 ns
hold, func, SS                     +4.3 ps                                 pass
port skew, core_clk, SS            83.4 ps, 3 of 345 port registers        fail
port skew, core_clk, TT / FF       51.2 ps / 40.3 ps                       fail /
                                                                           pass
clock slew, TT                     33.3 ps                                 pass
data slew, SS                      360.1 ps on 7 pins                      fail
static IR drop                     VDD 1.20 %, VSS 1.52 %                  pass
power (workload, TT)               216.2 mW                                pass
routing, placement, parasitics     \-                                      pass
=================================  ======================================  ========

The project's own checks on the same database, with that run's extraction:

- Flat timing (``make check-flat``): func mode setup -28.9 ps and hold -1.6 ps at SS,
  hold -7.5 ps at FF (the SRAM write data below); shift mode hold -3.0 ps at SS and
  +3.3 ps at FF. route_top_3 read -150.4 ps of flat setup.
- Boundary skew (``make check-clocks-top``): 88.7 ps at SS, the write-back's beat
  registers 74 to 89 ps after each tile's port registers, and 42.7 ps at FF,
  ``u_band/rows_done[2]`` early (route_top_3: 119.5 and 43.5 ps).

One leaf behind three classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold and port skew come from one clock net. An OpenSTA session on the final
database with the flow's extraction reads the worst hold path to the pin as
sign-off does (-7.48 ps): the band register that writes ``g_band[6]`` is clocked at
259.6 ps at FF through its gate, and the SRAM at 316.5 ps::

    258.6 ^ delaybuf_21_core_clk/Y (BUFx12f_ASAP7_75t_L)
    fanout 6, 80.4 fF, slew 68.8 ps:
    289.7 ^ clkbuf_leaf_4_core_clk/Y (BUFx8_ASAP7_75t_L)
    316.5 ^ g_band[6].u_sram/u_macro/clk (fakeram_256x128), 26.8 ps of wire

``clkbuf_leaf_4`` drives the clock pins of ``g_band[6]`` and ``g_band[7]`` and of
four band clock gates. At SS its slew is 136.7 ps, and the gate of
``g_buffer[1].g_position[6]`` switches 49 ps after it, so the registers behind the
four gates arrive up to 599.8 ps against the port registers' mean of 516.4 ps: the
port skew. The tree stage had matched the gates before the SRAMs joined the leaf.
The same stage hung the four table SRAMs on the nets in front of the
write-back's three beat gates, two of them with the gate of ``g_beat[2]`` on one
``BUFx4`` delay buffer (``clock_gate_delay_1``), and ``g_beat[2]``'s registers are
the latest at the tile boundary.
50 of the 52 hold misses at FF are ``g_band[6]``'s write data; the other two are
scan links.

The top has LVT and RVT cells only (the SLVT share is held at 0 %), and the clock
buffers are LVT already, so no flavour swap can make the leaf faster.

The seven slew misses are long wires from a tile's pin or a drop buffer straight to
one register or gate: ``win_req_addr[57]`` from tile 7's pin, 37.9 fF, 360.1 ps at
the feeder's ``request_addr[57]``; ``win_req_addr[7]`` from ``tile_drop_14536279``
(a ``BUFx12f`` at 69, 159 um) to ``request_addr[7]`` at 260, 145 um, 353.4 ps; and
five of the tiles' ``trk_out_data`` nets of 28 to 31 fF into the write-back, 321.8 to
336.7 ps. Global routing's repair had held them under 288 ps, its 10 % slew margin,
on its own estimate.

Hold buffers on the routed database (not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage that puts a ``BUFx2`` beside each capturing pin below 1.5 ps of hold at FF
was tried on route_top_4's ECO database (run r4_hold): 85 endpoints, only the new
buffers free to move (7.3 um at most), the touched nets' wires destroyed, and an
incremental global and detailed route on 8 threads. The router's first three
iterations cover the whole die whatever the change, 20 minutes each here: 145, then
132 violations (110 of them M2 spacing), and the third stopped with DRT-1231 on the
scan-enable pins of two band registers beside new buffers (``position_data[56]`` and
``[76]`` of ``g_buffer[0].g_position[4]``). An earlier try placed each buffer at the
capturing instance's origin, which for an SRAM is its far corner (114 buffers, 21.4
um of displacement, 1,072 violations after the first iteration). Such an ECO costs
about as much as a new detailed route, so the misses were taken to their cause in
the tree instead (route_top_5).

route_top_5
-----------

route_top_5 is route_top_4's placement (RTL dc27c77; synthesis and placement
repeat exactly) with the tree stage of c049e86 and the global routing of 34ee0f9.

Tree
~~~~

Each SRAM takes the same net as before, now through a buffer of its own beside its
clock pin, driven from the net in front of that net's buffer, so that the SRAM
arrives with the net and leaves its load as the tree built it::

    clock: g_table\[1\].u_template/u_macro behind its own buffer from u_writeback/delaynet_6_core_clk, in front of clock_gate_delay_1_out, 45.6 um away
    clock: g_band\[7\].u_sram/u_macro behind its own buffer from delaynet_21_core_clk, in front of clknet_leaf_4_core_clk, 46.5 um away
    clock: g_band\[6\].u_sram/u_macro behind its own buffer from delaynet_21_core_clk, in front of clknet_leaf_4_core_clk, 25.2 um away

Repair after the tree put 2,246 hold buffers on 1,119 endpoints, against 4,364 on
1,659 in route_top_4, and 117 buffers for slew and setup. The tree stage reads
+4.4 ps of setup and +10.0 ps of hold, as route_top_4's did (+4.4 and +9.3 ps).
The write-back's beat registers come earlier, so paths into them now lead the
tree stage's list (+13.8 ps, from ``u_writeback/g_slice[3].u_tile/q[0]``), where
the band SRAMs' read data led it before (+19.6 ps).

Global route
~~~~~~~~~~~~

Repair at global route now holds slew to a 25 % margin, and legalizes in a 120 um
window. The first global route of this tree, with the default 27 um window, stopped
in legalization (DPL-0036) on one buffer that repair had put over a tile; with the
wider window it moved 27.8 um.

=============================  ==========  ==========  ==========
point                          setup WNS   setup TNS   hold WNS
=============================  ==========  ==========  ==========
after the tree (4_4_cts)       +4.4 ps     0.0 ns      +10.0 ps
global route, before repair    -25.4 ps    -0.39 ns    -10.1 ps
global route, after repair     -25.2 ps    -0.30 ns    +8.0 ps
=============================  ==========  ==========  ==========

Repair added 474 buffers on 261 nets for slew (route_top_4: 99 on 51) and 214 hold
buffers (65). No overflow (M2 15.9 %, M3 11.1 %, M4 13.8 %, M5 4.9 %, M6 11.1 %,
M7 5.8 %; 1,304,786 um). The stage clears the tile pins' access points before it
writes the database, and a ``pin_access`` on that database passes (run apD).
