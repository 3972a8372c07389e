Release 1.1 build
=================

This is the clean build that takes the tile's wider M6 bands, the timing of
``scan_en`` in shift mode and the one-row dispatch lead through the layout. The
tile is routed and signed off on it. The top's flow, its sign-off, the project's
checks on the top and the hand-off had not ended when this record was written, so
release 1.0 stays the signed-off release.

Run
---

``make signoff`` was started from a fresh clone of commit 675ca6a, with ``build/``
a link to an empty folder, at 10:47 UTC on 27 December 2026, on the threads of
``flow/flow.mk``. The tile's flow ran from that commit's files. The clone was then
moved to later commits, and the make was started again after the tile's flow. Of
what those commits changed, the flow reads only these:

- the dispatcher's row rule (d7e3e86), before the top's synthesis, which then ran
  again,
- the make's own sequence (43522f6), which runs the parasitics check alone for the
  boundary clock ECO and the project's checks beside the top's sign-off run,
- the tile ECO's slew target (a9306c2, below), after the tile's first sign-off run.

The tile's flow inputs are otherwise the same at every one of these commits. The
tile's routed views came out byte for byte the same after the slew ECO, so the
top's flow, which had started on them, went on. Beside the build ran this
repository's CI (once), two bench-level runs of the rate check and, later, the
tile's own checks.

This machine routes more slowly than the one of release 1.0: the tile's detailed
route took 157 minutes on its 6 threads, against 57.

=======================================================  ========  ==========
stage (file times in the build folder)                    minutes   ends at
=======================================================  ========  ==========
tile: synthesis to global route (``5_3_grt``)             29        11:16
tile: detailed route                                      157       13:53
tile: extraction, ECO, final database, GDS                7         14:00
tile: sign-off (6 threads)                                39        14:44
tile: ECO with the slew target, final database, views     10        14:55
top: synthesis again, at d7e3e86                          about 8   11:47
top: scan insertion to placement (``3_5_dpl``)            31        14:37
top: clock tree (``4_4_cts``)                             27        15:04
=======================================================  ========  ==========

Tile
----

.. figure:: route_ftk_tile.png

   The routed tile of this build (``make runs/route_ftk_tile.png``), with the
   context file's fence in the middle.

The M6 bands keep 493 of the tile's 1,464 tracks, 17 bands of 29 tracks (33.7 %
of the height), and the floorplan check passes on the placement
(``place_ftk_tile.rst``, section M6 share of a third). Global routing has no
overflow. The bands take M6's resource in the tile's global route from 106,115 to
103,970, of which 19.2 % is used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              250502        120084           47.94%             0 /  0 /  0
    M3              361582        152774           42.25%             0 /  0 /  0
    M4              277043         78641           28.39%             0 /  0 /  0
    M5              266715         24498            9.19%             0 /  0 /  0
    M6              103970         19995           19.23%             0 /  0 /  0

Detailed routing went from 12,284 violations after its first pass to 1,956, 1,210,
18, 4 and 0.

The first sign-off run failed ``electrical`` alone, with six pins over the 320 ps
slew limit at SS, in both modes::

    fail slew/func/SS: 6 pins over; worst u_corr/operand_desc[123]$_DFF_P_/D 0.3259 ns (at most 0.32),
                       u_hash/_1491_/A 0.3236 ns (at most 0.32)

All six lie on the nets of two RVT drivers, ``u_corr/_14347_`` (``INVx1``) and
``u_softargmax/_4055_`` (``AO32x1``), and the flow's own extraction reads the same
slews. The tile's threshold-voltage ECO had no slew target. With the top's 300 ps
it swaps five drivers to LVT, those two among them, and leaves setup and hold as
they were::

    slew: u_corr/_14347_ to INVx1_ASAP7_75t_L, u_corr/operand_desc[123]$_DFF_P_/D 325.9 to 269.0 ps
    slew: u_softargmax/_4055_ to AO32x1_ASAP7_75t_L, u_softargmax/moment_x[13]$_SDFF_PN0_/D 321.6 to 264.2 ps
    after 123 swaps: setup 22.8 ps, hold 9.3 ps

The ECO, the final stage, the GDS and the views were run again from the routed
database, and the views came out byte for byte as before. The second sign-off run
ends in SIGNOFF PASS with 26 checks (30 minutes, ``make signoff-tile``):

