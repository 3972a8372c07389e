# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/scan_skip_flop.tcl
# Bad input for the scan shift check: the flop after the 100th link of chain 0 takes
# its scan input from the flop before, so the chain is one flop shorter than its record.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]

# Repair may have put buffers between the links.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_skip_flop: chain 0 ends early"
}

set net [[$block findBTerm "scan_in\[0\]"] getNet]
set links {}
while {[llength $links] < 102} {
  set si [next_flop $net]
  lappend links $si
  set net [[[$si getInst] findITerm QN] getNet]
}
set skipped [lindex $links 100]
set after [lindex $links 101]
$after disconnect
$after connect [$skipped getNet]
puts "scan_skip_flop: [[$after getInst] getName] now follows the flop before [[$skipped getInst] getName]"
write_db $::env(FTK_CHECK_OUTPUT)
