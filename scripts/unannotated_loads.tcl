# Drivers that load nothing, such as the tree's dummy loads, need no parasitics.
proc unannotated_loads {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text] || ![regexp {Found (\d+) partially} $text -> partial]} {
    fail "the parasitic annotation report cannot be read: $text"
  }
  if {$partial > 0} {
    fail "$partial drivers are annotated only in part"
  }
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "unparsed line of the parasitic annotation report: $line"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr count
    }
  }
  return $count
}
