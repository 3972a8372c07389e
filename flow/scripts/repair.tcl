source $::env(FTK_SCRIPTS)/load.tcl

# PARASITICS
# After the tree the placement gives the wires; after global routing, the routes.
if {$::env(FTK_PARASITICS) eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $reports/[file rootname [file tail $::env(FTK_OUTPUT)]]_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# SLEW, CAPACITANCE AND FANOUT
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
repair_design -slew_margin 10 -cap_margin 10

# SETUP AND HOLD
# Both corners are repaired together: setup at slow, hold at fast.
repair_timing -setup -setup_margin $::env(FTK_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FTK_HOLD_MARGIN) -setup_margin $::env(FTK_SETUP_MARGIN) -verbose
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New cells take their supplies. They are legalized by the next stage, which keeps
# the fences.
join_fences $old_insts
global_connect

write_db $::env(FTK_OUTPUT)
