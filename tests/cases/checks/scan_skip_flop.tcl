# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/scan_skip_flop.tcl
# Bad input for the scan shift check: the flop after the 100th link of chain 0 takes
# its scan input from the flop before, so the chain is one flop shorter than its record.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set links {}
while {[llength $links] < 102} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  lappend links $next
  set net [[$next findITerm QN] getNet]
}
set skipped [lindex $links 100]
set after [lindex $links 101]
set si [$after findITerm SI]
$si disconnect
$si connect [[$skipped findITerm SI] getNet]
puts "scan_skip_flop: [$after getName] now follows the flop before [$skipped getName]"
write_db $::env(FTK_CHECK_OUTPUT)
