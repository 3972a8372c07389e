Coverage
========

signoff's coverage check builds the top-level bench with line and branch coverage,
runs all twelve runs, and counts each module once over all its instances, so the
eight tiles count as one. The bar is 90% of the RTL's lines and 90% of its branches
(both arms of every ``if`` and ``?:``, every case item).

It runs with::

    signoff run signoff/ftk_top.toml --only coverage --out build/signoff/coverage_top

(``make coverage`` in ``tb/bench.mk``).

==========  =========  =========================  ==========================
run         bench      lines                      branches
==========  =========  =========================  ==========================
cov_top2    f3a7bf5    99.61%, 1,537 of 1,543     98.97%, 670 of 677
final_top   f301321    99.61%, 1,537 of 1,543     98.97%, 670 of 677
stages_top  299a9ab    99.50%, 1,579 of 1,587     98.86%, 694 of 702
fn_merge    56a601b    99.50%, 1,579 of 1,587     98.86%, 694 of 702
fn_case6    b33937a    99.50%, 1,579 of 1,587     98.86%, 694 of 702
fn_ready    2593c17    99.50%, 1,578 of 1,586     99.00%, 693 of 700
==========  =========  =========================  ==========================

fn_ready is the same bench on the dispatcher that sends its beats without the live
``trk_in_ready``. It drops the walker's wait for a tile's ready, one line and two
branches. One of them, the wait itself, was open in fn_merge, since no run offered
a beat to a tile whose ready was low. The other open lines and branches are those
of fn_merge.

An earlier run on the bench before f3a7bf5 (cov_top) also passed, with ten branches
open. The bench of f3a7bf5 added three pieces of stimulus from the interface note,
each for one of those branches:

- beats without ``desc_sof`` before the first frame and between the frames of the
  ``edges`` run, which the band writer must accept and discard,
- a result stall in the ``turnover`` run while the walk frees dropped tracks and
  STARTs take ids, so that both the walk's DROPPED word and a STARTED word wait
  for the result queue,
- DROPs in the same phase that name a live id with another generation, which must
  be ignored (a wrong flag shows as a DROPPED word in the next walk).

What is left
------------

``coverage/uncovered.txt`` of cov_top2 and of final_top lists the same seven
branches:

- The ``default`` arms of the state machines in ``ftk_top_dispatch.sv`` (line
  214), ``ftk_top_frame.sv`` (131) and ``ftk_top_seed.sv`` (203). Every state code
  in use is named, the state registers are reset, and no input leads to an unused
  code. These give the six uncovered lines.
- ``ftk_top_dispatch.sv`` line 180 and ``ftk_top_writeback.sv`` line 227, the
  cycles of a three-beat load or unload in which the beat is not taken. The
  dispatcher loads only a tile whose ready it has seen, and the tile keeps ready
  high through the command that claimed its last context. On the unload side the
  tile presents beat 0 before the write-back picks it, and refills its output
  register in the cycle in which each beat is taken. Neither wait can occur.
- ``ftk_top_seed.sv`` line 192, a DROP whose table read is not granted in its
  first cycle. It needs the write-back or the walk to ask for the table in the
  same cycle, which no run produced. It is reachable and is not tested.
- ``ftk_top_writeback.sv`` line 139, the age of a track that finishes OK at age
  255. A track reaches it only after 255 frames that end OK, at least 255,000
  cycles, which does not fit the bench's 40 s. The saturation is not tested.

stages_top (``build/signoff/cm``) is the RTL with the top's input stages, result
output registers and select copies. Its list differs in two branches:

- ``ftk_top_seed.sv`` line 105, the beat count held at 3 through a command of five
  or more beats. No case has a command longer than four beats, so the saturation
  is not tested. The frozen RTL counted the branch once in ``full_reject``.
- The DROP whose table read is not granted in its first cycle (line 213 now) is
  covered, since the decode now meets the table traffic a cycle later.

No exclusion is used.
