# Usage: FTK_CHECK_DB=level.odb FTK_SLVT_MAX=28 openroad -exit scripts/check_vt.tcl

if {![file exists $::env(FTK_CHECK_DB)]} {
  puts "CHECK-VT FAIL: $::env(FTK_CHECK_DB) does not exist"
  exit 1
}
read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]

# COUNT BY FLAVOUR
# Macros and hardened blocks are not cells of this level, and taps, fillers and
# decaps have no transistors in the signal path.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

# VERDICT
set level [$block getName]
if {[llength $unknown]} {
  puts "CHECK-VT FAIL: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$cells == 0} {
  puts "CHECK-VT FAIL: $level has no logic cells"
  exit 1
}
dict for {vt count} $counts {
  puts [format "%-8s %-3s %7d cells  %5.1f %%" $level ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $::env(FTK_SLVT_MAX)} {
  puts [format "CHECK-VT FAIL: SLVT is %.1f %% of %d cells in %s, over %s %%" $share $cells $level $::env(FTK_SLVT_MAX)]
  exit 1
}
puts [format "CHECK-VT PASS: SLVT is %.1f %% of %d cells in %s (at most %s %%)" $share $cells $level $::env(FTK_SLVT_MAX)]
