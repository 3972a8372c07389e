Placement of ftk_top
====================

The top was taken from synthesis through the project's stages to a legal placement
with ``make place-top``, on 3 and 4 threads: first on the RTL of commit a3b4d54
(place_top_1 and place_top_2), then on the RTL of commit 1d55816, whose list heads
are read through a decoded bucket select (place_top_3). The
tiles are read from the abstract and Liberty views of the placed tile (placed, no
clock tree, ideal clocks inside), so every figure that crosses a tile boundary is
an estimate, as is every figure on an SRAM path (typical view, 10 % derate).
Timing is read at SS (0.63 V, 100 C) with 5 % derates, setup uncertainty 30 ps and
hold 8 ps, ideal clocks, and parasitics estimated from placement. The flow's
constraint mode leaves ``scan_en`` free, bounded to the 10 ns shift period.

Result
------

.. figure:: place_ftk_top.png

   Placed top (run place_top_3). The tiles are the eight outlines in the north,
   the band buffer the four SRAM pairs in the south-west, the track table the two
   pairs in the south-east. The feeder (yellow) fills its fence on the axis of the
   tile array, the band writer (light green) sits in the band buffer's pin
   channels, and the list heads (dark green) beside the track table.

=============================  =================================================
item (run place_top_3)         value
=============================  =================================================
cells after synthesis          61,967, of which 11,185 flops and 27 clock gates
cell area after scan swap      8,891.0 um2 (macros 99,513.9 um2)
core and die                   572.2 x 357.5 um, die 583.0 x 368.3 um
utilization                    53.0 % at the floorplan, 53.7 % placed
tiles                          4 x 2, R0, channels 10.5 um (x) and 11.7 um (y)
SRAMs                          band buffer 4 pairs, track table 2 pairs, pin
                               edges facing 21.3 um channels
feeder fence                   52.9 x 52.9 um on the array axis, 16 um south of
                               the lower tile row
scan chains                    7 x 1,579 flops on core_clk (chains 16 to 22),
                               133 on cfg_clk (chain 23), none ends on a
                               synchronizer's first stage
Vt mix placed                  LVT 37.4 %, RVT 62.6 %, SLVT 0
global route after placement   no overflow, M2 14.0 %, M4 12.0 %, M7 0.5 %
=============================  =================================================

The top has about four times the 15,000 cells that the specification planned, and
10,948 of the 61,967 are synthesis buffers, which global placement removes. The
list heads alone are 4,500 flops (five list sets of 90 buckets), and the feeder's
data registers 1,024.

================================  ==========  ==========  ==========
stage (run place_top_3)           setup WNS   setup TNS   hold WNS
================================  ==========  ==========  ==========
repair_design                     -717.2 ps   -621.2 ns   -10.1 ps
repair_timing (setup)             -56.7 ps    -3.3 ns     \-
legalized                         -54.0 ps    -3.5 ns     -10.8 ps
================================  ==========  ==========  ==========

After global placement the stage report reads -207 ns, on the unbuffered
``scan_en`` net, which repair_design buffers next.

Worst paths at SS after legalization (slack, logic depth)::

    -54.0     9  desc_valid -> u_band/g_buffer[1].g_position[4].u_gate/u_icg/ENA
    -53.1     9  desc_valid -> u_band/buffer_state[0][1]$_SDFFE_PN0P_/D
    -48.2     9  desc_valid -> u_band/g_buffer[1].g_position[3].u_gate/u_icg/ENA
    -44.8    21  u_table/head_bucket[4]$_SDFFE_PN0P_/QN -> u_table/p_head[2]$_DFF_P_/D

By path family (worst slack, failing endpoints):

======================================  ========  =========
family                                  WNS (ps)  endpoints
======================================  ========  =========
``desc_valid``, ``desc_sof`` to band     -54.0        54
head lookup (``p_head``)                 -44.8        19
table to writeback bucket                -38.4         1
band writer to SRAM write data           -32.6        18
``res_ready`` to result queue            -32.4        13
head set and bucket to list heads        -29.3        54
data rotator to feeder data register     -17.6        11
writeback to tile ``trk_out_ready``      -15.6         1
``seed_valid`` to seed beats             -13.4        22
======================================  ========  =========

Fetch path
----------

At SS after legalization (place_top_3), with the tile's input setup and output
delay taken from its placed Liberty view:

=============================================  ====================
stage                                          worst slack
=============================================  ====================
tile grant register to ``win_slot_*`` pins     +444.3 ps
request register to bank address registers     +655.3 ps
bank address registers to SRAM pins            +532.8 ps
SRAM read, data rotator, feeder data register  -17.6 ps (SRAM to
                                               register +88.1 ps)
feeder data register to ``win_data`` pins      +540.4 to +678.8 ps
=============================================  ====================

