# Usage, through the ORFS run target of the level, so that its libraries and SDC are known:
#   FTK_INPUT=level.odb FTK_CHECK_CORNER=slow|fast FTK_CHECK_OUT=figures.txt
#   [FTK_CHECK_SPEF=level.spef] [FTK_CHECK_TILE_FIGURES=tile figures of the same corner, at the top]

proc fail {text} {
  puts "CHECK-CLOCKS FAIL: $text"
  exit 1
}
foreach name {FTK_INPUT FTK_CHECK_CORNER FTK_CHECK_OUT FTK_UTILIZATION SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FTK_INPUT)]} {
  fail "$::env(FTK_INPUT) does not exist"
}
set corner $::env(FTK_CHECK_CORNER)
if {$corner ni {slow fast}} {
  fail "the corner must be slow or fast, not $corner"
}

source [file join [file dirname [info script]] unannotated_loads.tcl]

# ONE CORNER
# Each corner is read in a session of its own, since with both loaded a pin's
# arrival mixes them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FTK_INPUT)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(FTK_CHECK_SPEF)] && $::env(FTK_CHECK_SPEF) ne ""} {
  if {![file exists $::env(FTK_CHECK_SPEF)]} {
    fail "$::env(FTK_CHECK_SPEF) does not exist"
  }
  read_spef $::env(FTK_CHECK_SPEF)
  set unannotated [unannotated_loads]
  if {$unannotated > 0} {
    fail "$unannotated nets with loads have no parasitics in $::env(FTK_CHECK_SPEF)"
  }
  set parasitics [file tail $::env(FTK_CHECK_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Cells, taps and macros over the core, as at the floorplan.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(FTK_UTILIZATION)}]

# CLOCK ARRIVALS
# A register's arrival is the late arrival of the rising edge at its clock pin,
# measured from core_clk at the level's port. Macros and hardened blocks have
# timing models with clock pins, and are not registers of this level.
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock==1"] {
  set cell [$pin instance]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  dict set arrival [get_full_name $cell] [get_property $pin arrival_max_rise]
}
if {![dict size $arrival]} {
  fail "no register on core_clk"
}
proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}
proc arrivals_of {cells} {
  global arrival
  set values {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $arrival $name]} {
      lappend values [dict get $arrival $name]
    }
  }
  return $values
}
lassign [spread [dict values $arrival]] earliest mean latest

# A built tree leaves no register clock pin on the port's own net.
set untreed 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr untreed
    }
  }
}
if {$untreed} {
  fail "$untreed registers hang on the core_clk port's own net, so the database has no clock tree"
}

set out [open $::env(FTK_CHECK_OUT) w]
puts $out [format "level %s corner %s" $level $corner]
puts $out "parasitics $parasitics"
puts $out [format "utilization %.1f target %.0f" $utilization $target]
puts $out [format "insertion %.1f %.1f %.1f registers %d" $earliest $mean $latest [dict size $arrival]]
set misses {}
if {$utilization < $target} {
  lappend misses [format "utilization %.1f %% is under the starting %.0f %%, so the core is larger than planned" \
    $utilization $target]
}

