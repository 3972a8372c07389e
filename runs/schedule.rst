Rate schedule of the workload
=============================

We ran ``python3 model/ftk_schedule.py``, the cycle-level schedule of the band
writer, band slots, feeder grants, dispatcher and tile contexts, on the workload
case: four frames of 512 tracks, descriptors always valid and results always
ready. Pass centers come from the reference model, so every track reads the rows
and banks that it reads in the bench. The full report is ``runs/schedule.txt``.

The rate budget of the specification (section Rate) gives 14,480 cycles a frame
(28.3 per track) against the limit of 16,384 (32 per track). The schedule does not
reproduce it.

Bank rotation locked to the write cycles
----------------------------------------

With the specified rules the schedule needs 43.4 to 44.1 cycles per track at every
``CONTEXTS`` value, and the input stalls for about 10,000 cycles a frame::

  rules           CONTEXTS  run cyc  run /trk    frame frame/trk    fetch    write  idle ctx idle empty in stall
  specified              6    90385     44.13    22648     44.23    12359     1536      7345       1407    10360

At full input rate the band writer takes one SRAM cycle in every eight, and the
bank rotation also has a period of eight, so tile i loses the same bank
``(t_w + i) mod 8`` in every write cycle. Nearly every window uses seven of the
eight banks, so most contexts end each pass waiting for that one bank. They get it
only when an input stall shifts the phase of the writes, which happens because
those same tracks hold their band rows. Most of the lost slots are counted as
``idle ctx`` (a tile with contexts but none eligible in the granted bank).

The fix is to advance the rotation counter only in SRAM cycles that are granted to
tiles. The feeder commits each write cycle five cycles ahead, so it knows when to
hold the counter. Every tile then sees all eight banks in turn. This alone gives
34.2 to 34.6 cycles per track.

Band-limited concurrency
------------------------

With the rotation fixed, the tiles still hold only 2.6 to 2.7 tracks each on
average, whatever ``CONTEXTS`` is, because a band slot is reused only after every
track of the 13 buckets around its row has finished. A track is dispatched when
its coarse rows (y-3 to y+3) are complete, and most fine passes then wait two or
three more rows for rows y+4 to y+6. The input stalls about 5,400 cycles a frame.

Dispatching bucket y once row y is complete lets the coarse pass start on its
upper rows while the lower ones arrive. The tile issue stage already holds any
fetch of an incomplete row, and dispatch stays in row order, so the argument
against deadlock is unchanged. This brings the run to 31.8 to 32.3 cycles per
track.

=====================  ========  =================  =================
rules                  CONTEXTS  cycles per track   steady frame
=====================  ========  =================  =================
specified              4         43.76              22,778
specified              6         44.13              22,648
specified              8         43.42              22,350
rotation fixed         4         34.21              17,640
rotation fixed         6         34.62              17,837
rotation fixed         8         34.62              17,837
rotation, dispatch y   4         32.26              16,452
rotation, dispatch y   6         31.79              16,266
rotation, dispatch y   8         32.00              16,312
=====================  ========  =================  =================

Cycles per track run from the first ``desc_sof`` to the last write-back of the
fourth frame, which is close to the bench measure (it stops at the last frame-end word). The steady frame is the input start of
frame 1 to that of frame 3, divided by two.

The rate is therefore not met with the specified rules, and it is met only at the
limit, without margin, with both changes (32.26 at ``CONTEXTS`` 4 is over it). Both
changes alter rules that the RTL follows, the feeder rotation and the dispatch
condition, so they are listed as an open risk in the specification and are not
applied to it yet. The remaining loss is the band. Per tile and steady frame, with
both changes and ``CONTEXTS`` 6, the 16,266 cycles split into 12,402 fetches, 1,536
write cycles, 1,885 cycles with contexts but no eligible fetch and 442 cycles with
no context, against the budget's 12,544, 1,536, an unlisted slot loss and 400.

What the schedule leaves out
----------------------------

- Result back-pressure, seed traffic and START blocking at turnover.
- Contention for the two dividers of a tile. The pass gap is a fixed 25 cycles.
- The list walk and table reads beyond a fixed 3 cycles per dispatched track, and
  write-back beyond one 3-cycle server for all tiles.
- Wire and SRAM timing beyond the fixed latencies listed at the head of the
  report, and the eligibility registers, which are folded into the 5-cycle row
  visibility.
- Other track layouts. Only the workload case was run.
- Inefficiency of the tile RTL beyond the issue rule. With every row present and
  no write cycles, this schedule's tiles use 91.3% of their slots at ``CONTEXTS`` 6
  (64 tracks per tile). The tile unit test (``tests/unit/tile/run.sh``, its loaded
  case of 64 tracks at ``CONTEXTS`` 6) measures 87.4% on the RTL, so the schedule is
  optimistic by about 4% of tile throughput.
