# Usage: FTK_CHECK_DB=tile.odb FTK_CHECK_REPORT=out.txt FTK_FENCE_MAX=0.5 FTK_READ_PORTS="r1_* ..."
#        FTK_ABUT_UNITS="u_corr u_softargmax" FTK_ABUT_BAND=1.08 openroad -exit scripts/check_fence.tcl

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

# MEMBERS
# Members are counted by class, and by whether they come from the fenced module or
# were joined by the flow (tree and repair buffers). Each must lie inside a box of
# the fence.
set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc inside {inst} {
  set cell [$inst getBBox]
  foreach box $::boxes {
    lassign $box x1 y1 x2 y2
    if {[$cell xMin] >= $x1 && [$cell yMin] >= $y1 && [$cell xMax] <= $x2 && [$cell yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set classes [dict create flops 0 "buffers and inverters" 0 "other logic" 0]
set prefixes [dict create]
set outside {}
foreach inst $members {
  switch -regexp -- [[$inst getMaster] getName] {
    {^(SDF|DFF)} { dict incr classes flops }
    {^(BUF|HB|INV)} { dict incr classes "buffers and inverters" }
    default { dict incr classes "other logic" }
  }
  set path [$inst getName]
  if {[regexp {^([A-Za-z0-9_]+)/} $path -> prefix]} {
    dict incr prefixes $prefix
  } else {
    dict incr prefixes "joined by the flow"
  }
  if {![inside $inst]} {
    lappend outside $path
  }
}
set strangers 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && [[$inst getMaster] getType] eq "CORE" && [inside $inst]} {
    incr strangers
  }
}

# NEIGHBOURS
# A unit abuts the fence where its cells lie within the band outside an edge of
# the fence's outline. For each edge the length that those cells line is the union
# of their spans along it.
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set band [expr {round($::env(FTK_ABUT_BAND) * $dbu)}]
proc lined {spans low high} {
  set length 0
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    set from [expr {max($from, $reach)}]
    set to [expr {min($to, $high)}]
    if {$to > $from} {
      incr length [expr {$to - $from}]
      set reach $to
    }
  }
  return $length
}
set neighbours {}
foreach unit $::env(FTK_ABUT_UNITS) {
  set spans [dict create west {} east {} south {} north {}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit/* [$inst getName]]} {
      continue
    }
    incr count
    set cell [$inst getBBox]
    if {[$cell yMax] > $y1 && [$cell yMin] < $y2} {
      if {[$cell xMax] <= $x1 && [$cell xMax] >= $x1 - $band} {
        dict lappend spans west [list [$cell yMin] [$cell yMax]]
      }
      if {[$cell xMin] >= $x2 && [$cell xMin] <= $x2 + $band} {
        dict lappend spans east [list [$cell yMin] [$cell yMax]]
      }
    }
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2} {
      if {[$cell yMax] <= $y1 && [$cell yMax] >= $y1 - $band} {
        dict lappend spans south [list [$cell xMin] [$cell xMax]]
      }
      if {[$cell yMin] >= $y2 && [$cell yMin] <= $y2 + $band} {
        dict lappend spans north [list [$cell xMin] [$cell xMax]]
      }
    }
  }
  if {!$count} {
    fail "the tile has no cell of $unit"
  }
  set sides {}
  foreach side {west east south north} {
    set high [expr {$side in {west east} ? $y2 : $x2}]
    set low [expr {$side in {west east} ? $y1 : $x1}]
    set length [um [lined [dict get $spans $side] $low $high]]
    if {$length > 0} {
      lappend sides $side $length [um [expr {$high - $low}]]
    }
  }
  lappend neighbours [list $unit $count $sides]
}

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
puts $out [format "outline  %.3f %.3f %.3f %.3f um" [um $x1] [um $y1] [um $x2] [um $y2]]
puts $out ""
puts $out "members"
dict for {prefix count} $prefixes {
  puts $out [format "  %-22s %6d" $prefix $count]
}
dict for {class count} $classes {
  puts $out [format "  %-22s %6d" $class $count]
}
puts $out [format "  %-22s %6d" "placed outside it" [llength $outside]]
puts $out [format "  %-22s %6d" "non-members inside it" $strangers]
puts $out ""
puts $out [format "neighbours within %.2f um of the fence (length lined of each edge, um)" [um $band]]
foreach neighbour $neighbours {
  lassign $neighbour unit count sides
  set lines [lmap {side length edge} $sides {format "%s %.1f of %.1f" $side $length $edge}]
  puts $out [format "  %-14s %6d cells  %s" $unit $count [expr {[llength $lines] ? [join $lines {, }] : "none"}]]
}
puts $out ""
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
if {[llength $outside]} {
  fail "[llength $outside] of [llength $members] fence members lie outside it, first [lindex $outside 0]"
}
foreach neighbour $neighbours {
  lassign $neighbour unit count sides
  if {![llength $sides]} {
    fail [format "%s does not abut the fence: none of its %d cells lies within %.2f um of an edge" $unit $count [um $band]]
  }
}
puts [format "CHECK-FENCE PASS: fence %.1f %% of the core, %s abut it, longest read-port net %s at %.1f um%s" \
  [expr {100 * $share}] [join $::env(FTK_ABUT_UNITS) " and "] $name [expr {$routed ? $wire : $span}] \
  [expr {$routed ? " routed" : " half perimeter"}]]
