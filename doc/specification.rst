Jargeau-FTK specification
=========================

Jargeau-FTK is the keypoint flow tracker of an AR glasses SoC. It serves the four
tracking cameras and follows up to 512 keypoints per frame. For each live track it
searches a 7x7 window of the frame's dense descriptor map around the predicted
position, refines the match to 1/64 of a position, blends the track's template
toward what it found and reports the new position and a confidence.

It is built in ASAP7 at 1.0 GHz as eight identical hardened tiles (``ftk_tile``)
under one top level (``ftk_top``). The top holds all twelve SRAMs, the band buffer,
the track table, the lists and dispatcher, the feeder crossbar, the result path and
the register port. Each tile makes the four window passes of up to ``CONTEXTS``
tracks at once (default 6, accepted 4 to 8). The ports, commands, registers and
the outcome of every collision of requests are in the interface note
(``doc/interface.rst``). The arithmetic is bit-exact against ``model/ftk_model.py``.

Data flow
---------

A frame arrives as 12,288 descriptors in raster order on ``desc_*``, one per cycle.
The band writer gathers eight consecutive positions (an octet, one per bank) and
writes them to the band buffer in one SRAM cycle. The band buffer holds 16 rows:
position (x, y) lives in bank ``x mod 8`` at word ``(y mod 16) * 16 + (x >> 3)``.
Each band slot (row mod 16) records the frame and row it holds and the number of
unfinished tracks that may read it.

Every live track has a stored position ``p`` (Q10.6) from its last frame. Its
start center ``c0`` is ``p`` rounded and clamped into the interior, and every later
pass center stays within ``c0 +/- 3``, so a track of bucket ``y = c0.y`` reads only
rows ``y - 6`` to ``y + 6``, all inside the map.

- Tracks are kept in per-row linked lists per camera. Bucket heads are flops and
  next pointers sit in the state SRAM. One list set is being walked and one list
  set per camera collects the tracks for that camera's next frame.
- The dispatcher walks the arriving frame's buckets in row order. Bucket ``y`` is
  dispatched once row ``y - 1`` of the frame is complete, and once every track of the
  older frame that can move into it (bucket ``y + 6`` or above it) has been written
  back. A track is loaded into a free context of a tile in three beats (``trk_in``).
- In every read cycle the feeder gives each tile one bank, in a rotation that
  pauses in write cycles (section Fetch pipeline). The tile fetches window
  positions from that bank, and its issue stage holds any fetch of a row that is
  not yet complete. A coarse pass therefore starts on its upper rows while the
  lower ones arrive, and later passes may run ahead of the input.
- A finished track is unloaded in three beats (``trk_out``). The top writes back
  state and template, tests the DROP flag, frees LOST and dropped ids, pushes the
  survivor onto the next-frame list of its camera and new row, releases its band
  slot users and sends the result word.
- Input row ``R`` may overwrite a slot only when no unfinished track may read the
  row it holds, and every track that may read it has been dispatched. Otherwise the
  input stalls (``desc_ready`` low). A track waiting for row ``W`` never needs row
  ``W - 16`` and dispatch is in row order, so this cannot deadlock.

Frames are numbered by accepted ``desc_sof`` modulo 64. Results of consecutive
frames may interleave on ``res_data``, and a FRAME_END word closes each frame.

Units
-----

==========================  ===========================================================
top unit                    job
==========================  ===========================================================
``ftk_top_reset``           reset synchronizers and the first fan-out stage
``ftk_top_band``            octet gathering, write cycles, frame start and early end
``ftk_top_slots``           frame, row and user count of each band slot
``ftk_top_feeder``          rotating grants, request register, address and data rotators
``ftk_top_seed``            seed commands, free ids, generations, DROP flags
``ftk_top_table``           state and template SRAMs, the sweep after reset
``ftk_top_lists``           per-camera bucket lists
``ftk_top_dispatch``        list walk, bucket readiness, loads into tiles
``ftk_top_writeback``       unloads, write-back, list push, slot release
``ftk_top_results``         result and FRAME_END words, ``res_*``
``ftk_top_frame``           frame numbers, turnover, settings pending, captured, active
``ftk_cfg``                 register file on ``cfg_clk`` and both crossings
==========================  ===========================================================

==========================  ===========================================================
tile unit                   job
==========================  ===========================================================
``ftk_tile_ctx_file``       ``CONTEXTS`` entries of about 560 bits, three read and three
                            write ports, write-through bypass on each loop
``ftk_tile_issue``          per cycle: the oldest context with an unread position in the
                            granted bank whose row is complete, and its band address
``ftk_tile_hash``           descriptor hash, Hamming distance, coarse argmin
``ftk_tile_corr``           16-wide INT8 dot product over three stages
``ftk_tile_softargmax``     exponent table and shift, weighted sums, peaks
``ftk_tile_divide``         two truncating dividers shared by all contexts
``ftk_tile_update``         template blend, confidence, status
``ftk_tile_trk``            three-beat load and unload
==========================  ===========================================================

A context entry holds the template, its hash, the final descriptor, the
accumulators, the peaks, the window read mask, the centers and the track fields.
Read port R1 feeds issue, R2 the correlation operand and R3 the soft-argmax state.
Write ports W1 to W3 serve issue, accumulation and pass end, and load and unload
share them.

Tile ports
~~~~~~~~~~

Every port of the tile is on ``core_clk``. The window fetch has no handshake. The
tile requests only in a slot it was granted and takes the data at a fixed latency
(section Fetch pipeline).

