source $::env(FTK_SCRIPTS)/load.tcl
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
repair_design -slew_margin 10 -cap_margin 10

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
