Mutants
=======

signoff's mutant check draws 30 mutants over all modules and 20 more in control
logic, and counts one as caught when a bench run fails or hangs. The tile is tested
inside the top's bench. The bars are 26 of 30 and 14 of 20.

We run it with::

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
====================================  =============  ===============

The numbers in brackets are the bench changes in order: an odd hash threshold with
template lanes on it and BLEND 0 in ``turnover``, ids freed and taken in the same
frames and a table refilled to exactly 512 in ``turnover``, one track in every
bucket of every camera walked by one-position frames in ``early_sof``, a frame run
on the reset settings in ``cfg_reset``, and the checks below (5).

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

Survivors of mut_top at f3a7bf5
-------------------------------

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

Survivors of mut_tile at f3a7bf5
--------------------------------

The tile's own draw passes both bars. Of its six survivors, three change no port of
the top, for the reasons above:

- ``ftk_tile_update.sv:69``, the lost reset of ``blend_valid[1]`` (as in the top's
  draw).
- ``ftk_tile_ctx_file.sv:269``, context 3, and ``ftk_tile_ctx_file.sv:555``, bit 1
  of the unload camera: the top takes generation and camera from its own table.

The other three are not analysed yet: ``ftk_tile_ctx_file.sv:201`` (the condition
that ends an aborted context, inverted), ``ftk_tile_ctx_file.sv:164`` (the high
template beat of context 2 taken on every load beat) and ``ftk_tile_issue.sv:215``
(the clear of ``tag_line_valid`` inverted).
