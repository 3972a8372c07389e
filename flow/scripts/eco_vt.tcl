source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/timing_summary.tcl
source $::env(FTK_SCRIPTS)/clock_nets.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The last setup and hold misses are mended by swapping cells between threshold
# flavours of the same size. The ASAP7 flavours share one footprint and one pin
# geometry (checked below for every swap), so the wires, fill and placement stay as
# they are and no routing is redone; only the netlist and the GDS change.
#
# Setup: cells on the worst path below the setup target go one flavour faster (RVT
# to LVT, LVT to SLVT), the slowest stage first, one at a time. Hold: cells on a path below the hold target go one
# step slower (SLVT to LVT, LVT to RVT) where their own setup slack keeps the setup
# target. Each swap is undone if it leaves the other check worse than its target.
# Setup misses with no faster cell left then get a later capture clock, and hold
# misses a later launch clock, by clock buffers going to RVT (below). Targets in ps
# (the SDC's unit).
set setup_target $::env(FTK_ECO_SETUP_TARGET)
set hold_target $::env(FTK_ECO_HOLD_TARGET)
set max_swaps 400
# Below the floor, hold misses get a slower capturing register and a later launch
# clock (LATE LAUNCH). The tile leaves it at 0.
set hold_floor [expr {[info exists ::env(FTK_ECO_HOLD_FLOOR)] ? $::env(FTK_ECO_HOLD_FLOOR) : 0}]

set block [ord::get_db_block]
set db [ord::get_db]
set stage [file rootname [file tail $::env(FTK_OUTPUT)]]

# Timing on the extracted wires, as the final stage extracts them. The extraction
# ran in a session of its own (extract.tcl), since extract_parasitics drops the
# wires' patches and this session writes the layout.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FTK_SPEF)
}

# FLAVOURS
# ASAP7 names a flavour by the suffix: _R (RVT), _L (LVT), _SL (SLVT), fastest last.
set flavours {R L SL}
source $::env(FTK_SCRIPTS)/flavours.tcl
# The master one flavour step away (step +1 faster, -1 slower), if the library
# has it, the flow may use it and its footprint matches; otherwise "".
proc flavour_step {master step} {
  global flavours db
  set parts [flavour_of [$master getName]]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name $stem[lindex $flavours $index]
  set other [$db findMaster $name]
  if {$other eq "NULL" || $other eq ""} {
    return ""
  }
  # The flow keeps scan flops from synthesis and repair (DONT_USE_CELLS), so that
  # they add none; a stitched one may still change flavour. The top keeps SLVT cells
  # out of synthesis and repair too, and this ECO alone takes them: an SLVT cell is
  # allowed here where its LVT twin is.
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set rule_cell $lib_cell
  if {[get_property $lib_cell dont_use] && [regsub {_SL$} $name _L twin]} {
    set rule_cell [lindex [get_lib_cells -quiet */$twin] 0]
  }
  if {$rule_cell eq "" || ([get_property $rule_cell dont_use] && ![string match SDF* $name])} {
    return ""
  }
  if {![same_footprint $master $other]} {
    error "eco: $name differs from [$master getName] in footprint or pins"
  }
  return $other
}

# The database instance of a pin; "" for a port.
proc db_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}
# The instances on a path's data part. The path's points start at the launching
# register's clock pin, so the clock tree is not among them; registers and clock
# gates are left alone.
proc data_instances {path_end} {
  set result {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [db_instance $pin]
    if {$inst eq ""} {
      continue
    }
    if {[regexp {DFF|^SDF|^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $result $inst] < 0} {
      lappend result $inst
    }
  }
  return $result
}
# For hold, the launching register too: a scan path often has no gate between two
# registers, and a slower clock-to-output is then the only delay to add.
proc hold_instances {path_end} {
  set launch [db_instance [get_property [lindex [get_property $path_end points] 0] pin]]
  set result [data_instances $path_end]
  if {$launch ne "" && [lsearch -exact $result $launch] < 0} {
    lappend result $launch
  }
  return $result
}
proc worst {kind} {
  return [sta::worst_slack -$kind]
}
proc swap {inst master} {
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  replace_cell [get_cells [$inst getName]] $lib_cell
}

set log {}
set swaps 0
puts [format "before: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# The worst path below the target whose endpoint still has candidates. With more
# than one clock, find_timing_paths gives each path group's worst in turn, so the
# paths are sorted by slack.
proc next_path {kind target done} {
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path_end slack] >= $target} {
      return ""
    }
    if {![dict exists $done [get_full_name [get_property $path_end endpoint]]]} {
      return $path_end
    }
  }
  return ""
}

