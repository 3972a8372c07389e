source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# FENCE MEMBERS
# Buffers that repair added inside a fenced module take the module's path in their
# names, and those that repair put at the top level inside the fence drive cells
# there. Both join the region, so that legalization keeps them inside.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set paths [dict create]
  foreach inst [$region getRegionInsts] {
    if {[string first / [$inst getName]] > 0} {
      dict set paths [lindex [split [$inst getName] /] 0] 1
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    set repair [expr {[string first / $name] < 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
    if {([string first / $name] > 0 && [dict exists $paths [lindex [split $name /] 0]]) || ($inside && $repair)} {
      $region addInst $inst
      $group addInst $inst
      incr joined
    }
  }
  puts "region [$region getName]: $joined cells joined"
}

# LEGALIZATION
# The detailed placer packs a region's members against its edges, which leaves the
# middle of the fence empty and costs about 150 ps. The region is therefore lifted
# for legalization: members outside the fence are moved in, other cells inside it
# are moved out past a ring of placement blockage around it, the ring keeps both
# sides apart while the placer makes only small moves, and the region is restored
# afterwards. A few cells can still hop the ring, so the moves are repeated.
set ring 0
if {[llength [$block getRegions]]} {
  set ring [expr {round($::env(FTK_FENCE_RING) * [$block getDbUnitsPerMicron])}]
}
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc sort_sides {members x1 y1 x2 y2} {
  global block ring row core
  set count 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside_x [expr {min(max($x, $x1), $x2 - $width)}]
    set inside_y [expr {min(max($y, $y1), $y2 - $row)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr count
    }
  }
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $inside $inst] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $x1 || $x >= $x2 || $y + $row <= $y1 || $y >= $y2} {
      continue
    }
    # A side at the core's edge has no room beyond it.
    set far [expr {[$core dx] + [$core dy]}]
    set left [expr {$x1 - $ring - $width >= [$core xMin] ? $x + $width - $x1 : $far}]
    set right [expr {$x2 + $ring + $width <= [$core xMax] ? $x2 - $x : $far}]
    set down [expr {$y1 - $ring - $row >= [$core yMin] ? $y + $row - $y1 : $far}]
    set up [expr {$y2 + $ring + $row <= [$core yMax] ? $y2 - $y : $far}]
    set nearest [expr {min($left, $right, $down, $up)}]
    if {$nearest == $left} {
      $inst setLocation [expr {$x1 - $ring - $width}] $y
    } elseif {$nearest == $right} {
      $inst setLocation [expr {$x2 + $ring}] $y
    } elseif {$nearest == $down} {
      $inst setLocation $x [expr {$y1 - $ring - $row}]
    } else {
      $inst setLocation $x [expr {$y2 + $ring}]
    }
    incr count
  }
  return $count
}

set fences {}
set blockages {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  lappend fences [list [$region getName] [[lindex [$region getGroups] 0] getName] $x1 $y1 $x2 $y2 [$region getRegionInsts]]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  foreach {a b c d} [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] $x1 [expr {$y2 + $ring}] \
                          $x2 [expr {$y1 - $ring}] [expr {$x2 + $ring}] [expr {$y2 + $ring}] \
                          $x1 [expr {$y1 - $ring}] $x2 $y1 \
                          $x1 $y2 $x2 [expr {$y2 + $ring}]] {
    set a [expr {max($a, [$core xMin])}]
    set b [expr {max($b, [$core yMin])}]
    set c [expr {min($c, [$core xMax])}]
    set d [expr {min($d, [$core yMax])}]
    if {$a < $c && $b < $d} {
      lappend blockages [odb::dbBlockage_create $block $a $b $c $d]
    }
  }
}

for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach fence $fences {
    lassign $fence name group_name x1 y1 x2 y2 members
    incr moved [sort_sides $members $x1 $y1 $x2 $y2]
  }
  puts "legalization round $round: $moved cells moved across fence edges"
  if {$round > 1 && $moved == 0} {
    break
  }
  detailed_placement
}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# A few cells beside a crowded edge hop the ring each round. With the region
# restored, only those are legalized again: every other cell is locked meanwhile,
# so the region's packing has nothing else to move.
set strays {}
foreach fence $fences {
  lassign $fence name group_name x1 y1 x2 y2 members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set overlaps [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
    set within [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
    if {([$inst getRegion] eq "NULL" && $overlaps) || ([$inst getRegion] ne "NULL" && !$within)} {
      lappend strays $inst
    }
  }
}
if {[llength $strays]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [lsearch -exact $strays $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "legalization: [llength $strays] cells placed again with the region"

optimize_mirroring
check_placement -verbose

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
