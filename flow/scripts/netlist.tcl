read_db $::env(FTK_INPUT)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Fill, tap and decap cells have no signal pin and stay out of the netlist. The
# GDS holds them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(FTK_OUTPUT)