# SETUP
set tried [dict create]
set done [dict create]
while {[worst max] < $setup_target && $swaps < $max_swaps} {
  set path_end [next_path max $setup_target $done]
  if {$path_end eq ""} {
    break
  }
  set slack [get_property $path_end slack]
  # The slowest stage that has a faster flavour and has not been tried.
  set best ""
  set best_delay -1
  set previous_arrival ""
  set data [data_instances $path_end]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [db_instance $pin]
    if {$previous_arrival ne "" && $inst ne "" && [lsearch -exact $data $inst] >= 0
        && ![dict exists $tried [$inst getName]] && [flavour_step [$inst getMaster] 1] ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    puts [format "setup: no faster flavour left on the path to %s (%.1f ps)" [get_full_name [get_property $path_end endpoint]] $slack]
    dict set done [get_full_name [get_property $path_end endpoint]] 1
    continue
  }
  dict set tried [$best getName] 1
  set old [$best getMaster]
  set hold_before [worst min]
  swap $best [flavour_step $old 1]
  if {[worst min] < min($hold_before, $hold_target)} {
    swap $best $old
    continue
  }
  incr swaps
  lappend log [format "setup %-60s %s -> %s" [$best getName] [$old getName] [[$best getMaster] getName]]
}

# USEFUL SKEW
# Where a path to a setup miss has no faster flavour left, its capture clock can
# come later instead: the clock tree's buffers are LVT, so a buffer in front of the
# capturing register goes to RVT, and no wire moves. In route_top_5 three misses
# from a band SRAM's read pin into the feeder (-6.3 ps) had no faster cell left;
# their leaf buffers to RVT took setup to -0.5 ps with hold unchanged (run skew6).
# Buffers are tried from the register's own leaf towards the root, up to a clock
# gate or the tile trunk. A buffer that clocks a port register is left alone, since
# sign-off holds those to the port registers' mean. Each swap stays only if the
# endpoint's setup improves, the worst setup gets no worse and the worst hold stays
# at least min(before, target).
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
proc clock_buffers {register} {
  set buffers {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_trunk_* [$inst getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}
set port_registers [port_registers $block]
proc clocks_port_register {buffer} {
  global port_registers
  foreach sink [clock_sinks [[$buffer findITerm Y] getNet]] {
    if {[dict exists $port_registers $sink]} {
      return 1
    }
  }
  return 0
}
set skew_tried [dict create]
set done [dict create]
while {[worst max] < $setup_target && $swaps < $max_swaps} {
  set path_end [next_path max $setup_target $done]
  if {$path_end eq ""} {
    break
  }
  set endpoint_pin [get_property $path_end endpoint]
  dict set done [get_full_name $endpoint_pin] 1
  set register [db_instance $endpoint_pin]
  if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
    continue
  }
  foreach buffer [clock_buffers $register] {
    if {[dict exists $skew_tried [$buffer getName]]} {
      continue
    }
    dict set skew_tried [$buffer getName] 1
    set slower [flavour_step [$buffer getMaster] -1]
    if {$slower eq ""} {
      continue
    }
    if {[clocks_port_register $buffer]} {
      break
    }
    set old [$buffer getMaster]
    set setup_before [worst max]
    set hold_before [worst min]
    set endpoint_before [get_property $endpoint_pin slack_max]
    $buffer swapMaster $slower
    if {[get_property $endpoint_pin slack_max] <= $endpoint_before || [worst max] < $setup_before
        || [worst min] < min($hold_before, $hold_target)} {
      puts [format "skew: %s to %s undone (setup %.1f ps, hold %.1f ps)" [$buffer getName] \
        [$slower getName] [worst max] [worst min]]
      $buffer swapMaster $old
      continue
    }
    incr swaps
    lappend log [format "skew  %-60s %s -> %s" [$buffer getName] [$old getName] [$slower getName]]
    if {[get_property $endpoint_pin slack_max] >= $setup_target} {
      break
    }
  }
}

# HOLD
set tried [dict create]
set done [dict create]
while {[worst min] < $hold_target && $swaps < $max_swaps} {
  set path_end [next_path min $hold_target $done]
  if {$path_end eq ""} {
    break
  }
  set candidates {}
  foreach inst [hold_instances $path_end] {
    if {![dict exists $tried [$inst getName]] && [flavour_step [$inst getMaster] -1] ne ""} {
      lappend candidates $inst
    }
  }
  # A path with nothing left to slow is passed over, and the next is worked: in
  # route_top_7d the loop ended on the first such path (u_seed/in_data[10], 0.0 ps)
  # and left every other hold path where repair had put it.
  if {![llength $candidates]} {
    puts [format "hold: no slower flavour left on the path to %s (%.1f ps)" \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    dict set done [get_full_name [get_property $path_end endpoint]] 1
    continue
  }
  set endpoint [get_property $path_end endpoint]
  foreach inst $candidates {
    dict set tried [$inst getName] 1
    set old [$inst getMaster]
    set hold_before [worst min]
    set setup_before [worst max]
    set endpoint_before [get_property $endpoint slack_min]
    swap $inst [flavour_step $old -1]
    if {[worst max] < min($setup_before, $setup_target) || [get_property $endpoint slack_min] <= $endpoint_before
        || [worst min] < $hold_before - 0.1} {
      puts [format "hold: %s to %s undone (setup %.1f ps, endpoint %.1f to %.1f ps, hold %.1f ps)" \
        [$inst getName] [[$inst getMaster] getName] [worst max] $endpoint_before \
        [get_property $endpoint slack_min] [worst min]]
      swap $inst $old
      continue
    }
    incr swaps
    lappend log [format "hold  %-60s %s -> %s" [$inst getName] [$old getName] [[$inst getMaster] getName]]
    break
  }
}

# LATE LAUNCH
# A hold miss whose path has no slower cell left gets a slower capturing register,
# then a later launch clock, the mirror of the useful skew above: the launching
# register's clock buffers go to RVT, from its leaf towards the root. In route_top_6
# a band register wrote one SRAM bit 1.2 ps short of its hold at FF, every cell
# between them RVT already, and the register's own swap to RVT made another of its
# paths worse. Sign-off also read the link from scan_in[18] to its chain's first
# register 4 to 6 ps worse than this extraction (-2.0 ps at SS against +2.4 ps), as
# its port budgets count from another register; that register to RVT gave +8.7 ps
# here. Only misses below the floor (FTK_ECO_HOLD_FLOOR, 0 unless set) are worked,
# so a block whose loop above ends over the floor keeps its result. A swap stays
# only if the endpoint's hold improves, the worst hold gets no worse and the worst
# setup stays at least min(before, target).
set done [dict create]
while {$swaps < $max_swaps} {
  set path_end [next_path min $hold_floor $done]
  if {$path_end eq ""} {
    break
  }
  set endpoint_pin [get_property $path_end endpoint]
  dict set done [get_full_name $endpoint_pin] 1
  # The path is read before any swap, which invalidates it.
  set register [db_instance [get_property [lindex [get_property $path_end points] 0] pin]]
  set capture [db_instance $endpoint_pin]
  if {$capture ne "" && [regexp {^(SDF|DFF)} [[$capture getMaster] getName]]
      && ![dict exists $tried [$capture getName]]} {
    dict set tried [$capture getName] 1
    set slower [flavour_step [$capture getMaster] -1]
    if {$slower ne ""} {
      set old [$capture getMaster]
      set setup_before [worst max]
      set hold_before [worst min]
      set endpoint_before [get_property $endpoint_pin slack_min]
      swap $capture $slower
      if {[get_property $endpoint_pin slack_min] <= $endpoint_before || [worst min] < $hold_before
          || [worst max] < min($setup_before, $setup_target)} {
        puts [format "capture: %s to %s undone (setup %.1f ps, hold %.1f ps)" [$capture getName] \
          [$slower getName] [worst max] [worst min]]
        swap $capture $old
      } else {
        incr swaps
        lappend log [format "capture %-58s %s -> %s" [$capture getName] [$old getName] [$slower getName]]
      }
    }
  }
  if {[get_property $endpoint_pin slack_min] >= $hold_floor} {
    continue
  }
  if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
    continue
  }
  foreach buffer [clock_buffers $register] {
    if {[dict exists $skew_tried [$buffer getName]]} {
      continue
    }
    dict set skew_tried [$buffer getName] 1
    set slower [flavour_step [$buffer getMaster] -1]
    if {$slower eq ""} {
      continue
    }
    if {[clocks_port_register $buffer]} {
      break
    }
    set old [$buffer getMaster]
    set setup_before [worst max]
    set hold_before [worst min]
    set endpoint_before [get_property $endpoint_pin slack_min]
    $buffer swapMaster $slower
    if {[get_property $endpoint_pin slack_min] <= $endpoint_before || [worst min] < $hold_before
        || [worst max] < min($setup_before, $setup_target)} {
      puts [format "launch: %s to %s undone (setup %.1f ps, hold %.1f ps)" [$buffer getName] \
        [$slower getName] [worst max] [worst min]]
      $buffer swapMaster $old
      continue
    }
    incr swaps
    lappend log [format "launch %-59s %s -> %s" [$buffer getName] [$old getName] [$slower getName]]
    if {[get_property $endpoint_pin slack_min] >= $hold_floor} {
      break
    }
  }
}

# SLEW
# Pins over FTK_ECO_SLEW_TARGET ps get a faster driver: the net's driving cell goes
# one flavour faster, which drives the same wire harder. In
# route_top_6 an RVT BUFx2 in the write-back drove 37 fF to 20 loads, four of them
# 106 um away, at 342.6 ps in sign-off. A swap stays only if the pin's slew falls
# and the worst hold stays at least min(before, target).
if {[info exists ::env(FTK_ECO_SLEW_TARGET)]} {
  set slew_target $::env(FTK_ECO_SLEW_TARGET)
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [db_instance $driver]
      if {$inst ne "" && (![dict exists $drivers $inst] || [lindex [dict get $drivers $inst] 1] < $slew)} {
        dict set drivers $inst [list $pin $slew]
      }
    }
  }
  dict for {inst worst_pin} $drivers {
    lassign $worst_pin pin slew
    set faster [flavour_step [$inst getMaster] 1]
    if {$faster eq ""} {
      puts [format "slew: %s %.1f ps at %s, no faster flavour" [$inst getName] $slew [get_full_name $pin]]
      continue
    }
    set old [$inst getMaster]
    set hold_before [worst min]
    swap $inst $faster
    if {[get_property $pin slew_max] >= $slew || [worst min] < min($hold_before, $hold_target)} {
      puts [format "slew: %s to %s undone (slew %.1f ps, hold %.1f ps)" [$inst getName] [$faster getName] \
        [get_property $pin slew_max] [worst min]]
      swap $inst $old
      continue
    }
    incr swaps
    lappend log [format "slew  %-60s %s -> %s" [$inst getName] [$old getName] [$faster getName]]
    puts [format "slew: %s to %s, %s %.1f to %.1f ps" [$inst getName] [$faster getName] [get_full_name $pin] \
      $slew [get_property $pin slew_max]]
  }
}

puts [format "after %d swaps: setup %.1f ps, hold %.1f ps" $swaps [worst max] [worst min]]
set file $reports/${stage}.rpt
sta::redirect_file_begin $file
puts "threshold-voltage ECO of $::env(DESIGN_NAME): targets setup $setup_target ps, hold $hold_target ps"
puts "$swaps swaps"
puts [join $log \n]
puts ""
report_timing_summary 3
sta::redirect_file_end
puts [exec head -40 $file]

# The footprints match, so the placement stays legal; the check says so.
check_placement -verbose
write_db $::env(FTK_OUTPUT)
