# BOUNDARY CLOCK ECO ON THE ROUTED TOP
# Usage, through the top's ORFS run target (make eco-clock-top):
#   FTK_INPUT=routed.odb FTK_OUTPUT=patched.odb FTK_SPEF=sign-off SS.spef of that database
#   FTK_CHECK_TILE_FIGURES=the tile's clock figures at slow (make check-clocks-tile)
#   FTK_CHECK_SKEW=30 FTK_CLOCK_ECO_MARGIN=3 FTK_CLOCK_ECO_TRUNK="clock cells to RVT"
#   FTK_CLOCK_ECO_SETUP_FLOOR=2 FTK_CLOCK_ECO_HOLD_FLOOR=10 (ps, worst slack at SS)
#   FTK_REPORTS=folder for eco_clock_top.txt
#
# The top's registers at the tile pins must be clocked within 30 ps of the tile's port
# registers (make check-clocks-top). On the routed top of release 1.0 they were 76.2
# ps late at SS and within 28.8 ps at FF: the tile pins are reached over long trunk
# wires, whose delay changes little from FF to SS, while the top's registers sit
# behind cell-dominated leaves, which slow down about twice as much. The latest were
# the write-back's beat registers, behind clock gates with a delay buffer in front.
#
# This stage moves clock arrivals by swapping clock cells between threshold flavours
# of the same footprint, so that no wire moves, as the threshold-voltage ECO does:
# 1. The trunk cells named in FTK_CLOCK_ECO_TRUNK go to RVT, which delays the tile
#    pins about twice as much at SS as at FF.
# 2. Each clock gate that clocks a boundary register still later than the limit less
#    the margin, with the delay buffer in front of it and the buffers between it and
#    that register, goes to SLVT. The trunk comes first, so that gates whose registers
#    it brings within the limit keep their flavour: at FF those registers are the
#    earliest.
# 3. Leaf buffers of boundary registers still later than the limit less the margin go
#    to SLVT, in rounds, until none is left or none can change.
# It works at the slow corner alone, with sign-off's parasitics of the same wires.
# check-clocks-top, after sign-off's run on the patched database, judges both corners.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

proc fail {text} {
  puts "ECO-CLOCK FAIL: $text"
  exit 1
}
foreach name {FTK_INPUT FTK_OUTPUT FTK_SPEF FTK_CHECK_TILE_FIGURES FTK_CHECK_SKEW FTK_CLOCK_ECO_MARGIN
  FTK_CLOCK_ECO_TRUNK FTK_CLOCK_ECO_SETUP_FLOOR FTK_CLOCK_ECO_HOLD_FLOOR FTK_REPORTS SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {FTK_INPUT FTK_SPEF FTK_CHECK_TILE_FIGURES} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

# ONE CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FTK_INPUT)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FTK_SPEF)
set db [ord::get_db]

# The tile's mean insertion delay at SS, from its clock figures.
set insertion ""
set figures [open $::env(FTK_CHECK_TILE_FIGURES)]
while {[gets $figures line] >= 0} {
  if {[regexp {^level (\S+) corner (\S+)$} $line -> level corner]} {
    if {$level ne "ftk_tile" || $corner ne "slow"} {
      fail "the tile's figures are of $level at $corner"
    }
  } elseif {[regexp {^insertion \S+ (\S+) \S+ registers \d+$} $line -> mean]} {
    set insertion $mean
  } elseif {![regexp {^(parasitics|utilization|boundary) } $line]} {
    fail "unparsed line in $::env(FTK_CHECK_TILE_FIGURES): $line"
  }
}
close $figures
if {![string is double -strict $insertion]} {
  fail "the tile's figures have no insertion delay"
}
set limit [expr {$::env(FTK_CHECK_SKEW) - $::env(FTK_CLOCK_ECO_MARGIN)}]

# BOUNDARY REGISTERS
# As check-clocks-top takes them: the top's registers that feed a tile pin or are fed
# by one, scan pins left out, each held to its tile's core_clk pin plus the insertion.
set registers [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  set master [$db findMaster [get_property [$pin instance] ref_name]]
  if {$master ne "NULL" && ![$master isBlock]} {
    dict set registers [get_full_name [$pin instance]] $pin
  }
}
set boundary {}
foreach tile [get_cells -filter "ref_name == ftk_tile" *] {
  set clock_pin ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $tile] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "core_clk"} {
      set clock_pin $pin
    } elseif {[string match scan_* $pin_name]} {
      continue
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {$clock_pin eq ""} {
    fail "[get_full_name $tile] has no core_clk pin"
  }
  set seen [dict create]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name] && ![dict exists $seen $name]} {
      dict set seen $name 1
      lappend boundary [list $clock_pin [dict get $registers $name]]
    }
  }
}
if {![llength $boundary]} {
  fail "no boundary register"
}

