# THRESHOLD FLAVOURS OF ASAP7 CELLS
# Shared by the ECO stages that swap a cell for its twin of another flavour
# (eco_vt.tcl, eco_clock_top.tcl). ASAP7 names a flavour by the suffix: _R (RVT),
# _L (LVT), _SL (SLVT). A swap must keep the footprint, so that no wire moves.

# A master name's stem and flavour, or "" for a cell without flavours.
proc flavour_of {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
# A pin's shapes as a sorted list of layer and box.
proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || $other eq "" || [pin_boxes $mterm] ne [pin_boxes $other]} {
      return 0
    }
  }
  return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}
