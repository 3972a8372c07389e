# Usage: FTK_CHECK_DB=top.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/tile_clock_late.tcl
# Bad input for the top's boundary skew: a chain of six delay cells in front of tile
# 3's clock pin clocks that tile's registers several hundred ps after the top's.

read_db $::env(FTK_CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set clock_pin ""
foreach inst [$block getInsts] {
  if {[regexp {^g_tile\\?\[3\\?\]\.u_tile$} [$inst getName]]} {
    set clock_pin [$inst findITerm core_clk]
  }
}
if {$clock_pin eq "" || $clock_pin eq "NULL"} {
  error "tile_clock_late: no clock pin on tile 3"
}

# The chain sits on the leaf buffer that drives the pin.
set net [$clock_pin getNet]
set leaf ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {$leaf eq ""} {
  error "tile_clock_late: the clock net of tile 3 has no driver"
}
lassign [$leaf getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set inst [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] tile_clock_late_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block tile_clock_late_${stage}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "tile_clock_late: six delay cells after [$leaf getName] in front of tile 3's core_clk"
write_db $::env(FTK_CHECK_OUTPUT)
