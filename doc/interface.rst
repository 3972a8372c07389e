Jargeau-FTK interface
=====================

``ftk_top`` takes one dense descriptor map per camera frame on ``desc_*``, seed
commands on ``seed_*``, and returns one result word per tracked keypoint and frame
on ``res_*``. Settings and status are reached through a request and acknowledge
register port on ``cfg_clk``. Everything except the register port runs on
``core_clk``. This note gives what is seen at the ports. The arithmetic of a track
is defined in the specification (section Numbers) and by ``model/ftk_model.py``,
which is bit-exact.

Ports
-----

=================  =====  =====  ========  ====================================================
port               dir    width  clock     use
=================  =====  =====  ========  ====================================================
``core_clk``       in     1                1.0 GHz
``cfg_clk``        in     1                125 to 200 MHz, asynchronous to ``core_clk``
``core_rst_n``     in     1      async     active low, synchronized inside
``cfg_rst_n``      in     1      async     active low, synchronized inside
``desc_valid``     in     1      core      descriptor stream
``desc_ready``     out    1      core
``desc_data``      in     128    core      16 INT8 lanes, lane i in bits [8i+7:8i]
``desc_sof``       in     1      core      marks position 0 of a frame
``desc_camera``    in     2      core      camera of the frame, read with ``desc_sof``
``seed_valid``     in     1      core      seed commands
``seed_ready``     out    1      core
``seed_data``      in     64     core
``seed_last``      in     1      core      last beat of a command
``res_valid``      out    1      core      result words
``res_ready``      in     1      core
``res_data``       out    64     core
``cfg_req``        in     1      cfg       register request
``cfg_write``      in     1      cfg       1 write, 0 read
``cfg_addr``       in     8      cfg       word address
``cfg_wdata``      in     32     cfg
``cfg_ack``        out    1      cfg       one cycle per request
``cfg_rdata``      out    32     cfg       valid with ``cfg_ack``
``scan_en``        in     1                shift enable
``scan_in``        in     24               chains 0..15 in the tiles (tile i: 2i, 2i+1), 16..22 top ``core_clk``, 23 ``cfg_clk``
``scan_out``       out    24
=================  =====  =====  ========  ====================================================

The three streams use valid/ready. A beat transfers in a cycle in which both are
high. A source keeps its data and valid stable until the beat transfers.

Descriptor input
----------------

A frame is 12,288 beats in raster order (x fastest, 128 by 96 positions). The beat
of position 0 carries ``desc_sof`` and, on ``desc_camera``, the camera whose tracks
the frame serves. ``desc_camera`` is ignored on other beats. Frames are numbered by
accepted ``desc_sof`` beats, modulo 64, and the first frame after a core reset is
frame 0.

- After a core reset, beats are accepted and discarded until the first ``desc_sof``.
- After position 12,287 of a frame, beats without ``desc_sof`` are accepted and
  discarded.
- ``desc_ready`` may fall at any time. It falls whenever the band buffer has no
  slot for the next row because tracks that may read the row in that slot have not
  finished. At full load this holds the input for about a quarter of each frame.
  The block is required to finish one track every 32 cycles at full load, and the
  specification (section Rate) defines the load and gives the figures reached.

Seed commands
-------------

A command is one or more beats, and ``seed_last`` marks its last beat.

START (3 beats):

====  =========  =============================================
beat  bits       field
====  =========  =============================================
0     [63:62]    opcode ``2'b01``
0     [61:60]    camera
0     [59:32]    unused, should be 0
0     [31:16]    y, Q10.6
0     [15:0]     x, Q10.6
1     [63:0]     template lanes 0 to 7 (template bits [63:0])
2     [63:0]     template lanes 8 to 15; ``seed_last`` = 1
====  =========  =============================================

DROP (1 beat, ``seed_last`` = 1): [63:62] opcode ``2'b10``, [12:4] id, [3:0]
generation. Other bits are ignored.

A beat sequence with any other opcode, or whose ``seed_last`` is not on the last beat
of its opcode (a START of one, two or four beats, a DROP of two), is consumed up to
and including its ``seed_last`` beat and has no effect and no result.

Every well-formed START gives exactly one result word:

- REJECTED when x >= 8192 or y >= 6144 (outside the map).
- FULL when all 512 ids are live.
- Otherwise STARTED. The block takes a free id, keeps its current generation,
  stores the position, confidence 0, age 0, the camera and the template, and the
  track joins the next frame of its camera whose ``desc_sof`` is accepted in a later
  cycle than the START's last beat.

The order in which free ids are taken is not specified. The host learns the id and
generation of a track only from its STARTED word.

A DROP whose id is live and whose generation equals the track's generation flags
the track. Any other DROP is ignored, including a DROP of a free id whatever its
generation. A flagged track is freed with a DROPPED result at the first of its next
list walk or its next write-back. A flagged track gives DROPPED also when its frame
ends before it is dispatched. Freeing an id (DROPPED or LOST) advances its
generation by one, modulo 16, and clears its flag, so a DROP that still names the
old generation after the id was taken again is ignored.

