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
# Setup is repaired after the tree only. The nets that cross the lower tile row
# between channel buffers are kept as they are: a buffer that repair puts over a
# tile cannot be reached, and the router stopped on such a net (GRT-0183).
set_dont_touch [get_nets -quiet {tile_drop_* tile_rise_*}]
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
repair_design -slew_margin 10 -cap_margin 10

# Hold into a tile reads up to 18 ps better from the tile's timing view than in the
# tile's own netlist at SS (route_top_1), since the view's checks take no derate
# and its clock pins are characterized at zero slew. Repair gives the tiles' clock
# pins that much more hold uncertainty than the constraints' 8 ps.
set tile_clocks [get_pins -quiet g_tile*/core_clk]
if {[llength $tile_clocks] != 8} {
  error "grt: [llength $tile_clocks] tile clock pins, not 8"
}
set_clock_uncertainty -hold [expr {8 + $::env(FTK_TILE_HOLD_VIEW_MARGIN)}] $tile_clocks
repair_timing -hold -hold_margin $::env(FTK_HOLD_MARGIN) -setup_margin $::env(FTK_SETUP_MARGIN)
set_clock_uncertainty -hold 8 $tile_clocks
unset_dont_touch [get_nets -quiet {tile_drop_* tile_rise_*}]
join_fences $old_insts

# The repaired cells are legalized and every net is routed again. Routed
# incrementally in route_top_2, setup went from -60.7 to -472.3 ps on long
# writeback nets; routed afresh it read -62.5 ps.
detailed_placement

global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware -verbose
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
