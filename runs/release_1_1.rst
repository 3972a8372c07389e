Release 1.1 build
=================

This is the clean build that takes the tile's wider M6 bands, the timing of
``scan_en`` in shift mode and the one-row dispatch lead through the layout. Both
levels are routed and pass sign-off on it (SIGNOFF PASS), also under the release
bars, and its hand-off views are made from it. It is not signed off, since
``check-clocks-top`` and ``check-rate`` with 4 contexts fail.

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

The make was stopped once more during the top's detailed route, and started again
at 16:54 from commit 1174df1 on the same build folder. Before that start, the
phony target that copies the tile's routed views had rewritten them with new file
times and the same content, and the top's scan stage ran again. Its output came
out byte for byte the same as a second run of the stage, so the file times of
that output and of the view copies were set back, and from b4dfb38 the views are
copied only where their content differs. The commits up to 1174df1 add the
bench's steady frame period and its check (0b4a610) and change no flow input. The
make then ran the tile's sign-off again (SIGNOFF PASS, 26 checks, the same figures
as before) and took the top from detailed route to GDS.

The make's fourth step, the top's sign-off run beside the project's checks, was
started at 20:22. With the top's bump file still to be written, ``make -j 2``
started the checks one after another and held the sign-off run behind them, so
after 19 minutes the make was stopped and the step's command (``make -k -j 2
signoff-top checks CHECK_TOP_SPEF_DIR=build/signoff/ftk_top_parasitics/parasitics``)
and then ``make handoff`` were run by hand on the same clone at 20:41. From
77908f5 the make writes the bump file in its third step. The checks that had
finished by then ran again in that step.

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
top: global route and its repair (2 threads)              67        16:11
top: detailed route (12 threads, after the make's         171       19:45
restart at 16:54)
top: extraction and threshold-voltage ECO                 13        19:58
top: final database, GDS, bump file                       3         20:01
top: parasitics check alone (``make parasitics-top``)     9         20:10
top: tile clock check, boundary clock ECO, final          7         20:17
database, GDS
top: sign-off (12 threads), started by hand at 20:41       112       22:33
own checks' step, as the make runs it, started at 23:14   67        00:21
hand-off (``make handoff``), started at 23:14             24        23:38
top: sign-off under the release bars (12 threads),        96        00:50
started at 23:14
=======================================================  ========  ==========

The last three rows ran side by side on the clone at commit 700ad02, whose changes
after 1174df1 touch only documents, run records, ``runs/signoff.csv`` and the
make's sequence, and no flow input. The times in the table after 22:33 are of 27
and 28 December.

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
release 1.0's top passed sign-off at +4.9 ps after detailed routing and the ECO.

Detailed routing of the top (12 threads) took 163 minutes and 32.0 GB at its
peak, from 36,926 violations after its first pass to 6,237, 4,720, 305, 102, 84,
34, 34 and 0, with 1,180,259 um of wire and 898,343 vias. The threshold-voltage
ECO read setup -54.0 ps and hold -12.9 ps on the flow's extraction of the routed
top, and after 264 swaps setup +10.5 ps and hold +3.7 ps. It stopped short of its
10 ps hold target on paths with no slower flavour left, a scan link inside the
band buffer and the write data of the band SRAM ``g_band[7]``::

    before: setup -54.0 ps, hold -12.9 ps
    hold: no slower flavour left on the path to u_band/g_buffer[1].g_position[5].position_data[5]$_DFF_P_/SI (-4.3 ps)
    hold: no slower flavour left on the path to g_band[7].u_sram/u_macro/wd_in[74] (0.8 ps)
    after 264 swaps: setup 10.5 ps, hold 3.7 ps

The global route had read -24.6 ps, and detailed routing lost 29 ps more on the
flow's extraction.

Boundary clock ECO
~~~~~~~~~~~~~~~~~~

``make eco-clock-top`` read sign-off's SS parasitics of the routed top (``make
parasitics-top``) and the tile's clock figures (``make check-clocks-tile``, which
passes at both corners). It starts with the top's registers at the tile pins up
to 60.5 ps after the tile's port registers at SS, and ends at 33.6 ps, over the
30 ps of the check::

    start: worst boundary offset 60.5 ps at SS, limit 27.0 ps with the margin, tile insertion 280.3 ps
    start: setup 10.5 ps, hold 22.3 ps at SS; floors 2.0 and 10.0 ps
    tile trunk: 10 cells to RVT, worst 41.0 ps
    gated branches: 59 cells to SLVT, worst 33.6 ps
    leaves, round 1: 0 cells to SLVT, worst 33.6 ps
    undone {u_feeder/g_data[1].u_gate/u_icg} ICGx1_ASAP7_75t_SL {setup -5.1 hold 10.1}
    undone {u_feeder/g_data[3].u_gate/u_icg} ICGx1_ASAP7_75t_SL {setup -6.3 hold 10.9}
    ECO-CLOCK: 69 swaps, 5 undone, worst boundary offset 33.6 ps at SS (limit 30), setup 5.5 ps, hold 14.0 ps

