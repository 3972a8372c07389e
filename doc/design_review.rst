Jargeau-FTK design review
=========================

The design plan, from which the specification grew, was reviewed before design
work by readers who had only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets.
Rows 1 to 10 are their findings, and every fix is in the specification. Rows R2-1
to R2-6 are the six cases of a second reading of the plan against the
requirements. R2-1 to R2-3 are fixed in the specification. R2-4 is the fault of row
S-1, R2-5 is met by how sign-off counts the tiles' power, and in R2-6 the
design already blocks the third frame. Every case that the ports can show
has a bench run, and every such run passes on the current RTL. Row S-1 was found by
the cycle-level schedule of the workload (``runs/schedule.rst``) and is also fixed
in the specification. Row P-1 was found by the first placement of the top
(``runs/place_ftk_top.rst``) and is fixed in the RTL. Row M-1 was found by the
mutant check (``runs/mutants.rst``) and is not fixed, because the tile is hardened.
Runs are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 46 8 26 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pass centers were not clamped. A track at c0 = (60, 40) whose fine pass 1
       gives p1.y = 45.9 reads rows 43 to 49 while the input waits at row 46, so it
       reads rows of the previous frame. A track at p.y = 94.9 needs rows up to 101,
       never runs, and stalls the next frame.
     - serious
     - ``c0`` is clamped into the interior and every later center to ``c0 +/- 3`` and
       the interior. The rows a track may read follow from the clamped centers.
     - ``edges``, ``workload`` (model compared)
   * - 2
     - A DROP was a read-modify-write of the state SRAM. The write-back of a track in
       flight rewrote the word with the flag clear, a write-back between the read and
       the write spliced two lists, and a late DROP removed a new track that had taken
       the same id.
     - serious
     - DROP flags in a 512-flop vector, tested at the walk and at write-back and
       cleared when the id is freed. A 4-bit generation goes out with STARTED and
       comes back with DROP, and a DROP with another generation is ignored.
     - ``drop``
   * - 3
     - At frame turnover the last bucket of frame F runs after the ``desc_sof`` of
       F+1. A START accepted then joined a list set still being walked for F and ran
       on F's data, and F+1 results could come out before F was closed.
     - serious
     - From the second cycle after a ``desc_sof`` until its frame's walk has begun,
       ``seed_ready`` is low for a first beat. A START joins the next frame of its
       camera whose ``desc_sof`` is accepted after its last beat. Every word carries
       its frame number and a FRAME_END closes each frame.
     - ``turnover``
   * - 4
     - Grants reached the tile two cycles before the SRAM cycle, but the tile
       registers the grant, registers eligibility and issues, and the top registers
       the request, all before the SRAM cycle. A write cycle
       announced two cycles ahead met reads already issued, which clashed or were
       dropped and hung their contexts.
     - serious
     - The feeder decides each SRAM cycle five cycles ahead. The band writer commits a
       write cycle only for an octet already gathered and has room for 16 positions.
     - RTL assertions (no bank with two accesses, no request without grant, fetch
       latency) in every run; ``workload``
   * - 5
     - Concurrency was set by the band, not by ``CONTEXTS``. Dispatching only with all
       13 rows resident allowed about 21 tracks in flight, one context fills about 60%
       of the slots, and frame turnover idled every tile for 512 cycles or more with
       no line in the rate budget.
     - serious
     - Dispatch before all 13 rows are resident, with the tile holding fetches of
       incomplete rows (once row ``y - 1`` is complete, see row S-1). Turnover is
       a line of the budget, and a cycle-level schedule checks the budget before
       the RTL.
     - ``runs/schedule.txt``; ``workload`` at ``CONTEXTS`` 4, 6 and 8
   * - 6
     - A track at row 2 in the first frame after reset needed rows -4 to 8 and never
       ran. After an early ``desc_sof`` at row 50, new row 0 overwrote old row 48
       while tracks of the old frame still read it.
     - serious
     - Rows follow from the clamped centers. Each band slot keeps its frame, row and
       count of users. An early ``desc_sof`` drops the partial octet, reports the
       undispatched tracks SKIPPED and holds ``desc_ready`` low until the dispatched
       ones finish.
     - ``edges``, ``early_sof``
   * - 7
     - With a toggle handshake, a cfg reset alone left the core on old settings while
       reads returned defaults, and a core reset alone left the core on defaults. A
       write in mid-frame changed settings between the passes of one track.
     - serious
     - Settings cross as held data with a four-phase handshake. The cfg side resends
       after either reset, and each frame takes the value pending at its
       ``desc_sof``.
     - ``core_reset``, ``cfg_reset``, ``both_resets``, ``settings``
   * - 8
     - The tile was sized at 0.11 um2 per cell, but its 3,360 context flops alone take
       1,225 um2, 40% of that estimate. The tile would have started at 58 to 62%
       utilization and the fence could not hold the file.
     - serious
     - Estimates by cell class give a tile of 97 x 81 um and a top of 492 x 307 um,
       fixed at RTL freeze from the first synthesis counts.
     - cell and area report by class at the first synthesis of each level
   * - 9
     - Reserving every third M6 track over the tile left 0.160 um between reserved
       wires, so the tile's M6 straps could be only 0.032 um wide (11.9 ohm/um) and
       most of the tile's IR drop fell on M6.
     - serious
     - The reserved third is three contiguous horizontal bands, and the straps keep
       0.288 um between them. IR is shared as 0.8% in the tile and 1.7% at the top. A
       smaller top share was proposed and refused, because sign-off gives M9 its
       sheet resistance.
     - CI floorplan check of bands and strap widths; global route of the top; IR at
       both levels
   * - 10
     - A START with no free id blocked the DROPs behind it. A START outside the map
       indexed a bucket past 95. Input after a mid-frame core reset made the next
       ``desc_sof`` look early. The upper-left tile's request wire is about 390 um, not
       300. Hold buffers at some 1,500 SRAM inputs were not counted.
     - minor
     - FULL and REJECTED results consume such STARTs. Input is discarded after a core
       reset until a ``desc_sof``. The specification gives the real wire length, and
       the top's cell estimate includes the hold buffers.
     - ``full_reject``, ``core_reset``; placed fetch-path timing at the slow corner;
       hold-buffer count at the first top hold repair
   * - R2-1
     - A ``desc_sof`` arrives in row 50 of frame F. A track of bucket 44, already
       dispatched, moves its fine passes down and needs rows 48 to 50, which F will
       never deliver. It waits forever, ``desc_ready`` stays low until
       it finishes, and the block hangs.
     - serious
     - ``win_rows_final`` marks the ended frame. The tile aborts a track that needs a
       row beyond ``win_rows_done`` of a final frame and returns SKIPPED, and the top
       keeps its stored state and lists it for the next frame of its camera.
     - ``early_sof``
   * - R2-2
     - With one list set for all cameras, a track seeded for camera 0 was walked in
       the next accepted frame, which could belong to camera 1, and matched its
       template against another image.
     - serious
     - ``desc_camera`` comes with ``desc_sof``. Lists are kept per camera, a frame
       walks only its camera's lists, and a finished track goes to the next-frame list
       of its own camera.
     - ``cameras``
   * - R2-3
     - Settings applied at the ``desc_sof`` of F+1 reached the tiles while the last
       buckets of F were still running, so those tracks made some passes with the old
       SM or HASH_T and the rest with the new.
     - serious
     - The captured value becomes active only after the last write-back of the older
       frame and before the first dispatch of the new frame.
     - ``settings``
   * - R2-4
     - Band write cycles always took the same bank's turn from each tile, so
       contexts waited for that bank at the end of every pass and the rate was
       missed.
     - serious
     - The fault of row S-1, fixed there.
     - as row S-1: ``runs/schedule.rst``; ``workload``
   * - R2-5
     - The top's IR analysis had no load for the tiles. The tile's Liberty view
       carries no power, so the eight tiles drew nothing and the top's drop read
       low. probe_top_1 counted 119.3 mW in all, 83.4 mW of it in the SRAMs.
     - serious
     - The top's sign-off configuration names the tile's own sign-off report for
       the ``ftk_tile`` macro, so each tile draws the power of its own run.
     - route_top_1, power and ir checks: the power check's note "each ftk_tile
       counts with the 11.82 mW of its own run", and the IR report's "Total
       power : 2.18e-01 W" on both rails, which is the power check's 217.9 mW with
       178.3 mW in macros (83.8 mW of SRAMs and 8 x 11.82 mW of tiles)
   * - R2-6
     - Frame F+1 ends early a few positions after a complete frame F, while F's
       tracks still run, and the ``desc_sof`` of F+2 is taken. F's finished tracks
       fill F+1's lists, F+1's tracks are listed again for F+2, and F+2's STARTs
       need lists too. With one next-frame list set per camera, a third frame
       would need a set that does not exist, and tracks would be lost.
     - serious
     - None needed. After an early end the held ``desc_sof`` is released only once
       the ended frame's walk is over (``fill_ended``), and that walk starts only
       after F's last write-back and FRAME_END word. F+2 takes a list set at its
       own walk start, and ``seed_ready`` is low for a first beat from the second
       cycle after each accepted ``desc_sof`` until that frame's walk has begun, so
       no START can reach F+2 before then.
     - ``early_sof`` (frames 4 to 6): F+2's ``desc_sof`` is taken with 18 of F's
       138 tracks still out, F+1 gives 138 SKIPPED, and no track is lost
   * - S-1
     - The band writer takes one SRAM cycle in eight at full input rate. With a
       rotation that ran on through write cycles, each tile lost the same bank in
       every write cycle, and most windows use seven of the
       eight banks, so contexts ended each pass waiting for that bank. Dispatching
       bucket ``y`` only with rows ``y - 3`` to ``y + 3`` complete held the tiles to
       about 2.7 tracks each, whatever ``CONTEXTS``. The schedule needed 43.4 to
       44.1 cycles per track against 32.
     - serious
     - The rotation counter advances only in read cycles, so in read cycle ``r``
       tile ``i`` owns bank ``(r + i) mod 8`` and a write cycle grants no tile.
       Bucket ``y`` is dispatched once row ``y - 1`` is complete, the tile's issue
       stage holds fetches of incomplete rows, and band protection is unchanged.
       The bench gives 32.32, 31.87 and 31.94 cycles per track at ``CONTEXTS`` 4,
       6 and 8, so ``CONTEXTS`` 4 misses the rate by 1.0% and 6 and 8 meet it.
     - ``runs/schedule.rst``; ``workload`` (``FIGURE cycles_per_track``)
   * - P-1
     - The list heads were read by a binary bucket index through a mux tree of 29
       levels over 90 heads per set, with one bucket register fanned out to all 450
       heads. The first placement of the top missed setup by 825.9 ps on these
       paths, and by up to 17.6 ps where one rotation register selected all 1,024
       lanes of the data rotator.
     - serious
     - The table registers a one-hot list set and the bucket index less
       ``BUCKET_LO``, one copy per set, and each set is read as an AND-OR over its
       decoded heads. Each tile's data lane has its own copy of the rotation. The
       head lookup then placed at -44.8 ps (place_top_3, before the copies).
     - place_top_3 in ``runs/place_ftk_top.rst``; every bench run
   * - M-1
     - Every cell must serve the function, but the tile's 4-bit generation per
       context serves none. It is loaded from ``trk_in`` and returned on
       ``trk_out``, no logic of the tile reads it, and the top takes the
       generation from its own table. The 2-bit camera per context is the same
       case. That is 24 and 12 flops per tile (288 in the eight tiles).
     - minor
     - None at this freeze, since the tile is hardened and passes sign-off
       (route_tile_4). Both fields can go at the tile's next rebuild.
     - mutant 91 at the top and the camera mutant of the tile's own draw
       survive (``runs/mutants.rst``)
