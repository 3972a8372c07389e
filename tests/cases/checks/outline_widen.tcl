# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/outline_widen.tcl
# Bad input for the floorplan check: the die grows by one site to the east, as a
# derived outline drifts by a site when the netlist changes.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$site getWidth]}] [$die yMax]]
puts "outline_widen: die is now [expr {[$die dx] + [$site getWidth]}] by [$die dy] database units"
write_db $::env(FTK_CHECK_OUTPUT)
