source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# FIRST PLACEMENT
# A coarse placement without pins gives the chains and the pin placer the cells'
# positions. It stops at 30 % overflow, which is close enough for both.
global_placement -skip_io -density $::env(FTK_PLACE_DENSITY) -overflow 0.3

# TIE CELLS
# Synthesis leaves one tie cell per constant for the whole design; every load gets
# its own beside it, so that no tie net spans the tile.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout [get_name [get_property $lib_cell library]]/$cell/$port
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
}

# CHAINS
# Each domain's flops are ordered along a serpentine of horizontal strips and cut
# into equal chains, so that every chain stays in one area. A chain never ends on a
# flop named in FTK_SCAN_NO_TAIL (a synchronizer's first stage), whose output must
# feed only the next stage.
set die [$block getDieArea]
set strips 24
set strip [expr {[$die dy] / $strips + 1}]
set report [open $reports/3_1_stitch.txt w]
foreach {domain chains} $::env(FTK_SCAN_CHAINS) {
  if {![dict exists $flops $domain]} {
    error "stitch: no scan flop on $domain"
  }
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$die yMin]) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  lassign [split $chains -] first last
  if {$last eq ""} {
    set last $first
  }
  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil([llength $order] / double($count)))}]

  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
      set no_tail 0
      foreach pattern $::env(FTK_SCAN_NO_TAIL) {
        if {[string match $pattern [[lindex $members $tail] getName]]} {
          set no_tail 1
        }
      }
      if {!$no_tail} {
        break
      }
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # The port leaves its tie cell for the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts $report [format "chain %2d  %-10s %5d flops  %s .. %s" $chain $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts [exec cat $reports/3_1_stitch.txt]

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