==================  ===  =====  ============================================================
port                dir  width  use
==================  ===  =====  ============================================================
``core_clk``        in   1      clock
``core_rst_n``      in   1      active low from the top's reset fan-out, registered once in
                                the tile and used as a synchronous reset
``param_hash_t``    in   7      HASH_T of the active settings
``param_sm``        in   5      SM of the active settings
``param_blend``     in   3      BLEND of the active settings
``param_loss``      in   8      LOSS of the active settings
``win_slot_valid``  in   1      grant of a read slot, three cycles ahead of its request
``win_slot_bank``   in   3      bank of the granted slot
``win_req_valid``   out  1      fetch request, only three cycles after a grant
``win_req_addr``    out  8      band word in the granted bank, [7:4] row mod 16 and
                                [3:0] x >> 3
``win_data_valid``  in   1      high exactly four cycles after ``win_req_valid``
``win_data``        in   128    descriptor of that request
``win_rows_frame``  in   6      frame being written to the band buffer
``win_rows_done``   in   7      rows of that frame that are complete, from row 0
``win_rows_final``  in   1      that frame has ended early
``trk_in_valid``    in   1      track load
``trk_in_ready``    out  1
``trk_in_data``     in   64
``trk_in_last``     in   1      high on the third beat
``trk_out_valid``   out  1      track unload
``trk_out_ready``   in   1
``trk_out_data``    out  64
``trk_out_last``    out  1      high on the third beat
``scan_en``         in   1      shift enable
``scan_in``         in   2      chains 2i and 2i+1 of the top in tile i, stitched after
                                synthesis
``scan_out``        out  2
==================  ===  =====  ============================================================

A load and an unload are three beats each. Beat 0 carries the track fields below,
and beats 1 and 2 carry template lanes 0 to 7 and 8 to 15 (template bits [63:0] and
[127:64]).

=======  ==============================  ============================================
bits     load, beat 0                    unload, beat 0
=======  ==============================  ============================================
[63:55]  id                              id as loaded
[54:51]  generation                      generation as loaded
[50:45]  frame number                    frame number as loaded
[44:42]  ignored (0 from the top)        status, 0 OK, 1 LOST or 3 SKIPPED
[41:40]  camera                          camera as loaded
[39:34]  ignored (0 from the top)        0
[33:26]  stored confidence               new confidence, or as loaded for SKIPPED
[25:13]  stored y, Q7.6                  new y, or as loaded for SKIPPED
[12:0]   stored x, Q7.6                  new x, or as loaded for SKIPPED
=======  ==============================  ============================================

The tile derives the start center from the loaded position and compares the frame
number with ``win_rows_frame``. It only returns the other fields. An unload carries
the blended template for OK and the loaded one for LOST and SKIPPED.

A track reads a window row only once the row is complete. For a track whose frame
number equals ``win_rows_frame`` these are the map rows below ``win_rows_done``. A
track of the frame before ``win_rows_frame`` (modulo 64) may read every row, and
the top never leaves a track of an older frame in a tile. ``win_rows_final`` marks
the frame ``win_rows_frame`` as ended early, and ``win_rows_done`` then no longer
changes. A track of that frame whose current window needs a row at or beyond
``win_rows_done`` is aborted and, once its fetches in flight have returned, is
unloaded as SKIPPED. The top keeps ``win_rows_frame`` on an ended frame until every
track of it has been unloaded.

A load takes the lowest free context with its first beat, and that context stops
being free two cycles later. ``trk_in_ready`` is registered. It stays high from the
first beat of a load to the last, and otherwise it is high in the cycle after one in
which a context was free, so it can fall only in the cycle after a last beat.

Finished contexts are unloaded one at a time, the lowest first. The tile holds each
beat until it is taken and loads the next one in that cycle, so under a steady
``trk_out_ready`` the beats come in consecutive cycles. A context is freed when its
third beat is loaded for output, in the cycle in which the second beat transfers.
It is therefore free from the cycle in which the third beat is first offered, before
the top has taken that beat, and a low ``trk_in_ready`` rises in the next cycle.

Numbers
-------

This section and ``model/ftk_model.py`` define the results. Where they could be
read two ways, the model decides.

Descriptors and positions:

- A descriptor is 16 INT8 lanes in two's complement, lane i in bits [8i+7:8i].
- A position is Q10.6 unsigned, 16 bits. ``round(p) = (p + 32) >> 6``, half up.
- The interior is x in [3, 124] and y in [3, 92]. ``c0 = clamp(round(p))`` into the
  interior, per axis.
- Pass centers: coarse at ``c0``, fine 1 at ``s``, fine 2 at ``round(p1)``, fine 3 at
  ``round(p2)``. Every center, ``s`` included, is clamped per axis to ``[c0 - 3,
  c0 + 3]`` and then to the interior.
- The window index is ``k = (dy + 3) * 7 + (dx + 3)`` for dx, dy in -3 to 3 (row-major,
  0 to 48).

Coarse pass:

- The hash of a descriptor has 32 bits. For lane i, bit 2i is ``v < 0`` and bit 2i+1 is
  ``|v| >= T``, where ``|v|`` is taken as 8-bit unsigned (``|-128| = 128``) and T is
  HASH_T (0 to 127). The template hash uses the same function and the same T.
- ``h = popcount(hash(descriptor) ^ hash(template))``, 0 to 32. The winner is the
  lowest ``h`` over the 49 positions, ties to the lowest ``k``, and ``s`` is ``c0`` plus
  its offset.
