Own checks
==========

The sign-off command leaves a few targets to the project: the scan chains, the
four-state state after reset, the Vt mix, utilization and the top-to-tile clock
skew, the context-file placement report, the fetch latency and flat timing across
the hierarchy. Each has a short script under ``scripts/`` and a target in
``scripts/checks.mk``. ``make checks`` runs them all on the routed databases and
sign-off's extracted parasitics, and ``make checks-bad`` runs each once on a faulty
input made by a case under ``tests/cases/checks/``, failing unless the check fails.
A database, netlist or SPEF can be named on the command line
(``CHECK_TILE_DB``, ``CHECK_TOP_DB``, ``CHECK_TILE_SPEF_DIR``, ``CHECK_TOP_SPEF_DIR``).

=================  ==============================  ===============================================
target             script                          measures, and its limit
=================  ==============================  ===============================================
check-scan-tile    ``scan_shift.sh``               length and polarity of every chain, shifted in
check-scan-top                                     Icarus, against the stitch record
check-x-reset      ``sim_x_after_reset.sh``        no unknown on ``desc_ready``, ``seed_ready``,
                                                   ``res_valid``, ``cfg_ack`` after the minimum resets
check-vt-tile      ``check_vt.tcl``                SLVT share of the level's cells, at most 28%
check-vt-top
check-clocks-tile  ``check_clocks.tcl``            utilization, insertion delay, and at the top each
check-clocks-top                                   register at a tile's pins against the tile's port
                                                   registers, 30 ps
check-fence        ``check_fence.tcl``             fence area, at most half the core, every member
                                                   inside it, correlation and soft-argmax cells
                                                   within 1.08 um of its edges, and the longest
                                                   read-port net (reported)
check-fetch        ``fetch_latency.sh``            request to descriptor at the correlation input,
                                                   at most 7 cycles
check-flat         ``check_flat_timing.tcl``       setup and hold of both levels linked, each mode
                                                   and corner
=================  ==============================  ===============================================

Last run: release 1.0
---------------------

``make -k -j 4 checks`` ran on release 1.0's build (the run of ``make signoff``
from a clean checkout of 1b6e784, ``release_1_0.rst``), from the same clone moved
to commit 89fd057, with the SPEF of each level's sign-off run in that build. From
1b6e784 to 89fd057 only records and one check script changed: flat timing's port
budgets count from the register that sign-off takes (4f934a2). Every target ran;
the run took 48 minutes, most of it the top's scan shift.

==================  ======  ===============================================================
target              result  figure
==================  ======  ===============================================================
check-scan-tile     pass    2 chains shift
check-scan-top      pass    24 chains shift, 60,157 flops, up to 3,041 flops a chain
check-x-reset       pass
check-vt-tile       pass    SLVT 13.6 % of 40,347 cells
check-vt-top        pass    SLVT 28 of 72,787 cells (the ECO's swaps)
check-fence         pass    38.4 % of the core, correlation and soft-argmax abut it,
                            longest read-port net ``r2_template[40]`` 52.6 um routed
check-clocks-tile   pass    at both corners; the port registers within 21.8 ps at SS
                            (263.0 to 284.8 ps) and 18.4 ps at FF
check-fetch         pass    5 cycles from request to descriptor, at most 7
check-clocks-top    fail    76.2 ps at SS, every tile over (63.8 to 76.2 ps, the write-back's
                            beat registers latest); 28.8 ps at FF passes
check-flat          pass    func: setup +4.9 ps and hold +24.8 ps at SS, setup +56.4 ps and
                            hold +8.6 ps at FF; shift: setup +711.5 ps and hold +24.9 ps
                            at SS, hold +8.6 ps at FF
==================  ======  ===============================================================

At SS the tile pins arrive at 247.8 to 260.2 ps, so the tiles' port registers sit
at 528.2 to 540.6 ps with the tile's 280.4 ps of insertion, and the top's registers
at each tile's pins spread from 2.1 ps before to 76.2 ps after them. Within one
tile's boundary (tile 0) the dispatcher's and the feeder's data registers come
first (10 to 24 ps after) and the write-back's beat registers last (72 to 76 ps
after), behind clock gates that have a delay buffer in front. At FF the same registers spread from 20.3 ps
before to 28.8 ps after: the trunk to the tile pins is mostly wire, whose delay
changes little between the corners, while the top's leaves are mostly cells.

Run on eco_top_7e
-----------------

On eco_top_7e (route_top_7d's routed database after the ECO that may use SLVT,
``route_ftk_top.rst``), four targets ran on its database and the SPEF of its whole
sign-off run, with route_tile_4's database, SPEF and new timing views:
``make check-vt-top``, ``make check-clocks-top`` (with ``check-clocks-tile``) and
``make check-flat``. The tile's own targets, the top's scan shift and the RTL
simulations were not run on it.

==================  ======  ===============================================================
target              result  figure
==================  ======  ===============================================================
check-vt-top        pass    SLVT 0.1 % of 72,694 cells (the ECO's swaps)
check-clocks-tile   pass    at both corners
check-clocks-top    fail    76.6 ps at SS, every tile over (55.9 to 76.6 ps); 28.6 ps at FF
                            passes
check-flat          pass    func: setup +9.7 ps and hold +18.0 ps at SS, setup +76.9 ps and
                            hold +8.5 ps at FF; shift: hold +24.2 ps at SS, +7.4 ps at FF
                            (commit 4f934a2)
==================  ======  ===============================================================

Flat timing first ran at commit 1b6e784 and failed func mode at SS on one output
port, ``res_data[59]`` at -4.3 ps, which sign-off reads at +31.9 ps; its other
three runs passed. The SDC's port budgets count from the register nearest the
clock's mean arrival over every register linked. Sign-off reads the top with the
tiles and the SRAMs as macros, so its mean is the top's own registers'; linked
flat, the tiles' registers joined the mean and moved the reference register. The
same cause gave route_top_6's hold miss on the link from ``scan_in[18]`` (-9.9 ps
flat against +6.2 ps in sign-off). From 4f934a2 the check leaves the tiles' inner
pins and the SRAMs' pins out of the register list while the SDC is read; the func
run at SS then reads sign-off's own SS hold, +18.0 ps, and its worst setup is the
dispatcher into tile 0's ``load_data[63]`` at +9.7 ps.

