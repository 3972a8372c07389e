source $::env(FTK_SCRIPTS)/load.tcl

# GLOBAL ROUTE
# Signals and the clock run up to M7; M8 and M9 carry only power. The router puts
# nets on the lowest layers that have room, and in route_top_1 long nets between the
# tile rows and the units below ran 236 um on M2 and M3 round a tile, with M7 at
# 0.7% use. The worst tenth of the nets by slack are therefore assigned layers by
# resistance, which took setup before repair from -533.1 to -273.6 ps on that tree.
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware -verbose \
  -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED PARASITICS
# New cells are legalized and their nets routed again, the rest keep their routes.
# Setup is repaired after the tree only: on these parasitics its first pass ran
# over five minutes on 1,573 endpoints, whose misses are logic depth after the port
# budgets and the tiles' outputs.
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(FTK_HOLD_MARGIN) -setup_margin $::env(FTK_SETUP_MARGIN)
join_fences $old_insts
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental.rpt
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
