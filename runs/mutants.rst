Mutants
=======

signoff's mutant check draws 30 mutants over all modules and 20 more in control
logic, and counts one as caught when a bench run fails or hangs. The tile is tested
inside the top's bench. The bars are 26 of 30 and 14 of 20.

It runs with::

    signoff run signoff/ftk_top.toml --only bench,mutants --out build/signoff/mutants_top
    signoff run signoff/ftk_tile.toml --only bench,mutants --out build/signoff/mutants_tile

(``make mutants-top`` and ``make mutants-tile`` in ``tb/bench.mk``).

====================================  =============  ===============
run                                   all modules    control logic
====================================  =============  ===============
mut_top0, first passing bench         23 of 30       14 of 20
mut_top, stronger bench (1)           23 of 30       17 of 20
mut_top2, stronger bench (3)          23 of 30       15 of 20
mut_tile, stronger bench (2)          27 of 30       14 of 20
mut_tile2, stronger bench (4)         28 of 30       15 of 20
mut_top at f3a7bf5 (5)                28 of 30       16 of 20
mut_tile at f3a7bf5 (5)               28 of 30       16 of 20
final_top at f301321 (6)              28 of 30       16 of 20
final_tile at f301321 (6)             29 of 30       16 of 20
mutants at 6db790b, before (7)        28 of 30       18 of 20
mutants, slow ``cfg_clk`` (7)         29 of 30       19 of 20
stages_top at 299a9ab (6)             28 of 30       18 of 20
stages_tile at 299a9ab (6)            29 of 30       16 of 20
fn_merge at 56a601b (7)               29 of 30       19 of 20
fn_case6 at b33937a (8)               29 of 30       19 of 20
fn_ready at 2593c17 (8)               29 of 30       19 of 20
====================================  =============  ===============

The numbers in brackets are the bench changes in order: an odd hash threshold with
template lanes on it and BLEND 0 in ``turnover``, ids freed and taken in the same
frames and a table refilled to exactly 512 in ``turnover``, one track in every
bucket of every camera walked by one-position frames in ``early_sof``, a frame run
on the reset settings in ``cfg_reset``, the checks below (5), and 54 tracks
waiting for undelivered rows when the first ``early_sof`` frame ends (6), and
``cfg_clk`` slowed to 6 ns at the end of ``both_resets`` (7), and frames 4 to 6 of
``early_sof``, an early end right behind a complete frame (8). The final runs are
``build/signoff/final_top`` and ``build/signoff/final_tile``. The two rows of (7)
are the top's draw in CI before the change and
``build/signoff/mutants`` after it. fn_merge (``build/signoff/fn_merge``) is the
RTL with the top's input stages, result output registers and select copies on
bench (7); its survivors are 11 and 91, described below. fn_case6
(``build/signoff/fn``) is the same RTL on bench (8), with the same survivors.
fn_ready is bench (8) on the dispatcher that sends its beats without the live
``trk_in_ready``. It draws the same 50 mutants as fn_merge, with the same verdicts
and survivors, and its twelve runs took 35.9 s.

Bench time
----------

The mutant check repeats every run for each mutant, so signoff notes a bench whose
runs take more than 40 s of processor time together. The same bench (f301321) was
timed twice on a busy machine, in the bench checks of final_top and final_tile:

================  ============  ===============  ================
run               simulated     final_top (s)    final_tile (s)
================  ============  ===============  ================
``workload``      72 µs         5.99             8.44
``both_resets``   70 µs         3.73             6.04
``cameras``       52 µs         2.68             4.51
``early_sof``     39 µs         3.96             3.72
``stalls``        37 µs         2.44             3.29
``turnover``      36 µs         3.04             3.49
``drop``          31 µs         1.75             2.68
``edges``         27 µs         1.74             2.73
``settings``      27 µs         1.63             3.33
``cfg_reset``     23 µs         1.23             2.08
``core_reset``    20 µs         1.04             1.67
``full_reject``   19 µs         0.99             1.89
total             453 µs        30.2             43.9
================  ============  ===============  ================

Every run ends in BENCH PASS. The second timing is over the 40 s, with the machine
under heavy load from other jobs. The checks of f3a7bf5 and f301321 added 11 µs of
simulated time to the 442 µs before them (2.5%), so most of the spread is the load.
No run was shortened to make up for it.