In the boundary-skew check the tiles' port registers sit at 526 to 544 ps at SS
(each tile pin at 243 to 264 ps plus the tile's 280.4 ps of insertion), and the
top's registers at each tile's pins spread from 4.5 to 76.6 ps after them; the
top's register tree has a mean of 562 ps. The spread of one tile's boundary
registers, 64 ps, is wider than the check's window of 30 ps either side.

Run on route_top_6
------------------

The release run of 2b18b58 ran every target on its own rebuilt databases; its
figures are in ``release_1_0.rst`` (boundary skew 57.6 ps at SS and flat setup
-44.8 ps at SS fail there, the rest pass).

On route_top_6, the top that signs off, four targets ran, on its database and the
SPEF of its whole sign-off run, with the tile of route_tile_4:
``make check-vt-top``, ``make check-scan-top``, ``make check-clocks-top`` and
``make check-flat``. The tile's own targets were not run again, as the tile has not
changed since the route_top_3 run below. The RTL simulations (``check-x-reset``,
``check-fetch``) were not run again either, though the write-back's RTL changed
after that run (dc27c77).

==================  ======  ===============================================================
target              result  figure
==================  ======  ===============================================================
check-vt-top        pass    SLVT 0.0 % of 72,567 cells (LVT 31.9 %, RVT 68.1 %)
check-scan-top      pass    24 chains shift, 60,157 flops, on the database of the first
                            ECO (the second changed threshold flavours only)
check-clocks-tile   pass    at both corners (run as part of ``check-clocks-top``)
check-clocks-top    fail    43.6 ps at SS, every tile over (36.4 to 43.6 ps), the feeder's
                            request and data registers late; 25.6 ps at FF passes
check-flat          fail    func: setup -28.6 ps at SS (the dispatcher into tile 0's
                            ``u_trk/load_data[2]``), hold -9.9 ps at SS on the
                            ``scan_in[18]`` link; shift: hold -11.0 ps at SS on the same
                            link; both modes pass at FF
==================  ======  ===============================================================

The flat check now also lists the worst endpoints anywhere, not only through the
tile pins. On route_top_5 that traced its untraced hold misses inside the top
(-7.4 ps in func mode at SS) to the same ``scan_in[18]`` link.

Earlier run: route_top_3
------------------------

The targets of ``make checks`` were run on route_tile_4 and route_top_3, with
sign-off's SPEF of each level (the tile's from its sign-off run at 0e0e2f7), in
two groups: ``make -k check-vt-tile check-vt-top check-scan-tile check-scan-top
check-x-reset check-fetch check-fence`` and ``make -k check-clocks-top check-flat``.

==================  ======  ===============================================================
target              result  figure
==================  ======  ===============================================================
check-vt-tile       pass    SLVT 13.6 % of 40,347 cells
check-vt-top        pass    SLVT 0.0 % of 74,031 cells
check-scan-tile     pass    2 chains shift
check-scan-top      pass    24 chains shift, the top's 8 walked again by clock leaf
check-x-reset       pass
check-fetch         pass    5 cycles from request to descriptor, at most 7
check-fence         pass    38.4 % of the core, correlation and soft-argmax abut it,
                            longest read-port net ``r2_template[40]`` 52.6 um routed
check-clocks-tile   pass    at both corners
check-clocks-top    fail    119.5 ps at SS (writeback beat registers late) and 43.5 ps at
                            FF (``u_frame/settings_active`` early), against 30 ps