==========================  ==============================  ===========================
item                        release 1.1 build               release 1.0
==========================  ==============================  ===========================
setup at SS, TT, FF         +22.8, +236.8, +325.0 ps        +17.3 ps at SS
hold at FF, SS              +10.0, +17.1 ps                 +8.6 ps at FF
shift mode setup at SS      +5,736.7 ps (``scan_en``)       \-
port skew, func at SS       15.7 ps                         17.1 ps
clock slew at TT            26.3 ps                         31.5 ps
insertion at SS             261.2 ps                        261.3 ps
power at TT                 11.76 mW                        11.77 mW
IR drop                     0.23 %                          0.24 %
cell area                   5,885.7 um2, 58.9 %             5,886.7 um2
timed endpoints             30,687                          24,564
DRC, LVS                    0 judged markers, passes        0, passes
mutants, coverage           96.7 %, 100 % and 100 %         \-
==========================  ==============================  ===========================

The timed endpoints grew by the scan flops' and clock gates' enable pins, which
shift mode now times from ``scan_en``. For the same reason every one of the 6,081
registers is a port register in shift mode, where they lie within 31.0 ps of the
mean at SS against the 500 ps that the 10 ns shift period allows. The run under
the release bars (``signoff run signoff/ftk_tile.toml --release``, 34 minutes,
beside the top's flow) ends in SIGNOFF PASS with 27 checks.

Shift mode now times ``scan_en``. Its worst setup path at SS runs from the port,
with the 3,500 ps input delay, to the clock gate of the correlation's operands,
with 5,736.7 ps of slack, and it is the worst path of the mode::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_corr/u_operand_gate/u_icg
              (rising clock gating-check end-point clocked by core_clk)
                                        5.7367   slack (MET)

The tile's own checks ran on the final database, ``check-clocks-tile`` on the
second sign-off run's parasitics (``make -k -j 2 check-scan-tile check-vt-tile
check-fence check-x-reset check-fetch check-rate``, then ``make
check-clocks-tile``)::

    SCAN-SHIFT PASS (2 chains)
    CHECK-VT PASS: SLVT is 13.6 % of 40338 cells in ftk_tile (at most 28 %)
    CHECK-FENCE PASS: fence 38.4 % of the core, u_corr and u_softargmax abut it, longest read-port net r2_template\[40\] at 52.7 um routed
    X-AFTER-RESET PASS
    FETCH-LATENCY PASS: 5 to 5 cycles from request to descriptor, at most 7
    RATE-CONTEXTS 4: 32.32 cycles per track, over 32 (6 s)
    RATE-CONTEXTS 8: 31.94 cycles per track, at most 32 (8 s)
    RATE-CONTEXTS FAIL: more than 32 cycles per track at CONTEXTS 4
    CHECK-CLOCKS PASS: ftk_tile at slow
    CHECK-CLOCKS PASS: ftk_tile at fast

The tile's port registers lie between 264.4 and 285.9 ps at SS.

Top
---

The top was synthesized again on the dispatcher's change and placed on the routed
tile's views. Placement reads timing with ideal clocks, and the clock-tree stage
with the tree built and its repair done:

==========================  ==========  ==========  ==========  ===================
stage                       setup WNS   setup TNS   hold WNS    cells
==========================  ==========  ==========  ==========  ===================
placement (``3_5_dpl``)     -35.2 ps    -0.97 ns    -11.6 ps    110,225 um2, 54 %
clock tree (``4_4_cts``)    -24.3 ps    -0.024 ns   +9.3 ps     110,877 um2, 54 %
==========================  ==========  ==========  ==========  ===================

After placement the worst paths ran from the write-back's tile select into its
beat registers (13 cells). After the tree one path is left, from
``u_dispatch/trk_in_valid[0]`` into tile 0's pin (5 cells), with slew over 320 ps
at two of tile 0's input pins (367.1 ps) and on one feeder wire (331.9 ps), which
the global-route stage repairs next. No cell is SLVT. Release 1.0's top read
-27.1 ps after its tree on the RTL of that time (cts_top_4 in ``route_ftk_top.rst``).

Global routing on the stage's two threads has no overflow (M2 15.7 %, M3 11.1 %,
M4 13.7 %, M5 4.9 %, M6 11.4 %, M7 5.7 %; 1,303,991 um over 73,057 nets), and
reads setup -17.3 ps and hold -13.8 ps before the stage's repair. The repair of
slew inserted 433 buffers on 226 nets, the setup repair left +7.5 ps, and the hold
repair resized 269 cells for 205 endpoints. Routed again after the repairs, the
stage ends with no overflow at setup -24.6 ps (TNS -0.27 ns) and hold +5.0 ps.
An earlier top of the same flow read -20.6 ps at this stage (grt_top_7d), and
release 1.0's top signed off at +4.9 ps after detailed routing and the ECO.

What is open
------------

- The top's detailed route, ECOs, sign-off (also under ``--release``), its own
  checks, flat timing and the hand-off views of this build.
- The rate with 4 contexts per tile (``make check-rate``, 32.32 cycles per track),
  which stands in ``signoff/pending``.
- The make's own result: its first tile sign-off run failed, so the make will end
  with a failure even where every later step passes.
