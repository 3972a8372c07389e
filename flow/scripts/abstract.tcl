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
set view $::env(FTK_OUTPUT_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# CHECKS AT THE INPUT PINS
# write_timing_model gives each input pin's setup and hold one number, taken at zero
# transition and without the SDC's derates. The top then times a path into a tile
# without 5% of the tile's capture latency and data delay, and with the data and the
# clock at the pin too sharp: at SS, setup into u_trk/load_data[2] read 39 ps better
# than flat timing of both levels. Each check is written again as a table over the
# data pin's and the clock pin's transition. Its value is the view's number plus the
# change in the pin's slack from that reference (no derates, zero transition) to the
# SDC's derates at the table's transitions. The clock-to-output arcs are left as
# written, since the top derates them as cell delays.
# The sweep holds every input to core_clk with a plain input delay and sweeps that
# clock pin's transition, which fits a block with core_clk as its only clock: the
# tile. The top's SDC gives its ports delays with a reference pin, which OpenSTA
# cannot replace, and a second clock, so the top's views keep the checks as
# write_timing_model writes them.
set clocks [llength [all_clocks]]
if {$clocks != 1 || [llength [get_clocks -quiet core_clk]] != 1} {
  puts "View checks: $clocks clocks, so the input checks stay as write_timing_model wrote them"
} else {
  set data_slews {5 20 40 80 160 320}
  set clock_slews {5 20 40 80}
  set inputs [all_inputs -no_clocks]
  set clock_port [get_ports core_clk]
  set_input_delay 0 -clock core_clk $inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend slack($name,$property) [get_property $port $property]
        }
      }
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $inputs
  set_input_transition 0 $clock_port
  foreach port $inputs {
    set name [get_full_name $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set reference($name,$property) [get_property $port $property]
    }
  }

  # The Liberty is rewritten line by line: a scalar constraint of a setup or hold group
  # in an input pin becomes a table of the template that is added after the first.
  set in [open $view]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $view w]
  set pin ""
  set check ""
  set template_written 0
  set rewritten 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && $check ne ""} {
      incr i
      if {![regexp {values\("([-0-9.eE+]+)"\);} [lindex $lines $i] -> value]} {
        error "unparsed constraint of $pin: [lindex $lines $i]"
      }
      set property slack_[expr {$check eq "setup" ? "max" : "min"}]_$edge
      if {![info exists reference($pin,$property)]} {
        error "no slack for the $check check of $pin"
      }
      set rows {}
      set k 0
      foreach data_slew $data_slews {
        set row {}
        foreach clock_slew $clock_slews {
          set s [lindex $slack($pin,$property) [expr {[lsearch $clock_slews $clock_slew] * [llength $data_slews] + [lsearch $data_slews $data_slew]}]]
          if {abs($s) > 1e6 || abs($reference($pin,$property)) > 1e6} {
            error "no $check path from $pin at transitions $data_slew and $clock_slew"
          }
          lappend row [format %.5f [expr {$value + $reference($pin,$property) - $s}]]
        }
        lappend rows "\"[join $row {, }]\""
      }
      puts $out "${indent}${edge}_constraint(ftk_check) \{"
      puts $out "${indent}  values([join $rows {, }]);"
      incr rewritten
      continue
    }
    puts $out $line
    if {!$template_written && [regexp {^\s*lu_table_template\(} $line]} {
      # The kit's template ends three lines on; the check template follows it.
      for {set j 1} {$j <= 3} {incr j} {
        incr i
        puts $out [lindex $lines $i]
      }
      if {![string match "*\}*" [lindex $lines $i]]} {
        error "the first lu_table_template of $view does not end where expected"
      }
      puts $out "  lu_table_template(ftk_check) \{"
      puts $out "    variable_1 : constrained_pin_transition;"
      puts $out "    variable_2 : related_pin_transition;"
      puts $out "    index_1(\"[join $data_slews {, }]\");"
      puts $out "    index_2(\"[join $clock_slews {, }]\");"
      puts $out "  \}"
      set template_written 1
    }
  }
  close $out
  if {!$template_written || $rewritten == 0} {
    error "$view: template written $template_written, $rewritten checks rewritten"
  }
  puts "View checks: $rewritten constraints of [llength $inputs] input pins written as tables"
}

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
