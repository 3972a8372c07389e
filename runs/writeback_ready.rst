Tile valid in the write-back
============================

With the dispatcher no longer reading the live ``trk_in_ready`` (runs/dispatch_ready.rst),
the top's clock-tree stage of RTL 0e0e2f7 (cts_top_4, ``build/ftk_top/reports/4_4_cts.rpt``)
failed setup at the slow corner by 27.1 ps, TNS -0.21 ns. Nine of its ten worst paths
start at a tile's ``trk_out_valid`` and pass 13 to 17 cells::

    worst paths at slow (slack ps, depth, start -> end)
       -27.1    17  g_tile[0].u_tile/trk_out_valid -> u_writeback/trk_out_ready[4]$_SDFFE_PN0P_/D
       -26.8    17  g_tile[0].u_tile/trk_out_valid -> u_writeback/trk_out_ready[7]$_SDFFE_PN0P_/D
       ...
       -10.1    13  g_tile[0].u_tile/trk_out_valid -> u_writeback/g_beat[1].u_gate/u_icg/ENA

Global routing of the same tree (grt_base, the flow of 50ebcbb) read -52.7 ps before
repair and -43.9 ps, TNS -2.5 ns, after it.

Cause and fix
-------------

The write-back counted the beats of an unload with the live valid of the chosen
tile (``beat_taken``), so the valid went through the eight-way tile select into
the beat counter, the state, every tile's ``trk_out_ready`` and the beat
registers' clock-gate enables.

In ``ftk_tile_trk`` a tile loads its output register whenever it unloads and the
register is empty or taken (``out_load``), and it holds ``trk_out_valid`` until
``trk_out_ready``. Once the first beat of a track is taken, the next beat is loaded
in the same cycle, so under a steady ready the three beats come in consecutive
cycles. The write-back raises ready only for a tile whose valid it registered a
cycle earlier (``valid_seen``), and lowers it in the cycle after the third beat.

The write-back now takes a beat in every cycle of ``BACK_BEATS`` and no longer reads
the live valid. One assertion for each tile holds the reasoning in every bench run:
a tile offers a beat in every cycle of its ready (``g_every_ready_offered``). The
existing assertion on ``trk_out_last`` checks that the third beat is the last one.
``make check-bad-writeback-ready`` patches the tile to drop its valid for a cycle
after each beat taken (tests/cases/checks/tile_valid_gap.patch); the workload run
then stops on ``u_writeback.g_every_ready_offered[3]``.

Results
-------

fn_wb (at the commit that adds this record) is ``signoff run signoff/ftk_top.toml --only lock,design,bench,coverage,mutants``
on the new RTL:

==============================  ============================  ================================
item                            before (fn_final, 0e0e2f7)    after (fn_wb)
==============================  ============================  ================================
bench runs                      16 of 16                      16 of 16
cycles per track (workload)     31.97                         31.97
mutants                         29 of 30, 19 of 20            29 of 30, 19 of 20 (survivors
                                                              11 and 91, as before)
==============================  ============================  ================================

The four-state reset simulation (``make check-x-reset``) passes on the new RTL. The
routed figures of this RTL are in runs/route_ftk_top.rst.
