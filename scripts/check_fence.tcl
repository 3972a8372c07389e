# Usage: FTK_CHECK_DB=tile.odb FTK_CHECK_REPORT=out.txt FTK_FENCE_MAX=0.5 FTK_READ_PORTS="r1_* ..."
#        openroad -exit scripts/check_fence.tcl

proc fail {text} {
  puts "CHECK-FENCE FAIL: $text"
  exit 1
}
if {![file exists $::env(FTK_CHECK_DB)]} {
  fail "$::env(FTK_CHECK_DB) does not exist"
}
read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# REGION
set regions [$block getRegions]
if {[llength $regions] != 1} {
  fail "the tile has [llength $regions] regions, not one context-file fence"
}
set region [lindex $regions 0]
set fence_area 0.0
foreach box [$region getBoundaries] {
  set fence_area [expr {$fence_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set members [$region getRegionInsts]
if {![llength $members]} {
  fail "the fence [$region getName] has no members"
}
set share [expr {$fence_area / $core_area}]

# READ-PORT NETS
# A read-port net is followed through buffers to its last loads, since repair may
# split it. Its length is the half perimeter of the driver and those loads, and the
# routed length of all its pieces where the database is routed.
proc load_pins {net} {
  set pins {}
  set pieces [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
          lappend pieces $next
        }
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
  }
  return [list $pins $pieces]
}

proc routed_length {net} {
  sta::redirect_string_begin
  set failed [catch {report_wire_length -net [$net getName] -detailed_route} error]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {detailed route wire length: ([0-9.]+) ?um} $text -> length]} {
    fail "no routed length for [$net getName]: $text $error"
  }
  return $length
}

set member_names [dict create]
foreach inst $members {
  dict set member_names [$inst getName] 1
}
set routed 0
set rows {}
foreach net [$block getNets] {
  set name [$net getName]
  set matched 0
  foreach pattern $::env(FTK_READ_PORTS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![dict exists $member_names [[$driver getInst] getName]]} {
    continue
  }
  lassign [load_pins $net] pins pieces
  if {![llength $pins]} {
    fail "$name drives no load"
  }
  lassign [$driver getAvgXY] found x y
  if {!$found || ![[$driver getInst] isPlaced]} {
    fail "the driver of $name is not placed"
  }
  set xmin $x
  set xmax $x
  set ymin $y
  set ymax $y
  foreach pin $pins {
    if {[string match *dbBTerm* $pin]} {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$pin getAvgXY] found x y
    }
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  set wire 0.0
  foreach piece $pieces {
    if {[$piece getWire] ne "NULL"} {
      set routed 1
      set wire [expr {$wire + [routed_length $piece]}]
    }
  }
  lappend rows [list [um [expr {$xmax - $xmin + $ymax - $ymin}]] $wire $name [llength $pins]]
}
if {![llength $rows]} {
  fail "no net matching $::env(FTK_READ_PORTS) is driven from the fence"
}
# Routed length ranks the nets once the database is routed.
set rows [lsort -real -decreasing -index [expr {$routed ? 1 : 0}] $rows]

# REPORT
set out [open $::env(FTK_CHECK_REPORT) w]
puts $out "context-file placement of [$block getName] ([file tail $::env(FTK_CHECK_DB)])"
puts $out ""
puts $out [format "fence %s  %.1f um2 of a %.1f um2 core (%.1f %%), %d cells" [$region getName] $fence_area $core_area \
  [expr {100 * $share}] [llength $members]]
puts $out [format "read-port nets from the fence  %d" [llength $rows]]
puts $out ""
puts $out "longest read-port nets (half perimeter um, routed um, net, loads)"
foreach row [lrange $rows 0 9] {
  lassign $row span wire name loads
  puts $out [format "%9.1f %9s  %s  %d" $span [expr {$routed ? [format %.1f $wire] : "-"}] $name $loads]
}
close $out
puts [exec cat $::env(FTK_CHECK_REPORT)]

# VERDICT
lassign [lindex $rows 0] span wire name
if {$share > $::env(FTK_FENCE_MAX)} {
  fail [format "the fence takes %.1f %% of the core, over %.0f %%" [expr {100 * $share}] [expr {100 * $::env(FTK_FENCE_MAX)}]]
}
puts [format "CHECK-FENCE PASS: fence %.1f %% of the core, longest read-port net %s at %.1f um%s" \
  [expr {100 * $share}] $name [expr {$routed ? $wire : $span}] [expr {$routed ? " routed" : " half perimeter"}]]