- Dot products ``d = sum t_i * f_i`` (20-bit signed, exact) are also formed in the
  coarse pass. The peak of a pass is the largest ``d`` over its 49 positions.

Fine passes:

- ``ref`` is the peak of the previous pass (the coarse pass for fine 1).
- ``e = (d - ref) >>> SM`` (arithmetic shift, SM 0 to 31), ``z = clamp(e, -128, 128)``
  in Q4.4, ``zi = z >>> 4`` (floor, -8 to 8), ``zf = z & 15``.
- ``w = EXP[zf] << (zi + 8)``, unsigned, 128 to 2^23 (24 bits).
- ``W = sum w`` (30 bits unsigned), ``X = sum w * dx`` and ``Y = sum w * dy`` (32 bits
  signed). The sums do not depend on arrival order.
- ``qx = trunc(X * 64 / W)`` toward zero, likewise ``qy``, with ``|q| <= 192``. The
  numerator needs 38 bits. ``p_k = c_k * 64 + q`` in Q10.6, and ``p3`` is the new
  position. Since ``c_k`` is interior, ``p3`` x lies in [0, 8128] and y in [0, 6080],
  so it always fits the 13-bit fields of the result word.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
k      0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
EXP    128  134  140  146  152  159  166  173  181  189  197  206  215  225  235  245
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``EXP[k]`` is ``128 * 2^(k/16)`` rounded half up. The model derives it in integers
and checks it against this list.

Update and status:

- The final descriptor ``f`` has the highest ``d`` in fine pass 3, ties to the lowest
  ``k``.
- Per lane ``t' = sat8(t + ((f - t) >>> B))`` with ``f - t`` in 9 bits signed, B =
  BLEND (0 to 7) and ``sat8`` clamping to [-128, 127].
- ``conf = clamp(peak3 >>> 8, 0, 255)``.
- ``conf < LOSS`` gives LOST and frees the id. LOSS 0 never loses.
- Age is 8 bits, 0 at START, plus one for every frame that ends OK, saturating at
  255. LOST leaves it unchanged.

Decisions the model settles:

- A track whose DROP flag is set at write-back reports DROPPED with its stored
  state, whatever its passes gave, and is freed.
- Free ids may be taken in any order. The model takes the lowest free id, and the
  bench maps ids through the STARTED words (section Verification).
- A START whose last beat transfers in the same cycle as an accepted ``desc_sof``
  does not join that frame. It joins the next frame of its camera whose
  ``desc_sof`` is accepted in a later cycle.
- FRAME_END words leave in frame order.
- STARTED, REJECTED and FULL words leave in the order of their commands. They may
  interleave with the words of frames.

Status codes are 0 OK, 1 LOST, 2 DROPPED, 3 SKIPPED, 4 STARTED, 5 REJECTED, 6 FULL
and 7 FRAME_END. The result word layout is in the interface note.

Settings
--------

=========  =====  =======  ================================================
setting    bits   reset    use
=========  =====  =======  ================================================
HASH_T     7      16       magnitude threshold of the hash
SM         5      6        shift of the score difference before the exponent
BLEND      3      3        template blend shift
LOSS       8      8        confidence below which a track is lost
=========  =====  =======  ================================================

A SETTINGS word crosses to ``core_clk`` as held data (section Clocks). In the core
it becomes *pending*. At each accepted ``desc_sof`` the pending value is *captured*
for the new frame. The captured value becomes *active*, and drives ``param_*`` to
every tile, only after the last track of the older frame has been written back and
before the first track of the new frame is dispatched (R2-3). Every track of a
frame therefore runs with one setting. Until the first word after a core reset
arrives, the active value is the reset value. The tiles treat ``param_*`` as static
while any track is loaded.

Rate
----

The block must finish one track every 32 cycles on average at full load. Full load
is 512 tracks per frame spread over the map, descriptors always valid, results
always ready, and motion within 3 positions a frame. The requirement is the steady
state: at full load the mean period from one accepted ``desc_sof`` to the next is
at most 16,384 cycles. The bench measures ``FIGURE cycles_per_track`` on its
workload run as the cycles from the first accepted ``desc_sof`` to the last
FRAME_END word, divided by the number of track results. The workload run's figure
also counts the first frame's start and the last frame's tail. The same run
therefore also prints the steady frame period, the mean period from the accepted
``desc_sof`` of frame 1 to that of the last frame, and fails when it is over that
limit. Frame 0 is left out because it starts on an empty pipeline.

A frame is budgeted as follows.

================================================================  ===========
item                                                              cycles
================================================================  ===========
tile fetch slots, 512 tracks x 196 positions over 8 tiles         12,544
band write cycles, 12,288 / 8                                     1,536
frame turnover, rows 0 to 6 of the new frame                      400
total                                                             14,480
allowed, 512 x 32                                                 16,384
================================================================  ===========

The budget leaves out the slots in which a tile holds tracks but none of them can
use the granted bank, because the rows they need are not complete or the bank's
positions are already read. The cycle-level schedule (``python3
model/ftk_schedule.py``, report ``runs/schedule.txt``, record ``runs/schedule.rst``)
measures them. It runs the workload case with the model's own pass centers under
the rules of this specification and gives, per tile and steady frame at
``CONTEXTS`` 6:

================================================================  ===========
item                                                              cycles
================================================================  ===========
fetch slots                                                       12,392
band write cycles                                                 1,536
slots with tracks loaded but no eligible fetch                    1,996
slots with no track loaded                                        254
steady frame                                                      16,178
================================================================  ===========

