source $::env(FTK_SCRIPTS)/load.tcl

# CLOCK WIRES
set_wire_rc -clock -layer $::env(FTK_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# TREE
# Inverters on the clock are cloned next to their loads first, so that the tree
# builder does not buffer an inverted clock.
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(FTK_CTS_ROOT_BUFFER) -buf_list $::env(FTK_CTS_BUFFERS)

join_fences $old_insts

# New cells take their supplies.
global_connect

# The tree's buffers are legalized by the next stage, which keeps the fences.
write_db $::env(FTK_OUTPUT)
