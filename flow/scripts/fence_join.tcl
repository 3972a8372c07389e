# New cells that stand inside a fence join its region, whatever their names. The
# tree builder names its buffers after the nets that they drive, so a buffer of a
# fenced module's gated clock looks like a cell of no module, and legalization
# would push it out of the fence, away from its registers.
proc join_fences {old_insts} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach inst $old_insts {
    dict set known $inst 1
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
      if {[dict exists $known $inst] || [$inst getRegion] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        $group addInst $inst
        incr joined
      }
    }
    puts "region [$region getName]: $joined new cells joined"
  }
}
