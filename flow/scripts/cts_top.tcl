source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK WIRES
set_wire_rc -clock -layer $::env(FTK_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the tiles on one macro tree of their own,
# clocked well before the registers. Their clock pins leave core_clk while the
# register tree is built: the tiles get a trunk of their own, and the SRAMs join the
# register tree afterwards.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "ftk_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}
puts "clock: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins set aside"

# REGISTERS IN THE CHANNELS
# The register tree has no leaves in the channels between the tiles. In route_top_1
# the three reset copies placed there got a 136 um clock wire (197 ps of slew) or a
# clock 96 ps late, so every register above the lower tile row's bottom edge moves
# to the first row below it, and its net to the tile gets channel buffers instead.
set tile_bottom {}
foreach iterm $tile_pins {
  lappend tile_bottom [[[$iterm getInst] getBBox] yMin]
}
set tile_bottom [tcl::mathfunc::min {*}$tile_bottom]
set taken [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set taken $x,$y 1
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $tile_bottom} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set below ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $tile_bottom && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width
        && ($below eq "" || [$row_box yMin] > [[$below getBBox] yMin])} {
      set below $row
    }
  }
  # The tree builder drops one of two sinks that share a location: in the first run
  # of the fixed outline a moved reset copy landed on another and left it unclocked.
  # The move steps east by a site until the spot is free.
  set new_y [[$below getBBox] yMin]
  set site [[$below getSite] getWidth]
  while {[dict exists $taken $x,$new_y]} {
    incr x $site
  }
  dict set taken $x,$new_y 1
  $inst setOrient [$below getOrient]
  $inst setLocation $x $new_y
  puts [format "clock: %s moved from the channel at y %.1f um to %.1f um" [$inst getName] \
    [expr {$y / double($dbu)}] [expr {[[$below getBBox] yMin] / double($dbu)}]]
}

# REGISTER TREE
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [$block getInsts]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf $::env(FTK_CTS_ROOT_BUFFER) \
  -buf_list $::env(FTK_CTS_BUFFERS)

# TILE TRUNK
# An H-tree of buffers placed by hand, every branch in the channels round the tiles:
# one buffer beside the port; one in the middle column channel, halfway between the
# two tile rows; one in that channel at each row's pin line; one at each row's pin
# line in the two outer column channels, halfway between the two clock pins that it
# serves; and a leaf right below each tile's clock pin. Each row's branches run along
# its pin line, so no branch has to cross a tile. In probe_top_1 the branch from one
# outer channel buffer to both rows' leaves was routed round a tile and reached
# 548.5 ps of slew.
proc add_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
proc pin_point {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set trunk_buffer $::env(FTK_TRUNK_BUFFER)
set tiles $tile_pins
set pin_y {}
set column_x {}
foreach iterm $tiles {
  lassign [pin_point $iterm] x y
  lappend column_x $x
  lappend pin_y $y
}
set column_x [lsort -real -unique $column_x]
set pin_y [lsort -real -unique $pin_y]
if {[llength $column_x] != 4 || [llength $pin_y] != 2} {
  error "clock: the trunk expects 4 tile columns and 2 rows of clock pins, found [llength $column_x] and [llength $pin_y]"
}
set middle_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
# Buffers sit 4 um below a row's pin line, as the leaves do.
set row_y [lmap y $pin_y {expr {$y - 4.0}}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set root_net [add_buffer clock_trunk_root $trunk_buffer $port_x 8.0 $clock_net]
set middle_net [add_buffer clock_trunk_middle $trunk_buffer $middle_x \
  [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}] $root_net]
set branch_nets {}
foreach row {lower upper} y $row_y {
  set row_net [add_buffer clock_trunk_$row $trunk_buffer $middle_x $y $middle_net]
  dict set branch_nets $y west [add_buffer clock_trunk_${row}_west $trunk_buffer $west_x $y $row_net]
  dict set branch_nets $y east [add_buffer clock_trunk_${row}_east $trunk_buffer $east_x $y $row_net]
}

foreach iterm $tiles {
  lassign [pin_point $iterm] x y
  set leaf_y [expr {$y - 4.0}]
  set branch [dict get $branch_nets $leaf_y [expr {$x < $middle_x ? "west" : "east"}]]
  set name clock_leaf_[regsub -all {[^0-9]} [[$iterm getInst] getName] {}]
  set leaf_net [add_buffer $name $::env(FTK_LEAF_BUFFER) [expr {$x - 0.5}] $leaf_y $branch]
  $iterm connect $leaf_net
}

# MATCHING
# A tile's boundary registers are clocked its own insertion delay after its clock pin.
# The register tree and the trunk are matched at the slow corner by buffers at the
# root of whichever is early, until the register tree's mean latency is the trunk's
# latency plus that insertion delay.
set insertion {}
set file [open $::env(FTK_TILE)/insertion_ps.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^core_clk\s+(\w+)\s+([-\d.]+)} $line -> corner value]} {
    dict set insertion $corner $value
  }
}
close $file
if {![dict exists $insertion slow]} {
  error "clock: no slow insertion delay in $::env(FTK_TILE)/insertion_ps.txt"
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tile_arrival {corner} {
  global tiles
  sta::worst_slack_cmd max
  set latest 0.0
  foreach iterm $tiles {
    set latest [expr {max($latest, [pin_arrival $iterm $corner])}]
  }
  return $latest
}

# A delay buffer goes in front of root pins, on the net that the first was on.
proc delay_roots {root_iterms name} {
  global dbu
  lassign [[[lindex $root_iterms 0] getInst] getLocation] x y
  set input [[lindex $root_iterms 0] getNet]
  foreach iterm $root_iterms {
    $iterm disconnect
  }
  set net [add_buffer $name $::env(FTK_DELAY_BUFFER) [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu) + 1.0}] $input]
  foreach iterm $root_iterms {
    $iterm connect $net
  }
  estimate_parasitics -placement
}
# The register tree's roots are the loads of core_clk other than the trunk. The
# tree builder gives the registers one tree and the clock gates another, balanced
# to each other, so both are delayed together. With the registers' root alone
# delayed by seven buffers, the band's gated registers were clocked 200 ps early at
# SS, and the band SRAMs' write data missed hold by 300 ps at FF.
proc register_roots {} {
  global clock_net
  set roots {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root"} {
      lappend roots $iterm
    }
  }
  if {![llength $roots]} {
    error "clock: the register tree has no root on core_clk"
  }
  return $roots
}

