# Usage, through the top's ORFS run target with OpenSTA, so that its library lists and SDC are known:
#   FTK_FLAT_CORNER=slow|fast FTK_FLAT_MODE=func|shift FTK_FLAT_TOP_NETLIST= FTK_FLAT_TILE_NETLIST=
#   FTK_FLAT_TOP_SPEF= FTK_FLAT_TILE_SPEF= FTK_FLAT_TILE_LIBS= FTK_FLAT_REPORT=

proc fail {text} {
  puts "FLAT-TIMING FAIL: $text"
  exit 1
}
foreach name {FTK_FLAT_CORNER FTK_FLAT_MODE FTK_FLAT_TOP_NETLIST FTK_FLAT_TILE_NETLIST FTK_FLAT_TOP_SPEF
  FTK_FLAT_TILE_SPEF FTK_FLAT_TILE_LIBS FTK_FLAT_REPORT SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FTK_FLAT_TOP_NETLIST FTK_FLAT_TILE_NETLIST FTK_FLAT_TOP_SPEF FTK_FLAT_TILE_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set corner $::env(FTK_FLAT_CORNER)
if {$corner ni {slow fast}} {
  fail "the corner must be slow or fast, not $corner"
}
set mode $::env(FTK_FLAT_MODE)

source [file join [file dirname [info script]] unannotated_loads.tcl]

# LIBRARIES
# One corner a session, from the top's list (cells and SRAMs) and the tile's, which
# alone names the SLVT cells that the tile uses.
set list_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($list_name)] || $::env($list_name) eq ""} {
  fail "$list_name is not set"
}
# The tile's own timing view is left out: OpenSTA links an instance to a Liberty cell
# of its name ahead of a netlist module, so the tiles would be read as models.
set libs {}
foreach lib [concat $::env($list_name) $::env(FTK_FLAT_TILE_LIBS)] {
  set lib [file normalize $lib]
  if {[file tail $lib] eq "ftk_tile_$corner.lib" || $lib in $libs} {
    continue
  }
  if {![file exists $lib]} {
    fail "$lib does not exist"
  }
  lappend libs $lib
}
# The kit's libraries give output pins timing groups, once per cell and corner.
suppress_msg 1212
foreach lib $libs {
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
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is linked to a timing model, not to the tile's netlist"
  }
}

# A cell missing from the libraries links as a black box with a warning only. Fill,
# decap and tap cells have no Liberty view either, and no connection.
set black_boxes {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend black_boxes [get_property $cell ref_name]
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] connected cells have no library cell, such as [lrange [lsort -unique $black_boxes] 0 4]"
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
# The SDC's port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival, from the helper that the SDC sources), taken over every register
# of the design as linked. Sign-off reads the top with the tiles and the SRAMs as
# macros, whose clock pins the helper leaves out, so its mean is the top's own
# registers'. Linked flat, the tiles' registers would join the mean and move the
# reference register: on eco_top_7e that read res_data[59] -4.3 ps here against
# +31.9 ps in sign-off, and on route_top_6 the link from scan_in[18] -9.9 ps against
# +6.2 ps. While the SDC is read, the register list leaves out the pins inside the
# tiles and the SRAMs' own pins, so that the budgets count from the register that
# sign-off takes.
set ::outside_prefixes {}
foreach cell [concat $tiles [get_cells -quiet -filter "ref_name =~ fakeram_*"]] {
  lappend ::outside_prefixes [get_full_name $cell]/
}
if {[llength $::outside_prefixes] != 20} {
  fail "[llength $::outside_prefixes] tiles and SRAMs found, not 8 and 12"
}
rename ::sta::all_registers ::sta::all_registers_linked
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_linked {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $::outside_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename ::sta::all_registers {}
rename ::sta::all_registers_linked ::sta::all_registers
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
puts "\nworst setup and hold paths anywhere"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -digits 1
sta::redirect_file_end
puts [exec head -60 $report]

# VERDICT
if {$setup < 0 || $hold < 0} {
  fail [format "%s mode at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
puts [format "FLAT-TIMING PASS: %s mode at %s, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
