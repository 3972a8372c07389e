source $::env(FTK_SCRIPTS)/load.tcl

if {![grt::have_routes]} {
  error "route: the database has no global route"
}

# DETAILED ROUTE
# The layers are the global route's, M2 to M7.
source $::env(FASTROUTE_TCL)

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit has no antenna rules, so repair has nothing to do. The check still reports.
repair_antennas
check_antennas -report_file $reports/5_2_route_antennas.rpt

# FILL
# The platform lists fill cells of every flavour loaded. The top loads SLVT only for
# its threshold-voltage ECO (config.mk), so its fill keeps to LVT and RVT cells, the
# list it had before SLVT was loaded.
set fill_cells [lsearch -all -inline -not $::env(FILL_CELLS) *_SL]
if {![llength $fill_cells]} {
  error "route: no fill cell left in FILL_CELLS"
}
filler_placement $fill_cells
global_connect

write_db $::env(FTK_OUTPUT)
