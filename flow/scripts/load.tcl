source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The fast RVT SIMPLE library has a few arcs that the slow one lacks (XOR, HA); it
# warns once per arc and corner.
suppress_message STA 1111

# CORNERS
# Slow for setup, fast for hold. The macros' typical views stand in both.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
if {[file extension $::env(FTK_INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FTK_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(FTK_INPUT)
}

# CONSTRAINTS AND PARASITICS
# Past the clock tree (FTK_CLOCK_TREE) clocks are propagated and the port budgets
# count from the tree's mean arrival.
if {[info exists ::env(FTK_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
# The constraints' warnings are kept for the CI check, which fails on any.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC_FILE)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FTK_CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(FTK_CLOCK_WIRE_LAYER)
}

# OPTIMIZATION LIMITS
# The fanout limit is the flow's own and not a sign-off constraint. Without it repair
# strings the scan enable's thousands of loads along one chain of buffers.
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(FTK_MAX_FANOUT) [current_design]

set reports $::env(FTK_REPORTS)
file mkdir $reports