# TILE BOUNDARY
# Registers fed by an input other than scan, and those that feed an output.
if {$level eq "ftk_tile"} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set boundary [concat [arrivals_of [get_fanout -from $inputs -endpoints_only -only_cells]] \
    [arrivals_of [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
  if {![llength $boundary]} {
    fail "no register at the tile's ports"
  }
  lassign [spread $boundary] first boundary_mean last
  puts $out [format "boundary %.1f %.1f %.1f registers %d" $first $boundary_mean $last [llength $boundary]]
}

# TOP-TO-TILE BOUNDARY
# The tile's port registers are clocked the tile's insertion delay after its clock
# pin, taken from the tile's figures of the same corner. Each top register that feeds
# a tile pin or is fed by one is held to that arrival. Two top registers are not held
# to each other, since no boundary path joins them. Scan pins, and clock gates whose
# enables come from a tile, are left out.
if {$level eq "ftk_top"} {
  if {![info exists ::env(FTK_CHECK_TILE_FIGURES)] || ![file exists $::env(FTK_CHECK_TILE_FIGURES)]} {
    fail "the tile's clock figures for the $corner corner are missing"
  }
  set insertion ""
  set figures [open $::env(FTK_CHECK_TILE_FIGURES)]
  while {[gets $figures line] >= 0} {
    if {[regexp {^level (\S+) corner (\S+)$} $line -> tile_level tile_corner]} {
      if {$tile_level ne "ftk_tile" || $tile_corner ne $corner} {
        fail "the tile's figures are of $tile_level at $tile_corner"
      }
    } elseif {[regexp {^insertion \S+ (\S+) \S+ registers \d+$} $line -> mean]} {
      set insertion $mean
    } elseif {![regexp {^(parasitics|utilization|boundary) } $line]} {
      fail "unparsed line in $::env(FTK_CHECK_TILE_FIGURES): $line"
    }
  }
  close $figures
  if {![string is double -strict $insertion]} {
    fail "the tile's figures have no insertion delay"
  }
  set limit $::env(FTK_CHECK_SKEW)
  set tiles [dict create]
  foreach tile [get_cells -quiet -filter "ref_name == ftk_tile" *] {
    dict set tiles [get_full_name $tile] $tile
  }
  if {![dict size $tiles]} {
    fail "the top has no ftk_tile instance"
  }
  puts $out [format "tile insertion %.1f" $insertion]
  set worst 0.0
  foreach name [lsort [dict keys $tiles]] {
    set tile [dict get $tiles $name]
    set clock_pin ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $tile] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "core_clk"} {
        set clock_pin $pin
      } elseif {[string match scan_* $pin_name]} {
        continue
      } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    if {$clock_pin eq ""} {
      fail "$name has no core_clk pin"
    }
    set pin_arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $pin_arrival]} {
      fail "$name/core_clk has no clock arrival"
    }
    set tile_arrival [expr {$pin_arrival + $insertion}]

    set top_side [dict create]
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
      set register [get_full_name $cell]
      if {[dict exists $arrival $register]} {
        dict set top_side $register [expr {[dict get $arrival $register] - $tile_arrival}]
      }
    }
    if {![dict size $top_side]} {
      fail "no top register talks to $name"
    }
    set count [dict size $top_side]
    set offsets [lsort -real -index 1 -stride 2 $top_side]
    lassign [lrange $offsets 0 1] first_register first
    lassign [lrange $offsets end-1 end] last_register last
    set skew [expr {max(-$first, $last)}]
    set worst [expr {max($worst, $skew)}]
    puts $out [format "tile %s pin %.1f tile registers %.1f top %+.1f %+.1f registers %d skew %.1f" $name \
      $pin_arrival $tile_arrival $first $last $count $skew]

    set early 0
    set late 0
    dict for {register offset} $top_side {
      if {$offset < -$limit} {
        incr early
      } elseif {$offset > $limit} {
        incr late
      }
    }
    if {$early} {
      lappend misses [format "%s: %s is clocked %.1f ps before the tile's port registers (%d of %d over %s ps)" \
        $name $first_register [expr {-$first}] $early $count $limit]
    }
    if {$late} {
      lappend misses [format "%s: %s is clocked %.1f ps after the tile's port registers (%d of %d over %s ps)" \
        $name $last_register $last $late $count $limit]
    }
  }
  puts $out [format "boundary skew %.1f limit %s" $worst $limit]
}
close $out

# VERDICT
puts [exec cat $::env(FTK_CHECK_OUT)]
foreach text $misses {
  puts "MISS $text"
}
if {[llength $misses]} {
  fail "[llength $misses] misses on $level at $corner"
}
puts "CHECK-CLOCKS PASS: $level at $corner"