# A buffer that overshoots the match ends the loop.
set delays 0
set early ""
while {1} {
  set registers [mean_clock_arrival core_clk slow]
  set trunk [tile_arrival slow]
  set target [expr {$trunk + [dict get $insertion slow]}]
  puts [format "clock: registers %.1f ps, tile pins %.1f ps + insertion %.1f ps = %.1f ps" \
    $registers $trunk [dict get $insertion slow] $target]
  if {abs($registers - $target) <= 10.0 || $delays >= 40 || ($early ne "" && $early != ($registers < $target))} {
    break
  }
  set early [expr {$registers < $target}]
  if {$early} {
    delay_roots [register_roots] clock_delay_$delays
  } else {
    delay_roots [list [[$block findInst clock_trunk_root] findITerm A]] clock_delay_$delays
  }
  incr delays
}
puts "clock: $delays delay buffers"

# CLOCK GATES
# The tree builder balances each clock gate's own pin against the registers, so the
# registers behind a gate are clocked the gate and its subtree early: about 170 ps
# at FF for the band's gated registers, where repair then put 13,403 hold buffers
# and legalization failed. Delay buffers go in front of each gate on core_clk, one
# round at a time, until its registers' mean is within half a buffer of the target.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend registers {*}[gated_registers [$output getNet]]
      }
    }
  }
  return $registers
}

# Mean slow arrival over the pins that core_clk reaches; "" for none.
proc mean_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    set time [pin_arrival $iterm slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend gates [list $inst $registers]
    }
  }
}
set gate_delays 0
for {set round 0} {$round < 30} {incr round} {
  sta::worst_slack_cmd max
  set late {}
  foreach gate $gates {
    lassign $gate inst registers
    set mean [mean_arrival $registers]
    if {$mean ne "" && $target - $mean > 13.0} {
      lappend late $inst
    }
  }
  if {![llength $late]} {
    break
  }
  foreach inst $late {
    set clock_pin [$inst findITerm CLK]
    set input [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$inst getLocation] x y
    set net [add_buffer clock_gate_delay_$gate_delays $::env(FTK_DELAY_BUFFER) \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}] $input]
    $clock_pin connect $net
    incr gate_delays
  }
  estimate_parasitics -placement
}
puts "clock: $gate_delays delay buffers in front of [llength $gates] clock gates"

