Placement of ftk_tile
=====================

The tile was taken from the RTL through ORFS synthesis and the project's own
stages to a legal placement with ``make place-tile`` (RTL as of commit 15294f6),
on 8 threads. Timing is read at SS (0.63 V, 100 C) with 5 % derates, setup
uncertainty 30 ps and hold 8 ps, ideal clocks, and parasitics estimated from
placement. The flow runs its own constraint mode, in which ``scan_en`` is free,
so shift and capture paths are both timed.

Result
------

.. figure:: place_ftk_tile.png

   Placed tile. The context file (green) fills the fence in the north, with the
   ring kept clear around it. The correlation (yellow) lies south of it beside the
   update logic (purple), the soft-argmax (cyan) and the divider (dark green) on
   the east, the issue logic (red) on the west.

=============================  ==========================================
item                           value
=============================  ==========================================
cells after synthesis          35,558 (6,084 flops, 42 clock gates,
                               2,541 buffers, 3,135 inverters, 23,755 other)
cell area after scan swap      5,233.6 um2
core and die                   110.0 x 91.5 um, die 112.2 x 93.7 um
utilization                    52.0 % at the floorplan, 52 % placed
fence                          3,862.8 um2 (38.4 % of the core), 13,862
                               context file cells, 59.9 % filled
M6 bands                       17 bands of 28 tracks, 32.5 % of the height
scan chains                    2 x 3,042 flops on core_clk
Vt mix placed                  LVT 25.1 %, RVT 61.2 %, SLVT 13.7 %
global route after placement   no overflow, M2 33.6 %, M3 28.6 %, M4 18.5 %
=============================  ==========================================

================  ==========  ==========  ===========
stage             setup WNS   setup TNS   hold WNS
================  ==========  ==========  ===========
global placement  +63.0 ps    0           +15.1 ps
repair_design     +63.0 ps    0           +15.1 ps
legalized         +62.0 ps    0           +15.2 ps
================  ==========  ==========  ===========

Worst paths at SS after legalization (slack, logic depth)::

     62.0    21  u_corr/operand_one[33]$_DFF_P_/QN -> u_corr/product[1][14]$_DFF_P_/D
     68.8    21  u_corr/operand_one[49]$_DFF_P_/QN -> u_corr/product[1][78]$_DFF_P_/D
     78.3    20  u_corr/operand_one[33]$_DFF_P_/QN -> u_corr/product[1][13]$_DFF_P_/D
     85.4    19  u_corr/operand_one[49]$_DFF_P_/QN -> u_corr/product[1][75]$_DFF_P_/D
     87.4    21  u_corr/operand_template[116]$_DFF_P_/QN -> u_corr/product[1][111]$_DFF_P_/D
     91.0    20  u_corr/operand_template[116]$_DFF_P_/QN -> u_corr/product[1][110]$_DFF_P_/D
     92.1    20  u_corr/operand_one[49]$_DFF_P_/QN -> u_corr/product[1][79]$_DFF_P_/D
     92.6    21  u_corr/operand_one[33]$_DFF_P_/QN -> u_corr/product[1][15]$_DFF_P_/D
     99.1    19  u_corr/operand_one[49]$_DFF_P_/QN -> u_corr/product[1][77]$_DFF_P_/D
     99.8    18  u_corr/operand_template[125]$_DFF_P_/QN -> u_corr/product[1][126]$_DFF_P_/D

What limits timing
------------------

Every one of the ten worst paths is the correlation's first stage, from the
operand registers (``u_corr/operand_one``, ``u_corr/operand_template``) to the
product registers (``u_corr/product``), with 18 to 21 cells: the INT8 multiply
and its first reduction in one cycle. About a quarter of the worst path is the
operand flop itself, an SDFHx1 driving 13 loads (110 ps) and an INVx1 driving 8
(83 ps); the lane operands fan out to every partial product. No timing repair
has run yet, and resizing those two drivers should win most of that back. The
next group, at about 95 ps, is the scan enable tree into the context file.

Legalization inside the fence
-----------------------------

The first placements lost 115 to 160 ps in detailed placement alone. The log
showed large moves for a legalizer::

    average displacement        2.8 u
    max displacement           28.2 u
    delta HPWL                   82 %

The picture showed why: the context file was packed against the fence's edges
with a diamond-shaped hole in its middle. The detailed placer's own treatment of
a region pushes its members toward the boundary. Removing the region for
legalization moved cells by 0.2 um on average, but then edge cells crossed the
fence both ways. The stage now lifts the region, moves members that global
placement left outside in and other cells out past a 1.08 um ring of placement
blockage, legalizes, repeats this up to three times, restores the region and
legalizes the few remaining crossers alone with every other cell locked.

===================================  ================  =================
same repaired database               region legalized  ring, then region
===================================  ================  =================
average / max displacement           2.8 / 28.2 um     0.3 / 1.9 um
setup WNS after legalization         -21.3 ps          +94.8 ps
===================================  ================  =================

(These two rows come from an earlier RTL, on which repair gave +94.0 ps.) In
the same work the stage reports were found to read stale parasitics when they
ran in the stage's own session: the repaired database read +16.6 ps there and
+94.0 ps in a fresh session. Reports now load the written database in a session
of their own.

Checks
------

``scripts/check_floorplan.tcl`` passes on the legalized database
(utilization 52.0 %, 6,084 flops on chains, 0 misses). It was shown failing on
a copy with ``scan_in[0]`` moved to the north edge by ``place_pin`` and a
settings file with ``MAX_ROUTING_LAYER = M7``::

    MISS layers: MAX_ROUTING_LAYER must be M6
    MISS pins: scan_in[0] is on the north edge, not the south
    check_floorplan ftk_tile: utilization 52.0 %, 6084 flops on chains, 2 misses

It exited with status 1.

Open
----

- No clock tree, timing repair, hold repair or routing has run. Hold at FF is
  positive only because clocks are ideal.
- The M6 bands take 32.5 % of the height, slightly under a third, because the
  gap above the last strap pair is too narrow for an 18th band. The bands were
  widened later (section M6 share of a third).
- The abstract written for the top (``build/ftk_tile/ftk_tile.lef`` and the
  per-corner Liberty) is of this placed, unrouted tile, so top-level figures that
  rest on it are estimates.

M6 share of a third
-------------------

The requirements keep one M6 track in three over each tile for the top. The tile
die is 93.690 um tall, 1,464 tracks at the 64 nm pitch, so a third is 488 tracks.
The 17 bands of 28 tracks above kept 476 (32.5 % of the height), and the floorplan
check let that pass, since its bar was 0.32.

``flow/scripts/pdn_tile.tcl`` now divides a third of the die's tracks, rounded up,
among the gaps between the M6 strap pairs that can hold a band, and rounds each
band up to whole tracks. The bar of ``scripts/check_floorplan.tcl`` is one third of
the height. Both were run on the tile's global placement (``3_3_gpl.odb``) of the
commit before the change (969ccff) and of the build of 675ca6a (release 1.1
candidate)::

    969ccff   MISS M6 bands: 32.5 % of the height, not a third
              check_floorplan ftk_tile: utilization 50.7 %, 6081 flops on chains, 1 misses
    675ca6a   M6 bands                 17 of 29 tracks (1.856 um)
              M6 tracks kept          493 of 1464
              M6 kept free           33.7 % of the height
              check_floorplan ftk_tile: utilization 50.7 %, 6081 flops on chains, 0 misses

The first exited with status 1, the second with 0. The 17 extra tracks come out of
the tile's own M6.