Result words
------------

=========  =====================================================================
bits       field
=========  =====================================================================
[63:55]    id
[54:51]    generation
[50:45]    frame number
[44:42]    status
[41:34]    age
[33:26]    confidence
[25:13]    y, Q7.6 (the low 13 bits of the Q10.6 value)
[12:0]     x, Q7.6
=========  =====================================================================

=====  ===========  =======================================================================
code   status       fields
=====  ===========  =======================================================================
0      OK           new position, confidence, age after the increment
1      LOST         new position, confidence (below LOSS), age unchanged; the id is freed
2      DROPPED      stored position, confidence and age; the id is freed
3      SKIPPED      stored position, confidence and age; the track stays listed
4      STARTED      id, generation, frame 0, age 0, confidence 0, the START's x and y
5      REJECTED     id 0, generation 0, frame 0, age 0, confidence 0, the START's x and y
6      FULL         as REJECTED
7      FRAME_END    id 0, generation 0, the frame number, x = count of words of that frame
=====  ===========  =======================================================================

The stored position, confidence and age are those the track had before the frame.
The words with status 0 to 3 carry the frame in which the track was walked. A frame
walks every live track of its camera that was started before its ``desc_sof`` (see
Frame turnover below) or finished an earlier frame without being freed, and each
such track gives exactly one of these words in that frame. FRAME_END counts these
words, follows every one of them, and may leave before the frame's last descriptor
is accepted. The FRAME_END words of successive frames leave in frame order. STARTED,
REJECTED and FULL words leave in the order of their commands, but may interleave
with the words of frames.

A track finishing OK keeps its new position and template and its age increases by
one, saturating at 255. A track flagged by a DROP gives DROPPED whatever its passes
gave.

The result port carries one word per cycle. Up to five words wait behind ``res_valid``
(two output registers and a queue of three), and ``res_valid`` stays high while
``res_ready`` is high and words are waiting. After a stall long enough to fill them,
the five waiting words therefore leave in five consecutive cycles once ``res_ready``
rises.

Register port
-------------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable
and holds them until it samples ``cfg_ack`` high. ``cfg_ack`` is high for exactly one
cycle per request, in the cycle after the request is first seen. For a read,
``cfg_rdata`` is valid in the ``cfg_ack`` cycle, and it is 0 for a write. The host
may keep ``cfg_req`` high for a next request with new fields from the cycle after
the acknowledge. Writes to read-only or unmapped addresses are ignored, reads of
unmapped addresses return 0, and both are acknowledged.

=======  ==========  ======  ===========================================  ===============
addr     name        access  fields                                       reset
=======  ==========  ======  ===========================================  ===============
0x00     ID          RO      ``32'h4654_4B01``
0x01     SETTINGS    RW      [6:0] HASH_T, [12:8] SM, [18:16] BLEND,      ``32'h0803_0610``
                             [31:24] LOSS; other bits read 0
0x02     STATUS      RO      [15:0] early-frame count (saturating),       0
                             [21:16] number of the last frame started,
                             [31:22] live tracks (ids taken, 0 to 512)
=======  ==========  ======  ===========================================  ===============

The reset value of SETTINGS is HASH_T 16, SM 6, BLEND 3 and LOSS 8. A read of
SETTINGS returns the last value written, which may not yet be in use.

Settings reach the core as a whole word. A written value becomes pending in the
core no later than 10 ``cfg_clk`` cycles plus 16 ``core_clk`` cycles after the
write's ``cfg_ack`` (66 ns with ``cfg_clk`` at 200 MHz, 96 ns at 125 MHz). When
several writes fall within that time, only the last is certain to arrive. Each
frame uses the value that is pending when its ``desc_sof`` is accepted, for every
one of its tracks, so:

- a frame whose ``desc_sof`` was accepted before the write's request was raised uses
  the old value,
- a frame whose ``desc_sof`` is accepted more than that time after the ``cfg_ack``
  uses the new value,
- a frame in between uses one of the two, the same for all its tracks.

STATUS is a copy of core state that is refreshed continuously. A read returns a
value that the core held no more than 20 ``cfg_clk`` cycles before the ``cfg_ack``.
A ``desc_sof`` beat that waits behind an unfinished frame is counted in
STATUS[21:16] when its frame starts, no later than when ``desc_ready`` rises after
that beat.

Resets
------

The two resets are independent. While a domain is in reset its ports accept
nothing: ``desc_ready``, ``seed_ready`` and ``res_valid`` are low during a core reset
and ``cfg_ack`` is low during a cfg reset. Each reset input passes a two-flop
synchronizer and a fan-out pipeline, so the ports follow its edges by 3 to 4 cycles
of their clock. The minimum asserted length of each reset is derived in the
specification (section Resets).