The registers left late are the feeder's data registers for tiles 1, 3 and 6.
Their clock gates would clock them earlier as SLVT, but those registers capture
the band SRAMs' read data, the top's closest setup paths, and the swap takes
their setup below zero, so the stage undoes it.

Top sign-off
~~~~~~~~~~~~

The top's sign-off run (``signoff run signoff/ftk_top.toml -j 12 --out
build/signoff/ftk_top --record``) started at 20:41 and ends in SIGNOFF PASS with
28 checks passed (``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` N/A)::

    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  design       14 of 14 items passed, 169 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  crossings    7 of 7 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  grid         7 of 7 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 696 s
    PASS  parasitics   3 of 3 items passed, 889 s
    PASS  electrical   13 of 13 items passed, 890 s
    PASS  slack        36 of 36 items passed, 897 s
    PASS  corners      11 of 11 items passed, 898 s
    PASS  power        4 of 4 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1389 s
    PASS  macros       15 of 15 items passed, 1688 s
    PASS  exceptions   3 of 3 items passed, 2001 s
    PASS  constrained  19 of 19 items passed, 2002 s
    PASS  clocks       16 of 16 items passed, 2003 s
    PASS  sdc          21 of 21 items passed, 2003 s
    PASS  lvs          7 of 7 items passed, 2096 s
    PASS  ir           2 of 2 items passed, 2381 s
    PASS  routing      6 of 6 items passed, 4348 s
    PASS  drc          3 of 3 items passed, 6170 s
    PASS  rtl          7 of 7 items passed, 6721 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

DRC ran on all 437 windows of the die in 69 minutes, and ``rtl`` ended last. The
run records its figures in ``runs/signoff.csv``: power 216.2 mW at TT on the
workload (177.8 mW in the SRAMs, an estimate), clock slew 55.4 ps at TT, port skew
25.0 ps at SS in func mode, data slew 302.8 ps at SS, 68,854 synthesized cells,
10,924.6 um2 of cells (54.2 %), 64,778 timed endpoints, coverage 99.50 % of lines
and 98.86 % of branches, mutants 29 of 30 and 19 of 20. The worst paths of the
slack check, read from its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

==========  ===============  ===============  ===============  ===============
core_clk    setup, func      hold, func       setup, shift     hold, shift
==========  ===============  ===============  ===============  ===============
SS          +5.5 ps          +14.0 ps         +5,616.6 ps      +14.0 ps
TT          +76.1 ps         +9.2 ps          +6,005.7 ps      +9.2 ps
FF          +114.4 ps        +3.7 ps          +6,211.9 ps      +3.7 ps
==========  ===============  ===============  ===============  ===============

The worst setup path in func mode at SS runs from the feeder's data rotation for
tile 3 into its data register (``u_feeder/g_data[3].u_rotation/q[1]`` to
``u_feeder/g_data[3].tile_data[46]``). The worst hold at FF is the scan link
inside the band buffer that the ECO left (``position_data[20]`` of
``g_buffer[1].g_position[7]`` into ``position_data[5]`` of
``g_buffer[1].g_position[5]``). In shift mode the worst ``core_clk`` setup path
starts at ``scan_en``, with its 3,000 ps input delay, and ends in tile 6::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_tile[6].u_tile (rising edge-triggered flip-flop clocked by core_clk)
                                            5.6166   slack (MET)

From ``scan_en`` into the register file on ``cfg_clk`` the worst reads
+5,561.0 ps, and the crossings' bounded paths read +731.0 ps, the worst of shift
mode at SS. ``cfg_clk`` reads +2,319.2 ps of setup at SS in func mode. The IR drop
check reads 1.10 % on VDD and 1.51 % on VSS, the latter at the east table SRAM
``g_table[1].u_template``, against 1.7 %. The bench runs took 49 s in all, over
the 40 s budget, on a loaded machine.

Top under the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ftk_top.toml --release -j 12 --out
build/signoff/release_ftk_top`` on the same top (run rel11_top_rel) ends in::

    SIGNOFF PASS ftk_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the figures of rel11_top (setup +5.5 ps at SS, hold +3.7 ps at FF, 216.18 mW,
64,778 timed endpoints), and its ``record`` check passes on all 16 items against
``runs/signoff.csv``. DRC ran again on the 437 windows (``drc`` ended at 5,067 s)
and ``rtl`` ended last at 5,764 s. The bench runs took 51 s in all on the loaded
machine. ``lock`` reads N/A because the clone of the build has no locked limits
beside it; the comparison runs in the project's own checkout.

Own checks
~~~~~~~~~~

The checks ran on the final databases, on the tile's sign-off parasitics and on
the top's from the parasitics run, as the make's step runs them (``make -k -j 2
checks CHECK_TOP_SPEF_DIR=build/signoff/ftk_top_parasitics/parasitics``, started
at 23:14, 67 minutes, beside the top's run under the release bars and the
hand-off). The step ends with exit status 2, from ``check-rate`` and
``check-clocks-top``, and every other check passes. Its figures equal those of the
make's first start of the step (stopped, above) and of the hand run of
``check-clocks-top`` and ``check-flat`` at 21:55 on the same parasitics.

==================  ======  =================================================================
target              result  figure
==================  ======  =================================================================
check-scan-tile     pass    2 chains, 6,081 flops
check-scan-top      pass    24 chains, 60,157 flops, lengths and polarity as stitched (67 minutes
                            in Icarus)
check-x-reset       pass
check-vt-tile       pass    SLVT 13.6 % of 40,338 cells
check-vt-top        pass    SLVT 0.1 % of 72,417 cells (87, the ECOs' swaps)
check-fence         pass    38.4 % of the core, longest read-port net 52.7 um routed
check-clocks-tile   pass    port registers 264.4 to 285.9 ps at SS, 154.4 to 172.5 ps at FF
check-clocks-top    fail    SS: tile 3 up to 33.6 ps late, tile 6 up to 31.7 ps early; FF:
                            tile 6 up to 33.6 ps early; the other tiles within 30 ps
check-fetch         pass    5 cycles in every tile
check-rate          fail    4 contexts: 32.32 cycles per track, steady frame period 16,513.5
                            cycles; 8 contexts: 31.94 and 16,381.0
check-flat          pass    func: setup +5.5 ps, hold +14.0 ps at SS; setup +114.4 ps, hold
                            +3.7 ps at FF. shift: setup +731.0 ps, hold +14.0 ps at SS; setup
                            +867.8 ps, hold +3.7 ps at FF
==================  ======  =================================================================

The boundary check at SS, by tile (ps, the top's boundary registers against the
tile's port registers)::

    tile g_tile[0].u_tile pin 266.4 tile registers 546.7 top -10.7 +22.9 registers 429 skew 22.9
    tile g_tile[3].u_tile pin 265.3 tile registers 545.6 top -9.7 +33.6 registers 429 skew 33.6
    tile g_tile[6].u_tile pin 287.4 tile registers 567.7 top -31.7 +18.7 registers 429 skew 31.7
    MISS g_tile[3].u_tile: u_feeder/g_data[3].tile_data[15]$_DFF_P_ is clocked 33.6 ps after the tile's port registers (10 of 429 over 30 ps)
    MISS g_tile[6].u_tile: u_writeback/g_beat[1].beat_reg[59]$_DFF_P_ is clocked 31.7 ps before the tile's port registers (15 of 429 over 30 ps)

and at FF::

    tile g_tile[6].u_tile pin 192.4 tile registers 357.6 top -33.6 -0.3 registers 429 skew 33.6
    MISS g_tile[6].u_tile: u_dispatch/trk_in_data[63]$_DFFE_PP_ is clocked 33.6 ps before the tile's port registers (50 of 429 over 30 ps)

Tile 6's pin is the latest of the eight at both corners (287.4 ps at SS against
265.3 to 283.2 ps), so the trunk that the ECO made later to serve tile 3 leaves
tile 6's boundary registers early. A common trunk step cannot serve both tiles.

Hand-off
~~~~~~~~

``make handoff`` on the clone at commit 700ad02 (clean tree) passes in 1,411 s:
16 views of the tile (128.5 MiB) and 15 of the top (362.8 MiB), each SPEF counted
once, none missing or empty, and the manifests record sign-off's PASS on both
final databases. The step times and what was checked on the views beyond the
manifests (GDS hashes, SPEF capacitance, the SDC files' reference registers) are
in the integration notes, section Hand-off run of release 1.1.

What is open
------------

- ``check-clocks-top`` fails at both corners (33.6 ps against 30), and stands in
  ``signoff/pending``.
- The rate with 4 contexts per tile (``make check-rate``, 32.32 cycles per track,
  steady frame period 16,513.5 cycles), which stands in ``signoff/pending``.
- The make's own result: its first tile sign-off run failed, and its last two
  steps were run by hand, so this build has no single exit status of ``make
  signoff``. Each step has been run to its end on this build, and each ends as
  given above.
