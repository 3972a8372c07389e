# Usage: FTK_FLAT_CORNER=slow|fast FTK_FLAT_MODE=func|shift FTK_FLAT_TOP_NETLIST= FTK_FLAT_TILE_NETLIST=
#        FTK_FLAT_TOP_SPEF= FTK_FLAT_TILE_SPEF= FTK_FLAT_SDC= FTK_FLAT_REPORT= sta -exit scripts/check_flat_timing.tcl

proc fail {text} {
  puts "FLAT-TIMING FAIL: $text"
  exit 1
}
foreach name {FTK_FLAT_CORNER FTK_FLAT_MODE FTK_FLAT_TOP_NETLIST FTK_FLAT_TILE_NETLIST FTK_FLAT_TOP_SPEF
  FTK_FLAT_TILE_SPEF FTK_FLAT_SDC FTK_FLAT_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FTK_FLAT_TOP_NETLIST FTK_FLAT_TILE_NETLIST FTK_FLAT_TOP_SPEF FTK_FLAT_TILE_SPEF FTK_FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set corner $::env(FTK_FLAT_CORNER)
set mode $::env(FTK_FLAT_MODE)
set process [dict get {slow SS fast FF} $corner]

source [file join [file dirname [info script]] unannotated_loads.tcl]

# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which stands in both.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The releases are the platform's own: the kit holds a newer SIMPLE RVT view at FF too.
set libs {}
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {L R SL} {
    set lib $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$release
    if {![file exists $lib]} {
      fail "$lib does not exist"
    }
    lappend libs $lib
  }
}
# The kit's libraries give output pins timing groups, once per cell and corner.
suppress_msg 1212
foreach lib [concat $libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib] {
  read_liberty $lib
}

# BOTH LEVELS
read_verilog $::env(FTK_FLAT_TILE_NETLIST)
read_verilog $::env(FTK_FLAT_TOP_NETLIST)
link_design ftk_top
set tiles [get_cells -filter "ref_name == ftk_tile"]
if {[llength $tiles] != 8} {
  fail "the top has [llength $tiles] ftk_tile instances, not 8"
}

# PARASITICS
# Every tile copy takes the tile's own extraction under its instance path.
read_spef $::env(FTK_FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FTK_FLAT_TILE_SPEF)
}
set unannotated [unannotated_loads]
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FTK_FLAT_SDC)
set_propagated_clock [all_clocks]

# REPORT
set setup [worst_slack -max]
set hold [worst_slack -min]
set tile_pins [get_pins -of_objects $tiles]
set report $::env(FTK_FLAT_REPORT)
sta::redirect_file_begin $report
puts "flat ftk_top with 8 ftk_tile copies, $mode mode, $corner corner"
puts [format "setup worst %.1f ps" $setup]
report_tns -digits 1
puts [format "hold worst %.1f ps" $hold]
puts "\nworst setup and hold paths across a tile boundary"
report_checks -path_delay max -through $tile_pins -format end -group_path_count 5
report_checks -path_delay min -through $tile_pins -format end -group_path_count 5
report_checks -path_delay max -through $tile_pins -digits 1
report_checks -path_delay min -through $tile_pins -digits 1
sta::redirect_file_end
puts [exec head -60 $report]

# VERDICT
if {$setup < 0 || $hold < 0} {
  fail [format "%s mode at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
puts [format "FLAT-TIMING PASS: %s mode at %s, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