check-flat          fail    func: setup -150.4 ps at SS (``u_frame/settings_active[3]``
                            into tile 0's ``hash_floor[6]``), hold -2.8 ps at FF on the
                            band's scan link; hold at every tile pin +8.7 ps at FF;
                            shift mode passes at both corners
==================  ======  ===============================================================

The x-reset and fetch simulations ran on the RTL of 0e0e2f7, with the new
dispatcher, since they started after its merge; the other checks read the routed
databases. ``make checks-bad`` was not run as a whole on these databases.


How the checks work
-------------------

- The scan shift writes the netlist from the database, simulates it with the
  platform's cell models (clock gate included) and the project's SRAM models, holds
  ``scan_en`` high and leaves every functional input undriven. It shifts a random
  pattern for the longest chain plus 160 cycles and takes, for each chain, the
  shortest delay and polarity under which ``scan_out`` follows ``scan_in`` in every
  later cycle. That must equal the flop count of the stitch record, inverting when
  the count is odd, since each SDFH stage gives QN. The records must also add up to
  every scan flop of the netlists, each tile counted once per copy. The models have no delay, so a
  flop behind clock buffers took its neighbour's new value in a first trial; every
  scan flop therefore gets 20 ps from clock to output. The top's chains 0 to 15
  run through the tiles, so the top run also needs the tile's database and record.
- The clock check reads one corner a session with the level's SDC in func mode and
  propagated clocks. A register's arrival is the late rising arrival at its clock
  pin. At the top, every register that feeds a tile's input or is fed by its
  output is held to that tile's port registers. Their arrival is the tile's clock
  pin arrival plus the tile's mean insertion delay at the same corner, read from
  the ``insertion`` line of the tile check's figures. Two top registers are not
  held to each other, since no boundary path joins them. Scan pins are left out,
  and so are the three write-back clock gates enabled from ``trk_out_valid``,
  which are not registers. A register left on the clock port's own net means no
  tree, and fails.
  Utilization must not be under the starting figure (52% tile, 53% top), since the
  core would then be larger than planned.
- The fence check follows each read-port net (``r1_*``, ``r2_*``,
  ``peak_reference``, ``sum_*``) through buffers to its last loads and reports the
  half perimeter of its pins, and its routed length once routed. It counts the
  fence's members by class and origin, and fails if any lies outside the fence. A
  unit abuts the fence where its cells lie within the 1.08 um ring that
  legalization keeps round the fence, and the report gives the length of each edge
  that they line.
- The fetch check binds a monitor into every tile of the bench's workload run. It
  pairs each ``win_req_valid`` with the next ``win_data_valid`` and counts one more
  cycle for the correlation's input register.
- Flat timing links both netlists in OpenSTA, reads the top's SPEF and the tile's
  SPEF under each of the eight instance paths, fails on any net with loads but no
  parasitics, and reads the top's SDC with propagated clocks. The clock check
  holds a given SPEF to the same rule. Drivers without loads are left out, since
  the tree's dummy loads (565 in the routed tile) have no extracted net.
- Flat timing runs through the top's ORFS configuration, with OpenSTA in place of
  OpenROAD, and takes its libraries from the corner's lists of both levels: the
  top's gives the SRAMs, and only the tile's names the SLVT cells. The tile's own
  Liberty view is left out, because OpenSTA links an instance to a Liberty cell of
  its name before a netlist module, and the check fails if a tile copy is linked
  to a model all the same. OpenSTA also turns a cell missing from the libraries
  into a black box with a warning, so the check fails on any connected cell
  without a library cell. Fill, decap and tap cells have no connection in the
  netlist and are left out.

Results
-------

The tile databases are those of the tile flow on main (``build/ftk_tile``, commit
cffaecf for the tree stages, up to the routed ``final.odb`` with its
``final.spef``), the top's those of its placement in progress (``3_1_stitch.odb``
to ``3_5_dpl.odb``). The clock check estimated parasitics from placement on
``4_4_cts.odb`` and read ``final.spef`` at both corners on the routed tile, since
ASAP7 has one set of extraction rules.

=================  ===========================  ==========================================  =======
check              input                        figure                                      verdict
=================  ===========================  ==========================================  =======
scan, tile         3_1_stitch.odb               chains 0 and 1: 3,042 flops each, not       PASS
                                                inverting (4 min 18 s)
scan, tile         4_2_tree_legal.odb           the same, with the clock tree in place      PASS
scan, tile         4_4_cts.odb                  the same, after repair, all 6,084 flops     PASS
                                                on the two chains
scan, tile         final.odb (routed)           the same                                    PASS
scan, top          3_1_stitch.odb and tile      chains 0 to 15 (in the tiles) 3,042 flops,  PASS
                   4_2_tree_legal.odb           16 to 21 1,579, 22 1,578, 23 (cfg_clk)
                                                133, inverting when odd (60 min run)
scan, top          3_5_dpl.odb and tile         the same, all 59,857 flops on the chains    PASS
                   4_4_cts.odb
scan, top          4_4_cts.odb (after its       the same                                    PASS
                   tree) and the routed tile
x after reset      RTL of the branch            readies rose at 265.5 ns, no unknown        PASS
Vt, tile           3_5_dpl.odb                  SLVT 13.5% of 35,502 cells                  PASS
Vt, tile           4_2_tree_legal.odb           SLVT 13.3% of 37,017 cells                  PASS
Vt, tile           final.odb (routed)           SLVT 12.5% of 40,085 cells                  PASS
Vt, top            3_5_dpl.odb                  SLVT 0% of 64,733 cells                     PASS
Vt, top            4_4_cts.odb                  SLVT 0% of 69,554 cells                     PASS
clocks, tile       4_4_cts.odb, slow            utilization 58.7%, insertion 278.5 to       PASS
                                                361.0 ps, port registers 293.0 to 333.3 ps
clocks, tile       4_4_cts.odb, fast            insertion 166.7 to 232.7 ps, port           PASS
                                                registers 179.5 to 203.8 ps
clocks, tile       final.odb, final.spef, slow  utilization 58.6%, insertion 238.3 to       PASS
                                                302.3 ps, port registers 269.1 to 288.8 ps
clocks, tile       final.odb, final.spef, fast  insertion 145.4 to 177.6 ps, port           PASS
                                                registers 157.6 to 174.6 ps
clocks, top        3_2_pins.odb                 no tree: 7,800 registers on the port net    FAIL
clocks, top        4_4_cts.odb with the routed  utilization 54.1%, top registers 648.8 to   FAIL
                   tile, slow                   787.9 ps, tile pins 505.1 to 511.8 ps,
                                                windows 140.6 to 147.3 ps against 30
clocks, top        the same, fast               tile pins 412.3 to 418.4 ps, windows 159.8  FAIL
                                                to 173.6 ps
fence              3_5_dpl.odb, 4_2_tree_legal  3,862.8 um2, 38.4% of the core;             PASS
                                                r2_template[24] at 56.9 um half perimeter
