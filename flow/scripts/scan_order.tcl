source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ORDER AFTER THE TREE
# The chains were stitched from a coarse placement, before the tree existed, so
# neighbouring links often sit on different clock leaves. A link is a bare QN to SI
# net, which misses hold as soon as its capture leaf is clocked later than its
# launch leaf: in route_top_2, 2,096 of the 3,132 endpoints under the hold margin at
# FF after the tree were scan inputs, the worst at -116.6 ps. Each chain keeps its
# flops, its head and its tail, and is walked again leaf by leaf.

# Driver of a net, through the buffers that repair put on long links.
proc link_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# CHAINS
# Each flop's predecessor gives the chains, from scan_in[k] to its last flop.
proc trace_chains {} {
  global next heads
  set next [dict create]
  set heads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] has no scan input"
    }
    lassign [link_source $net] kind source
    if {$kind eq "port"} {
      dict set heads $source $inst
    } elseif {$kind eq "flop"} {
      dict set next $source $inst
    }
  }
}
proc chain_of {port} {
  global next heads
  set members [list [dict get $heads $port]]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  return $members
}
trace_chains
set all 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all
  }
}

# Clock arrival at a flop's clock pin at FF, with the tree's placement parasitics.
estimate_parasitics -placement
sta::worst_slack_cmd min
proc leaf_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      return [sta::time_sta_ui [dict get $corners fast]]
    }
  }
  error "scan order: no clock arrival at [$inst getName]/CLK"
}
proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# Nearest-neighbour walk over items that each carry a point, from a start point.
proc walk {items point} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set d [distance $point [lindex $item 1]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set point [lindex $item 1]
  }
  return $order
}

set report [open $reports/4_1_scan_order.txt w]
set old_nets {}
set total_before 0
set total_after 0
set ports [lsort -dictionary [dict keys $heads]]
set lengths {}
foreach port $ports {
  set members [chain_of $port]
  lappend lengths [llength $members]
  set head [lindex $members 0]
  set tail [lindex $members end]
  set middle [lrange $members 1 end-1]

  # Leaves are taken from the latest clock to the earliest, in steps of
  # FTK_SCAN_ORDER_STEP ps at FF, so that a link to another leaf is never clocked
  # more than one step later at its capture than at its launch. Each step's leaves
  # are walked from where the last one ended, and each leaf's flops in turn.
  set by_leaf [dict create]
  foreach inst $middle {
    dict lappend by_leaf [leaf $inst] $inst
  }
  set leaves {}
  dict for {net insts} $by_leaf {
    lappend leaves [list $insts [centre $insts] [leaf_arrival [lindex $insts 0]]]
  }
  set leaves [lsort -real -decreasing -index 2 $leaves]
  set point [$head getLocation]
  set order [list $head]
  while {[llength $leaves]} {
    set limit [expr {[lindex $leaves 0 2] - $::env(FTK_SCAN_ORDER_STEP)}]
    set step {}
    while {[llength $leaves] && [lindex $leaves 0 2] >= $limit} {
      lappend step [lrange [lindex $leaves 0] 0 1]
      set leaves [lrange $leaves 1 end]
    }
    foreach insts [walk $step $point] {
      set items [lmap inst $insts {list $inst [$inst getLocation]}]
      set walked [walk $items $point]
      lappend order {*}$walked
      set point [[lindex $walked end] getLocation]
    }
  }
  lappend order $tail

  # Leaf changes along the chain, before and after.
  set before 0
  set after 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    if {[leaf [lindex $members $i]] ne [leaf [lindex $members [expr {$i - 1}]]]} {
      incr before
    }
    if {[leaf [lindex $order $i]] ne [leaf [lindex $order [expr {$i - 1}]]]} {
      incr after
    }
  }
  incr total_before $before
  incr total_after $after

  # STITCH
  for {set i 1} {$i < [llength $order]} {incr i} {
    set qn [[lindex $order [expr {$i - 1}]] findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[[lindex $order [expr {$i - 1}]] getName]_scan"]
      $qn connect $net
    }
    set si [[lindex $order $i] findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      lappend old_nets $old
      $si disconnect
      $si connect $net
    }
  }
  puts $report [format "%-14s %5d flops  leaf changes %5d before, %5d after" $port [llength $order] $before $after]
}

# UNUSED LINK BUFFERS
# Buffers that only fed a link that moved are removed.
set removed [remove_unloaded_buffers $old_nets]

# CHECK
# The chains are traced again: same ports, lengths and flops.
trace_chains
set chained 0
foreach port $ports length $lengths {
  if {![dict exists $heads $port] || [llength [chain_of $port]] != $length} {
    error "scan order: the chain from $port changed length"
  }
  incr chained $length
}
if {$chained != $all} {
  error "scan order: $chained of $all scan flops are on the chains"
}
puts $report [format "leaf changes %d before, %d after; %d link buffers removed" $total_before $total_after $removed]
close $report
puts [exec cat $reports/4_1_scan_order.txt]

write_db $::env(FTK_OUTPUT)
