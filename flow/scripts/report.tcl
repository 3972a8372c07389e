source $::env(FTK_SCRIPTS)/load.tcl
source $::env(FTK_SCRIPTS)/timing_summary.tcl

# The report reads the stage's database in a session of its own: after odb moves and
# repair in the stage's session, the estimated parasitics were found stale.
estimate_parasitics -placement
set file $::env(FTK_OUTPUT)
set stage [file rootname [file tail $file]]
set block [ord::get_db_block]

# CELLS BY CLASS AND VT
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 physical 0 macros 0 other 0]
set vts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vts $vt
  }
  switch -regexp -- $name {
    {^(SDF|DFF)} { dict incr counts flops }
    {^ICG} { dict incr counts clock_gates }
    {^(BUF|HB)} { dict incr counts buffers }
    {^INV} { dict incr counts inverters }
    default { dict incr counts other }
  }
}
set logic [tcl::mathop::+ {*}[dict values $vts]]

# WORST PATHS
# A path's pins run from its end back to the clock source. The logic depth counts
# the cells between the capturing pin and the launching register or port.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set paths [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -corner slow]
set rows {}
foreach path_end $paths {
  set pins [[$path_end path] pins]
  set cells {}
  set start ""
  foreach pin [lrange $pins 1 end] {
    set inst [get_full_name [$pin instance]]
    if {[$pin is_top_level_port] || [dict exists $registers $inst]} {
      set start [get_full_name $pin]
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  lappend rows [list [sta::time_sta_ui [$path_end slack]] [llength $cells] $start [get_full_name [lindex $pins 0]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]

set out [open $file w]
puts $out "$stage of $::env(DESIGN_NAME)"
puts $out ""
puts $out "cells"
dict for {class count} $counts {
  puts $out [format "  %-12s %8d" $class $count]
}
dict for {vt count} $vts {
  puts $out [format "  Vt %-9s %8d  %5.1f %%" $vt $count [expr {$logic ? 100.0 * $count / $logic : 0}]]
}
puts $out ""
puts $out "worst paths at slow (slack ps, depth, start -> end)"
foreach row $rows {
  puts $out [format "%9.1f %5d  %s -> %s" {*}$row]
}
close $out

sta::redirect_file_append_begin $file
report_timing_summary 10 -fields {slew cap fanout}
if {[info exists ::clock_tree_built]} {
  puts "\nclock tree"
  source $::env(FTK_SCRIPTS)/clock_figures.tcl
}
sta::redirect_file_end
puts [exec head -40 $file]

# CONGESTION
# After legalization, a global route gives the overflow by layer as a congestion hint.
if {[string match *dpl $stage]} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  sta::redirect_file_append_begin $file
  puts "\ncongestion"
  global_route -allow_congestion -verbose
  sta::redirect_file_end
}
