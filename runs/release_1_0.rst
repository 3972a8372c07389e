Release 1.0 runs
================

Release 1.0 is the build of the run of 1b6e784 below. Both levels pass sign-off
on it (SIGNOFF PASS), in the make's own sign-off runs and under the release bars.
One own check, the boundary skew of ``check-clocks-top``, fails on it, so it is
not signed off.

Run of 1b6e784
--------------

``make signoff`` was run once from a fresh clone of commit 1b6e784, with
``build/`` a link to an empty folder, from 12:42 UTC on 26 December 2026, on the
threads of ``flow/flow.mk``. Beside it ran, on up to 8 threads, the whole sign-off
runs of eco_top_7e and its own checks (``route_ftk_top.rst``, ``checks.rst``) and
this repository's CI.

Both levels pass sign-off in the make's own runs. The make's own checks and
hand-off, which follow the top's sign-off, were ended by a stop of the machine
while the top's scan shift ran, and the two ``--release`` runs started beside them
died when the disk filled. All four were run again on the same build folder, from
the same clone moved to later commits (below); no flow stage that made the
databases changed in those commits.

=====================================================  ========  ===========
stage (minutes from the start, from the build folder)  minutes   ends after
=====================================================  ========  ===========
tile: synthesis to global route (``5_3_grt``)          17.5      17.5
tile: detailed route                                   56.9      74.4
tile: extraction, ECO, final database, GDS             4.0       78.4
tile: sign-off (``signoff-tile``, 6 threads)           15.6      94.0
tile: routed views (three corners, one a session)      2.3       96.3
top: synthesis to placement (``3_5_dpl``)              15.9      112.2
top: clock tree (``4_4_cts``)                          14.6      126.8
top: global route and its repair (2 threads)           27.9      154.7
top: detailed route (12 threads)                       57.4      212.1
top: extraction and ECO                                4.8       216.9
top: final database and GDS                            1.2       218.1
top: sign-off (``signoff-top``, 12 threads)            about 50  about 268
=====================================================  ========  ===========

Verdicts
~~~~~~~~

