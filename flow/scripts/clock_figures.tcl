# INSERTION AND SPREAD
# Latencies are taken at the registers as sign-off takes them, so clock gates are
# left out.
set clock_lines {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner [sta::scenes] {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-10s %-5s %6d registers  insertion mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
      $clock $corner [llength $times] $mean [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    lappend clock_lines [format "%s %s %.1f" $clock $corner $mean]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# One line a clock and corner, for the level above.
if {[info exists ::env(FTK_INSERTION)]} {
  set out [open $::env(FTK_INSERTION) w]
  puts $out [join $clock_lines \n]
  close $out
}
