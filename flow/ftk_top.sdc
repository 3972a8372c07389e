source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow runs with none, so scan_en stays free and the
# shift paths get hold repair together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE_CLK
set core_period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CFG_CLK
set cfg_period [expr {$mode eq "shift" ? 10000.0 : 5000.0}]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
# The SRAMs have a typical view only, so their arcs carry 10 %.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# TEST MODE
# Shift mode leaves scan_en free, so its paths to the scan flops, the clock gates and
# the tiles are timed on the shift clock with the port's budget.
if {$mode eq "func"} {
  # Functional mode holds scan_en low: scan flops take D and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow" && ![info exists ::env(FTK_VIEW)]} {
  # The flow runs at the functional periods, but scan_en changes only between shift
  # and capture on the 10 ns shift clock. Its setup is bounded to that period for
  # both clocks. Its hold is timed as in shift mode, so that repair covers it.
  set_max_delay 10000 -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The views for the SoC (FTK_VIEW) are written without drivers, because
# write_timing_model adds a driver's delay to every arc.
if {![info exists ::env(FTK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
}
set_load 5 [all_outputs]

# TRANSITIONS
# The tiles' Liberty gives their input pins no transition limit, so repair left long
# nets into them unbuffered (2.9 ns at a tile pin). The cells' own limit applies there.
set_max_transition 320 [current_design]

# DESCRIPTOR, SEED AND RESULT PORTS
set core_outside [at_mean_arrival core_clk]
foreach {ports budget} {desc_* 400 seed_* 450 res_* 500} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay {*}$core_outside -max $budget $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
  set_output_delay {*}$core_outside -max $budget $outputs
  set_output_delay {*}$core_outside -min 0 $outputs
}

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 2250 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 2250 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS
# Chain 23 holds the cfg_clk flops, every other chain core_clk flops (the tiles'
# chains included). The tester gets 30 % of the period on each side.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[23]}]

# RESETS
# Both raw resets are asynchronous and reach only their synchronizers' first
# stages. The bound is one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# A raw reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CFG_CLK AND CORE_CLK CROSSINGS
# Settings and status cross as held words behind a four-phase handshake. Each
# request and acknowledge enters a two-flop synchronizer, and the held word is
# stable from before the request until after the acknowledge. Every crossing path
# is therefore bounded to one core_clk period, and its hold check has no meaning.
set first_stages [get_pins -of_objects [get_cells -hierarchical *_sync/first_stage*] -filter "lib_pin_name == D"]
set settings_word [get_cells -hierarchical *u_settings/src_hold*]
set status_word [get_cells -hierarchical *u_status/src_hold*]
# Requests and acknowledges from cfg_clk into core_clk synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $first_stages
# Requests and acknowledges from core_clk into cfg_clk synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# No hold relation into any synchronizer's first stage.
set_false_path -hold -to $first_stages
# Held settings word, captured on core_clk while the request is seen.
set_max_delay 1000 -ignore_clock_latency -from $settings_word -to [get_clocks core_clk]
# The settings word is held past the capture, so it has no hold relation.
set_false_path -hold -from $settings_word -to [get_clocks core_clk]
# Held status word, captured on cfg_clk while the request is seen.
set_max_delay 1000 -ignore_clock_latency -from $status_word -to [get_clocks cfg_clk]
# The status word is held past the capture, so it has no hold relation.
set_false_path -hold -from $status_word -to [get_clocks cfg_clk]