# Each boundary register's clock pin with its offset from its tile's port registers.
proc offsets {} {
  global boundary insertion
  set result {}
  foreach pair $boundary {
    lassign $pair tile_pin register_pin
    set tile_arrival [expr {[get_property $tile_pin arrival_max_rise] + $insertion}]
    lappend result [list $register_pin [expr {[get_property $register_pin arrival_max_rise] - $tile_arrival}]]
  }
  return $result
}
proc worst {} {
  set worst 0.0
  foreach pair [offsets] {
    set worst [expr {max($worst, abs([lindex $pair 1]))}]
  }
  return $worst
}

# FLAVOURS
# A swap keeps the cell's footprint: the same size and pin shapes (flavours.tcl).
source $::env(FTK_SCRIPTS)/flavours.tcl
set swaps {}
proc to_flavour {cell flavour reason} {
  global db swaps
  set name [get_property $cell ref_name]
  set parts [flavour_of $name]
  if {$parts eq ""} {
    return 0
  }
  lassign $parts stem old
  if {$old eq $flavour || [dict exists $::tried [get_full_name $cell]]} {
    return 0
  }
  dict set ::tried [get_full_name $cell] 1
  set new [$db findMaster $stem$flavour]
  if {$new eq "NULL" || ![same_footprint [$db findMaster $name] $new]} {
    return 0
  }
  replace_cell $cell $stem$flavour
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  if {$setup < $::setup_floor || $hold < $::hold_floor} {
    replace_cell $cell $name
    lappend ::undone [list [get_full_name $cell] $stem$flavour [format "setup %.1f hold %.1f" $setup $hold]]
    return 0
  }
  lappend swaps [list [get_full_name $cell] $name $stem$flavour $reason]
  return 1
}
# The cell that drives a pin's net.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc late_registers {} {
  global limit
  set late {}
  foreach pair [offsets] {
    if {[lindex $pair 1] > $limit} {
      lappend late [lindex $pair 0]
    }
  }
  return $late
}

# A swap that leaves the worst setup or hold slack at SS under its floor, or under
# the start's if that is lower, is undone: an earlier clock at a capturing register
# costs its setup (the feeder's data registers, whose paths from the band SRAMs are
# the top's closest), and at a launching register its hold.
set start_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set start_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_floor [expr {min($start_setup, $::env(FTK_CLOCK_ECO_SETUP_FLOOR))}]
set hold_floor [expr {min($start_hold, $::env(FTK_CLOCK_ECO_HOLD_FLOOR))}]
set undone {}
set tried [dict create]

set report [open $::env(FTK_REPORTS)/eco_clock_top.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note [format "start: worst boundary offset %.1f ps at SS, limit %.1f ps with the margin, tile insertion %.1f ps" \
  [worst] $limit $insertion]
note [format "start: setup %.1f ps, hold %.1f ps at SS; floors %.1f and %.1f ps" \
  $start_setup $start_hold $setup_floor $hold_floor]

# 1. TILE TRUNK
set trunk 0
foreach pattern $::env(FTK_CLOCK_ECO_TRUNK) {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    fail "no trunk cell matches $pattern"
  }
  foreach cell $cells {
    incr trunk [to_flavour $cell R trunk]
  }
}
note [format "tile trunk: %d cells to RVT, worst %.1f ps" $trunk [worst]]

# 2. GATED BRANCHES
# From a late register up its clock path, through buffers, to a clock gate within
# eight stages; the gate, its delay buffer (a driver with the gate as its only load)
# and the buffers below it go to SLVT. Paths that reach no gate are left to step 3.
set gated 0
foreach register_pin [late_registers] {
  set path {}
  set pin $register_pin
  set gate ""
  for {set level 0} {$level < 8} {incr level} {
    set cell [driver_of $pin]
    if {$cell eq ""} {
      break
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $cell
      break
    }
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend path $cell
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  if {$gate eq ""} {
    continue
  }
  lappend path $gate
  set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  set delay [driver_of $gate_clock]
  if {$delay ne "" && [string match BUF* [get_property $delay ref_name]] &&
      [llength [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction==input"]] == 1} {
    lappend path $delay
  }
  foreach cell $path {
    incr gated [to_flavour $cell SL gated]
  }
}
note [format "gated branches: %d cells to SLVT, worst %.1f ps" $gated [worst]]

# 3. LEAVES
for {set round 1} {$round <= 6} {incr round} {
  set leaves [dict create]
  foreach register_pin [late_registers] {
    set cell [driver_of $register_pin]
    if {$cell ne ""} {
      dict set leaves [get_full_name $cell] $cell
    }
  }
  set count 0
  dict for {name cell} $leaves {
    incr count [to_flavour $cell SL leaf]
  }
  note [format "leaves, round %d: %d cells to SLVT, worst %.1f ps" $round $count [worst]]
  if {!$count} {
    break
  }
}

foreach swap $swaps {
  puts $report "swap $swap"
}
foreach swap $undone {
  puts $report "undone $swap"
}
note [format "ECO-CLOCK: %d swaps, %d undone, worst boundary offset %.1f ps at SS (limit %s), setup %.1f ps, hold %.1f ps" \
  [llength $swaps] [llength $undone] [worst] $::env(FTK_CHECK_SKEW) \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $report
write_db $::env(FTK_OUTPUT)