fence              final.odb (routed)           the same fence, r2_template[24] at 57.3 um  PASS
                                                routed, r2_template[64] at 52.3 um next
fetch              RTL, workload run            5 cycles in all eight tiles, about 50,000   PASS
                                                fetches each
flat               no routed database           SPEF missing                                FAIL
=================  ===========================  ==========================================  =======

Routed top (route_top_1)
~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of the frozen RTL (``build/ftk_top/final.odb``) with the routed tile
of route_tile_4, and the SPEF of both levels' whole sign-off runs
(``build/signoff/NAME/parasitics``):

=================  ===========================  ==========================================  =======
check              input                        figure                                      verdict
=================  ===========================  ==========================================  =======
scan, top          final.odb and routed tile    all 59,902 flops on 24 chains, 16 to 22     PASS
                                                1,587 to 1,589, 23 (cfg_clk) 133
fence              routed tile                  38.4% of the core, r2_template[40] at       PASS
                                                52.6 um routed
fence, members     final.odb (route_tile_4)     17,200 members inside (13,513 of            PASS
and neighbours                                  u_ctx_file, 3,687 joined by the flow);
                                                u_corr lines 10.6 of the 55.0 um south
                                                edge, u_softargmax 22.1 of the 70.2 um
                                                east edge
fetch              RTL, workload run            5 cycles in every tile                      PASS
x after reset      RTL                          no unknown control output                   PASS
Vt, tile           final.odb (route_tile_4)     SLVT 13.6% of 40,347 cells                  PASS
Vt, top            final.odb                    SLVT 0% of 74,723 cells                     PASS
clocks, top        final.odb, SS.spef, slow     utilization 54.1%, worst top register       FAIL
                                                56.8 to 95.6 ps from its tile's port
                                                registers (per tile), against 30
clocks, top        final.odb, FF.spef, fast     worst 52.9 to 65.2 ps per tile              FAIL
flat, func, slow   both netlists, SS.spef       setup -345.7 ps, hold -50.3 ps              FAIL
flat, shift, slow  the same                     setup +732.9 ps, hold -26.5 ps              FAIL
flat, func, fast   both netlists, FF.spef       setup +24.7 ps, hold -17.9 ps               FAIL
                                                (``u_writeback/trk_out_ready[6]`` into
                                                tile 6)
flat, shift, fast  the same                     setup +867.8 ps, hold -18.5 ps              FAIL
=================  ===========================  ==========================================  =======

The flat check's first run on this database failed before timing at FF: its
library list, a pattern over the kit's folder, also took a newer SIMPLE RVT view
that the kit holds at FF, and the check refused 16 libraries where it expects 15.
It then named the platform's releases and failed on any that was missing, and it
now reads the flow's own lists, which name the same releases. The
setup figure at SS is sign-off's own. Its hold figures differ from sign-off's
(-70.0 ps at SS, -43.8 ps at FF), for the reasons given in the next section.

Once the check read the flow's lists, it ran again on route_top_1 with the
routed tile (``final.odb``) and the SPEF of both sign-off runs. All four sessions
read the figures above to the 0.1 ps, and the func report at SS matches the
earlier check's line for line. Each session took about five minutes. A first try
with the top's list alone stopped after linking with 43,792 connected cells
without a library cell (5,474 in each tile copy, all SLVT), since the top is
synthesized without SLVT. OpenSTA had made them black boxes with one warning
each, and timing would have run without them.

Boundary skew
~~~~~~~~~~~~~

The top's trunk is matched to the tiles' insertion delay, with a skew target of
30 ps at the boundary registers (specification, section Clocks). A boundary path
joins a top register and a tile's port register, and the tile's port registers are
clocked the tile's insertion delay after its clock pin. The check now holds each top
register at a tile's pins to that arrival. ``make check-clocks-top`` ran with
``CHECK_TOP_DB`` and ``CHECK_TOP_SPEF_DIR`` on route_top_1's ``final.odb`` and the
SPEF of its sign-off run, ``CHECK_TILE_DB`` and ``CHECK_TILE_SPEF_DIR`` on
route_tile_4's, and ``FTK_TILE`` on the tile's views. The tile's mean insertion
with sign-off's SPEF is 280.4 ps at SS and 165.1 ps at FF.

Before this change the check read the width of one window per tile, over the top's
registers at the tile and the tile's port registers together. The width also held
top registers to each other. On tile 0 at SS, the settings register
``u_frame/settings_active[3]`` (549.3 ps) and the tile's reset copy
``u_reset/g_tile_copy[0].u_copy/q`` (670.5 ps) gave 121.2 ps by themselves,
although neither reaches the other. The tile was not among the top's registers in
that version. A session that listed the window's members found the tile only on the
fan-in of its own ``core_clk`` and ``scan_en`` pins, with no arrival, because
macros and blocks were already left out. The count of top registers falls from 518
to 451 a tile, since a register that both feeds and is fed by a tile was counted
twice, which did not change the width.

Lines from the report at SS (``build/checks/clocks_ftk_top_slow.txt``)::

  tile insertion 280.4
  tile g_tile[0].u_tile pin 297.9 tile registers 578.3 top -29.1 +92.1 registers 451 skew 92.1
  tile g_tile[3].u_tile pin 331.7 tile registers 612.1 top -62.8 -21.1 registers 451 skew 62.8
  MISS g_tile[1].u_tile: u_reset/g_tile_copy[1].u_copy/q$_DFF_P_ is clocked 95.6 ps after
    the tile's port registers (49 of 451 over 30 ps)
  MISS g_tile[3].u_tile: u_frame/settings_active[3]$_SDFFE_PN0P_ is clocked 62.8 ps before
    the tile's port registers (441 of 451 over 30 ps)

