source $::env(FTK_SCRIPTS)/load.tcl

set stage [file rootname [file tail $::env(FTK_OUTPUT)]]

# DETAILED ROUTE
# The router follows the global routes stored in the database, within the layers
# that the platform's global route settings give.
if {![grt::have_routes]} {
  error "route: $::env(FTK_INPUT) has no global routes"
}
source $::env(FASTROUTE_TCL)
detailed_route -output_drc $reports/${stage}_drc.rpt -output_maze $reports/${stage}_maze.log \
  -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Each repair round needs another detailed route.
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${stage}_antennas.rpt

if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
report_design_area

write_db $::env(FTK_OUTPUT)
