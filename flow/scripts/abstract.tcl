source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

# ONE CORNER
# Each view is written in a session of its own corner: with both loaded, the fast
# view would get the slow clock-to-output.
set corner $::env(FTK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FTK_INPUT)

# Port drivers are left out of the constraints, because write_timing_model would
# add their delay to every arc.
set ::env(FTK_VIEW) 1
set routed [info exists ::env(FTK_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed tile has its extracted wires and its clock tree. The clock port's own
# source latency stays out of the model.
if {$routed} {
  read_spef $::env(FTK_SPEF)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
set design $::env(DESIGN_NAME)
file mkdir $::env(FTK_OUTPUT_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(FTK_OUTPUT_DIR)/${design}_$corner.lib

# LAYOUT VIEW
# The top's abstract is the tool's own, with every routing layer that it uses
# obstructed over its wires.
set lef $::env(FTK_OUTPUT_DIR)/$design.lef
if {$corner eq "slow" && ![info exists ::env(FTK_BAND_SHARE)]} {
  write_abstract_lef -bloat_occupied_layers $lef
}

# The tile's M1 to M5 are obstructed whole. M6 is obstructed except for the bands
# that the top keeps for its buses, which hold no wire of the tile.
if {$corner eq "slow" && [info exists ::env(FTK_BAND_SHARE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]

  write_abstract_lef -bloat_occupied_layers $lef.full
  set um {x {format %.3f [expr {$x / double($::dbu)}]}}
  set width [apply $um [$die xMax]]
  set obs "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obs "    LAYER $layer ;\n      RECT 0 0 $width [apply $um [$die yMax]] ;\n"
  }
  append obs "    LAYER M6 ;\n"
  set floor [$die yMin]
  foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
    if {[lindex $band 0] > $floor} {
      append obs "      RECT 0 [apply $um $floor] $width [apply $um [lindex $band 0]] ;\n"
    }
    set floor [lindex $band 1]
  }
  append obs "  END\n"

  set in [open $lef.full]
  set text [read $in]
  close $in
  regsub {  OBS\n.*?  END\n} $text $obs text
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  file delete $lef.full
}