The offsets are the top registers' arrivals less the tile's port registers', earliest
and latest, and the skew is the larger of the two magnitudes:

====  =========  =================  =========  =================
tile  SS, width  SS, top registers  FF, width  FF, top registers
====  =========  =================  =========  =================
0     121.2      -29.1 to +92.1     90.3       -33.9 to +56.4
1     121.3      -25.7 to +95.6     90.3       -31.0 to +59.3
2     69.0       -64.6 to -25.6     70.7       -63.8 to -14.7
3     67.2       -62.8 to -21.1     69.0       -62.1 to -27.3
4     62.2       -57.8 to -5.3      60.8       -53.9 to -19.1
5     81.4       -56.8 to +24.6     59.8       -52.9 to +3.2
6     81.3       -65.7 to +15.5     67.8       -60.9 to -4.9
7     85.0       -80.6 to -8.5      72.1       -65.2 to -17.0
all   121.3      95.6               90.3       65.2
====  =========  =================  =========  =================

Every tile still misses 30 ps at both corners. No attempt to close it was made there, but the
figures point at three causes:

- Tiles 0 and 1 have their clock pins about 30 ps before the other six at SS
  (294.6 and 297.9 ps against 325.0 to 334.6 ps), and their reset copies are
  clocked at 670.5 ps, the latest of the top's registers and 100 ps after its mean
  of 570.6 ps.
- The other six tiles see most top registers early, by up to 56.8 to 80.6 ps at SS
  and 52.9 to 65.2 ps at FF.