==================  ===========================================================================
reset               effect at the ports
==================  ===========================================================================
``core_rst_n``      Every track, list, flag and result in flight is discarded, with no
                    FRAME_END for an unfinished frame. Generations return to 0 and the next
                    accepted ``desc_sof`` is frame 0. After the release the track table is
                    swept (256 cycles), and ``desc_ready`` and ``seed_ready`` rise between
                    260 and 300 ``core_clk`` cycles after ``core_rst_n`` rises. Register
                    accesses complete throughout. STATUS keeps its last value until the core
                    sends a new one, in which the early-frame count and the frame number
                    restart at 0. The core receives the current SETTINGS register value
                    again before ``desc_ready`` rises.
``cfg_rst_n``       SETTINGS returns to its reset value, which the core receives within the
                    bound above after the release. STATUS reads 0 until refreshed, at most
                    10 ``cfg_clk`` cycles after ``cfg_rst_n`` rises. Tracks and frames go
                    on. A request held through the reset is acknowledged after it.
==================  ===========================================================================

A beat offered in the first cycle after a reset ends waits for its ready and
transfers normally. A register request raised in the first cycle after
``cfg_rst_n`` rises is acknowledged once the synchronized reset has ended.

Where requests meet
-------------------

The cases below are those in which two requests can reach one id, list, slot or
setting at once. Each gives the outcome, or says that the order is free and what
holds either way.

**START, DROP and write-back of one id.** A START can only take an id that is free,
so it never meets a live track of that id. When a write-back frees an id in the
cycle in which a START takes one, the START may or may not take that id, and if it
does it gets the advanced generation. A DROP naming the old generation is ignored
in both cases.

**DROP against a track in flight.** The DROP flag is held apart from the stored
state, so a write-back cannot erase it. A DROP whose beat transfers at least 18
``core_clk`` cycles before the track's result word of a frame is first offered on
``res_data``, with ``res_ready`` high through those cycles, gives DROPPED with the
stored state in that frame. A DROP that transfers later may instead be seen at the
track's next walk, so that the track gives its normal result in this frame and
DROPPED in the next frame of its camera. When the normal result is LOST the id is
freed and the late DROP is ignored. Either way the track gives exactly one word per
frame.

**Frame turnover and STARTs.** A first beat may still transfer in the cycle in which
a ``desc_sof`` is accepted and in the next. From the second cycle after it until that
frame's walk has begun, at least two cycles and not before the older frame's lists
have been walked, ``seed_ready`` is low for the first beat of any command, START or
DROP, and the beats of a command already begun still transfer. A START whose last
beat transfers in the same cycle as a ``desc_sof``, or later, joins the frame after
that one (the next frame of its camera).

**Interleaved results of consecutive frames.** Words of frame F+1 may leave before
the FRAME_END of frame F. No words of frame F leave after its FRAME_END, and at most
two frames have words outstanding at once.

**Register writes in mid-frame.** A SETTINGS write never changes the setting of a
frame whose ``desc_sof`` was already accepted. The frame that first uses it follows
the three rules of the section Register port.

**Early desc_sof.** A ``desc_sof`` in place of any of positions 1 to 12,287 of a
frame ends that frame. The incomplete group of eight positions in progress is
dropped, the early-frame count in STATUS increases by one, and the ``desc_sof`` beat
is position 0 of the next frame. ``desc_ready`` may be low before or after that beat
until every dispatched track of the ended frame has finished. Tracks of the ended
frame that were not yet dispatched and carry no DROP flag give SKIPPED and keep
their state.

**Early desc_sof behind an unfinished frame.** When the frame before the ended one
still has tracks in flight, the ended frame is walked only after that frame's last
write-back and FRAME_END. ``desc_ready`` then stays low after the ``desc_sof`` beat
until the ended frame's FRAME_END has been formed as well. No more than two frames
have tracks listed or in flight, and the newest waits in its ``desc_sof`` beat.

**A frame ended early with a dispatched track that needs undelivered rows.** The
track is aborted in its tile and gives SKIPPED in the ended frame, keeping its
stored position, template, confidence and age, and it is listed for the next frame
of its camera. A dispatched track whose rows were all delivered finishes normally.
Whether a track was dispatched when the frame ended depends on timing, so a track
whose rows were all delivered may give either SKIPPED or its normal result.

**Camera lists.** Each camera has its own lists. A frame walks only the tracks of
the camera given with its ``desc_sof``, a finished track is listed for the next frame
of its own camera, and a DROP flag waits for the track's next walk in a frame of that
camera. Result words carry no camera, since the frame number identifies the frame.

**Settings application.** A pending value is captured at each accepted
``desc_sof`` and becomes active only after the last track of the older frame has
been written back and before the first track of the new frame is dispatched. Every
track of one frame therefore runs with one setting, even when two frames overlap in
the tiles.
