source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro corners sit on a 1.728 um grid, a common multiple of the site width and of
# the M4, M5 and M6 pitches, so that the tiles' pins and M6 bands meet the top's tracks.
set grid [expr {round(1.728 * $dbu)}]
proc snap_down {value} {
  global grid
  return [expr {($value / $grid) * $grid}]
}
proc snap_up {value} {
  global grid
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# TILES
# Four columns by two rows against the north edge, all unflipped. Column and row
# pitches are rounded down to the grid, so no channel is wider than FTK_TILE_CHANNEL.
set tiles [macros_of ftk_tile]
set master [[lindex $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set channel [expr {round($::env(FTK_TILE_CHANNEL) * $dbu)}]
set columns $::env(FTK_TILE_COLUMNS)
set x_pitch [snap_down [expr {$tile_width + $channel}]]
set y_pitch [snap_down [expr {$tile_height + $channel}]]
set array_width [expr {($columns - 1) * $x_pitch + $tile_width}]
set x0 [snap_down [expr {[$core xMin] + ([$core dx] - $array_width) / 2}]]
set y_top [snap_down [expr {[$core yMax] - $tile_height}]]
foreach tile $tiles {
  set index [lsearch $tiles $tile]
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  put_macro $tile [expr {$x0 + $column * $x_pitch}] [expr {$y_top - $row * $y_pitch}] R0
}

# SRAM PAIRS
# fakeram pins are all on the left edge. In a pair the left macro is mirrored, so
# both pin edges face the shared channel between them, where the hold buffers go.
set sram_channel [expr {round($::env(FTK_SRAM_CHANNEL) * $dbu)}]
proc place_pairs {macros x y} {
  global sram_channel
  foreach {left right} $macros {
    set width [[$left getMaster] getWidth]
    set right_x [snap_up [expr {$x + $width + $sram_channel}]]
    put_macro $left $x $y MY
    put_macro $right $right_x $y R0
    set x [snap_up [expr {$right_x + $width}]]
  }
  return $x
}

# Band buffer: four pairs in the south-west corner, beside the descriptor pins.
set band [macros_of fakeram_256x128 *g_band*]
place_pairs $band [snap_up [$core xMin]] [snap_up [$core yMin]]

# Track table: the template pair and the state pair in the south-east corner,
# beside the seed and result pins.
set templates [macros_of fakeram_256x128 *g_table*]
set states [macros_of fakeram_256x64 *g_table*]
set sram_width [[[lindex $templates 0] getMaster] getWidth]
set table_width [expr {2 * [snap_up [expr {2 * $sram_width + $sram_channel}]]}]
place_pairs [concat $states $templates] [snap_down [expr {[$core xMax] - $table_width}]] [snap_up [$core yMin]]

# FEEDER
# The rotators and the tiles' data registers are fenced on the axis of the tile array,
# just south of the lower tile row. The eight data buses then have similar lengths,
# and each data register stays beside the rotator that feeds it, which timing-driven
# placement alone did not do: it put the registers beside the tiles' pins.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_feeder/* [$inst getName]]} {
    set master [$inst getMaster]
    lappend members $inst
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set row [$site getHeight]
set pitch [$site getWidth]
set side [expr {round(sqrt($member_area / $::env(FTK_FEEDER_DENSITY)) * $dbu)}]
set axis [expr {$x0 + $array_width / 2}]
set x1 [expr {[$core xMin] + (($axis - $side / 2 - [$core xMin]) / $pitch) * $pitch}]
set x2 [expr {$x1 + (($side + $pitch - 1) / $pitch) * $pitch}]
set y2 [expr {[$core yMin] + (($y_top - $y_pitch - round($::env(FTK_FEEDER_GAP) * $dbu) - [$core yMin]) / $row) * $row}]
set y1 [expr {$y2 - (($side + $row - 1) / $row) * $row}]
set region [odb::dbRegion_create $block feeder_fence]
odb::dbBox_create $region $x1 $y1 $x2 $y2
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region feeder]
foreach inst $members {
  $region addInst $inst
  $group addInst $inst
}

# CHECK
set report [open $reports/2_3_macros.txt w]
foreach inst [concat $tiles $band $states $templates] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" feeder_fence "[llength $members] cells" {} \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
close $report
puts [exec cat $reports/2_3_macros.txt]

write_db $::env(FTK_OUTPUT)