Over the whole run, from the first ``desc_sof`` to the last write-back of the
2,048 track results, the schedule gives the figures below. The bench's workload
run on the RTL (``FIGURE cycles_per_track``, at 4 and 8 by ``make check-rate``)
stands beside them, with the run's steady frame period divided by 512 (``make
check-rate CHECK_RATE_CONTEXTS="4 6 8"`` at commit 0b4a610):

========  ===============  =============================  ==============  ==============
CONTEXTS  cycles / track   against 65,536 allowed         bench, RTL      steady, RTL
========  ===============  =============================  ==============  ==============
4         32.09            182 over                       32.32           32.25
6         31.71            604 spare                      31.87           31.86
8         32.14            280 over (steady frame 31.83)  31.94           31.99
========  ===============  =============================  ==============  ==============

The workload run's figure is therefore within 32 only at the limit, and over it at
``CONTEXTS`` 4 (section Risks). The steady frame period gives the same verdict, at
16,513.5 cycles with 4 contexts and 16,381.0 with 8. The schedule and the RTL differ
by up to 0.23 cycles per track, in both directions, so only the bench decides. The
remaining loss is the band, which lets only a few tracks per tile run at once, and
the input still stalls about 3,900 cycles a frame.

Fetch pipeline
--------------

Cycles are counted from the tile's issue register (cycle 0). The feeder decides
each SRAM cycle five cycles ahead, as a write cycle for the band writer or as a
read cycle for the tiles. Its rotation counter advances only in read cycles. In read cycle ``r``,
counted over read cycles only, tile ``i`` owns bank ``(r + i) mod 8``. A write cycle
grants no tile and leaves the counter unchanged.

The rotation is held in write cycles because at full input rate the band writer
takes one cycle in eight, the period of the rotation. A counter that ran on
through write cycles would take the same bank from each tile in every write cycle,
and the schedule then needs 44 cycles per track.

=====  ==================================================================
cycle  stage
=====  ==================================================================
-3     feeder grant register drives ``win_slot_valid`` and ``win_slot_bank``
-2     tile grant register
-1     registered eligibility per context
0      tile issue register drives ``win_req_valid`` and ``win_req_addr``
1      top request register beside the feeder
2      address rotator, SRAM address and select registered by the macro
3      SRAM read, data rotator, feeder data register
4      feeder-to-tile wire, ``win_data`` at the tile pins, tile input register
5      first descriptor at the correlation input
=====  ==================================================================

A tile issues in cycle ``n`` only if it was granted in cycle ``n - 3``, and the data
for that request reach its pins in cycle ``n + 4``. Request to first descriptor is 5
cycles against the limit of 7, which leaves two cycles for repeater stages. The
longest request wire, from the upper-left tile, is about 390 um.

The issue loop closes in one cycle: context read, bypass from the same cycle's
update, and the base-address add. The context select is decoded from the
registered eligibility, so only the add follows the read mux and the bypass.

Memories
--------

====================================  ===================  =====  ================
memory                                macro                count  place
====================================  ===================  =====  ================
band buffer, bank ``x mod 8``         ``fakeram_256x128``  8      top, south-west
track template, by id bit 8           ``fakeram_256x128``  2      top, south-east
track state, by id bit 8              ``fakeram_256x64``   2      top, south-east
====================================  ===================  =====  ================

The state word holds position, confidence, age, camera, generation and the next
pointer. The 512 DROP flags are flops apart from it, so a DROP never writes the
state SRAM and a write-back cannot erase a flag. Every macro sits behind
``ftk_sram_256x128`` or ``ftk_sram_256x64``, whose simulation models write plainly
because the kit model ORs writes. The macros have typical timing only, so their
paths carry a 10% derate and every figure that rests on them is an estimate.

Clocks
------

==============  ==============  ========================================================
clock           frequency       loads
==============  ==============  ========================================================
``core_clk``    1.0 GHz         everything except the register file
``cfg_clk``     125 to 200 MHz  the register file and the cfg sides of the crossings
==============  ==============  ========================================================

The clocks are asynchronous. Scan shift runs both at 10 ns with ``scan_en`` high.
The top builds a balanced trunk to the eight tile clock pins, matched to the
tiles' insertion delay, with a skew target of 30 ps at boundary registers. That skew
is taken at each corner between every top register that feeds a tile pin or is fed
by one, and the tile's port registers, which are clocked the tile's insertion delay
after its clock pin. Scan paths are not counted. The trunk is an H-tree of buffers
placed in the channels round the tiles: from the port to the middle column channel
halfway between the tile rows, from there to each row's pin line, along that line to
the two outer column channels, and from each of those to the leaves below its two
tile clock pins. No branch crosses a tile, because the
tiles leave only M6 bands and M7 above them.

Settings cross to ``core_clk`` and status crosses back, each as held data with a
four-phase request and acknowledge, both synchronized by two flops. The source
loads a new word only after it has seen the previous acknowledge fall, and the held
word has no reset, so it never changes under a capture. The cfg side sends the
whole SETTINGS word after its own reset, after every SETTINGS write, and whenever
it sees that the core has no word. The core clears a flag in reset and sets it on
each received word, and the cfg side watches that flag through a synchronizer, so a
core reset of any length leads to one resend. Each crossing path is bounded by
``set_max_delay`` of one ``core_clk`` period, since the data are held for several
cycles of either clock.

