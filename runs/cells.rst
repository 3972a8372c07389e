Cell counts and the number of contexts
======================================

The requirements estimate a tile of 28,000 cells and let ``CONTEXTS`` take any value
from 4 to 8 after trial synthesis. The tile was counted at ``CONTEXTS`` 6, the planned
value, in its first pass through the flow (``make place-tile``, report
``3_5_dpl.rpt`` of run ``place_tile_1`` in the runs table), after scan replacement,
repair and detailed placement:

=================  ========
class              cells
=================  ========
scan flops         5,633
clock gates        42
buffers            2,372
inverters          3,378
other logic        24,135
total logic        35,560
taps and caps      1,356
=================  ========

The synthesized netlist of the same run has 4,826 um2 of cells, 37% of it in
flops. The tile is 27% over the estimate. The flops alone (5,633, of which about
3,400 are in the six context entries) are close to the plan's 4,900, so most of the
excess is logic: the context file's three read ports and write-through bypass, and
the pipelined dot product.

Two contexts fewer would remove about 1,100 flops and their read-port multiplexers,
roughly 3,000 cells, and the tile would still be over 28,000. ``CONTEXTS`` 4 also
misses the rate in the schedule (32.26 cycles per track against 32; see
``schedule.rst``), and the bench's workload run measures 31.96 at ``CONTEXTS`` 6,
on the limit. ``CONTEXTS`` therefore stays at 6, and the tile is recorded as over its
estimate. No logic was added or removed to reach a size.

Top
---

The top was counted in its synthesized netlist, made by ``make synth-top`` from
the RTL of 56a601b (the frozen RTL with its input stages, result output registers
and select copies) and the array mapping of 7a0b715. The netlist keeps the
hierarchy, so a short script walks it from ``ftk_top`` down:

::

  make synth-top
  tclsh scripts/count_cells.tcl build/ftk_top/1_synth.v

The script sorts each leaf cell into a class by its name, charges it to the unit
that the top instantiates above it, and names each flop by its register with the
indices folded. It fails on any cell that falls in no class. Its total, 68,863
instances with the macros and tiles, equals Yosys's own hierarchy count in the
synthesis statistics, and the netlist of the same RTL in the main build gives the
same table.

=====================================  ========
class                                  cells
=====================================  ========
flops, all ``DFFHQN``                  11,509
clock gates, ``ICG``                   27
logic, ``OA`` and ``OAI`` (9 kinds)    14,871
logic, ``NAND`` and ``NOR`` (4)        12,255
logic, ``AND`` and ``OR`` (8)          7,087
logic, ``AO`` and ``AOI`` (12)         4,069
logic, ``XOR`` and ``XNOR`` (2)        777
logic, ``MAJ``                         7
inverters                              6,281
buffers                                11,950
ties (6 ``TIELO``, 4 ``TIEHI``)        10
standard cells                         68,843
less buffers and ties                  56,883
SRAM macros (10 256x128, 2 256x64)     12
tiles                                  8
=====================================  ========

The largest kinds are ``NAND2`` (11,294) and ``OA211`` (9,836). Scan replacement
later turns every ``DFFHQN`` into a scan flop, and the flow adds its own buffers,
so the placed top has more cells than this.

By unit, largest first (the last row is the top module's own cells):

===============  =====  =====  ======  =========  =======  ====  ======
unit             flops  gates  logic   inverters  buffers  ties  cells
===============  =====  =====  ======  =========  =======  ====  ======
``u_lists``      4,515  0      13,584  92         7,348    0     25,539
``u_feeder``     1,250  8      11,110  2,170      1,887    0     16,425
``u_band``       2,386  16     2,395   1,324      266      0     6,387
``u_table``      876    0      3,377   563        1,103    0     5,919
``u_slots``      465    0      2,794   257        274      0     3,790
``u_writeback``  502    3      1,751   713        210      1     3,180
``u_dispatch``   434    0      1,246   311        220      2     2,213
``u_results``    331    0      1,343   208        175      0     2,057
``u_seed``       317    0      584     239        154      2     1,296
``u_frame``      202    0      462     162        163      2     991
``u_cfg``        207    0      420     218        142      1     988
``u_reset``      24     0      0       24         0        0     48
``ftk_top``      0      0      0       0          8        2     10
===============  =====  =====  ======  =========  =======  ====  ======

Three units hold 70% of the cells:

- ``ftk_top_lists`` (37%) keeps the heads of five list sets, one for each camera
  and the set being walked, each with a head of 10 bits (id and valid) for the 90
  bucket rows: 4,500 flops in ``g_set[*].g_bucket[*].head_reg``. Each head bit
  takes about one ``OA211`` for its enable, one ``NAND2`` in the AND-OR read of its
  set, and 1.6 buffers, since the bucket selects and the write value fan out to
  every head.
- ``ftk_top_feeder`` (24%) has the 1,024 window data registers
  (``g_data[*].tile_data``, 128 bits for each of the eight tiles) and, in front of
  each, an 8-to-1 choice among the band banks by that tile's rotation. That choice
  is most of its 11,110 logic cells and 2,170 inverters.
- ``ftk_top_band`` (9%) holds two gathered octets of eight 128-bit positions
  (``g_buffer[*].g_position[*].position_data``, 2,048 flops) and the registered
  input beat (128).

The other large registers are the 512 DROP flags in ``u_table``, the result queue
(192) and output words (128) in ``u_results``, the write-back beats (180) in
``u_writeback``, and the slot table's row, frame and user counts (432) in
``u_slots``. The script lists every register of 64 flops or more.

The specification's floorplan estimate was 15,000 cells with 1,200 flops (section
Floorplan). The netlist has 56,883 cells without buffers and ties, and 11,509 flops.
Of these flops, 8,084 are the list heads, the band's octets, the feeder's data
registers and the DROP flags. Each is sized by the function: one head for each
bucket row and list set, two octets of band input, one data register for each tile
bit, and one flag for each track id.
