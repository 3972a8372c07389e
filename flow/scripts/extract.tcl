source $::env(FTK_SCRIPTS)/load.tcl

# EXTRACTION ONLY
# Writes the SPEF of a routed database and not the database: extract_parasitics
# drops the wires' patches, so a session that extracts must not write the layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FTK_OUTPUT)