A written word reaches the core within 10 ``cfg_clk`` plus 16 ``core_clk`` cycles.
The worst case is a write just after the previous word was taken: the previous
handshake needs about 7 ``cfg_clk`` and 8 ``core_clk`` cycles to complete, and the
new word then needs one ``cfg_clk`` and about 5 ``core_clk`` cycles to be pending.

After a core reset the core side of the status crossing loads its first word only 16
``core_clk`` cycles after the release, because the cfg side may still capture the
request that the reset cut up to two ``cfg_clk`` cycles after it fell. Two
``cfg_clk`` periods must stay shorter than the minimum core reset plus the 16-cycle
status restart (21 ns), which 125 MHz meets with 5 ns to spare.

Resets
------

Each raw reset passes a two-flop synchronizer whose flops have no reset, so both
edges take two clock edges. A fan-out pipeline follows: one stage at the top and,
for ``core_clk``, one more inside each tile. All other flops reset synchronously.
While a domain is in reset its ports accept nothing.

==============  ==============================================================
reset           what it does alone
==============  ==============================================================
``core_rst_n``  Empties the tracker. Tracks, lists, DROP flags, generations,
                band slots and results in flight are cleared, frame numbers
                restart at 0 and the active settings return to reset values. After
                the release the track table is swept to empty in 256 cycles, both
                halves in parallel, before ``seed_ready`` and ``desc_ready`` rise,
                and input is discarded until the next ``desc_sof``. Register
                accesses go on, and the cfg side resends SETTINGS.
``cfg_rst_n``   Restores SETTINGS to its reset value and clears the cfg-side
                status copy. The reset value is sent to the core after the
                release and is captured by the next frame as any write would be.
                Tracks and frames are not touched.
==============  ==============================================================

The minimum asserted length of each reset must let the assertion reach the last
flop of its domain before the release enters the synchronizer, plus one cycle
because the asynchronous edge may be missed by the first synchronizer edge.

- ``core_rst_n``: synchronizer 2, top stage 1 and tile stage 1 give 4 edges, plus 1
  for alignment, so **5 core_clk cycles** (5 ns, one ``cfg_clk`` cycle at 200 MHz).
  The other domain adds nothing: the settings resend is set off by the core-side
  flag, which stays low until a word arrives, however short the reset was, and a
  handshake cut by the reset completes with the word held on the cfg side. The table
  sweep of 256 cycles follows the release and is not part of the reset, but it
  delays the readies, which rise 260 to 300 ``core_clk`` cycles after ``core_rst_n``
  rises.
- ``cfg_rst_n``: synchronizer 2 and the top stage 1 give 3 edges, plus 1, so
  **4 cfg_clk cycles** (20 ns at 200 MHz, 32 ns at 125 MHz). The core side adds
  nothing: it drops its acknowledge when it sees the request fall, and the cfg side
  sends its next word only after it has seen that.

Both minimums also hold when the two resets overlap in any order.

Verification
------------

The self-checking testbench ``tb/ftk_tb.sv`` drives ``ftk_top`` through its ports
only and runs under Verilator. Its twelve runs are selected by ``+test=NAME``.

================  =================================================================
run               covers
================  =================================================================
``workload``      full load, 512 tracks, four frames, model compared, prints
                  ``FIGURE cycles_per_track`` and the steady frame period;
                  repeated on builds with ``CONTEXTS`` 4 and 8 (``make check-rate``)
``edges``         tracks in rows 0 to 5 and 90 to 95 and columns 0 to 5 and 122 to
                  127, centers driven to the window edge, first frame after reset
                  with tracks in the top rows, model compared
``drop``          DROP while the track is in a tile, DROP of a freed id, DROP with
                  a stale generation after the id was reused, model compared
``turnover``      STARTs offered throughout frame turnover, one in the cycle of
                  ``desc_sof``, each track reported exactly once per frame
``early_sof``     early ``desc_sof`` with tracks in flight, including a dispatched
                  track that needs rows the ended frame never delivers (R2-1), and
                  a frame ended after 13 positions behind a complete frame whose
                  tracks still run, with the next ``desc_sof`` taken then (R2-6)
``full_reject``   FULL and REJECTED starts with DROPs behind them, malformed
                  commands, model compared
``core_reset``    core reset alone in mid-traffic, register accesses during it, a
                  stream beat and an access in the first cycle after it
``cfg_reset``     cfg reset alone in mid-traffic, defaults restored and seen by the
                  core, an access in the first cycle after it
``both_resets``   both resets together and apart at their minimum lengths from a
                  random state, and in each cycle of a settings transfer. Then,
                  with ``cfg_clk`` at 6 ns, a minimum core reset in each
                  ``core_clk`` cycle of a ``cfg_clk`` cycle and a STATUS read
``settings``      register map, a SETTINGS write in mid-frame with back-to-back
                  frames, one setting per frame (R2-3), model compared
``cameras``       four cameras in turn with their own maps and tracks (R2-2),
                  model compared
``stalls``        gaps in ``res_ready`` and ``desc_valid``, results model compared
================  =================================================================

``cfg_clk`` runs at 125 to 200 MHz, and the register port, which is specified in
cycles of its own clock, must work across that range. The end of ``both_resets``
uses 6 ns for two reasons. A minimum core reset (5 ns) can then fall between two
``cfg_clk`` edges, and the core must still get SETTINGS back. The even ratio also
keeps both crossings at one phase, where STATUS must still follow the core.

