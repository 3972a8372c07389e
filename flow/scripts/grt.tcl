source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/timing_summary.tcl

set stage [file rootname [file tail $::env(FTK_OUTPUT)]]

# GLOBAL ROUTE
# The M6 bands that the top keeps are obstructions, so the router leaves them free.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7.
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
if {$antennas} {
  repair_antennas -iterations 5
  global_connect
  set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
}
puts "antenna violations after global route: $antennas"

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/$stage.rpt
puts "$stage of $::env(DESIGN_NAME)"
report_timing_summary 5
sta::redirect_file_end
puts [exec head -20 $reports/$stage.rpt]

write_db $::env(FTK_OUTPUT)
