# Usage: FTK_CHECK_DB=placed.odb FTK_CHECK_CONFIG=flow/LEVEL/config.mk openroad -exit scripts/check_floorplan.tcl

# SETTINGS
set settings [dict create]
set config [open $::env(FTK_CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set level [dict get $settings DESIGN_NAME]

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses {}
proc miss {text} {
  global misses
  lappend misses $text
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ROUTING LAYERS
set top_layer [expr {$level eq "ftk_tile" ? "M6" : "M7"}]
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  miss "layers: MAX_ROUTING_LAYER must be $top_layer"
}

# OUTLINE
# Die and core are the frozen outline of the level's flow settings, to the database unit.
proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {name box} [list FTK_DIE_AREA $die FTK_CORE_AREA $core] {
  if {![dict exists $settings $name]} {
    miss "outline: $name is not set"
    continue
  }
  set frozen [lmap value [dict get $settings $name] {expr {round($value * $dbu)}}]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$frozen ne $placed} {
    miss "outline: [string tolower [string range $name 4 end-5]] is [box_um $box] um, not [dict get $settings $name]"
  }
}

# UTILIZATION
# Cells, taps and macros over the core. Synthesis buffers leave before placement,
# which takes up to 3 points off, and repair adds its own, up to 8 points.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set required [expr {100.0 * [dict get $settings FTK_UTILIZATION]}]
set utilization [expr {100.0 * $area / $core_area}]
if {$utilization < $required - 3 || $utilization > $required + 8} {
  miss [format "utilization: %.1f %% against %.0f %%" $utilization $required]
}
puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2), utilization %.1f %%" \
  [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]] \
  $core_area $utilization]

# PIN SIDES
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "pins: $name is not placed"
    continue
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set side [side $bterm]
  if {$level eq "ftk_tile"} {
    set wanted south
    if {$layer ne "M5"} {
      miss "pins: $name is on $layer, not M5"
    }
  } else {
    switch -glob -- $name {
      desc_* { set wanted west }
      seed_* - res_* { set wanted east }
      default { set wanted south }
    }
  }
  if {$side ne $wanted} {
    miss "pins: $name is on the $side edge, not the $wanted"
  }
}
if {$level eq "ftk_tile"} {
  set clock [[$block findBTerm core_clk] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs(([$clock xMin] + [$clock xMax]) / 2 - $middle) > $dbu} {
    miss "pins: core_clk is not at the middle of the south edge"
  }
}

# MACROS
# Tiles unflipped in a 4 x 2 array with channels of 12 um at most; each SRAM's pin
# edge faces its partner across a shared channel.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ftk_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram_* $master]} {
    lappend srams $inst
  }
}
if {$level eq "ftk_top"} {
  if {[llength $tiles] != 8 || [llength $srams] != 12} {
    miss "macros: [llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 12"
  }
  set channel [expr {[dict get $settings FTK_TILE_CHANNEL] * $dbu}]
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      miss "macros: [$tile getName] is [$tile getOrient], not R0"
    }
    set box [$tile getBBox]
    # The allowance is one step of the flow's 1.728 um macro grid, to which the upper
    # row snaps down from the core's edge; a tile in a third row is a tile height off.
    if {[$box yMin] < [$core yMax] - 2 * [$box getDY] - $channel - round(1.728 * $dbu)} {
      miss "macros: [$tile getName] is not in the two northern rows"
    }
    set nearest_x ""
    set nearest_y ""
    foreach other $tiles {
      set other_box [$other getBBox]
      if {$other eq $tile} {
        continue
      }
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMin]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
      }
      if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMin]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne "" && $gap > $channel} {
        miss [format "macros: channel of %.3f um beside %s" [um $gap] [$tile getName]]
      }
    }
  }
  foreach sram $srams {
    set box [$sram getBBox]
    # The pins face east when the macro is mirrored, west otherwise.
    set facing [expr {[$sram getOrient] eq "MY" ? "east" : "west"}]
    if {[$sram getOrient] ni {R0 MY}} {
      miss "macros: [$sram getName] is [$sram getOrient]"
    }
    set partner ""
    foreach other $srams {
      set other_box [$other getBBox]
      if {$other eq $sram || [$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$facing eq "east" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } elseif {$facing eq "west" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      } else {
        continue
      }
      if {$partner eq "" || $gap < $partner} {
        set partner $gap
      }
    }
    if {$partner eq "" || $partner < [dict get $settings FTK_SRAM_CHANNEL] * $dbu} {
      miss "macros: [$sram getName] has no partner across a [dict get $settings FTK_SRAM_CHANNEL] um channel"
    }
  }
}

