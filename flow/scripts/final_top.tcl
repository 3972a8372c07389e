source $::env(FTK_SCRIPTS)/load.tcl

# The stream-out reads the layout from DEF, beside the flow's own results.
write_db $::env(FTK_OUTPUT)
write_def $::env(RESULTS_DIR)/6_final.def
