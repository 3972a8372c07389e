CI time
=======

``make ci`` is four chains that share no files:

- the top's function checks (lock, design, bench, coverage and mutants),
- the tile's function checks (the same without coverage),
- the tile through global placement, with the flow's checks, the floorplan check and
  the early constraint check of the placed tile,
- the top's synthesis and the early constraint check of its netlist.

Up to b3fb9a7 they ran one after another, with the function runs on 8 cores each.
CI took 26 to 44 minutes, against the 20 minutes that it aims at. The chains now
run side by side under ``make -k``, with the top's function run on 10 cores and
the tile's on 4.

Runs
----

Each CI run is ``bash .ci/run`` in a fresh clone, with an empty home folder and
only ``PATH``, ``HOME``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, timed by ``time``.
It ran twice, once on each side of the change. The two function runs were also
timed alone in a worktree.

==============  =========  ==========================================================
run             commit     what was run
==============  =========  ==========================================================
ci_serial       b3fb9a7    ``.ci/run``, chains one after another
ci_parallel     43c5656    ``.ci/run``, chains side by side
fn_top_j12      b3fb9a7    the top's function checks alone, ``-j 12``
fn_tile_j4      b3fb9a7    the tile's function checks alone, ``-j 4``
==============  =========  ==========================================================

A place-and-route run of the top and other jobs shared the machine throughout, so
every figure below was measured under load. The load row is the other jobs' mean
use, which is the machine's busy cores (sampled every 15 s) less CI's own processor
time.

=================================  ==============  ==============  ==============
chain                              ci_serial       ci_parallel     alone
=================================  ==============  ==============  ==============
top function checks                695 s (-j 8)    663 s (-j 10)   560 s (-j 12)
tile function checks               296 s (-j 8)    495 s (-j 4)    417 s (-j 4)
tile to global placement, checks   381 s           596 s           \-
top synthesis, early check         160 s           192 s           \-
whole ``.ci/run``                  1,535 s         664 s           \-
CI processor time                  98.6 core-min   99.0 core-min   54.5, 24.4
other jobs, mean                   6.3 cores       3.0 cores       5.0, 4.8
=================================  ==============  ==============  ==============

In ci_serial a chain's time is from its first command to the next chain's first
command. In ci_parallel it is the time at which the chain ended, from the target's
own line::

    ci-flow-top done after 192 s
    ci-function-tile done after 495 s
    ci-flow-tile done after 596 s
    ci-function-top done after 663 s

Every check gave the same verdicts and figures in both CI runs. The top's mutants
were 29 of 30 and 19 of 20 with survivors 11 and 91, and the tile's were 29 of 30
and 16 of 20 with survivors 27, 101, 102, 110 and 112. One top mutant (102) was
judged hung in ci_serial and caught by a failing run in ci_parallel, which counts
the same. Lock was not applicable in either clone, since no locked limits lay
beside it.

Where the time goes
-------------------

ci_serial used 3.9 cores on average. Each function run was held to 8 cores, and the
flow's stages mostly run on one, so the rest of the machine stood idle for 25
minutes. Side by side, the same 99 core-minutes ran on 9 cores on average.

The top's mutant check now sets the time. Its first two minutes read the RTL,
build the bench and the mutants, repeat the runs with no mutant on, and build the
proof model. Its last 3.8 minutes are serial: mutant 107 is set aside only after a
strict analysis (``spread107_strict``, 81 s), and its replacement 112 is then
proved and run. In ci_parallel that tail ran from 04:54:08 to 04:57:55, while one
core worked. More cores shorten only the mutant runs between these two parts
(about five minutes at ``-j 10``), so the chain ends near 9 minutes however the
cores are shared out. The tile's function checks and flow end within 3 minutes
of it, and both ran slower side by side than alone, because they shared the cores.

Not checked
-----------

- No run was made on an idle machine. With CI alone on the machine, the expected figure is
  somewhat under the 11.1 minutes of ci_parallel, from the top's 560 s alone at
  ``-j 12`` with about 5 cores of other load.
- Other shares of the cores (for example 12 and 3) were not run through a whole CI.
- Oversubscribing the machine was not tried. A bench run that a crowded machine
  slows can be judged hung (mutant 102 above), so both function runs and the flows
  are kept near 15 cores.
- A failing chain was checked on faulty settings only. ``make ci SIGNOFF=true
  FLOW_HOME=/nonexistent`` ended both function chains and failed both flow chains,
  and ``make ci SIGNOFF=false FLOW_HOME=/nonexistent`` failed all four. Both exited
  with status 2.