Frames 4 to 6 of ``early_sof`` (bench 8) take the run from 39 to 57 µs of simulated
time and the twelve runs from 470 to 488 µs. On the same machine the runs took
32.5 s before and 32.0 s after the change in bench-only runs, and 36.9 s within
fn_case6 under heavier load.

Checks added for the survivors of mut_top2
------------------------------------------

The same draw (RTL unchanged) was run on the new bench. Each check is a property
that the specification or the interface note states.

==========================================  ===========================================  ============
survivor of mut_top2                        check that catches it                        run
==========================================  ===========================================  ============
``ftk_top_results.sv``, ``res_ready``       the five held result words leave in five     ``stalls``,
stuck at 0 in the pop: one word every       consecutive cycles once ``res_ready`` rises   ``turnover``
other cycle                                 after a long stall
``ftk_clock_gate.sv``, test pin of the      the same stall leaves finished contexts       ``stalls``
track-field gate of a context inverted:     waiting while others divide, and their
the gate stays open                         results must still equal the prediction
``ftk_top_frame.sv``, bit 2 of the active   tracks of the settings case with confidence   ``settings``
LOSS stuck at 0                             LOSS - 1 and LOSS in each frame: one below
                                            LOSS is LOST, LOSS itself is OK
``ftk_top_table.sv``, table eligibility:    dropped tracks freed by the walk while         ``turnover``
frees of the walk let through behind an     STARTs take ids, then the table refilled to
id pop                                      512: no id is taken twice
``ftk_tile.sv``, the load claim of one      the workload run fails above 32 cycles per    ``workload``
tile held off, so its contexts keep their   track (34.51 with the mutant)
reset age order
==========================================  ===========================================  ============

Survivors of final_top
----------------------

The six survivors are those of mut_top at f3a7bf5.

None of these changes a port of the top in the bench's zero-delay simulation, for
the reasons below. They stay listed, since signoff's proof did not decide them on
the whole top.

- ``ftk_tile_update.sv:69``, tile 4: the reset of ``blend_valid[1]`` is lost.
  ``blend_valid[1]`` is loaded from ``blend_valid[0]`` in every cycle out of
  reset, and ``blend_valid[0]`` is reset. A stale 1 only opens the clock gate of
  ``blend_p4`` during reset, and ``blend_p4`` is rewritten by the next last pass
  before any context takes it.
- ``ftk_cfg_crossing.sv:62``, settings ``dst_valid`` stuck at 1: the core's copy
  follows ``dst_data`` every cycle instead of one cycle after each capture, which
  is the same value. The only other effect is that the core's settled flag rises
  one cycle after a core reset instead of after the resent word. The flag and the
  crossing's acknowledge are cleared by the same reset and cross on the same
  ``cfg_clk`` edges, so whenever the cfg side sees the flag low it also sees the
  crossing idle and resends the word. The ``both_resets`` run resets the core in
  every ``cfg_clk`` cycle of a transfer and checks the next frame's setting.
- ``ftk_tile_ctx_file.sv:269``, tile 4, context 5: the generation field is loaded
  at pass end instead of at load. The top writes back and reports the generation
  of its own table, so the tile's generation field reaches no port of the top.
- ``ftk_top_feeder.sv:123``, bank enables stuck at 1 out of reset: idle banks are
  read. Writes still need ``write_now``, and a tile takes data only with
  ``win_data_valid``, which follows the request pipeline, not the enables.
- ``ftk_cfg_crossing.sv:31``, status crossing: the source takes a new word without
  waiting for the acknowledge to fall, so the held STATUS word can change while the
  cfg side captures it. In zero-delay simulation every capture still takes a whole
  word that the core held shortly before, and no STATUS read of the runs differed.
  Only metastability in silicon would show this hazard.
- ``ftk_tile_divide.sv:187``, tile 4: the position register loads in every cycle
  instead of at the POSITION step. It is read only at the FINISH step of the last
  pass, which always follows POSITION directly, and its inputs (the pass center
  and the quotient) do not change between the two.

Checks added for two survivors of final_top
-------------------------------------------

Two of the reasons above hold only at the nominal clocks, where a minimum core
reset (5 ns) lasts exactly one ``cfg_clk`` cycle and the ratio of 5 is odd. The
register port is specified in ``cfg_clk`` cycles, so ``both_resets`` now ends with
``cfg_clk`` at 6 ns:

- SETTINGS is written, then a minimum core reset is given in each of the six
  ``core_clk`` cycles of a ``cfg_clk`` cycle, and each is followed by a frame that
  must run with the written value. One of the six resets falls between two
  ``cfg_clk`` edges. With ``dst_valid`` stuck at 1 the settled flag is low only
  during that reset, the cfg side never sees it, and the core runs with the reset
  values.
- 20 STARTs follow and STATUS is read. With the status source taking a new word
  while the acknowledge is still high, its request toggles every ``core_clk``
  cycle, and at an even ratio the cfg side samples it high on every edge. The
  acknowledge then never falls and STATUS stays frozen.

Each mutant was applied by hand to a copy of the RTL outside the repository, and
the run failed on it:

===============================  ===========================================================
mutant                           first failing line of ``+test=both_resets``
===============================  ===========================================================
21, settings ``dst_valid``       ``ERROR: cycle 75824: frame 0: 02000005341e7636 (OK id 4``
stuck at 1                       ``gen 0 frame 0 age 1 conf 77 x 5686 y 243) differs from the``
                                 ``prediction (setting 08050a10)``, 6 errors
99, status ``src_take``          ``ERROR: cycle 80375: STATUS with cfg_clk at 6.0 ns reads``
without the acknowledge          ``00000000, expected 06810001``
===============================  ===========================================================

signoff's own draw (``build/signoff/mutants``) now catches both in the same run.
The segment adds 11 µs of simulated time to ``both_resets`` (70 to 81 µs). Survivors
11 and 91 remain, for the reasons given above.

The draw of stages_top (``build/signoff/cm``, the RTL with the top's input
stages, result output registers and select copies) left four survivors, all of
them among the six above: ``ftk_tile_update.sv:69``, ``ftk_cfg_crossing.sv:62``,
``ftk_tile_ctx_file.sv:269`` and ``ftk_cfg_crossing.sv:31``. An earlier draw of
the same changes also left ``ftk_tile_issue.sv:152``, tile 5's age order without
its reset, which the later draw proved equivalent. A context is eligible only
after its load, and each load sets its order against every other context.
stages_tile (``build/signoff/tile_function``) left the five survivors of
final_tile below.

Survivors of final_tile
-----------------------

At f3a7bf5 the tile's own draw passed both bars with six survivors. ``ftk_tile_ctx_file.sv:201``
(the condition that ends an aborted context, inverted) keeps a context in its abort
state when no fetch is in flight. The ``early_sof`` run of f301321 ends its first
frame with 54 tracks waiting for rows that never come, enough to fill every context
of every tile, and the mutant now hangs the run (final_tile). The other five survive
in final_tile and change no port of the top:

- ``ftk_tile_update.sv:69``, the lost reset of ``blend_valid[1]``, as in the top's
  draw.
- ``ftk_tile_ctx_file.sv:269``, context 3, and ``ftk_tile_ctx_file.sv:555``, bit 1
  of the unload camera: the top takes generation and camera from its own table.
- ``ftk_tile_ctx_file.sv:164``, context 2 takes the high template beat on every
  load beat. The last write is beat 2, as without the mutant. The context enters
  FETCH one cycle early, but the load beats come in consecutive cycles and its
  registered eligibility lets the first fetch issue only after beat 2, so no fetch
  is lost to the counters that beat 2 clears.
- ``ftk_tile_issue.sv:215``, the tag line is set instead of cleared in reset. The
  false tags leave the line within its depth after reset, while every context is
  still free (no track is loaded before the table sweep of 256 cycles), and a
  free context's counters and sums are cleared when it is loaded.

The generation field of the tile
---------------------------------

Mutant 91 (``ftk_tile_ctx_file.sv:269``) loads a context's generation at pass end
instead of at load. The field serves no function inside the tile. Each context
loads it from beat 0 of ``trk_in`` and returns it in beat 0 of ``trk_out``
(``ftk_tile_update.sv``), and nothing else in the tile reads it: no issue, abort,
response or check depends on it. The top's write-back reads the id and frame from
that beat and takes the generation from the stored state in its own table. That stored
generation is the one a DROP is compared with and the one the result word reports. The tile's
camera field, whose mutant at ``ftk_tile_ctx_file.sv:555`` survives the tile's own
draw, is the same case.

The synthesized tile of route_tile_4 holds 24 generation flops and 12 camera flops
(``g_entry[*].gen`` and ``g_entry[*].camera``), plus their share of the unload read
mux. Both fields are listed as row M-1 of the design review. The tile is hardened
and passes sign-off, so its RTL stays as it is and the two survivors stay listed.
