Cell counts and the number of contexts
======================================

The requirements estimate a tile of 28,000 cells and let ``CONTEXTS`` take any value
from 4 to 8 after trial synthesis. We counted the tile at ``CONTEXTS`` 6, the planned
value, in its first pass through the flow (``make place-tile``, report
``3_5_dpl.rpt`` of run ``place_tile_1`` in the runs table), after scan replacement,
repair and detailed placement:

=================  ========
class              cells
=================  ========
scan flops         5,633
clock gates        42
buffers            2,372
inverters          3,378
other logic        24,135
total logic        35,560
taps and caps      1,356
=================  ========

The synthesized netlist of the same run has 4,826 um2 of cells, 37% of it in
flops. The tile is 27% over the estimate. The flops alone (5,633, of which about
3,400 are in the six context entries) are close to the plan's 4,900, so most of the
excess is logic: the context file's three read ports and write-through bypass, and
the pipelined dot product.

Two contexts fewer would remove about 1,100 flops and their read-port multiplexers,
roughly 3,000 cells, and the tile would still be over 28,000. ``CONTEXTS`` 4 also
misses the rate in the schedule (32.26 cycles per track against 32; see
``schedule.rst``), and the bench's workload run measures 31.96 at ``CONTEXTS`` 6,
on the limit. We therefore keep ``CONTEXTS`` at 6 and record the tile as over its
estimate. No logic was added or removed to reach a size.

The top's own cells have not been counted in a mapped netlist yet, because its
first synthesis kept the hierarchy and could not be read as a flat netlist. This is
open.
