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
