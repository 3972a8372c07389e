source $::env(FTK_SCRIPTS)/load.tcl

# CLOCK WIRES
set_wire_rc -clock -layer $::env(FTK_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# TREE
# Inverters on the clock are cloned next to their loads first, so that the tree
# builder does not buffer an inverted clock.
source $::env(FTK_SCRIPTS)/fence_join.tcl
set old_insts [[ord::get_db_block] getInsts]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(FTK_CTS_ROOT_BUFFER) -buf_list $::env(FTK_CTS_BUFFERS)

# LEAF SINKS
# The tree builder can leave a register on a net that otherwise feeds its buffers,
# at the end of a long branch: one such register had 64 ps of clock slew at TT.
# Each such register moves to the nearest leaf buffer on its net. A clock gate
# stays where it is, since its branch below was balanced with it.
set block [ord::get_db_block]
set known [dict create]
foreach inst $old_insts {
  dict set known $inst 1
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $known $inst] || [lsearch -exact $::env(FTK_CTS_BUFFERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || $load eq $inst} {
      continue
    }
    if {[lsearch -exact $::env(FTK_CTS_BUFFERS) [[$load getMaster] getName]] >= 0} {
      # Only leaf buffers take a register: dummy loads drive nothing, and a buffer
      # that drives buffers would put the register deeper than its branch.
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set leaf 1
      foreach next [$output getITerms] {
        if {[$next isInputSignal] && [lsearch -exact $::env(FTK_CTS_BUFFERS) [[[$next getInst] getMaster] getName]] >= 0} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend buffers $load
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set gate 0
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[[$next getMTerm] getSigType] eq "CLOCK"} {
              set gate 1
            }
          }
        }
      }
      if {!$gate} {
        lappend registers $iterm
      }
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
puts "leaf sinks: $moved registers moved from branch nets to leaf buffers"

join_fences $old_insts

# New cells take their supplies.
global_connect

# The tree's buffers are legalized by the next stage, which keeps the fences.
write_db $::env(FTK_OUTPUT)
