source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# FENCE MEMBERS
# Buffers that repair placed inside a fence join its region, so that legalization
# does not push them out across the region's edge.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "region [$region getName]: $joined cells joined"
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 3_5_dpl
source $::env(FTK_SCRIPTS)/report.tcl

write_db $::env(FTK_OUTPUT)