# KEEP-OUTS AND FENCE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $tiles $srams] {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      miss "keep-outs: [$inst getName] overlaps [$macro getName]"
    }
  }
}
if {$level eq "ftk_tile"} {
  set region [lindex [$block getRegions] 0]
  if {$region eq "" || $region eq "NULL"} {
    miss "fence: the tile has no region"
  } else {
    set box [lindex [$region getBoundaries] 0]
    set fence_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {$fence_area > 0.5 * $core_area} {
      miss [format "fence: %.1f um2 is over half the core" $fence_area]
    }
    set prefixes {}
    set outside 0
    foreach inst [$region getRegionInsts] {
      if {[string first / [$inst getName]] > 0} {
        dict set prefixes [lindex [split [$inst getName] /] 0] 1
      }
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        incr outside
      }
    }
    set strays 0
    set missing 0
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
      set member [expr {[$inst getRegion] ne "NULL"}]
      if {$inside && !$member && ![$inst isFixed]} {
        incr strays
      }
      if {!$member && [dict exists $prefixes [lindex [split [$inst getName] /] 0]] && [string first / [$inst getName]] > 0} {
        incr missing
      }
    }
    if {$outside} { miss "fence: $outside members lie outside it" }
    # Before legalization cells stand off the rows and strays are expected.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set legal 1
    foreach inst [$region getRegionInsts] {
      lassign [$inst getLocation] x y
      if {($y - [$core yMin]) % $row_height} {
        set legal 0
        break
      }
    }
    if {$strays && $legal} { miss "fence: $strays other cells lie inside it" }
    if {$missing} { miss "fence: $missing cells of [join [dict keys $prefixes] ,] are not members" }
  }
}

# M6 BANDS
# A third of the tile's M6 in horizontal bands clear of the straps.
if {$level eq "ftk_tile"} {
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box getDX] == [$die dx]} {
      lappend bands $box
    }
  }
  set height 0
  foreach band $bands {
    incr height [$band getDY]
  }
  set share [expr {double($height) / [$die dy]}]
  if {$share < 1.0 / 3} {
    miss [format "M6 bands: %.1f %% of the height, not a third" [expr {100 * $share}]]
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
          continue
        }
        if {[$wire getDY] < round(0.288 * $dbu)} {
          miss "M6 bands: a $net strap is narrower than 0.288 um"
        }
        foreach band $bands {
          if {[$wire yMin] < [$band yMax] && [$band yMin] < [$wire yMax]} {
            miss [format "M6 bands: the $net strap at %.3f um runs in a band" [um [$wire yMin]]]
          }
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k] on one clock.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      miss "scan: [$inst getName] has no scan input"
    }
  }
}
# Port and repair buffers may stand between the links, so a link is followed
# through buffers.
proc reach {net} {
  set iterms {}
  set bterms {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend bterms $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}
set chained 0
foreach {domain chains} [dict get $settings FTK_SCAN_CHAINS] {
  lassign [split $chains -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set tail ""
    set reached {}
    while {$length <= $flops} {
      lassign [reach $net] iterms bterms
      set next ""
      foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      set reached [lmap bterm $bterms {$bterm getName}]
      if {$next eq ""} {
        break
      }
      incr length
      set tail $next
      set net [[$next findITerm QN] getNet]
    }
    if {$tail eq "" || "scan_out\[$chain\]" ni $reached} {
      miss "scan: chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {[string match *first_stage* [$tail getName]]} {
      miss "scan: chain $chain ends on a synchronizer's first stage"
    }
    incr chained $length
  }
}
if {$chained != $flops} {
  miss "scan: $chained of $flops flops are on the chains"
}

# VERDICT
foreach text $misses {
  puts "MISS $text"
}
puts [format "check_floorplan %s: utilization %.1f %%, %d flops on chains, %d misses" \
  $level $utilization $chained [llength $misses]]
if {[llength $misses]} {
  exit 1
}
