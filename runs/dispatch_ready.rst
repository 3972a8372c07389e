Tile ready in the dispatcher
============================

The top's clock-tree stage in route_top_3 (``4_4_cts``, fixed outline) failed setup
at the slow corner on 78 endpoints. 77 of them start at a tile's ``trk_in_ready``
and the other at a write-back select copy, counted in a session of the flow's load
script on that database. The stage report lists ten paths, all from tile 0::

    worst paths at slow (slack ps, depth, start -> end)
       -189.6    14  g_tile[0].u_tile/trk_in_ready -> u_dispatch/trk_in_valid[2]$_SDFFE_PN0P_/D
       -188.7    16  g_tile[0].u_tile/trk_in_ready -> u_dispatch/trk_in_data[63]$_DFFE_PP_/D
       -187.6    13  g_tile[0].u_tile/trk_in_ready -> u_dispatch/trk_in_data[39]$_SDFFE_PP0P_/D
    setup, slow
    worst slack max -189.6
    tns max -12160.8

The ready of tile 0 leaves the tile at 888.3 ps (clock pin at 307.3 ps and the
view's 581.0 ps), and the wire down from the upper row and its five buffers take it
to 1188.9 ps before the walker's first gate. The walker's registers capture at
506.5 ps of clock latency. The dispatcher's wait for a beat (``beat_taken``) put
the live ready in front of the beat count, the state, every tile's
``trk_in_valid`` and the 64 data bits.

Cause and fix
-------------

In ``ftk_tile_trk`` a tile registers its ready as::

    assign loading_next = accept ? !trk_in_last : loading;
    trk_in_ready <= loading_next || free != '0;

A context leaves the free state only on the first beat of a load, two cycles after
that beat is taken. Ready therefore stays high through a load and can fall only in
the cycle after the last beat. The walker chooses its next tile at least three
cycles after that beat, from readies registered a cycle late, so a chosen tile is
always ready. No bench run had ever offered a beat that waited (the wait's branch
was open in fn_merge's coverage).

The walker now sends the three beats in consecutive cycles and reads only the
registered ready. Two assertions in the dispatcher hold the reasoning in every
bench run: a tile takes every beat offered to it (``g_every_beat_taken``), and its
ready falls only in the cycle after a last beat (``g_ready_falls_after_last_beat``).
Each stands in a generate loop of its own rather than under a label, because the
four-state check blanks assertions for Icarus and leaves labels behind. Both
passed on the old walker in all twelve runs before the change.

Results
-------

synth_ready is ``make synth-top`` of RTL 2593c17 with the main build's tile views.
An OpenSTA session on its netlist (slow libraries, ideal clock, no wires) lists
every endpoint reached through the eight ``trk_in_ready`` pins, against the main
build's synthesis of the walker before the change:

==============================  ============================  ================================
item                            before (main's synthesis)     after (synth_ready)
==============================  ============================  ================================
endpoints after a tile ready    85 (beat, state, 64 data,     8 (``ready_seen``)
                                ``trk_in_valid``,
                                ``ready_seen``)
cells on the worst such path    8, two of them buffers        1 (``AND2x2`` of the reset)
bench runs                      16 of 16                      16 of 16 (fn_ready)
cycles per track (workload)     31.97                         31.97
lines, branches                 99.50%, 98.86% (fn_merge)     99.50%, 99.00%
mutants                         29 of 30, 19 of 20            29 of 30, 19 of 20
==============================  ============================  ================================

fn_ready ran at 2593c17, where the assertions still had labels. With them moved
into their loops, fn_final repeated lock, design, bench and coverage with the same
figures and 31.6 s for the twelve runs. Mutants were not run again, since the
mutant check reads the RTL without its assertions. ``make checks-bad`` breaks each
assertion once (``runs/checks.rst``).

Not checked
-----------

The new RTL has not been placed or taken through its tree. In route_top_3 the
path that remains, from each tile's ready into its ``ready_seen`` register, met
setup with +159.1 ps for tile 0 and +256.1 to +428.8 ps for tiles 1 to 6 (tile 7's
worst path into it starts at a reset copy)::

    1188.9 v u_dispatch/rebuffer46394/Y (BUFx12f_ASAP7_75t_L)
    1265.8 v u_dispatch/rebuffer46393/Y (BUFx2_ASAP7_75t_R)
    1297.4 v u_dispatch/_2540_/Y (AND2x2_ASAP7_75t_R)
    1297.5 v u_dispatch/ready_seen[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     159.1   slack (MET)

These margins hold for the new RTL only as long as its placement keeps the
registers where route_top_3 put them, so they are estimates.
