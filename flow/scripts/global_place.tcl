source $::env(FTK_SCRIPTS)/load.tcl

# PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement sizes the nets itself.
remove_buffers
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# The placer's own buffering is not kept: its buffers would join no fence. Repair
# follows in the next stage.
global_placement -timing_driven -routability_driven -density $::env(FTK_PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