================================================  ==================================================
run                                               verdict
================================================  ==================================================
tile, ``signoff run signoff/ftk_tile.toml``       SIGNOFF PASS, 26 checks passed
(the make's, ``--record``)
top, ``signoff run signoff/ftk_top.toml``         SIGNOFF PASS, 28 checks passed
(the make's, ``--record``)
tile, ``--release`` (own ``--out``, 4 threads,    SIGNOFF PASS, 27 checks passed
23 minutes, at 89fd057)
top, ``--release`` (own ``--out``, 6 threads,     SIGNOFF PASS, 29 checks passed
73 minutes, at 89fd057)
================================================  ==================================================

``lock`` and ``record`` read N/A in the make's runs: the clone has no lock beside
it. The make's runs rewrote the clone's ``runs/signoff.csv``, which is copied into
this repository. In the ``--release`` runs ``lock`` reads N/A and ``record`` passes
(15 items for the tile, 16 for the top), and their figures equal the make's runs'
but for the bench time (29.7 s against 27.4 s for the tile and 28.5 s for the top).
The ``--release`` runs were started on 26 December at 17:48 UTC, one after the
other, beside the own checks.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j 4 checks`` ran on the build at 89fd057, whose only change to a check
since 1b6e784 is flat timing's choice of the port budgets' reference register
(4f934a2). It took 48 minutes. Every target passes but ``check-clocks-top``:
76.2 ps at SS against 30 (28.8 ps at FF passes). The figures are in
``checks.rst``, section Last run: release 1.0.

``make handoff`` first ran at 89fd057 and failed: the top's three timing-view
sessions stopped at the sweep that rewrites the input checks, since the top's SDC
gives its ports delays with a reference pin, which OpenSTA cannot replace, so the
top's abstract was not written and the manifest listed it as missing. The tile's
views were written. From 20e8e86 the sweep runs only on a block clocked by core_clk
alone, the tile, whose routed views of this build come out byte for byte the same
from the changed script. ``make handoff`` at 20e8e86 then passed: 16 views of the
tile (129 MiB) and 15 of the top (365 MiB), none missing or empty, in 702 s. Both
manifests record sign-off's PASS on their databases, and both GDS files have the
SHA-256 that the top's sign-off run lists for its inputs (``060168e4`` for the top,
``7c6fe383`` for the tile). The top's timing views keep ``write_timing_model``'s
input checks, at zero transition and without the derates.

Figures
~~~~~~~

=============================  ========================  ===========================
figure                         release run, 1b6e784       eco_top_7e (1b6e784)
=============================  ========================  ===========================
top setup SS / TT / FF         +4.9 / +42.8 / +56.4 ps    +10.2 / +56.2 / +76.9 ps
top hold SS / TT / FF          +25.5 / +13.7 / +8.6 ps    +18.0 / +14.0 / +8.5 ps
top port skew SS / TT / FF     33.3 / 26.0 / 22.0 ps      33.5 / 25.0 / 20.8 ps
top data slew SS               318.9 ps                   312.9 ps
top clock slew TT              39.9 ps                    37.7 ps
top power (workload, TT)       216.3 mW                   216.4 mW
top IR drop VDD / VSS          1.05 / 1.51 %              1.05 / 1.51 %
top cells placed, cell area    72,787, 10,959 um2         72,694, 10,954 um2
top wire                       1,183,358 um               1,183,700 um
top cfg_clk setup SS           +2,322.7 ps                not read
tile setup SS, hold FF         +17.3 ps, +8.6 ps          route_tile_4: +21.1, +8.6 ps
tile IR drop VDD / VSS, power  0.24 / 0.22 %, 11.77 mW    route_tile_4: the same
boundary skew SS / FF          76.2 / 28.8 ps (fails)     76.6 / 28.6 ps (fails)
flat func SS, setup / hold     +4.9 / +24.8 ps            +9.7 / +18.0 ps
=============================  ========================  ===========================

The top's worst setup path runs from a band SRAM's read pin (``g_band[1]``,
``rd_out[12]``) into the feeder's ``tile_data[12]`` of tile 6, with no cell on the
path that the ECO could speed up; the ECO's later capture clock brought it to
+4.9 ps. The top's global route read -19.9 ps after repair, and the ECO took the
routed top from -60.3 to +4.9 ps with 210 swaps (flow's extraction, hold -0.1 ps
there; sign-off reads +8.6 ps at FF). Placement gave 29 of 169 lower-row tile
outputs a halfway buffer. The worst data slew, 318.9 ps at SS on a feeder cell's
output, is 1.1 ps under the limit.

The tile no longer repeats route_tile_4: its setup at SS is +17.3 against +21.1
ps. Since 2b18b58 the ECO's hold loop works past a path that has nothing left to
slow (0b9c2f0), which changes the tile's swaps too; its hold at FF is +8.6 ps as
before.

Run of 2b18b58
--------------

``make signoff`` was run once from a fresh clone of commit 2b18b58, with ``build/``
a link to an empty folder, from 04:49 UTC on 26 December 2026. The threads are
those of ``flow/flow.mk``: the tile's flow and sign-off on 6, the top's flow on 8,
its global route on 2, its detailed route and sign-off on 12. Experiments of the
top with the tile's new views (route_top_7 and the runs after it in
``route_ftk_top.rst``) ran beside it on 2 to 8 threads, from the working checkout
and their own build folders.

The run is not release 1.0. The tile repeats route_tile_4 and passes sign-off,
with the release bars too. The top, rebuilt from synthesis, does not repeat
route_top_6: it misses the data slew limit on two pins, so it is not signed off,
and the make's own sign-off run of the top was killed by the kernel for lack of
memory before its verdict (below). Release 1.0 stays to be made.

Stage times
~~~~~~~~~~~

