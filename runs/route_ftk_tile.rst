Clock tree and routing of ftk_tile
==================================

The tile was taken from its legalized placement (run place_tile_6, ``make
place-tile`` of main at a3b4d54) through the clock tree, global and detailed
routing and fill to a final database and GDS with ``make cts-tile route-tile
gds-tile``, on 8 threads, and run through sign-off with ``signoff run
signoff/ftk_tile.toml`` (every check, both modes, SS, TT and FF). Timing in the flow is read with the flow's own constraint mode
(``scan_en`` free, so shift and capture paths are both repaired), setup at SS
with 5 % derates and 30 ps of uncertainty, hold at FF with 8 ps.

Stages
------

Each stage reads the previous database in a session of its own. The placement
stage's legalization, which lifts the context file's fence and restores it, is
run again after every step that adds cells.

- ``4_1_tree``: ``clock_tree_synthesis`` from a BUFx12 root with BUFx8 and
  BUFx12, with clock wires estimated on M5. Registers that the tree builder
  left on a branch net move to the nearest leaf buffer of that net, and new
  cells that drive only the context file's cells join its fence.
- ``4_2_tree_legal``: legalization with the fence kept.
- ``4_3_repair``: the constraints are read again against the tree's mean
  arrival, then ``repair_design`` and ``repair_timing`` for setup (20 ps
  margin) and hold (10 ps margin) at both corners.
- ``4_4_cts``: legalization and the stage report.
- ``5_1_repair``: global route, and the same repair on the routes' parasitics.
- ``5_2_legal``, ``5_3_grt``: legalization and a fresh global route on M2 to
  M6 with the top's M6 bands obstructed, antenna check, report.
- ``5_4_route``: detailed route.
- ``final``: filler cells, the final database, the DEF for the GDS,
  extraction with the kit's rules, timing and the flow's IR estimate.

Results
-------

Run route_tile_2 is the one that the committed scripts give. Flow figures are
the stage reports (placement parasitics up to ``4_4_cts``, global routes at
``5_3_grt``, extracted wires at ``final``); sign-off figures are from
``build/signoff/ftk_tile``.

======================  ==========  =========  ==========  ==========================
stage (route_tile_2)    setup WNS   TNS        hold WNS    cells
======================  ==========  =========  ==========  ==========================
tree, before repair     -49.2 ps    -0.58 ns   -22.6 ps    \-
``4_4_cts``             +21.0 ps    0          +9.6 ps     6,412 buffers, 58 %
``5_1_repair`` before   -16.0 ps    -0.10 ns   +5.8 ps     \-
``5_3_grt``             +12.3 ps    0          +5.9 ps     no overflow
``final``, extracted    +26.9 ps    0          +5.0 ps     5,902 um2, 59 %
sign-off, SS and FF     +21.1 ps    0          +5.3 ps     \-
======================  ==========  =========  ==========  ==========================

Sign-off of route_tile_2 (``signoff run signoff/ftk_tile.toml``, both modes at
SS, TT and FF) passes slack in all 30 items (setup +21.1 ps at SS, +182.1 at
TT, +270.0 at FF in func mode; hold +5.3 ps at FF, +12.4 at TT, +15.6 at SS;
shift mode setup +5.87 ns at SS, hold as in func), and clocks now passes in
all 10 items (clock slew at most 36.0 ps at TT, skew 59.2 ps, port skew
18.7 ps, insertion 268.2 ps at SS). DRC (0 judged markers, 11,925 in stock
rules), LVS, IR (0.27 % on VDD, 0.19 % on VSS), power (11.7 mW), gatesim,
bench, coverage, mutants, equiv, crossings and the other layout and timing
checks pass. The verdict is SIGNOFF FAIL on rtl alone, as in route_tile_1
(25 checks passed). Cell area 5,862.7 um2 of the 10,068 um2 core (58.6 %),
40,077 placed cells, 218,227 um of wire and 429,990 vias.

The run before it, route_tile_1 (commit 370f418, the same stages without the
move of registers to leaf buffers), was run through sign-off in full:

=============================  ==========================================
item                           route_tile_1
=============================  ==========================================
setup, func, SS                +21.6 ps (TT +196.3, FF +283.8)
hold, func, FF                 +6.4 ps (SS +20.5, TT +11.9)
shift mode                     setup +5.88 ns at SS, hold as in func
insertion, SS / TT / FF        265.0 / 195.8 / 156.8 ps
clock skew, port skew          59.8 ps, 14.6 ps
clock slew at TT               63.5 ps (limit 60), one register
detailed route                 0 violations after 6 iterations, 51 min
wire length, vias              217,971 um (M2 52,683, M3 90,606,
                               M4 52,979, M5 13,210, M6 8,493), 429,682
DRC                            0 judged markers (11,793 in stock rules)
LVS                            7 of 7 items
static IR drop                 0.27 % (1.89 mV), VDD and VSS over the
                               17 M6 pin shapes each
power (workload, TT)           11.7 mW (clock 4.0 mW)
cell area                      5,862.7 um2 of a 10,068 um2 core (58.2 %)
Vt mix                         LVT 24.8 %, RVT 62.7 %, SLVT 12.5 %
verdict                        SIGNOFF FAIL: clocks, rtl; 24 checks passed
=============================  ==========================================


