source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow runs with none, so scan_en stays free and the
# shift paths get hold repair together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]

# CORE_CLK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Shift mode leaves scan_en free, so its paths to the scan flops and clock gates are
# timed on the shift clock with the port's budget.
if {$mode eq "func"} {
  # Functional mode holds scan_en low: scan flops take D and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow" && ![info exists ::env(FTK_VIEW)]} {
  # The flow runs at the functional period, but scan_en changes only between shift
  # and capture on the 10 ns shift clock, so its setup check spans ten core_clk cycles.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  # The hold check stays on the launching edge.
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The top's repeaters drive every input. The views for the top (FTK_VIEW) are written
# without drivers, because write_timing_model adds a driver's delay to every arc.
if {![info exists ::env(FTK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 4 [all_outputs]

# PARTITION BUDGETS
# Every tile port is registered in the tile and in the top, so the outside share is the
# top's wire and register. The longest run in the top floorplan is the upper-left
# tile's request bus, about 390 um. Repeated every 130 um with BUFx4 it costs about
# 3 x 82 ps at SS (65 ps of buffer, 17 ps of wire), and the top register adds about
# 60 ps of clock-to-output: 310 ps at the pin, taken as 350 ps. On the way out the
# same wire and about 20 ps of setup give 270 ps, taken as 300 ps. Shift mode keeps
# the same shares of its longer period.
set input_budget [expr {0.35 * $period}]
set output_budget [expr {0.30 * $period}]
set outside [at_mean_arrival core_clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_budget $tile_inputs
set_input_delay {*}$outside -min 20 $tile_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