Checks that the ports cannot show (no bank sees two accesses in one SRAM cycle, no
tile requests without a grant, the fetch latency) are assertions in the RTL that
owns them. The tile has its own unit tests, which call the model's
``track_passes(template, position, frame, settings)``.

Case files
~~~~~~~~~~

``python3 model/make_cases.py`` (``make cases``) writes ``tests/cases/<run>/`` for
the seven model-compared runs, byte for byte the same on every run, 7.1 MB in all.
Every file starts with one ``//`` comment line, which ``$readmemh`` skips.

=============  ======  ===================================================================
file           width   lines
=============  ======  ===================================================================
frames.hex     128     descriptors, 12,288 per frame, frames in order
seeds.hex      80      [79:72] before-frame index (0xFF after the last frame), [64]
                       ``seed_last``, [63:0] ``seed_data``; beats of a command are
                       consecutive
meta.hex       32      frames, seed lines, expected words, SETTINGS before frame 0, then
                       one camera per frame, then one SETTINGS value per frame
expect.hex     64      every expected result word
=============  ======  ===================================================================

=============  ======  ==========  ========  ===========================================
case           frames  seed lines  words     content
=============  ======  ==========  ========  ===========================================
workload       4       1,536       2,564     512 tracks, map moving 1 to 3 positions
edges          2       207         209       69 edge tracks, map moving 5 positions
drop           2       1,545       610       48 tracks on camera 0, 464 idle on camera 3
full_reject    1       1,572       545       full table, 3 REJECTED, 4 FULL, malformed
cameras        4       433         284       32 tracks per camera, late STARTs
settings       2       288         275       96 tracks, SETTINGS changes after frame 0
stalls         2       1,264       1,222     384 tracks, DROPs and STARTs between frames
=============  ======  ==========  ========  ===========================================

The bench follows these rules so that its results equal the model's:

- Seed lines of index F are sent after the last descriptor of frame F-1 and before
  the ``desc_sof`` of frame F, without delay. Lines of index 0xFF are sent after the
  FRAME_END word of the last frame.
- A DROP between frames reaches a track of the frame just ended either before or
  after its write-back, and the cases only use the two safe kinds. A track that may
  read only rows 0 to 69 (bucket 63 or less) has been written back before the last
  descriptor is accepted, because row ``r + 16`` cannot be written while a track may
  still read row ``r``, and rows up to 94 are written by then. A track whose coarse
  rows include row 95 cannot finish its coarse pass before the last descriptor,
  and three fine passes of at least 49 fetches each follow, so a DROP sent right
  after it (within the first 8 seed lines) finds it in flight. The
  model refuses any other case.
- Ids and generations in seeds.hex and expect.hex are the model's. Every STARTED
  command of a case has its own position, so the bench pairs each STARTED word with
  the model's by the echoed x and y, and from then on maps that model id and
  generation to the block's. A DROP is translated through the latest STARTED word
  of its model id, with the same generation difference modulo 16, after that word
  has come out.
- When a frame's SETTINGS value differs from the one before, the bench writes it
  during the previous frame, after that frame's ``desc_sof`` and at least 66 ns
  before the next ``desc_sof``.
- Words are compared per frame number as multisets, and STARTED, REJECTED and FULL
  words as a multiset of their own.

Floorplan
---------

Outlines are estimated by cell class, with scan flops at 0.365 um2 and other cells
at 0.10 um2, and are fixed at RTL freeze from the first synthesis counts.

Tile:

- About 4,900 flops, of which 3,360 are the six context entries, and 23,000 other
  cells give 1,790 + 2,300 = 4,090 um2 of cells, or 27,900 cells.
- At 52% utilization the core is 7,860 um2. At 1.2:1 that is 97 x 81 um.
- Signal pins sit on the south edge on M5, with the clock pin at its middle. Data
  flows north from the pins through the input registers, hash and correlation to the
  context file, with correlation on one side of it and soft-argmax on the other.
- The context file sits in a fence of at most half the tile (3,930 um2). It must
  hold 1,230 um2 of context flops plus their read multiplexers, and its placement
  density is capped. The placement report gives the region's area and its longest
  read-port net.
- Routing uses M1 to M6.

Top:

=============================================  ===========
item                                           area (um2)
=============================================  ===========
8 tiles of 97 x 81 um                          62,900
10 ``fakeram_256x128`` of 16.72 x 84 um        14,050
2 ``fakeram_256x64`` of 16.72 x 42 um          1,400
15,000 cells, 1,200 of them flops              1,820
sum                                            80,170
at 53% utilization                             151,300
=============================================  ===========

At 1.6:1 the top is 492 x 307 um. The flop count of the top is the least certain
line, since the bucket heads alone may take a few thousand flops. Every 1,000 flops
more add about 0.5% to the outline, which the first synthesis count settles.

- North: the tiles in 4 columns by 2 rows, all unflipped, with 12 um channels, about
  424 x 174 um.
- South-west: the band buffer as four mirrored pairs whose pins face a shared 20 um
  channel (4 x (2 x 16.72 + 20) = 214 by 84 um), beside the band writer and the
  ``desc_*`` pins on the west edge.
- South-middle: feeder rotators and dispatcher on the axis of the tile array, so
  that the eight buses have similar lengths, and the register file by the ``cfg_*``
  pins on the south edge.
- South-east: the track table macros as two mirrored pairs beside the ``seed_*`` and
  ``res_*`` pins on the east edge.
- Buses to the upper tile row run north on M7 over the lower row and drop into the
  channel between the rows.