Clock tree
----------

The tree builder treats the 42 clock gates as macros and builds their tree
(``core_clk``) apart from the registers' (``core_clk_regs``), then balances the
two with 18 delay buffers. The gated branches of the context file still come
out latest. Figures after legalization, at the placement parasitics of the
stage report::

    core_clk   slow    6084 registers  insertion mean  277.5  min  254.2  max  306.7  spread  52.5 ps
    core_clk   fast    6084 registers  insertion mean  162.7  min  147.7  max  179.2  spread  31.5 ps

``build/ftk_tile/insertion_ps.txt`` holds the mean insertion at each corner
(one line a clock and corner, ``core_clk slow 277.5``). The tree stage writes it
and the final stage writes it again from the extracted wires: 265.0 and 156.8 ps
in route_tile_1, 268.2 and 158.8 ps in route_tile_2 (spread 59.2 and 35.2 ps).
The final figure is the one for the top's trunk.

In route_tile_1 one register, ``u_corr/product_ctx[0]``, hung directly on a
branch net of the correlation's gated clock, 40 um from its driver, beside
eleven leaf buffers. Sign-off read::

    fail slew/func/TT: 63.531 ps (at most 60), u_corr/product_ctx[0]$_DFF_P_/CLK; 1 of 6084 pins over

The tree stage now moves every such register to the nearest leaf buffer on its
net (11 registers), which also lifted the earliest arrival from 222 to 254 ps.
Repair after the tree then added 2,829 hold buffers, nearly all on scan
paths between neighbouring flops.

Routing
-------

Global routing uses M2 to M6 with the platform's 25 % derating. The top's 17
M6 bands are routing obstructions, so they hold no wire of the tile::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              250641        117532           46.89%             0 /  0 /  0
    M3              361582        150428           41.60%             0 /  0 /  0
    M4              277043         69627           25.13%             0 /  0 /  0
    M5              266715         25366            9.51%             0 /  0 /  0
    M6              106115         14535           13.70%             0 /  0 /  0

M2 and M3 carry most of the demand, and the detailed router needed its full
first iterations there (12,005 violations after the first, 1,744, 1,151, 24, 4,
then 0 in route_tile_1, 51 minutes; 11,927, 1,706, 1,291, 29, 11, 11, then 0 in
route_tile_2, 69 minutes on a busier machine). The kit's technology LEF has no antenna rules, so the
antenna check and repair find nothing (0 net and 0 pin violations after both
routes), and sign-off's antenna check is N/A.

What failed on the way
----------------------

The first tree read a spread of 126 ps at SS (229 to 355 ps), against 66 ps
for the same tree before legalization. The late registers were all in the
context file, under its clock gates. The tree builder names its buffers after
the nets they drive, so a buffer of ``u_ctx_file/g_entry[3].high_clk`` is
named ``clkbuf_3_4_0_u_ctx_file\/g_entry[3].high_clk``: a top-level cell
whose name holds an escaped slash. The legalization stage's rule for joining
the fence took it for a cell of another module and moved it out past the
ring, away from its registers. The repair that followed needed 3,271 hold
buffers.

The second attempt joined every new cell inside the fence by place. Two hold
buffers that repair named after the divider (``u_divide/...``) landed in the
fence, and the next legalization, which joins every cell of a module that has a
member, took all 2,503 divider cells into the fence. HPWL grew by 18, 8 and 7 %
in its three rounds, and the global route of ``5_3_grt`` was still in extra
iterations after 18 of them, where the one before legalization had converged
at once. It was stopped. New cells now join only when they drive nothing but
the region's cells and each other, so the context file's tree buffers and dummy
loads stay in and any other cell stays out::

    region ctx_fence: 778 new cells joined, 41 new cells inside left out
    region ctx_fence: 2105 new cells joined, 48 new cells inside left out

The first detailed route stopped at once, because ``detailed_route`` no longer
takes its layers as options (DRT-0509); the layers now come from the
platform's global route settings.

Open
----

- rtl fails in both runs. The final netlist is compared with the RTL register
  by register, and the registers of unpacked arrays (``u_corr.product`` and
  ``quad``, ``u_softargmax.weight``, ``weight_triple`` and ``moment_*``) carry
  other names after synthesis (``u_corr/product[0][0]`` to ``[0][127]`` for
  the RTL's sixteen 16-bit lanes). The check pairs them wrongly: 16 registers
  differ, 189 are undecided (179 in ``u_corr``) and 72 have no partner. equiv
  (final netlist against synthesis) and gatesim (every bench run on both
  netlists) pass. The fix is in synthesis, which must keep the registers'
  names, and needs a new synthesis and layout.
- The flow's own IR estimate (slow corner, the timer's default activity, 51 mW)
  reads 2.9 % worst and 0.2 % average, at a few rail segments beside clock
  buffers; sign-off's figure at the workload's power is the one judged.
- Hold at FF has 6.4 ps of margin inside the tile, close to the 4 to 6 ps by
  which flat timing can read worse than the block alone.
- DRC ran on 36 of the die's 120 windows, as sign-off draws them.
- The top's M6 bands were checked only as obstructions in the tile's database
  and in its LEF; no route of the top over the tile has run.
