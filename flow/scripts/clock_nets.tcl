# CLOCK ARRIVAL AT A PIN
# Late rising arrival of core_clk at a corner, in ps; "" where core_clk does not reach.
proc pin_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# UNGATED NETS
# A net that reaches core_clk through buffers alone, with no clock gate before it.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# UNLOADED BUFFERS
# Buffers left driving nothing after their loads moved are removed, back to the first
# net that still has a load or a port. Returns how many went.
proc remove_unloaded_buffers {nets} {
  set removed 0
  set nets [lsort -unique $nets]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# PORT REGISTERS
# Registers that a port reaches, or that reach a port, through logic alone, as a
# dict keyed by instance. The scan enable and the clocks are left out; macros and
# tiles end the search. The scan inputs and outputs count: sign-off holds their
# chains' first and last registers to the port registers' mean too, and in
# route_top_5 three of them, left out here, were the only ones over its 50 ps.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc port_registers {block} {
  set port_registers [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk cfg_clk scan_en} &&
        [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set port_registers $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set port_registers $inst 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $port_registers
}
