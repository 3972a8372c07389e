source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONTEXT FILE INSTANCES
# The flat database keeps instance paths but not module names, so the instances of
# the context file module are looked up in the synthesized netlist.
set module $::env(FTK_FENCE_MODULE)
set netlist [open $::env(FTK_NETLIST)]
set paths {}
while {[gets $netlist line] >= 0} {
  if {[regexp "^\\s*\\\\?${module}\\S*\\s+(\\S+)\\s*\\(" $line -> path]} {
    lappend paths [string trimleft $path \\]
  }
}
close $netlist
if {![llength $paths]} {
  error "fence: no instance of $module in $::env(FTK_NETLIST)"
}
set members {}
set member_area 0.0
foreach path $paths {
  foreach inst [get_cells $path/*] {
    set inst [sta::sta_to_db_inst $inst]
    set master [$inst getMaster]
    lappend members $inst
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# REGION
# The fence sits against the north edge, centered, so that the correlation and
# the soft-argmax logic lie on either side of it and the input registers south of it.
# Its area follows from the file's cells at the fence density, capped at the largest
# share of the core that the floorplan allows.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set area [expr {min($member_area / $::env(FTK_FENCE_DENSITY), $::env(FTK_FENCE_SHARE) * $core_width * $core_height)}]
set width [expr {$::env(FTK_FENCE_WIDTH) * $core_width}]
set height [expr {min($area / $width, $core_height)}]

# The edges lie on the site and row grid.
set site [[lindex [$block getRows] 0] getSite]
set row [$site getHeight]
set pitch [$site getWidth]
set sites [expr {int(round($width * $dbu / $pitch))}]
set x1 [expr {[$core xMin] + (([$core dx] / $pitch - $sites) / 2) * $pitch}]
set x2 [expr {$x1 + $sites * $pitch}]
set y2 [$core yMax]
set y1 [expr {$y2 - int(ceil($height * $dbu / $row)) * $row}]

# The global placer places a region's group, and the detailed placer its members.
set region [odb::dbRegion_create $block ctx_fence]
odb::dbBox_create $region $x1 $y1 $x2 $y2
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region ctx_file]
foreach inst $members {
  $region addInst $inst
  $group addInst $inst
}

set report [open $reports/2_3_fence.txt w]
puts $report "module           $module ([join $paths {, }])"
puts $report [format "instances        %10d" [llength $members]]
puts $report [format "cell area        %10.1f um2" $member_area]
puts $report [format "fence            %10.3f %.3f %.3f %.3f um" \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
set fence_area [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
puts $report [format "fence area       %10.1f um2 (%.1f %% of the core, %.1f %% filled)" \
  $fence_area [expr {100.0 * $fence_area / ($core_width * $core_height)}] [expr {100.0 * $member_area / $fence_area}]]
close $report
puts [exec cat $reports/2_3_fence.txt]

write_db $::env(FTK_OUTPUT)
