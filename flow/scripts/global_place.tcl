source $::env(FTK_SCRIPTS)/load.tcl

# PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement sizes the nets itself.
remove_buffers
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(FTK_PLACE_DENSITY)

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