- The SRAM inputs need about 50 ps of hold at every corner, so room is left beside
  each pin channel for hold buffers. They are counted in the top's 15,000 cells.

The top uses M1 to M7 for signals, and M8 and M9 carry only power.

Frozen outlines
~~~~~~~~~~~~~~~

At RTL freeze the outlines follow from the synthesized netlists and the required
utilizations. The core area is the cell area after the scan swap, plus the tiles
and SRAMs at their outlines, divided by the utilization. The core height is the
nearest whole number of 0.270 um rows at the aspect ratio, the width the next whole
number of 0.054 um sites, and the die adds the margin on every side (1.08 um for
the tile, 5.4 um for the top).

=======  ==========  ============  ====  ======  ===================  ==========  ===================  ==========
level    cell area   tiles, SRAMs  util  aspect  core (um)            core (um2)  die (um)             die (um2)
=======  ==========  ============  ====  ======  ===================  ==========  ===================  ==========
tile     5,234.9                   52%   1.2     109.998 x 91.530     10,068.1    112.158 x 93.690     10,508.1
top      8,891.0     99,513.9      53%   1.6     572.184 x 357.480    204,544.3   582.984 x 368.280    214,701.3
=======  ==========  ============  ====  ======  ===================  ==========  ===================  ==========

Cell and macro areas are in um2. The tile's figures are those of the frozen RTL
(run rtl_tile_3), and equal those of the routed tile route_tile_2 to the site. The
top's are those of place_top_3 (RTL 1d55816). From the freeze on, the flow takes
these die and core boxes as fixed numbers in each level's settings, and the
floorplan check holds the placed design to them to the database unit. The frozen
RTL adds a few registers to the top (set and rotation copies, reset copies), which
raise its starting utilization a little above 53% rather than move its outline. The tiles and SRAMs count 8 x 10,508.1 um2 and
10 x 1,404.5 + 2 x 702.2 um2. The tile is about 30% larger than the estimate above
because it has 35,558 cells at ``CONTEXTS`` 6 rather than 27,900, and the top about
35% larger because its own logic is 61,967 cells rather than 15,000.

M6 over the tiles
~~~~~~~~~~~~~~~~~

The top keeps one M6 track in three over each tile for its buses. M6 is horizontal
with a 64 nm pitch, so the tile's 93.690 um hold 1,464 tracks, and the top keeps at
least 488 of them. The tile's M6 straps come in VDD and VSS pairs on a 5.4 um
pitch, and a band of 29 tracks (1.856 um) is reserved midway in each of the 17 gaps
between pairs, which gives 493 tracks or 33.7% of the height. The gaps below the
first pair and above the last are too narrow for a band. Interleaved reservation
would leave 0.160 um between reserved wires, so the tile's M6 straps could be only
0.032 um wide. With bands, the straps keep their full 0.288 um width.

Power
-----

The top's mesh is on M8 and M9 and reaches each tile's M6 straps through M7 vias.
It is fed at bump-pitch points on the M9 straps, not over every strap. The tile
grid runs from the M1 rails through its M5 and M6 straps.

The bumps of each rail sit on a 43.2 um grid, and the two rails' grids are offset
by half a pitch and centred together on the core, so that on the frozen outline each rail has a row
and a column of bumps within 27.5 um of each edge of the core. The M8 and M9 straps are 1.6 um wide and repeat every 10.8 um.
Three straps of a rail in four have no bump, and their current runs sideways on M8
to one that has. With straps every 21.6 um that path was 20 um long under the east
table SRAM, and VSS dropped 1.85% there (route_top_1). Straps wider than 1 um need
1.0 um between them.

Static IR drop must stay within 2.5% of the supply per rail, counting 4 mW per
``fakeram_256x128`` and 2.5 mW per ``fakeram_256x64`` (45 mW for the twelve). Tile
and top drops add, so the limit is shared as 0.8% inside a tile and 1.7% at the top.
Sign-off gives M9 its sheet resistance, so the top keeps the larger share. Logic
power is taken from the activity of the workload run.

Threshold voltages
------------------

Synthesis maps to regular-Vt cells. Timing repair may use LVT cells freely and
SLVT cells up to 28% of the cells at each level, counted separately for the tile
and for the top's own cells.

RTL freeze
----------

The RTL is frozen. Its last changes came from reports: the top's first placement
(the list heads read through a decoded select with one bucket index per set, one
data rotation per tile, and reset copies kept apart) and the tile's sign-off run
(registers of unpacked arrays and of a ROM that synthesis renamed). A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

The top's global-route timing at the slow corner then failed on paths from the
stream ports into deep logic and on two registers that selected wide data, and the
top's RTL changed as follows:

- The band writer and the seed decoder register each accepted beat in an input
  stage and decode it a cycle later. No input port reaches a clock-gate enable,
  and only a few gates follow a port into the ready registers, which look one
  beat further ahead.
- The result queue feeds two output registers that are read in turn, so
  ``res_ready`` moves only the read side. The queue holds three words, and five
  words wait behind ``res_valid`` as before.
- The write-back's tile choice has one copy per byte of the unload data, and the
  band writer's buffer select one copy per 32 bits of each SRAM's write data.

At the ports, ``desc_ready`` follows the same rule as before, judged on the state
after the staged beat, except that it rises one cycle later when a held first
beat's release is allowed only in its own cycle. ``seed_ready`` falls in the same
cycle after a ``desc_sof`` as before and rises one cycle later after each command.
The workload run still gives 31.97 cycles per track.

