Placement of ftk_top
====================

The top was taken from its first synthesis (RTL of commit a3b4d54) through the
project's stages to a legal placement with ``make place-top``, on 4 threads. The
tiles are read from the abstract and Liberty views of the placed tile (placed, no
clock tree, ideal clocks inside), so every figure that crosses a tile boundary is
an estimate, as is every figure on an SRAM path (typical view, 10 % derate).
Timing is read at SS (0.63 V, 100 C) with 5 % derates, setup uncertainty 30 ps and
hold 8 ps, ideal clocks, and parasitics estimated from placement. The flow's
constraint mode leaves ``scan_en`` free, bounded to the 10 ns shift period.

Result
------

.. figure:: place_ftk_top.png

   Placed top (run place_top_2). The tiles are the eight outlines in the north,
   the band buffer the four SRAM pairs in the south-west, the track table the two
   pairs in the south-east. The feeder (yellow) fills its fence on the axis of the
   tile array, the band writer (light green) sits in the band buffer's pin
   channels, and the list heads (dark green) beside the track table.

=============================  =================================================
item                           value
=============================  =================================================
cells after synthesis          66,223, of which 11,185 flops and 27 clock gates
cell area after scan swap      9,185.0 um2 (macros 99,513.9 um2)
core and die                   572.9 x 358.0 um, die 583.7 x 368.8 um
utilization                    53.0 % at the floorplan, 53.6 % placed
tiles                          4 x 2, R0, channels 10.5 um (x) and 11.7 um (y)
SRAMs                          band buffer 4 pairs, track table 2 pairs, pin
                               edges facing 21.3 um channels
feeder fence                   52.9 x 52.9 um on the array axis, 16 um south of
                               the lower tile row
scan chains                    7 x 1,579 flops on core_clk (chains 16 to 22),
                               133 on cfg_clk (chain 23), none ends on a
                               synchronizer's first stage
Vt mix placed                  LVT 43.0 %, RVT 57.0 %, SLVT 0
global route after placement   no overflow, M2 13.8 %, M4 10.7 %, M7 0.6 %
=============================  =================================================

The top has about four times the 15,000 cells that the specification planned. The
list heads alone are 4,500 flops (five list sets of 90 buckets), and the feeder's
data registers 1,024.

================================  ==========  ==========  ==========
stage (run place_top_2)           setup WNS   setup TNS   hold WNS
================================  ==========  ==========  ==========
global placement                  \-          \-          \-
repair_design                     -712.9 ps   -1,665 ns   -12.2 ps
repair_timing (setup)             -91.9 ps    -21.9 ns    \-
legalized                         -92.2 ps    -23.7 ns    -12.1 ps
================================  ==========  ==========  ==========

After global placement the stage report reads -207 ns, on the unbuffered
``scan_en`` net, which repair_design buffers next.

Worst paths at SS after legalization (slack, logic depth)::

    -92.2    10  desc_valid -> u_band/g_buffer[0].g_position[6].u_gate/u_icg/ENA
    -91.6    10  desc_valid -> u_band/g_buffer[0].g_position[5].u_gate/u_icg/ENA
    -83.8    10  desc_sof -> u_band/buffer_first[1]$_DFFE_PP_/D
    -79.1     9  desc_sof -> u_band/row[4]$_SDFFE_PP0P_/D

By path family (worst slack, failing endpoints):

======================================  ========  =========
family                                  WNS (ps)  endpoints
======================================  ========  =========
``desc_valid``, ``desc_sof`` to band     -92.2        83
``res_ready`` to result queue            -75.6        26
reset fan-out to seed and table          -71.2         5
dispatch to result queue                 -69.2        25
head set and bucket to list heads        -65.7       606
writeback beat select                    -60.8        49
``seed_valid`` to seed beats             -60.7        11
head lookup (``p_head``)                 -56.1        26
band writer to SRAM write data           -31.2        41
======================================  ========  =========

Fetch path
----------

Every stage of the fetch pipeline (section Fetch pipeline of the specification)
meets at SS after legalization, with the tile's input setup taken from its
Liberty view:

============================================  ====================
stage                                         worst slack
============================================  ====================
tile grant register to ``win_slot_*`` pins    +441.0 ps
request register to bank address registers    +631.8 ps
bank address registers to SRAM pins           +533.5 ps
SRAM read, data rotator, feeder data register +88.1 to +109.1 ps
feeder data register to ``win_data`` pins     +510.5 to +679.5 ps
============================================  ====================

The SRAM read stage is the tight one: clock to output (240 ps derated), up to
about 250 um of wire to the fence and three rotator levels.

The ``cfg_clk`` paths meet with +2,362 ps, and every crossing bounded by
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

===========================  ==============  ==============
run                          place_top_1     place_top_2
===========================  ==============  ==============
setup WNS after legalizing   -825.9 ps       -92.2 ps
setup TNS                    -1,678 ns       -23.7 ns
failing endpoints            5,244           877
fetch, data rotator stage    -350.6 ps       +88.1 ps
worst path into a tile pin   -258.1 ps       -17.7 ps
===========================  ==============  ==============

A second setup repair on the legalized database, in a session of its own, with
``-repair_tns 100``, took TNS to -4.0 ns but left WNS at -92.4 ps, so it was not
added to the flow.

Open
----

The remaining misses are logic depth that placement cannot remove. We propose
these RTL changes and have made none:

- ``desc_valid`` and ``desc_sof`` reach the gather buffers' clock gates through
  five gates and 250 ps of wire across the band buffer, after their 400 ps input
  budget. Registering both at the band writer's input would move that logic into
  the next cycle, at the cost of a skid entry for ``desc_ready``.
- ``res_ready`` drives the result queue's shift through eight levels after its 500
  ps budget. A registered ``res_ready`` with one spare queue entry would remove it.
- Synthesis merged the pipelined reset copies (``u_reset/tile_rst_n[0]`` also
  resets the seed and table units), so one flop drives every unit through a string
  of buffers. The copies need ``(* keep *)`` in ``ftk_top_reset``.
- The list heads are written and read through ``bucket_index = head_bucket -
  BUCKET_LO``, decoded into 450 enables and a 90-to-1 read mux. Registering the
  index already offset, one copy for each list set, in ``ftk_top_table`` would
  remove the subtractor and cut each copy's fanout to 90 heads.
- The writeback beat select decodes ``u_writeback/tile`` into a 64-bit eight-way
  mux in the same cycle. A one-hot tile register would shorten it.

Not run or not checked here: clock tree, hold repair, routing, and the placed
figures against a routed tile. The hold figure (-12.1 ps) is with ideal clocks.
The floorplan check (``make check-floorplan-top``) passes on the legalized
database: utilization 53.6 %, 11,185 flops on chains, 0 misses.
