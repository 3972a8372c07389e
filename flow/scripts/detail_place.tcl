source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# FENCE MEMBERS
# Buffers that repair added inside a fenced module take the module's path in their
# names. They join its region, so that legalization keeps them inside.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set paths [dict create]
  foreach inst [$region getRegionInsts] {
    dict set paths [lindex [split [$inst getName] /] 0] 1
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && [string first / [$inst getName]] > 0
        && [dict exists $paths [lindex [split [$inst getName] /] 0]]} {
      $region addInst $inst
      $group addInst $inst
      incr joined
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

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
