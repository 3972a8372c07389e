source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# TAPS AND END CAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the tile's supply pins,
# which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(FTK_BAND_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(FTK_BAND_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# M6 BANDS
# The top routes its buses over the tile on a third of the M6 tracks. They are kept
# as contiguous bands midway between the strap pairs, so the straps keep full width,
# and the tile's router is kept out of them by obstructions. The bands share the
# third of the die's tracks evenly, rounded up, so their sum never falls below it.
set m6 [$tech findLayer M6]
set track [$m6 getPitch]
set edges {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire getDX] > [$wire getDY]} {
        lappend edges [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set edges [lsort -unique -integer -index 0 $edges]
set die [$block getDieArea]
set gaps {}
set floor [$die yMin]
foreach edge [concat $edges [list [list [$die yMax] [$die yMax]]]] {
  lappend gaps [list $floor [lindex $edge 0]]
  set floor [expr {max($floor, [lindex $edge 1])}]
}

set die_tracks [expr {int(round(double([$die dy]) / $track))}]
set kept [expr {int(ceil($::env(FTK_BAND_SHARE) * $die_tracks))}]
set nominal [expr {round($::env(FTK_BAND_SHARE) * $::env(FTK_BAND_PITCH) * $dbu)}]
set wide {}
foreach gap $gaps {
  if {[lindex $gap 1] - [lindex $gap 0] >= $nominal} {
    lappend wide $gap
  }
}
if {![llength $wide]} {
  error "M6 bands: no gap between the strap pairs is wide enough"
}
set tracks [expr {($kept + [llength $wide] - 1) / [llength $wide]}]
set band [expr {$tracks * $track}]
set bands 0
foreach gap $wide {
  lassign $gap low high
  if {$high - $low < $band + 2 * $track} {
    error [format "M6 bands: the gap at %.3f um is too narrow for %d tracks" [expr {$low / double($dbu)}] $tracks]
  }
  set middle [expr {$low + ($high - $low) / 2}]
  set y1 [expr {$middle - ($tracks / 2) * $track}]
  odb::dbObstruction_create $block $m6 [$die xMin] $y1 [$die xMax] [expr {$y1 + $band}]
  incr bands
}

set report [open $reports/2_5_pdn.txt w]
puts $report [format "M6 bands         %10d of %d tracks (%.3f um)" $bands $tracks [expr {$band / double($dbu)}]]
puts $report [format "M6 tracks kept   %10d of %d" [expr {$bands * $tracks}] $die_tracks]
puts $report [format "M6 kept free     %10.1f %% of the height" \
  [expr {100.0 * $bands * $band / double([$die dy])}]]
close $report
puts [exec cat $reports/2_5_pdn.txt]

write_db $::env(FTK_OUTPUT)