The top's clock-tree stage in the fixed-outline run (route_top_3, ``4_4_cts``) then
failed setup at the slow corner on 78 endpoints, 77 of them on paths from a tile's
``trk_in_ready`` into the walker. The worst, at -189.6 ps, leaves tile 0 at 888 ps
(clock pin at 307 ps and the tile view's 581 ps clock-to-output) and passes 14
cells into ``trk_in_valid``, the first five of them buffers on the wire down from
the upper tile row. The walker used the live ready to advance its beat count and
state and to load the beat data. The dispatcher changed:

- The three beats of a load go out in consecutive cycles, and the walker no longer
  reads the live ``trk_in_ready``. Only the registered copy from which the tile is
  chosen takes it.
- A tile holds ``trk_in_ready`` high from the first beat of a load to the last, and
  a context stops being free two cycles after it takes a first beat. Ready can
  therefore fall only in the cycle after the last beat of a load. It rises two
  cycles after an unload frees a context.
- The walker chooses its next tile at least three cycles after the last beat of a
  load, from readies registered one cycle late, so it always sees that fall. The
  chosen tile then takes each beat in the cycle it is offered.

Assertions in the dispatcher check both rules in every bench run: a tile takes
every beat offered to it, and its ready falls only in the cycle after a last beat.
``make checks-bad`` breaks each rule once, with a tile that lowers ready for a cycle
after the first beat and with a walker that takes every tile as ready. Loads keep
their cycles, so the ports see no change, and the workload run gives 31.97 cycles
per track (fn_ready). In the top's synthesis (synth_ready) a tile's ready now
reaches only the eight ``ready_seen`` registers, through one gate, where before it
reached 85 registers through up to eight cells.

The tree stage of that RTL (cts_top_4) failed setup at the slow corner by 27.1 ps,
nine of its ten worst paths from a tile's ``trk_out_valid`` through the write-back's
eight-way tile select into its beat count, state, ``trk_out_ready`` registers and
beat clock-gate enables (17 cells). The write-back changed in the same way:

- A tile loads its next beat in the cycle its current one is taken, so under a
  steady ready the three beats of an unload come in consecutive cycles. The
  write-back raises ready only for a tile whose valid it registered a cycle
  earlier, and takes a beat in every cycle of that ready without reading the live
  ``trk_out_valid``.

An assertion in the write-back checks in every bench run that a tile offers a beat
in every cycle of its ready, and ``make checks-bad`` breaks it once with a tile that
lowers valid for a cycle after each beat taken. The ports see no change, and the
workload run gives 31.97 cycles per track (fn_wb).

The workload run with 8 contexts per tile (``make check-rate``) then missed the
rate, because each track waited in a context for its own row. The dispatcher now
sends bucket ``y`` once row ``y - 1`` is complete, a change of one comparison. The
tiles fetch only complete rows, so the results and the ports' rules are unchanged,
and the rate figures are those of section Rate.

Risks
-----

- **Rate.** The bench's workload run gives 32.32, 31.87 and 31.94 cycles per
  track at ``CONTEXTS`` 4, 6 and 8 against 32 (section Rate). ``CONTEXTS`` 4
  misses by 1.0%, and 6 and 8 meet the limit with 0.4% and 0.2% to spare. With 4
  the contexts limit the rate: the walker waits for a free context most of the
  time, and the few loaded tracks often have no use for the granted bank. The
  bench measures the rate at ``CONTEXTS`` 6, and ``make check-rate`` at 4 and 8.
- **Buses over the context file.** The read muxes and bypass drive the 128-bit
  template into correlation and the state into soft-argmax, with a third of M6
  taken by the top. The fence keeps the file compact, R2 and R3 leave on opposite
  sides toward their consumers, and density inside the fence is capped. The
  placement report gives the region's area and longest read-port net.
- **One-cycle issue loop.** Covered by the registered eligibility (section Fetch
  pipeline) and checked in tile timing.
- **Fetch latency.** The table above, with first-placement wire delays checked at
  the slow corner before other timing work.
- **Typical-only SRAM timing.** A 10% derate on macro paths, and figures on them are
  marked as estimates.

Later cases
-----------

Four cases were found after the review of the design plan and are part of this
specification. The first three came from working cases through the design, the
fourth from the cycle-level schedule.

- **R2-1, a frame that ends early while a dispatched track needs rows it will not
  get.** The band writer raises ``win_rows_final`` for the ended frame. A tile whose
  track needs a row at or beyond ``win_rows_done`` of a final frame aborts it and
  returns SKIPPED. The top keeps the stored state and template and lists the track
  for the next frame of its camera.
- **R2-2, camera identity.** ``desc_camera`` comes with ``desc_sof``. Lists are kept
  per camera, a frame walks only its camera's lists, and a finished track goes to
  the next-frame list of its own camera. Result words carry no camera, since the
  frame number identifies the frame.
- **R2-3, settings per frame.** A captured setting becomes active only after the
  older frame's last write-back and before the new frame's first dispatch, so two
  overlapping frames never share a tile under different settings.
- **S-1, rate lost to write cycles and to the band.** With a rotation that ran on
  through write cycles, each tile lost the same bank in every write cycle, and
  dispatching bucket ``y`` only with rows ``y - 3`` to ``y + 3`` complete kept few
  tracks in the tiles. The rotation now advances only in read cycles (section
  Fetch pipeline) and bucket ``y`` is dispatched once row ``y - 1`` is complete
  (section Data flow), so each track loads while its own row arrives.
