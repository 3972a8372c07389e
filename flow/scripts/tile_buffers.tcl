source $::env(FTK_SCRIPTS)/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE ROWS
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftk_tile"} {
    lappend tiles $inst
  }
}
set lower_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set lower_top [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
proc below {y} {
  return [expr {$y / double($::dbu) - 2.5}]
}

# CHANNEL BUFFERS
# Every tile pin is on the tile's bottom edge, and the upper row's pins face the
# channel between the rows. Repair places its buffers on a straight line, often over
# a tile, from where legalization moves them far off: in place_top_4 tile 0 drove
# win_req_valid[0] to a buffer in the feeder with 836 ps of slew. The upper row's
# nets to and from the units below the lower row therefore get a buffer right below
# the lower row at the pin's x, so that they cross the lower tile straight on M7,
# and each upper-row output also gets a buffer in the channel right below its pin.
# Lower-row outputs reach the units directly and are left to repair.
set count 0
foreach tile $tiles {
  if {[[$tile getBBox] yMin] < $lower_top} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set far 1
    foreach other [$net getITerms] {
      if {$other ne $iterm && [lindex [[$other getInst] getLocation] 1] >= $lower_bottom} {
        set far 0
      }
    }
    if {!$far || [llength [$net getBTerms]]} {
      continue
    }
    set name [$net getName]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
        -location [list $x [below [[$tile getBBox] yMin]]] -buffer_name tile_pin_$count -net_name tile_pin_$count
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
        -location [list $x [below $lower_bottom]] -buffer_name tile_drop_$count -net_name tile_drop_$count
    } else {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
        -load_pins [get_pins [$tile getName]/[[$iterm getMTerm] getName]] \
        -location [list $x [below $lower_bottom]] -buffer_name tile_rise_$count -net_name tile_rise_$count
    }
    incr count
  }
}
puts "channel buffers: $count upper-row nets buffered below the lower row"

# LOWER-ROW OUTPUTS
# A tile's output pin drives its net through the tile's own output stage, and repair
# did not buffer those nets: in route_top_5 three lower-row outputs drove 124 to
# 150 um of wire (about 28 fF) straight to the write-back and to an output port's
# buffer, and read 325 to 332 ps of slew at SS against 320. A lower-row output whose
# farthest load lies more than FTK_TILE_OUTPUT_REACH um from its pin gets a buffer
# in the row right below the pin.
set reach_count 0
set split_count 0
foreach tile $tiles {
  if {[[$tile getBBox] yMin] >= $lower_top} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set boxes {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend boxes [$other getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes [$bpin getBBox]
      }
    }
    set farthest 0.0
    set far_x $x
    set far_y $y
    foreach other_box $boxes {
      set other_x [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]
      set other_y [expr {([$other_box yMin] + [$other_box yMax]) / 2.0}]
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]
      if {$distance > $farthest} {
        set farthest $distance
        set far_x $other_x
        set far_y $other_y
      }
    }
    if {$farthest <= $::env(FTK_TILE_OUTPUT_REACH)} {
      continue
    }
    set name [$net getName]
    insert_buffer -buffer_cell $::env(FTK_TILE_OUTPUT_BUFFER) -net [get_nets $name] \
      -location [list [expr {$x / $dbu}] [below [[$tile getBBox] yMin]]] \
      -buffer_name tile_out_$reach_count -net_name tile_out_$reach_count
    # One buffer at the pin still drives the whole wire, and over a long one the
    # wire's own resistance sets the slew: in route_top_7d a BUFx4f at tile 7's
    # win_req_addr[5] drove 169 um (31 fF) to the feeder, 84 ps of slew at its
    # output and 321.0 ps at the register in sign-off, against 320; the release run
    # of 2b18b58 read 332.0 and 327.1 ps on two such nets. An output whose farthest
    # load lies beyond FTK_TILE_OUTPUT_SPLIT um gets a second buffer of the same kind
    # halfway between its pin and that load, so that each buffer drives half the wire.
    if {$farthest > $::env(FTK_TILE_OUTPUT_SPLIT)} {
      insert_buffer -buffer_cell $::env(FTK_TILE_OUTPUT_BUFFER) -net [get_nets $name] \
        -location [list [expr {($x + $far_x) / 2.0 / $dbu}] [expr {($y + $far_y) / 2.0 / $dbu}]] \
        -buffer_name tile_mid_$split_count -net_name tile_mid_$split_count
      incr split_count
    }
    incr reach_count
  }
}
puts "channel buffers: $reach_count lower-row outputs buffered at their pins, $split_count of them also halfway"

# New cells take their supplies.
global_connect

write_db $::env(FTK_OUTPUT)