Minutes from the start, taken from the times of the stage outputs in the build
folder.

=====================================================  ========  ===========
stage                                                  minutes   ends after
=====================================================  ========  ===========
tile: synthesis to global route (``5_3_grt``)          14.3      14.3
tile: detailed route                                   52.8      67.1
tile: extraction, ECO, final database, GDS             3.6       70.7
tile: sign-off (``signoff-tile``, 6 threads)           15.7      86.4
tile: routed views (three corners)                     1.4       87.8
top: synthesis to placement (``3_5_dpl``)              12.9      100.7
top: clock tree (``4_4_cts``)                          13.0      113.7
top: global route and its repair                       26.4      140.1
top: detailed route (12 threads)                       59.5      199.6
top: extraction and ECO                                4.6       204.2
top: final database and GDS                            1.0       205.2
top: bump file (as committed) and sign-off             about 8   about 213
(``signoff-top``), killed
own checks (``make checks``), stopped at the first     58        272
failing check; the top's scan shift took 52
hand-off views (``make handoff``)                      13        285
=====================================================  ========  ===========

Verdicts
~~~~~~~~

================================================  ==================================================
run                                               verdict
================================================  ==================================================
tile, ``signoff run signoff/ftk_tile.toml``       SIGNOFF PASS, 26 checks passed
(the make's, ``--record``)
tile, ``--release`` (own ``--out``, 4 threads)    SIGNOFF PASS, 27 checks passed
top, ``signoff run signoff/ftk_top.toml``         no verdict: ``electrical`` failed (slew), and the
(the make's, ``--record``)                        run was killed after 451 s with the rest unrun
top, ``--release`` (own ``--out``, 6 threads,      SIGNOFF FAIL, 28 checks passed, ``electrical``
76 minutes)                                       failed
================================================  ==================================================

The ``lock`` check has nothing to judge in a clone that has no lock beside it,
and reads N/A in both tile runs.

The tile's figures repeat route_tile_4's exactly: setup +21.1 ps at SS, hold +8.6
ps at FF, IR drop 0.24 % (VDD) and 0.22 % (VSS), 11.77 mW on the workload, and the
clone's ``runs/signoff.csv``, which the make's run rewrites, came out unchanged.

The top's sign-off run of the make started at 205 minutes. About a minute later,
a ``--release`` run of the same database was started beside it, on 6 threads,
while a global-route experiment ran on 2. The kernel's out-of-memory killer ended
the make's run (17.3 GB resident) after its ``slack`` check; ``make`` went on to
the own checks and the hand-off. Before that, 13 of its checks had passed
(size, structure, design, bench, crossings, placement, equivalence, coverage,
gate simulation, grid, parasitics, corners and slack) and ``electrical`` had
failed. The parasitics that it had written are those that the own checks read.
The ``--release`` run of the same database, which finished, is the top's whole
sign-off here: the figures below are its own.

The top against route_top_6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  =====================  =====================
figure                                      route_top_6            release run
==========================================  =====================  =====================
placed (``3_5_dpl``), setup and TNS         -36.0 ps, -1.66 ns     the same
tree (``4_4_cts``), setup and hold          +4.4 ps, +9.4 ps       the same; paths in
                                                                   the report differ by
                                                                   0.1 ps
global route before repair                  -24.5 ps, -0.44 ns     -26.3 ps, -0.43 ns
global route after repair                   -19.6 ps, -0.24 ns,    -19.3 ps, -0.24 ns,
                                            hold +8.3 ps           hold +8.4 ps
detailed route                              0 violations,          0 violations,
                                            1,182,224 um,          1,182,127 um,
                                            903,203 vias           902,557 vias
ECO, flow's extraction                      -51.3 to +10.5 ps,     -57.3 to +1.9 ps,
                                            218 swaps              151 swaps
setup at SS / TT / FF (sign-off)            +10.5 / +60.3 /        +1.9 / +77.9 /
                                            +86.0 ps               +101.4 ps
hold at SS / TT / FF, the ``scan_in[18]``   +6.2 / +3.6 / +1.3 ps  +3.5 / +2.3 / +0.9 ps
link
port skew at SS / TT / FF, against 50       28.9 / 22.1 / 18.9 ps  30.2 / 23.2 / 19.9 ps
clock slew at TT, against 60                38.0 ps                35.4 ps
data slew at SS, against 320                306.8 ps               332.0 ps (fails)
static IR drop, VDD and VSS                 1.05 %, 1.51 %         1.06 %, 1.51 %
power on the workload at TT                 216.2 mW               216.2 mW
DRC, LVS, equivalence, rtl proof, mutants   pass                   pass
boundary skew (``check-clocks-top``)        43.6 ps at SS, 25.6    57.6 ps after at SS,
                                            ps at FF               36.2 ps before at FF
==========================================  =====================  =====================

route_top_6 was built stage by stage over several commits, from route_top_5's
global placement; the release run rebuilt every stage from one commit. The two
agree up to placement and differ from the tree on by tenths of a picosecond,
which detailed routing turns into another route. Which change since route_top_6's
tree makes that difference has not been traced.

The two pins over the slew limit are the D pins of the feeder's
``request_addr[62]`` and ``request_addr[58]`` registers (332.0 and 327.1 ps at
SS), each driven by one of the buffers that the flow puts below a lower-row tile
output (``tile_out_*``, BUFx4f LVT). The ECO saw both at the same figures and
had no faster flavour left for the driver, since it swaps threshold flavours only.

Own checks
~~~~~~~~~~

``make checks`` ran on the release run's databases and the SPEF of the two
sign-off runs (the top's from the killed run, written before it ended). It
stopped at ``check-clocks-top``, the first that failed, so ``check-fetch`` and
``check-flat`` were run afterwards by hand in the same clone
(``make -k check-fetch check-flat``, 4 threads). ``make signoff`` now runs the
checks with ``-k`` (commit 4d56fe3).

==================  ======  =================================================================
target              result  figure
==================  ======  =================================================================
check-scan-tile     pass    2 chains, 6,081 flops
check-scan-top      pass    24 chains, 60,157 flops (52 minutes in Icarus)
check-x-reset       pass
check-vt-tile       pass    SLVT 13.6 % of 40,347 cells
check-vt-top        pass    SLVT 0.0 % of 72,563 cells
check-fence         pass    38.4 % of the core, longest read-port net 52.6 um routed
check-clocks-tile   pass    both corners
check-clocks-top    fail    SS: top registers up to 57.6 ps after the tile's port registers
                            (tile 2, the feeder's data registers), six tiles over 30; FF: up to
                            36.2 ps before them (``u_band/rows_done[2]``), four tiles over
check-fetch         pass    5 cycles from request to descriptor in every tile, at most 7
check-flat          fail    func at SS: setup -44.8 ps (``u_frame/settings_active[4]`` into tile
                            0's ``hash_floor[6]``), TNS -0.33 ns, all into tile 0; hold
                            -10.5 ps on the ``scan_in[18]`` link (shift: -8.2 ps), which
                            sign-off passes at +3.5 ps; both modes pass at FF (func setup
                            +101.4 ps, hold +2.6 ps)
==================  ======  =================================================================

The tiles' clock pins spread more in this route than in route_top_6 (241.2 to
266.5 ps at SS, against 245.7 to 254.3 ps), and the boundary check follows the
pins: the tiles whose pins are early see the top's registers late at SS, and those
whose pins are late see them early at FF.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built every view of both levels (HANDOFF PASS: 16 views of the
tile, 15 of the top) from the release run's databases at commit 2b18b58, clean.
The tile's manifest records its sign-off (PASS on this database). The top's
records no sign-off report, since the make's sign-off run was killed before it
wrote one; the ``--release`` run of the same database failed on slew. These views
are therefore those of a top that is not signed off, and nothing of them is
committed.
