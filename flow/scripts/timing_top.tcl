source $::env(FTK_SCRIPTS)/load.tcl
estimate_parasitics -placement

# SETUP
# Repair for slew and fanout strings buffers along the top's wide selects (bucket
# heads, rotators), 700 ps too slow at placement, so the top repairs setup before
# legalization.
repair_timing -setup -skip_last_gasp

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
