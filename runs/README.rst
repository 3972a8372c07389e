Runs
====

Each row is a run that decided something. Figures come from the run's own reports.
Slack is setup at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty) and
hold at the fast corner. A dash means that the run did not reach the stage that gives
the figure.

==================  ============  ===========  ==============  ==========  =====  ===========  ================  ==============================
run                 level         stage        WNS (ps)        TNS (ns)    hold   overflow     DRC               area
==================  ============  ===========  ==============  ==========  =====  ===========  ================  ==============================
schedule            ftk_top       model        \-              \-          \-     \-           \-                \-
place_tile_1        ftk_tile      detailed     -646            -586        +15    \-           \-                5,376 um2 cells, 54% of
                                  placement                                                                      10,138 um2 core
==================  ============  ===========  ==============  ==========  =====  ===========  ================  ==============================

Records
-------

- ``schedule.rst``: the rate schedule, which found that the planned feeder rotation
  and dispatch rule miss the rate (44 cycles per track) and gave the rules that the
  design now uses (31.8 to 32.3).
- ``cells.rst``: cell counts by class at the first synthesis and placement of the
  tile, and the choice of ``CONTEXTS``.
- ``place_ftk_tile.rst`` and ``place_ftk_tile.png``: the tile's first placement.
