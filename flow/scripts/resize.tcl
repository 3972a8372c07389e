source $::env(FTK_SCRIPTS)/load.tcl
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design -slew_margin 10 -cap_margin 10

set stage 3_4_resize
source $::env(FTK_SCRIPTS)/report.tcl

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
