source $::env(FTK_SCRIPTS)/load.tcl

# GLOBAL ROUTE
# Signals and the clock run up to M7; M8 and M9 carry only power. The router puts
# nets on the lowest layers that have room, and in route_top_1 long nets between the
# tile rows and the units below ran 236 um on M2 and M3 round a tile, with M7 at
# 0.7% use. The worst tenth of the nets by slack are therefore assigned layers by
# resistance, which took setup before repair from -533.1 to -273.6 ps on that tree.
source $::env(FASTROUTE_TCL)

# The router counts a block's whole area as blocked on every routing layer, though
# the tile's abstract obstructs only M1 to M6: with only the tile's master typed
# BLOCK, M7 had no resources over the tiles (3,823,428 of M7's, against 5,247,552
# with it typed CORE), and nets from the units below to the upper row went round
# the lower tiles on M2 to M5 in the channels between them. The master is typed
# CORE while the router runs, so that M7 over the tiles counts and the router still
# takes the abstract's obstructions on M1 to M6; it is typed BLOCK again before
# cells are legalized and before the database is written, and detailed routing
# reads the abstract as it is.
set tile_master [[ord::get_db] findMaster ftk_tile]
proc tiles_as {type} {
  $::tile_master setType $type
}
tiles_as CORE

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
# Setup was repaired after the tree; here only what global routing and
# repair_design undo.
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
# The routed wires' slew came out up to a quarter over the estimate here: with a
# margin of 10 %, nets of 120 to 190 um from tile pins and drop buffers to the
# feeder's and the write-back's registers read 320 to 360 ps at SS against 320
# after extraction (route_top_4), so the slew margin is 25 %.
repair_design -slew_margin 25 -cap_margin 10
puts "after repair_design"
report_worst_slack -max -digits 1
report_tns -digits 1

# repair_design buffers by slew, capacitance and fanout alone. On route_top_7's
# global route it took setup from -29.8 to -74.0 ps: on the table's head lookup it
# put one BUFx2 in front of 20 loads (154 ps of slew, 93 ps of delay). The worst
# endpoints' setup is therefore repaired once more here, before hold, with a
# margin of 10 ps and no cloning: on the same route, -4.1 ps after it and -20.6 ps
# once routed again after hold repair (run grt_top_7d), against -72.7 ps without.
repair_timing -setup -setup_margin 10 -repair_tns 0 -skip_gate_cloning
puts "after setup repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# The scan inputs reach the first register of a chain through their input buffer
# alone. In route_top_5 the path from scan_in[18] to its chain's first register read
# +8.0 ps or more after this repair and -1.5 ps at FF in sign-off, since the
# routed wire between the buffer and the register came out faster than estimated.
# The chains' first registers get FTK_SCAN_IN_HOLD_MARGIN ps more hold uncertainty
# while repair runs.
set scan_heads {}
set nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_heads [get_pins [$inst getName]/CLK]
    } elseif {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {![llength $scan_heads]} {
  error "grt: no scan chain register behind the scan_in ports"
}
puts "grt: [llength $scan_heads] chain heads get $::env(FTK_SCAN_IN_HOLD_MARGIN) ps more hold margin"
set_clock_uncertainty -hold [expr {8 + $::env(FTK_SCAN_IN_HOLD_MARGIN)}] $scan_heads
repair_timing -hold -hold_margin $::env(FTK_HOLD_MARGIN) -setup_margin $::env(FTK_SETUP_MARGIN)
set_clock_uncertainty -hold 8 $scan_heads
join_fences $old_insts
tiles_as BLOCK

# The repaired cells are legalized and every net is routed again. Routed
# incrementally in route_top_2, setup went from -60.7 to -472.3 ps on long
# writeback nets; routed afresh it read -62.5 ps.
#
# With the tile typed CORE, repair may put a buffer over a tile, along a net that
# crosses it on M7. The legalizer's default window, 27 um round a cell, is less
# than half a tile, and in route_top_5's first global route it could not place one
# new buffer (DPL-0036). The window is 120 um, more than half a tile's width; the
# legalizer takes the nearest free site first, so cells that fit nearby land where
# they did before.
detailed_placement -max_displacement {120 120}

tiles_as CORE
global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware -verbose
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

tiles_as BLOCK

# The tile pins' access points that pin_access made above, with the master typed
# CORE, are cleared: detailed routing crashed twice writing its own over them after
# it had converged (signal 11 in dbITerm::setAccessPoint, route_top_4), and a
# second pin_access crashes the same way unless they are cleared (runs ap_bug,
# ap_clear). Detailed routing makes its own under BLOCK.
set access_indices 0
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    set access_indices [expr {max($access_indices, [llength [$mpin getPinAccess]])}]
  }
}
for {set index 0} {$index < $access_indices} {incr index} {
  $tile_master clearPinAccess $index
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}
puts "grt: tile access points cleared at $access_indices pin access indices"

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
