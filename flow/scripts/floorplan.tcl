source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The frozen die and core; the specification derives them from the freeze netlists.
initialize_floorplan -site asap7sc7p5t -die_area $::env(FTK_DIE_AREA) -core_area $::env(FTK_CORE_AREA)
source $::env(MAKE_TRACKS)

# STARTING UTILIZATION
# Standard cells after the scan swap, plus macros and tiles at their outlines.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set report [open $reports/2_2_floorplan.txt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um (%.1f um2, aspect %.3f)" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts $report [format "die              %10.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "utilization      %10.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports/2_2_floorplan.txt]

write_db $::env(FTK_OUTPUT)
