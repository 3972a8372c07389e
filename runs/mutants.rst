Mutants
=======

signoff's mutant check draws 30 mutants over all modules and 20 more in control
logic, and counts one as caught when a bench run fails or hangs. The tile is tested
inside the top's bench.

====================================  =============  ===============
run                                   all modules    control logic
====================================  =============  ===============
lead_mut_top, first passing bench     23 of 30       14 of 20
mut_top, stronger bench (1)           23 of 30       17 of 20
mut_top2, stronger bench (3)          23 of 30       15 of 20
mut_tile, stronger bench (2)          27 of 30       14 of 20
mut_tile2, stronger bench (4)         28 of 30       15 of 20
====================================  =============  ===============

The bars are 26 of 30 and 14 of 20. The tile passes both. The top passes the
control bar and misses the overall one by three. The numbers in brackets are the
bench changes in order: an odd hash threshold with template lanes on it and BLEND
0 in ``turnover``, ids freed and taken in the same frames and a table refilled to
exactly 512 in ``turnover``, one track in every bucket of every camera walked by
one-position frames in ``early_sof``, and a frame run on the reset settings in
``cfg_reset``. They caught the hash compare, the four list-head mutants and the
template lane difference. The draw moved as the RTL changed, so new survivors came
in as old ones were caught.

Survivors of the last top run, and what each changes at the ports:

- ``ftk_tile_update.sv``, reset of ``blend_valid`` inverted: no result changed in
  any run, including tracks whose template changes between frames.
- ``ftk_top_frame.sv``, reset value of the active settings: the captured value
  replaces it before the first dispatch, so it never reaches a tile in the runs.
- ``ftk_cfg_crossing.sv``, settings receive valid stuck at 1, and the status
  acknowledge synchronizer stuck at 0: the word arrives a few cycles sooner. The
  specification sets no minimum latency.
- ``ftk_top_results.sv``, ``res_ready`` stuck at 0 in the pop condition: results
  leave every other cycle at most. No word is lost or duplicated, and the
  specification sets no result rate.
- ``ftk_top_table.sv``, table eligibility, and ``ftk_tile.sv``, the load claim:
  only the order of table accesses and of context loads moves.
- A clock gate's test pin inverted: the gate stays open.
- ``ftk_tile_ctx_file.sv``, the generation field of one context, and
  ``ftk_tile_divide.sv``, the position step: values that are overwritten or taken
  from the top's own table.

These are open. Each needs a test that observes the rate or the order that it
changes, or a proof that it changes no output, and none may be removed by a change
to the design or to the draw.
