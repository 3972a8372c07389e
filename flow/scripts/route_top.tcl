source $::env(FTK_SCRIPTS)/load.tcl

if {![grt::have_routes]} {
  error "route: the database has no global route"
}

# DETAILED ROUTE
# The layers are the global route's, M2 to M7.
source $::env(FASTROUTE_TCL)

# Global routing made the tile pins' access points with the tile's master typed CORE
# (grt_top.tcl). The router crashed twice writing its own over them after it had
# converged (signal 11 in dbITerm::setAccessPoint, route_top_4), and pin_access on
# that database crashes the same way unless they are cleared first.
set tile_master [[ord::get_db] findMaster ftk_tile]
for {set index 0} {$index < 4} {incr index} {
  $tile_master clearPinAccess $index
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit has no antenna rules, so repair has nothing to do. The check still reports.
repair_antennas
check_antennas -report_file $reports/5_2_route_antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(FTK_OUTPUT)
