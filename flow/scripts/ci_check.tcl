source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A name in the constraints that matches nothing is only a warning to the timer.
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}

# UNCONSTRAINED ENDPOINTS AND OTHER TIMING CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
foreach line [split [string trim $text] \n] {
  if {$line ne ""} {
    lappend failures "timing checks: $line"
  }
}

# MACROS
# Every macro is fixed, inside the core, on the manufacturing grid and clear of the others.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid is connected. Cells are not
# legalized yet, so the grid check leaves them out.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "supply: [expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set failed [catch {check_power_grid -net $net -floorplanning} error]
  set text [sta::redirect_string_end]
  if {$failed || [regexp {WARNING|ERROR} $text]} {
    lappend failures "supply: $net fails the grid check: [string trim $text] $error"
  }
}

# VERDICT
set log [open $::env(FTK_OUTPUT) w]
foreach failure $failures {
  puts $log $failure
}
puts $log "[llength $failures] failures, [llength $macros] macros checked"
close $log
puts [exec cat $::env(FTK_OUTPUT)]
if {[llength $failures]} {
  error "CI check failed: [llength $failures] failures"
}