- The top's tree was matched to the tile's insertion from the flow's own
  extraction (261.3 ps at SS, 154.5 ps at FF, the tile's ``insertion_ps.txt``),
  while sign-off's SPEF gives 280.4 ps and 165.1 ps. That puts the tiles' port
  registers 19.1 ps later at SS and 10.6 ps later at FF than the tree was built for.

What this leaves out:

- The tile's side is one figure a corner. Its own port registers spread over 263.0
  to 284.8 ps at SS (mean 274.5 ps) and 153.6 to 172.0 ps at FF, which the tile's
  sign-off holds within 30 ps of their mean. Their mean instead of all registers'
  would move every offset by 5.9 ps at SS and 1.1 ps at FF. That is arithmetic on
  the figures above, not a run.
- Scan pins and the write-back clock gates enabled from ``trk_out_valid`` are not
  measured. Their paths are timed by sign-off's setup and hold.
- route_top_2 has no routed database yet, so the check has not run on it.

Flat timing against sign-off, hold (route_top_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top with each tile as a macro from the tile's Liberty view,
while the flat check times the tiles' own netlists. The two were compared path by
path on route_top_1 (``final.odb``) and the routed tile of route_tile_4, with the
SPEF of both sign-off runs. Three kinds of OpenSTA session were run, in func mode
unless stated, from scripts kept outside the repository:

- flat sessions set up as ``check_flat_timing.tcl`` sets them up, with full path
  reports. Their worst figures equal the check's in all four modes and corners.
- sessions that link the top with ``ftk_tile_slow.lib`` or ``ftk_tile_fast.lib``,
  as sign-off times it. On paths to and from tile pins they read sign-off's own
  figures (``timing/func/CORNER/sta.tsv``) to 0.1 ps. On port paths at SS they read
  up to 1.1 ps apart, because the input delays' reference register is another one
  at almost the same arrival. Below, figures marked sign-off are sign-off's own
  where its reports give the path, and these sessions' otherwise.
- sessions of the tile alone, set up as ``flow/scripts/abstract.tcl`` sets them up
  (driverless SDC, one corner, source latency 0), to take the view's arcs apart.

Port paths
^^^^^^^^^^

At SS, both analyses find their worst hold on the same endpoint, from
``desc_data[6]`` into the band's gated input register. The only piece that
differs is the reference register of the input delay. ``at_mean_arrival``
picks a register at the mean clock arrival of every register that the session
sees. Sign-off sees the top's own registers, while the flat session also sees
the 48,672 tile registers, which are clocked later. The endpoint is
``u_band/g_buffer[1].g_position[0].position_data[6]`` at both corners.

======================================  ======================  ======================  ======================  ======================
piece (ps)                              SS, sign-off            SS, flat                FF, sign-off            FF, flat
======================================  ======================  ======================  ======================  ======================
reference register of the input delay   ``u_table/``            ``g_tile[4].u_tile/``   ``u_table/``            ``g_tile[5].u_tile/``
                                        ``state_wdata[56]``     ``u_divide/``           ``free_head[9]``        ``u_update/``
                                                                ``remainder_x[0]``                              ``final_blend[92]``
its clock arrival, early                494.7                   514.3                   306.3                   334.9
port and ``input386``                   42.3                    42.3                    20.3                    20.3
data arrival                            537.0                   556.6                   326.6                   355.2
capture clock at the register, late     596.7                   596.7                   358.5                   358.5
uncertainty and library hold            8.0 + 2.3               8.0 + 2.3               8.0 + 4.0               8.0 + 4.0
slack                                   -70.0                   -50.3                   -43.8                   -15.3
======================================  ======================  ======================  ======================  ======================

The flat check therefore reads port paths 19.6 ps (SS) and 28.6 ps (FF) better
than sign-off. Its shift-mode figures are port paths too, and sign-off times
them: ``scan_in[22]`` into ``u_lists/g_set[2].g_bucket[28].head_reg[6]`` reads
-26.5 ps flat and -36.0 ps in sign-off at SS (the flat reference register is
``u_seed/beat1[16]`` at 504.2 ps, sign-off's ``u_table/state_wdata[56]``),
and ``seed_data[2]`` into ``u_seed/beat2[2]`` reads -18.5 ps flat and -43.2 ps in
sign-off at FF. Sign-off's worst in shift mode is the ``desc_data`` path above.
Since flat timing reads these paths better than sign-off, they never fail flat
where sign-off passes, so the check was left as it is.

Paths into a tile
^^^^^^^^^^^^^^^^^

At FF the flat check's worst hold is ``u_writeback/trk_out_ready[6]`` into
``g_tile[6].u_tile/u_trk/trk_out_valid``. Sign-off times the same path at
-10.8 ps, which is not its worst. Both analyses agree up to the tile pin. The
difference is in the view's hold check at ``trk_out_ready``, which stands for the
tile's capture clock latency, plus the library hold, minus the data delay from the
pin to the register.

==================================================  ==========  =====  ==========  =====
piece (ps)                                          SS,         SS,    FF,         FF,
                                                    sign-off    flat   sign-off    flat
==================================================  ==========  =====  ==========  =====
launch clock at ``trk_out_ready[6]``, early         479.4       479.4  301.2       301.2
data at the tile pin                                586.6       585.5  353.8       353.5
capture clock at the tile's ``core_clk`` pin, late  334.6       333.3  238.1       237.1
inside the tile: clock to ``trk_out_valid``, late   in view     271.3  in view     166.6
inside the tile: pin to D, early                    in view     87.0   in view     44.5
library hold of ``trk_out_valid``                   in view     2.8    in view     4.1
hold check at the pin (view arc, or flat sum)       178.1       187.1  118.4       126.2
clock uncertainty                                   8.0         8.0    8.0         8.0
slack                                               65.8        57.1   -10.8       -17.9
==================================================  ==========  =====  ==========  =====

The tile alone, set up as the view script sets it up, gives the arc piece by
piece (rising data):

==============================================================  =====  =====
hold check at ``trk_out_ready`` (ps)                            SS     FF
==============================================================  =====  =====
in the view                                                     178.1  118.4
tile alone without derates                                      178.1  118.4
tile alone with the SDC's 5% derates                            194.7  128.3
and the clock slew that the top gives the pin (18.4, 11.3 ps)   200.4  131.2
and the data slew that the top gives the pin (62.4, 28.3 ps)    187.1  126.2
==============================================================  =====  =====

The cause is that ``write_timing_model`` leaves the derates out. Fast views
written from one session with derates of 1.00, 0.95/1.05 and 0.90/1.10 are
identical byte for byte, and the tile alone without derates gives the view's
value exactly (155.9 ps of clock plus 4.1 ps of hold minus 41.6 ps of data at
FF). Sign-off derates the view's clock-to-output arcs as cell delays
(``win_req_addr[1]`` of tile 6: 231.1 ps in the view, 219.4 ps in the path at
FF). It does not derate setup and hold checks, so a path into a tile loses 5% of
the tile's capture latency and of its data delay: 9.9 ps at FF and 16.5 ps at SS
on this pin. The views are also written at zero slew on every pin, which makes
the clock 2.8 ps (FF) and 5.8 ps (SS) too early, and the data 5.0 and 13.4 ps too
early on this pin. The first error is optimistic for hold at the top and the
second pessimistic. A lumped pin load moves the arrivals at the pin by about
1 ps.

The other candidates were checked and ruled out:

- Both views are written in a session of their own corner from an SDC without
  drivers. Written again from ``final.odb`` and ``final.spef`` with this branch's
  ``abstract.tcl``, one session a corner, ``ftk_tile_slow.lib`` and
  ``ftk_tile_fast.lib`` are identical byte for byte to those in
  ``build/ftk_tile`` and ``build/ftk_tile/routed``.
- Source latency is set to 0 in the views, and the top adds its own propagated
  arrival at the tile pin once. The view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs (211.8 and 286.2 ps at SS) are not timed, and the
  insertion delay of ``insertion_ps.txt`` only sets the top's trunk.
- CRPR is 0 on every path between the levels, in both analyses, because the
  tiles' trunk (``clock_trunk_root``) and the top's register tree
  (``clock_delay_2``) part at the ``core_clk`` port.
- The SPEF is the same. ASAP7 has one set of extraction rules, so each sign-off
  run's SS, FF and TT files are one file. The tile's sign-off SPEF that the flat
  check reads and the ``final.spef`` that the views are written from differ only
  in the hierarchy divider and the escaped names.

Every tile pin
^^^^^^^^^^^^^^

The worst hold at every connected pin of the eight tile copies was compared
(``scan_en`` and ``core_clk`` aside), taking the view-linked slack at the pin and
the flat slack at the pin's loads or driver inside the tile. A positive figure
means that sign-off reads the pin better than flat timing.

================================================  =================  ================
sign-off minus flat, hold (ps)                    SS                 FF
================================================  =================  ================
1,920 input pins: lowest, median, highest         -103.8, -8.5,      -67.3, -5.9,
                                                  +17.6              +9.9
input pins with sign-off hold under 30 ps         none               177, at most +9.8
input pins that meet in sign-off and fail flat    none               5
616 output pins: lowest, median, highest          -10.4, +9.0,       -1.6, +4.5,
                                                  +35.1              +34.6
worst output-pin hold, sign-off and flat          102.1, 93.1        68.6, 63.5
================================================  =================  ================

The five input pins are ``win_data[125]`` of tile 5, ``win_data[34]``,
``win_data[36]`` and ``win_data[47]`` of tile 6, and ``core_rst_n`` of tile 7
(+3.9 ps in sign-off, -5.9 ps flat). Most inputs read better flat, because the
top's long nets reach the tiles with a slow edge and the views were
written at zero slew. The largest gaps the other way are on ``core_rst_n`` of
every copy and on the ``param_*`` inputs of tile 5. On outputs, sign-off is
optimistic by up to 35 ps, because the view has one clock-to-output arc per
output, taken from the longest path inside the tile (``win_req_addr[1]`` at FF:
231.5 ps longest, 223.6 ps shortest, 231.1 ps in the view). Hold at the top's
registers fed by the tiles is at least 63.5 ps flat, so this costs nothing yet.

Margin for the top's hold repair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's repair times the tiles by their views, as sign-off does. For flat
timing to meet hold wherever sign-off does, every path into a tile pin must end
its repair with the gap of the table above in hand, beyond the flow's hold
margin (``FTK_HOLD_MARGIN``, 10 ps): 10 ps at FF and 18 ps at SS. Repair runs both
corners with one margin, so the recommendation is 18 ps more on tile input pins, 28 ps in
all for those checks. The top's own endpoints need no more than they get now.

A hold uncertainty on the tiles' clock pins, set in the repair sessions only,
does this without adding buffers elsewhere: 26 ps there (8 ps plus 18 ps) in
place of the clock's 8 ps. The mechanism was tried in the view-linked session at
FF. With 18 ps on the eight ``core_clk`` pins, ``win_data[39]`` of tile 6 went
from -16.5 to -26.5 ps and ``trk_out_ready`` from -10.8 to -20.8 ps, while the
``desc_data[6]`` endpoint stayed at -43.8 ps. If tile outputs become tight, they
need up to 35 ps more.

The view could instead carry the tile's own margins. Its hold and setup checks
would need the derated figures of the same session, which ``write_timing_model``
cannot give, and a clock slew at ``core_clk`` near the top's (11 ps at FF, 18 ps
at SS, set as an input transition so that no driver delay enters the arcs). It
would also need a shortest-path clock-to-output arc for hold. On route_top_1 the
views and the margins stayed as they were; the subsection after next gives the
views' input checks as tables, and the margin was then removed.

Not checked: the setup checks of the views, which lack the same 5% (setup at
tile pins was not compared pin by pin), and shift mode pin by pin, because the
view-linked session picks other reference registers in shift mode than sign-off
does (-45.7 ps against -36.0 ps on the ``scan_in[22]`` path at SS).

Checks of the timing views as tables (route_tile_4, route_top_6)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Flat timing of route_top_6 reads setup -28.6 ps at SS into tile 0's
``u_trk/load_data[2]``, where sign-off's view-linked timing reads the same path
+13.7 ps at the pin ``trk_in_data[2]``. The tile alone was timed from that pin, set
up as ``flow/scripts/abstract.tcl`` sets it up, with an input delay of 0 on every
data input (scratch session on route_tile_4's ``final.odb`` and ``final.spef``):

===================================================  ==============  =============
setup slack from ``trk_in_data[2]``, rising, SS        slack (ps)      change (ps)
===================================================  ==============  =============
no derates, zero transition (the view's -92.3 ps)      1,062.3         \-
the SDC's 5% derates, zero transition                  1,044.1         -18.2
and 40 ps at the pin                                   1,033.0         -11.1
and 160 ps at the pin                                  1,018.4         -14.6
===================================================  ==============  =============

The view's number is exactly the first row's (1,000 - 30 - 1,062.3 = -92.3 ps;
hold likewise, 119.6 ps). ``abstract.tcl`` now writes each setup and hold check of
an input pin again, as a table over the data pin's transition (5 to 320 ps) and the
clock pin's (5 to 80 ps). A value is the view's number plus the change in the pin's
slack from that first row to the SDC's derates at the table's transitions. The
clock-to-output arcs stay as written, since the top derates them as cell delays; the
one arc per output, from the longest path, stays a weakness for hold out of a tile.

The new views of route_tile_4 were compared with flat timing on route_top_6, in
view-linked sessions of func mode with the SPEF of route_top_6's sign-off run
(scratch sessions, as above):

==================================================  ==========  ==========  =====================
slack (ps)                                          old views   new views   flat (``check-flat``)
==================================================  ==========  ==========  =====================
setup at SS, tile 0 ``trk_in_data[2]``              +13.7       -26.9       -28.6 (``load_data[2]``)
setup at SS, worst and total (ps)                   +10.5, 0    -26.9,      -28.6, -290.8
                                                                -250.0
hold at FF, tile 5 ``core_rst_n``                   +22.8       +13.9       +14.4 (``reset_n``)
hold at FF, tile 7 ``core_rst_n``                   \-          +25.9       +26.5 (``reset_n``)
==================================================  ==========  ==========  =====================

With the tables the view reads these pins within 1.7 ps of flat timing. Sign-off
of the top then sees the setup misses into tile 0 that only flat timing saw, and
the top's repair sees them too. The hold margin that the top's repair gave the
tiles' clock pins for the views' optimism (``FTK_TILE_HOLD_VIEW_MARGIN``, 18 ps)
has no cause left and was removed from route_top_7 on. The clock-to-output arcs
still come from the longest path inside the tile, so hold out of a tile stays
optimistic in the views (up to 35 ps at route_top_1, above).

Failures on bad inputs
----------------------

Each case was run on the tile after its tree (``4_4_cts.odb``, the placed
``3_5_dpl.odb`` for the tile's clock check), on the routed top (route_top_1) for the
top's clock check, or on the branch's RTL, the two later fence cases on the routed
tile of route_tile_4, and ``make checks-bad`` repeats them:

==================================  ===================================================================
case                                verdict
==================================  ===================================================================
``scan_skip_flop.tcl``: the flop    ``chain 0: 3041 stages, inverting, against 3042 flops on record``
after link 100 of chain 0 takes     ``SCAN-SHIFT FAIL (1 of 2 chains)``
the SI of the one before
``x_sweep_count_no_reset.patch``:   ``X at 19.000 ns (end of the cfg reset): desc_ready=x seed_ready=x``
the table sweep counter loses its   ``X-AFTER-RESET FAIL (1235 events)``
reset
``vt_to_slvt.tcl``: RVT cells       ``CHECK-VT FAIL: SLVT is 30.0 % of 39887 cells in ftk_tile, over 28 %``
swapped to SLVT
``fence_widen.tcl``: a second box   ``CHECK-FENCE FAIL: the fence takes 58.4 % of the core, over 50 %``
over the core's lowest fifth
``fence_member_out.tcl``: one       ``CHECK-FENCE FAIL: 1 of 17200 fence members lie outside it,``
member moved to the core's corner   ``first hold11498``
``fence_apart.tcl``: every          ``CHECK-FENCE FAIL: u_softargmax does not abut the fence:``
soft-argmax cell moved to the       ``none of its 2601 cells lies within 1.08 um of an edge``
core's west edge
the placed tile, before its tree    ``CHECK-CLOCKS FAIL: 1866 registers hang on the core_clk port's own
                                    net, so the database has no clock tree``
``fetch_three_repeaters.patch``:    the bench passes, then
three register stages on the        ``FETCH-LATENCY FAIL: 8 cycles from request to descriptor, over 7``
feeder-to-tile data
``tile_clock_late.tcl``: six        ``MISS g_tile[3].u_tile: u_feeder/g_data[3].tile_data[124]$_DFF_P_ is``
delay cells (``HB4xp67``) in front  ``clocked 563.4 ps before the tile's port registers (451 of 451 over 30``
of tile 3's clock pin, the top's    ``ps)``, with tile 3's pin at 910.0 ps against 457.7 ps on the unchanged
parasitics estimated from           database, whose tile 3 reads 111.1 ps; the target needs a miss of 300
placement                           to 999 ps on tile 3
the netlists without SPEF           ``FLAT-TIMING FAIL: .../build/checks/bad/missing.spef does not exist``
the tile's hand-off folder of       ``HANDOFF FAIL: ftk_tile: 2 of 16 views missing or empty``
route_tile_4 without its fast       ``(ftk_tile.lef empty, ftk_tile_fast.lib missing)``, and the
Liberty view and with an empty      manifest lists neither with a size
abstract
``tile_ready_drop.patch``: every    ``[1711000] %Error: ftk_top_dispatch.sv:307: Assertion failed in``
tile lowers ``trk_in_ready`` for a  ``ftk_tb.dut.u_dispatch.g_ready_falls_after_last_beat[0]``
cycle after a first beat (bench
``edges`` run)
``dispatch_ready_ignored.patch``:   ``[9131000] %Error: ftk_top_dispatch.sv:302: Assertion failed in``
the walker takes every tile as      ``ftk_tb.dut.u_dispatch.g_every_beat_taken[0]``
ready (bench ``workload`` run)
``tile_valid_gap.patch``: every     ``[8316000] %Error: ftk_top_writeback.sv:330: Assertion failed in``
tile lowers ``trk_out_valid`` for   ``ftk_tb.dut.u_writeback.g_every_ready_offered[3]``
a cycle after each beat taken
(bench ``workload`` run)
==================================  ===================================================================

Every failing run exited with status 1.

What was not checked
--------------------

- The four-state simulation is optimistic where RTL decodes an unknown. A first bad
  input, the seed command state register without its reset, passed, because the
  case statement's default branch gave a known next state. The check therefore
  shows unknowns that reach a port through data and enables, not every missing
  reset.
- Before route_top_1, the top's boundary skew was measured on the top after its
  tree with parasitics estimated from placement, as the width of one window a tile
  (section Boundary skew above gives the routed figures). At the slow corner the
  top's registers that talk to the tiles arrive at 648.8 to 736.3 ps, and the
  tiles' port registers at 505 to 512 ps of pin arrival plus 269.1 to 288.8 ps
  inside, so 774 to 801 ps. The tiles' registers are 38 to 64 ps later than the
  latest top register, and the top's own registers spread over 83 to 88 ps. A first
  version of the check took the tile's timing model, which has a clock pin, for a
  top register, and read 288.8 ps for every tile. Macros and blocks are now left
  out.
- The top's bad input for the clock check runs on parasitics estimated from
  placement, since its delay cells have no extracted wires. It shows that a late
  tile clock is caught, not the figures that sign-off's SPEF would give.
- Flat timing has not run on routed data. A dry run on placement-estimated SPEF of
  the placed top and the tile after its tree stopped, correctly, at 7,965 loaded
  nets without parasitics (the estimate leaves out clock nets). With that test
  taken out of a copy, one mode and corner took about 4 minutes.
- On ``4_4_cts.odb`` with estimated parasitics the tile's port registers spanned
  40.3 ps at the slow corner, 32.8 ps above their mean, over the 30 ps of the mean
  that sign-off's clock check holds them to. On the routed tile with its SPEF they
  span 19.7 ps.