# LATE CLOCK GATES
# The tree builder also leaves gates late: after route_top_5's tree the registers
# behind seven of the band's sixteen gates were 56 to 65 ps after the target at SS,
# and routed they stayed 57 to 62 ps late. Two registers behind one of them are port
# registers, which came 59 ps after the port registers' mean in sign-off (port
# skew). A gate that clocks a port register and whose registers' mean is more than
# 13 ps after the target moves to the net in front of its clock net's driver, one
# tree buffer earlier, where that brings the mean closer to the target. The move is
# predicted from the arrivals at the driver's input and output. Gates without port
# registers stay late, which leaves the band SRAMs' write data their hold margin.
set port_registers [port_registers $block]
set gate_moves 0
set gate_old_nets {}
for {set round 0} {$round < 10} {incr round} {
  sta::worst_slack_cmd max
  set moves {}
  foreach gate $gates {
    lassign $gate inst registers
    set has_port 0
    foreach iterm $registers {
      if {[dict exists $port_registers [$iterm getInst]]} {
        set has_port 1
      }
    }
    if {!$has_port} {
      continue
    }
    set mean [mean_arrival $registers]
    if {$mean eq ""} {
      continue
    }
    set late [expr {$mean - $target}]
    if {$late <= 13.0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || [string match clock_trunk_* [$driver_inst getName]]} {
      continue
    }
    set input [$driver_inst findITerm A]
    set parent [$input getNet]
    set gain [expr {[pin_arrival $clock_pin slow] - [pin_arrival $input slow]}]
    if {$parent eq "NULL" || abs($late - $gain) >= $late} {
      continue
    }
    lappend moves [list $inst $parent $late $gain]
  }
  if {![llength $moves]} {
    break
  }
  foreach move $moves {
    lassign $move inst parent late gain
    set clock_pin [$inst findITerm CLK]
    lappend gate_old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr gate_moves
    puts [format "clock: %s %.1f ps late, moved to %s (%.1f ps earlier)" [$inst getName] $late [$parent getName] $gain]
  }
  estimate_parasitics -placement
}
# Buffers that fed only moved gates are removed.
set removed [remove_unloaded_buffers $gate_old_nets]
puts "clock: $gate_moves clock gate moves up the tree, $removed tree buffers left without loads removed"
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM joins the register tree on a net that a tree buffer drives and no clock
# gate precedes, among those that clock registers or clock gates.
sta::worst_slack_cmd max
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "clock: [$inst getName] has no clock net after the tree"
  }
  if {[dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated $net]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves $net [list $x $y [pin_arrival [$inst findITerm CLK] slow]]
}
# An SRAM's inputs need 50 ps of hold, so it takes the nearest net that arrives at
# least 40 ps before the target, about a clock gate and its subtree ahead of the
# registers. On the nearest net alone the band SRAMs landed on a leaf 130 ps late
# at FF, and repair put 15,073 hold buffers on their write data.
#
# The SRAM does not load that net itself: it gets a buffer of its own beside its
# clock pin, driven from the net in front of the chosen net's buffer, so that it
# arrives with that net and leaves it as the tree built it. The net is mostly the
# feed of band clock gates, and in route_top_4 two SRAMs hung on such a leaf took
# it to 80 fF and 137 ps of slew at SS: the SRAMs came 57 ps after the band
# registers that write them at FF (52 hold misses on their write data), and the
# registers behind the four gates came 83 ps after the port registers' mean at SS
# (port skew). A buffer after the chosen net instead (one stage later) left the
# SRAMs 0 to 28 ps late (tree_sram).
set sram_index 0
foreach iterm $sram_pins {
  lassign [pin_point $iterm] x y
  set best ""
  foreach early {1 0} {
    dict for {net place} $leaves {
      lassign $place leaf_x leaf_y arrival
      if {$early && ($arrival eq "" || $arrival > $target - 40.0)} {
        continue
      }
      set distance [expr {abs($leaf_x / double($dbu) - $x) + abs($leaf_y / double($dbu) - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set net [lindex $best 0]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  # Beside the pin, on the side of the SRAM's edge that it lies on.
  set sram_box [[$iterm getInst] getBBox]
  set side [expr {$x - [$sram_box xMin] / double($dbu) < [$sram_box xMax] / double($dbu) - $x ? -2.0 : 2.0}]
  set sram_net [add_buffer clock_sram_$sram_index $::env(FTK_LEAF_BUFFER) [expr {$x + $side}] $y $parent]
  $iterm connect $sram_net
  incr sram_index
  puts [format "clock: %s behind its own buffer from %s, in front of %s, %.1f um away" \
    [[$iterm getInst] getName] [$parent getName] [$net getName] [lindex $best 1]]
}

# New cells take their supplies. The tree's buffers are legalized by the next stage,
# which keeps the feeder's fence.
join_fences $old_insts
global_connect

write_db $::env(FTK_OUTPUT)
