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
check-clocks-tile  ``check_clocks.tcl``            utilization, insertion delay, and at the top the
check-clocks-top                                   window of each tile's boundary registers, 30 ps
check-fence        ``check_fence.tcl``             fence area, at most half the core, every member
                                                   inside it, correlation and soft-argmax cells
                                                   within 1.08 um of its edges, and the longest
                                                   read-port net (reported)
check-fetch        ``fetch_latency.sh``            request to descriptor at the correlation input,
                                                   at most 7 cycles
check-flat         ``check_flat_timing.tcl``       setup and hold of both levels linked, each mode
                                                   and corner
=================  ==============================  ===============================================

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
  pin. At the top, each tile's window is the top's registers that feed or are fed
  by that tile, and the tile's own port registers shifted by the tile's clock-pin
  arrival. A register left on the clock port's own net means no tree, and fails.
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
clocks, top        final.odb, SS.spef, slow     utilization 54.1%, windows 62.2 to 121.3    FAIL
                                                ps against 30
clocks, top        final.odb, FF.spef, fast     windows 59.8 to 90.3 ps                     FAIL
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
setup figure at SS is sign-off's own; the hold figures differ from sign-off's
(-70.0 ps at SS, -43.8 ps at FF), which we have not traced.

Once the check read the flow's lists, we ran it again on route_top_1 with the
routed tile (``final.odb``) and the SPEF of both sign-off runs. All four sessions
read the figures above to the 0.1 ps, and the func report at SS matches the
earlier check's line for line. Each session took about five minutes. A first try
with the top's list alone stopped after linking with 43,792 connected cells
without a library cell (5,474 in each tile copy, all SLVT), since the top is
synthesized without SLVT. OpenSTA had made them black boxes with one warning
each, and timing would have run without them.

Failures on bad inputs
----------------------

Each case was run on the tile after its tree (``4_4_cts.odb``, the placed
``3_5_dpl.odb`` for the clock check) or on the branch's RTL, the two later fence
cases on the routed tile of route_tile_4, and ``make checks-bad`` repeats them:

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
the netlists without SPEF           ``FLAT-TIMING FAIL: .../build/checks/bad/missing.spef does not exist``
the tile's hand-off folder of       ``HANDOFF FAIL: ftk_tile: 2 of 16 views missing or empty``
route_tile_4 without its fast       ``(ftk_tile.lef empty, ftk_tile_fast.lib missing)``, and the
Liberty view and with an empty      manifest lists neither with a size
abstract
==================================  ===================================================================

Every failing run exited with status 1.

What was not checked
--------------------

- The four-state simulation is optimistic where RTL decodes an unknown. A first bad
  input, the seed command state register without its reset, passed, because the
  case statement's default branch gave a known next state. The check therefore
  shows unknowns that reach a port through data and enables, not every missing
  reset.
- The top's boundary skew was measured on the top after its tree with
  parasitics estimated from placement, not on a routed top. At the slow corner the
  top's registers that talk to the tiles arrive at 648.8 to 736.3 ps, and the
  tiles' port registers at 505 to 512 ps of pin arrival plus 269.1 to 288.8 ps
  inside, so 774 to 801 ps. The tiles' registers are 38 to 64 ps later than the
  latest top register, and the top's own registers spread over 83 to 88 ps. A first
  version of the check took the tile's timing model, which has a clock pin, for a
  top register, and read 288.8 ps for every tile. Macros and blocks are now left
  out.
- Flat timing has not run on routed data. A dry run on placement-estimated SPEF of
  the placed top and the tile after its tree stopped, correctly, at 7,965 loaded
  nets without parasitics (the estimate leaves out clock nets). With that test
  taken out of a copy, one mode and corner took about 4 minutes.
- On ``4_4_cts.odb`` with estimated parasitics the tile's port registers spanned
  40.3 ps at the slow corner, 32.8 ps above their mean, over the 30 ps of the mean
  that sign-off's clock check holds them to. On the routed tile with its SPEF they
  span 19.7 ps.
