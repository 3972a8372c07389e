source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/timing_summary.tcl

set block [ord::get_db_block]

# FILL
# Every gap in the rows is filled; the taps stay.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(FTK_OUTPUT)

# DEF FOR THE GDS
# The routing obstructions (the top's M6 bands) stay in the database, where the
# views read them, and leave the DEF, which would draw them.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "[llength $obstructions] routing obstructions left out of the DEF"
write_def $::env(FTK_DEF)

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FTK_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FTK_SPEF)
}

# TIMING
set file $reports/final.rpt
sta::redirect_file_begin $file
puts "final of $::env(DESIGN_NAME), extracted wires"
report_timing_summary 5
puts "\nclock tree"
source $::env(FTK_SCRIPTS)/clock_figures.tcl
sta::redirect_file_end
puts [exec head -20 $file]

# STATIC IR DROP
# The flow's own estimate, at the slow corner's supply with the timer's default
# activity; sign-off judges the drop at the workload's power.
set_pdnsim_net_voltage -net VDD -voltage $::env(WC_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $reports/final_ir_$net.rpt
}
