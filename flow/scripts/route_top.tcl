source $::env(FTK_SCRIPTS)/load.tcl

if {![grt::have_routes]} {
  error "route: the database has no global route"
}

# DETAILED ROUTE
# The layers are the global route's, M2 to M7.
source $::env(FASTROUTE_TCL)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# The routed wires are kept before the steps below: in route_top_4 the session
# crashed after detailed routing had converged (73 minutes), and its wires were lost.
write_db [file rootname $::env(FTK_OUTPUT)]_wires.odb

# ANTENNAS
# The kit has no antenna rules, so repair has nothing to do. The check still reports.
# Repair runs in the global router, which reads the tile's master as global routing
# does (grt_top.tcl), since wires now cross the tiles on M7.
set tile_master [[ord::get_db] findMaster ftk_tile]
$tile_master setType CORE
repair_antennas
$tile_master setType BLOCK
check_antennas -report_file $reports/5_2_route_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(FTK_OUTPUT)
