source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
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

# OUTLINE
# The core is sized from the required utilization and aspect ratio, in whole rows
# and sites. The margin holds the pins and the end caps' clearance.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row [expr {[$site getHeight] / double($dbu)}]
set pitch [expr {[$site getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $::env(FTK_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area / $::env(FTK_ASPECT)) / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $pitch) * $pitch}]
set margin $::env(FTK_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set report [open $reports/2_2_floorplan.txt w]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um (%.1f um2, aspect %.3f)" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts $report [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization      %10.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $reports/2_2_floorplan.txt]

write_db $::env(FTK_OUTPUT)
