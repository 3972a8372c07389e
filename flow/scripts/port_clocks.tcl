source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
estimate_parasitics -placement

# PORT REGISTERS
set port_registers [port_registers $block]

# PLACES
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# LATE LEAVES
# Port budgets count from the registers' mean arrival, and sign-off holds every
# port register within 50 ps of it. The tree builder leaves some leaves far behind:
# in route_top_2 the band's input registers in the pin channel of its western SRAM
# pair were clocked 120 ps after the mean at SS, behind 250 um of clock wire round
# the SRAMs, and the nearest net early enough to feed them directly was 120 um
# away. Leaves that clock a late port register are gathered into regions, and each
# region gets a branch of its own: a tap buffer beside an early tree net, a wire to
# a region buffer among the leaves, and the leaves' own buffers behind it. The tap's
# net is chosen again until the region lands within FTK_PORT_CLOCK_MATCH ps of the
# mean.
sta::worst_slack_cmd max
set mean [mean_clock_arrival core_clk slow]
set late_leaves [dict create]
set late_count 0
dict for {inst unused} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
    continue
  }
  set arrival [pin_arrival $clock_pin slow]
  if {$arrival ne "" && $arrival > $mean + $::env(FTK_PORT_CLOCK_WINDOW)} {
    dict set late_leaves [$driver getInst] 1
    incr late_count
  }
}
puts [format "port clocks: mean %.1f ps at SS, %d port registers, %d late on %d leaves" $mean \
  [dict size $port_registers] $late_count [dict size $late_leaves]]

# Regions: leaf buffers within FTK_PORT_CLOCK_REGION um of one another.
set regions {}
foreach leaf [dict keys $late_leaves] {
  set point [location $leaf]
  set joined {}
  set rest {}
  foreach region $regions {
    set near 0
    foreach other $region {
      set other_point [location $other]
      if {abs([lindex $point 0] - [lindex $other_point 0]) + abs([lindex $point 1] - [lindex $other_point 1])
          <= $::env(FTK_PORT_CLOCK_REGION)} {
        set near 1
        break
      }
    }
    if {$near} {
      lappend joined {*}$region
    } else {
      lappend rest $region
    }
  }
  set regions [concat $rest [list [concat $joined [list $leaf]]]]
}

# Candidate feeds: ungated tree nets, with their driver's place and their sinks'
# arrival.
proc feeds {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match clock_* [[$driver getInst] getName]] || [string match port_clock_* [[$driver getInst] getName]] ||
        ![ungated $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [pin_arrival $iterm slow]
        if {$arrival ne ""} {
          lappend found [list $net [location [$driver getInst]] $arrival]
        }
        break
      }
    }
  }
  return $found
}
proc region_arrival {leaves} {
  set times {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set time [pin_arrival $iterm slow]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc add_buffer {name master point input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

set old_nets {}
set index 0
foreach region $regions {
  set x 0.0
  set y 0.0
  foreach leaf $region {
    lassign [location $leaf] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  set centre [list [expr {$x / [llength $region]}] [expr {$y / [llength $region]}]]

  # The branch's own delay is modelled as a base plus half a ps per um of wire from
  # the tap; the base is measured again after each try. A feed is scored by its
  # predicted miss plus a tenth of a ps per um, so that near feeds win ties.
  set base $::env(FTK_PORT_CLOCK_STEP)
  set feed_nets [feeds]
  set tap ""
  set tried {}
  for {set try 0} {$try < 6} {incr try} {
    set best ""
    foreach feed $feed_nets {
      lassign $feed net point arrival
      if {$net in $tried} {
        continue
      }
      set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      set score [expr {abs($arrival + $base + 0.5 * $distance - $mean) + 0.1 * $distance}]
      if {$best eq "" || $score < [lindex $best 4]} {
        set best [list $net $distance $point $arrival $score]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best feed_net distance point feed_arrival
    lappend tried $feed_net
    if {$tap eq ""} {
      set tap [add_buffer port_clock_tap_$index $::env(FTK_TRUNK_BUFFER) $point $feed_net]
      set head [add_buffer port_clock_region_$index $::env(FTK_TRUNK_BUFFER) $centre [[$tap findITerm Y] getNet]]
      foreach leaf $region {
        set input [$leaf findITerm A]
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect [[$head findITerm Y] getNet]
      }
    } else {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed_net
      $tap setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [region_arrival $region]
    puts [format "port clocks: region %d, %d leaves at %.1f %.1f um, tap on %s (%.1f ps, %.1f um away): %.1f ps" \
      $index [llength $region] {*}$centre [$feed_net getName] $feed_arrival $distance $arrival]
    if {$try == 0 || abs($arrival - $mean) < abs([lindex $kept 2] - $mean)} {
      set kept [list $feed_net $point $arrival]
    }
    if {abs($arrival - $mean) <= $::env(FTK_PORT_CLOCK_MATCH)} {
      break
    }
    set base [expr {$arrival - $feed_arrival - 0.5 * $distance}]
  }

  # The best try stands.
  if {$tap ne "" && [[$tap findITerm A] getNet] ne [lindex $kept 0]} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [lindex $kept 0]
    $tap setLocation [expr {round([lindex $kept 1 0] * $dbu)}] [expr {round([lindex $kept 1 1] * $dbu)}]
    puts [format "port clocks: region %d back on %s (%.1f ps)" $index [[lindex $kept 0] getName] [lindex $kept 2]]
  }
  if {$tap eq ""} {
    puts "port clocks: region $index has no feed"
  }
  incr index
}

# Branches that fed only the moved leaves are removed.
set removed [remove_unloaded_buffers $old_nets]
puts "port clocks: $removed tree buffers left without loads removed"

# RESULT
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set low ""
  set high ""
  dict for {inst unused} $port_registers {
    set arrival [pin_arrival [$inst findITerm CLK] $corner]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    if {$low eq "" || $offset < $low} {
      set low $offset
    }
    if {$high eq "" || $offset > $high} {
      set high $offset
    }
  }
  puts [format "port clocks: %s mean %.1f ps, port registers %+.1f to %+.1f ps from it" $corner $mean $low $high]
}

global_connect
write_db $::env(FTK_OUTPUT)
