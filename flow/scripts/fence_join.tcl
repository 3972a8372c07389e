# New cells inside a fence join its region when they drive only the region's
# cells and each other. The names say little here: the tree builder names its buffers after the
# nets that they drive, and repair names a buffer after the module of its driver,
# so a buffer of the context file's gated clock looks like a cell of no module, and
# a divider's buffer that lands in the fence would pull the whole divider in.
proc join_fences {old_insts} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach inst $old_insts {
    dict set known $inst 1
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set members [dict create]
    foreach inst [$region getRegionInsts] {
      dict set members $inst 1
    }
    set candidates {}
    foreach inst [$block getInsts] {
      if {[dict exists $known $inst] || [$inst getRegion] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        lappend candidates $inst
      }
    }

    # A candidate leaves the set while it drives a cell outside the region and the
    # set, until the set is stable. The tree builder's dummy loads drive nothing
    # and stay with their drivers.
    set inside [dict create]
    foreach inst $candidates {
      dict set inside $inst 1
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [dict keys $inside] {
        set foreign 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          incr foreign [llength [[$iterm getNet] getBTerms]]
          foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && ![dict exists $members $other] && ![dict exists $inside $other]} {
              incr foreign
            }
          }
        }
        if {$foreign} {
          dict unset inside $inst
          set changed 1
        }
      }
    }
    foreach inst [dict keys $inside] {
      $region addInst $inst
      $group addInst $inst
    }
    set joined [dict size $inside]
    puts "region [$region getName]: $joined new cells joined, [expr {[llength $candidates] - $joined}] new cells inside left out"
  }
}