The SRAM read stage is the tight one: clock to output (240 ps derated), up to
about 250 um of wire to the fence and three rotator levels. Its paths from the
SRAMs meet with +88.1 ps. Eleven paths from the rotation registers, which select
all 1,024 rotator lanes, miss by up to 17.6 ps. The path from the tiles' request
pins to the request registers was not measured here.

The ``cfg_clk`` paths meet with +2,356 ps, and every crossing bounded by
``set_max_delay`` with at least +787 ps.

What decided the floorplan and flow
-----------------------------------

The first pass (place_top_1) ended at -825.9 ps and -1,678 ns, with 5,244 failing
endpoints. Three causes were found in its worst paths and fixed.

- **Unbuffered nets into the tiles.** A single BUFx24 drove ``param_blend[2]`` to all
  eight tiles, 971 ps of wire and a 2.9 ns transition at the pin::

      8  164.6   26.2   35.2  121.1 ^ max_cap37700/Y (BUFx24_ASAP7_75t_L)
               2920.4  971.4 1092.5 ^ g_tile[0].u_tile/param_blend[2] (ftk_tile)

  The tile's Liberty gives its input pins no transition limit, so repair saw
  nothing to fix. The top's constraints now set the cells' own 320 ps for the
  whole design.
- **Buffer strings on wide selects.** repair_design met the fanout limit by strings
  of BUFx2 and BUFx10 cells, 15 to 20 stages on the bucket head selects and the
  rotator selects. The top now repairs setup before legalization (stage
  ``timing_top``). The same repair on the first pass's database took it from
  -825.9 to -175.5 ps.
- **Feeder data registers beside the tiles.** Timing-driven placement put each
  tile's data register beside that tile's pins and left the rotators between the
  SRAM pairs, so the SRAM read stage carried up to 400 ps of wire (-350.6 ps). The
  feeder is now fenced on the axis of the tile array, as the specification
  places it, and the stage meets with +88 ps.

The clock port is placed at the middle of the south edge, on the array's axis,
where the tile trunk and the register tree start.

===========================  ============  ============  ============
run                          place_top_1   place_top_2   place_top_3
===========================  ============  ============  ============
setup WNS after legalizing   -825.9 ps     -92.2 ps      -54.0 ps
setup TNS                    -1,678 ns     -23.7 ns      -3.5 ns
failing endpoints            5,244         877           193
fetch, data rotator stage    -350.6 ps     +88.1 ps      -17.6 ps
worst path into a tile pin   -258.1 ps     -17.7 ps      -15.6 ps
===========================  ============  ============  ============

The decoded bucket select of commit 1d55816 took the list heads' families from
-66 and -56 ps to -29 and -45 ps, and repair then had room for the rest.

A second setup repair on place_top_2's legalized database, in a session of its
own, with ``-repair_tns 100``, took TNS to -4.0 ns but left WNS at -92.4 ps, so it
was not added to the flow.

Open
----

The remaining misses are logic depth after the port budgets, and selects of
wide fanout. These RTL changes are proposed, and none is made here:

- ``desc_valid`` and ``desc_sof`` reach the gather buffers' clock gates through
  four or five gates and about 250 ps of wire across the band buffer, after their
  400 ps input budget. Registering both at the band writer's input would move
  that logic into the next cycle, at the cost of a skid entry for ``desc_ready``.
- ``res_ready`` drives the result queue's shift after its 500 ps budget. A
  registered ``res_ready`` with one spare queue entry would remove it.
- Synthesis merged the pipelined reset copies (``u_reset/tile_rst_n[0]`` also
  resets the seed and table units), so one flop drives every unit through a string
  of buffers. The copies need ``(* keep *)`` in ``ftk_top_reset``.
- The head lookup still subtracts ``BUCKET_LO`` from ``head_bucket`` before the
  decode. Registering the index already offset in ``ftk_top_table``, one copy for
  each list set, would remove the subtractor and cut each copy's fanout.
- The rotation registers select all 1,024 lanes of each rotator level. One copy
  of ``rotation_used`` for each group of lanes would shorten the select.

The floorplan check (``make check-floorplan-top``) passed on place_top_2 and
fails on place_top_3 by 0.07 um::

    MISS macros: g_tile\[4\].u_tile is not in the two northern rows
    check_floorplan ftk_top: utilization 53.7 %, 11185 flops on chains, 4 misses

The core of place_top_3 is 0.5 um lower, so the upper row, snapped down to the
1.728 um macro grid, sits 1.35 um below the core's north edge, and the lower row
0.07 um beyond the check's allowance of one micron. The tiles and channels are as
designed. The macro grid and the check are unchanged.

Not run or not checked here: clock tree, hold repair, routing, and the placed
figures against a routed tile. The hold figures are with ideal clocks.
