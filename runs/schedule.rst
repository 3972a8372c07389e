Rate schedule of the workload
=============================

``python3 model/ftk_schedule.py`` ran, the cycle-level schedule of the band
writer, band slots, feeder grants, dispatcher and tile contexts, on the workload
case: four frames of 512 tracks, descriptors always valid and results always
ready. Pass centers come from the reference model, so every track reads the rows
and banks that it reads in the bench. Each rule set was run at ``CONTEXTS`` 4, 6
and 8. The full report is ``runs/schedule.txt``.

The default rule set, ``current``, follows the specification (sections Data flow
and Fetch pipeline):

- The feeder's rotation advances only in read cycles. In read cycle ``r``, counted
  over read cycles only, tile ``i`` owns bank ``(r + i) mod 8``, and a write cycle
  grants no tile.
- Bucket ``y`` is dispatched once row ``y - 1`` of its frame is complete. The
  tile's issue stage holds fetches of rows that are not yet complete.

Three earlier rule sets are kept in the report as the before figures. ``row_y``
dispatches bucket ``y`` once row ``y`` is complete (section Band-limited
concurrency), the rule that first met the budget. ``earlier``
lets the rotation run on through write cycles and dispatches bucket ``y`` once rows
``y - 3`` to ``y + 3`` are complete. ``earlier_rotation_held`` changes only the
rotation.

Rotation locked to the write cycles
-----------------------------------

With the earlier rules the schedule needs 43.4 to 44.1 cycles per track at every
``CONTEXTS`` value, and the input stalls for about 10,000 cycles a frame::

  rules                  CONTEXTS  run cyc  run /trk   spare    frame frame/trk    fetch    write  idle ctx idle empty in stall
  earlier                       6    90385    44.133  -24849    22648     44.23    12359     1536      7345       1407    10360

At full input rate the band writer takes one SRAM cycle in every eight. A rotation
that also advances in write cycles has the same period, so tile ``i`` loses the same
bank in every write cycle. Nearly every window uses seven of the eight banks, so
most contexts end each pass waiting for that one bank, and they get it only when an
input stall shifts the phase of the writes. Most of the lost slots show as
``idle ctx`` (a tile with contexts but none eligible in the granted bank).

Holding the rotation in write cycles lets every tile see all eight banks in turn.
The feeder commits each write cycle five cycles ahead, so it knows when to hold
the counter. This alone gives 34.2 to 34.6 cycles per track.

Band-limited concurrency
------------------------

With the rotation held but the earlier dispatch rule, the tiles hold only 2.6 to
2.7 tracks each on average, whatever ``CONTEXTS`` is. A band slot is reused only
after every track of the 13 buckets around its row has finished, and a track
dispatched with rows ``y - 3`` to ``y + 3`` complete then waits two or three more
rows for the lower rows of its fine passes. The input stalls about 5,400 cycles a
frame.

Dispatching bucket ``y`` once row ``y`` is complete lets the coarse pass start on its
upper rows while the lower ones arrive. Dispatch stays in row order and the band
protection is unchanged, so the argument against deadlock still holds::

  rules                  CONTEXTS  run cyc  run /trk   spare    frame frame/trk    fetch    write  idle ctx idle empty in stall
  row_y                         4    66078    32.265    -542    16452     32.13    12391     1536      2084        442     4164
  row_y                         6    65109    31.792    +427    16266     31.77    12402     1536      1885        442     3978
  row_y                         8    65542    32.003      -6    16312     31.86    12368     1536      1961        446     4024

Dispatch a row earlier
----------------------

On the RTL the bench's workload run gave 32.44, 31.97 and 32.06 cycles per track
at ``CONTEXTS`` 4, 6 and 8 with the row ``y`` rule (``make check-rate``, own checks
record, section Rate at 4 and 8 contexts). With 8 contexts only about five were
loaded, since each track waited for its own row. Dispatching bucket ``y`` once row
``y - 1`` is complete loads a track while its row arrives. The schedule and the
bench then give::

  current                       4    65718    32.089    -182    16396     32.02    12415     1536      2168        278     4108
  current                       6    64932    31.705    +604    16178     31.60    12392     1536      1996        254     3890
  current                       8    65816    32.137    -280    16298     31.83    12328     1536      2051        383     4010

  bench (RTL, commit d7e3e86)   4: 32.32   6: 31.87   8: 31.94

The schedule reads 8 as worse and the bench as better, so the two differ by up to
0.23 cycles per track in both directions. Only the bench decides.

Before and after
----------------

=========================  ========  =================  ============  ============
rules                      CONTEXTS  cycles per track   spare cycles  steady frame
=========================  ========  =================  ============  ============
earlier (before)           4         43.76              -24,075       22,778
earlier (before)           6         44.13              -24,849       22,648
earlier (before)           8         43.42              -23,382       22,350
earlier, rotation held     4         34.21              -4,520        17,640
earlier, rotation held     6         34.62              -5,359        17,837
earlier, rotation held     8         34.62              -5,371        17,837
row y                      4         32.26              -542          16,452
row y                      6         31.79              +427          16,266
row y                      8         32.00              -6            16,312
current (after)            4         32.09              -182          16,396
current (after)            6         31.71              +604          16,178
current (after)            8         32.14              -280          16,298
=========================  ========  =================  ============  ============

Cycles per track run from the first ``desc_sof`` to the last write-back of the
fourth frame, divided by the 2,048 track results. The spare cycles are the
65,536 cycles that 32 per track allow, less the run. The steady frame is the input
start of frame 1 to that of frame 3, divided by two, against 16,384 allowed.

With the row ``y`` rule the schedule met the rate only at the limit:

- ``CONTEXTS`` 4 missed it by a small margin, 32.26 cycles per track (542 cycles
  over, 0.8%).
- ``CONTEXTS`` 6 met it with 427 cycles to spare (31.79, 0.7%).
- ``CONTEXTS`` 8 met it on the steady frame (31.86) and landed on it over the
  whole run (32.003, 6 cycles over).

With the current rule the schedule gives 32.09, 31.71 and 32.14, and the bench
32.32, 31.87 and 31.94.

The bench's ``FIGURE cycles_per_track`` stops at the last FRAME_END word, a few
cycles after the last write-back, so it will read slightly higher than these
figures. Per tile and steady frame at ``CONTEXTS`` 6, the 16,265.5 cycles split
into 12,401.6 fetches, 1,536 write cycles, 1,885.4 cycles with contexts but no
eligible fetch and 442.5 cycles with no context (the report rounds them). The remaining loss is the band, and the
input still stalls about 4,000 cycles a frame.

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
  no write cycles, the schedule's tiles use 91.3% of their slots at ``CONTEXTS`` 6
  with frame 0 of the workload case (64 tracks per tile, last line but one of the
  report). Neither rule change touches this figure. The tile unit test (``tests/unit/tile/run.sh``, its loaded
  case of 64 tracks at ``CONTEXTS`` 6) measures 87.4% on the RTL, so the schedule is
  optimistic by about 4% of tile throughput. That is larger than the 0.7% spare at
  ``CONTEXTS`` 6, so the RTL is likely to miss the rate until the bench's workload
  run shows otherwise.
